Exceptions in the flow's constraints
====================================

Up to commit e97ae4f the flow's constraints (``constraints/hortensia_ibt.sdc``) gave the core scan inputs,
``scan_en`` among them, and the core scan outputs five-period multicycle paths inside ``clk``
(``set_multicycle_path -setup 5`` and ``-hold 4``), with the scan budget of 10 ns. Nothing proved those
paths slow: the sign-off modes carry no multicycle path, and the bench never checked that the scan ports
change only at shift-clock edges.

Fix
---

The multicycle paths are removed, and the scan ports are timed another way. The flow now times setup as
functional mode does, which budgets the idle scan ports like the event ports (2.9 ns from the mean
register clock) and meets them, so no relaxation is needed. It then adds, with ``-add_delay``, the two
hold views of shift mode that are stricter than the functional ones: ``scan_in`` timed from the clock
pins, and the ring outputs timed from the mean ring register clock. The specification (clocks and modes)
says why the flow's constraints differ from the sign-off modes. The only exception left in the flow's own
file is the false path from ``clk`` through ``scan_en`` to ``ring_clk`` registers, which lies between two
clocks.

The setup of the scan ports now counts in the flow. On the layout of commit e97ae4f the worst functional
setup path at sign-off was ``scan_in[3]`` into the report register (+0.609 ns), which the flow saw
relaxed by the multicycle path. On the rebuilt layout of commit f1dede1 the worst scan input path was
``scan_in[0]`` at +1.144 ns, and the worst path overall a bank read at +0.785 ns.

What the excepted endpoints are
-------------------------------

Sign-off reports 16,814 excepted of 48,141 timed endpoints, over both modes, for the layouts of commit
e97ae4f and of the rebuilt base. It prints only the total. ``scripts/exception_reach.tcl`` counts what each
exception of a mode reaches on the rebuilt layout, in a session with one corner:

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
     - Reach in ``func``
     - Reach in ``shift``
   * - ``set_case_analysis`` on ``scan_en``
     - 0 in functional mode, 1 in shift mode
     - 8,012 ``SCD`` inputs off
     - 8,012 ``D`` inputs off
   * - ``set_case_analysis`` on ``test_mode``
     - 0 in functional mode, 1 in shift mode (reset synchronizers bypassed)
     - reset bypass off
     - reset synchronizers bypassed
   * - ``set_max_delay`` and ``set_false_path -hold`` into the configuration and mask capture registers
     - held from request to acknowledge (qualified crossing)
     - 224 pins
     - 224 pins
   * - The same into the status and mask read capture registers
     - held from request to acknowledge (qualified crossing)
     - 133 pins
     - 133 pins
   * - The same into the synchronizer first stages
     - the first stage resolves a changing input
     - 10 pins
     - 10 pins
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - raw resets change at any time
     - 5 endpoints (the synchronizers)
     - 7,668 endpoints, 7,652 of them ``RESET_B`` (test mode routes the raw resets to every register)

The two case analyses on ``scan_en`` account for 16,024 endpoints, and the crossings for 367 pins in each
mode, 734 in both. Together that is 16,758, 56 short of sign-off's total. The rest was not traced: sign-off
does not say whether it counts the reset pins that test mode reaches, and if it counted all 7,668 of them
the total would be far larger, so it appears to count data endpoints only. The crossing exceptions name their capture pins in their
``-to`` lists, so none reaches further than its reason, and the case analyses turn off only the scan
multiplexer's unused input and the reset bypass.

Not checked: the 56 endpoints by which the counts differ from sign-off's figure.
