First whole sign-off run
========================

The first whole run of the sign-off command ran on the routed layout of commit 4fa71c5 (``WINDOW`` 32,
hold margin 0.1 ns), built by ``make final``. Functional mode met setup and hold at all three corners, and
LVS, IR drop, antennas, the grid, routing, coverage and mutation testing passed. Five checks failed:

::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": evt_data[0], ...
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 431 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to ...
  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  FAIL  slack        33 of 39 items passed
          fail setup/shift/slow_1p08V_125C: -6.1768 ns (at least 0), ring_in_valid to u_regs.open_fraction[20]$_DFFE_PP0P_/D
          fail hold/shift/slow_1p08V_125C: -1.8199 ns (at least 0), scan_in[0] to u_trigger_s0.window[195]$_DFF_PP0_/SCD
  FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed1, seed3, ones: BENCH FAIL, after: ERROR at 0.004 us: unexpected report ...

The DRC run was stopped after 45 minutes in the kit's extra rules. Its main back-end rules had ended with no
marker.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Cause
     - Fix
   * - structure
     - The fine-time bits of the event word are not used, as the specification says.
     - Listed under ``[[allow]]`` with that reason.
   * - crossings
     - The configuration had no ``[[crossing]]`` entries yet.
     - Entries for the request and acknowledge synchronizers, the reset-state synchronizers, both reset
       synchronizers and the four held data buses.
   * - electrical
     - The repair after the clock tree had hung ``rst_n``'s test bypass multiplexer straight on the port
       net, beside the buffer.
     - The post-tree hook puts a buffer back on any input port that drives logic.
   * - slack, shift setup
     - Shift mode held the functional ports to their functional budgets, so the ring inputs kept 36 ns
       inside a 40 ns period.
     - In shift mode every port has the scan ports' 10 ns budget, since the tester drives them all.
   * - slack, shift hold
     - The flow timed the scan inputs from the mean register clock, so hold repair never saw the shift
       mode's pin-relative hold on the chain inputs (1.8 ns short, the clock tree's insertion).
     - The flow's constraints time the scan ports from the clock pins, as shift mode does.
   * - gatesim
     - From a random start state, the netlist offered a report at time zero, before any reset. The
       testbench judged it.
     - The testbench judges no output before each reset has first acted.

Results
-------

After these fixes the layout was rebuilt and the failing checks were run again with ``--only``:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second layout
     - Third layout (hold margin 0.15 ns)
   * - structure
     - fail
     - pass
     - not run
   * - crossings
     - fail, 431 unlisted
     - pass
     - not run
   * - electrical
     - fail, rst_n
     - pass
     - see the runs table
   * - shift setup, slow
     - -6.177 ns
     - met
     - see the runs table
   * - shift hold, fast
     - -0.791 ns
     - -0.013 ns, scan_in[7] to u_regs.config_hold[14]
     - see the runs table
   * - gatesim
     - 0 of 24
     - 24 of 24
     - not run

The remaining hold miss came from the difference between the flow's extraction and sign-off's
minimum-RC corner, 32 ps on that path, so the hold repair margin was raised from 0.1 to 0.15 ns.
