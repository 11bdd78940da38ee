ECO 2: two consecutive bins
===========================

The second functional ECO ran as a scripted stage (``make flight``, scripts of commit 0ed3e54) on
``6_final.odb`` of the ECO 1 database in ``runs/eco1.rst``. The stage and the flow's final report and GDS
merge took 1 minute 9 seconds at 4 threads. No old cell moved, was removed or was resized, and no macro
moved: the macro lines of the ECO 1 DEF and of the flight DEF are equal.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells added
     - 44: the four flip-flops ``u_trigger_*.last_exceeded``, 9 gates in each short trigger and 10 in each
       long one, and two buffers beside ``u_sweep.interval_start`` and ``u_sweep.interval_long``
   * - Cells of the start moved, removed, resized
     - 0, 0, 0 (sign-off ``frozen``: ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 0)
   * - Nets touched by the stage, rerouted by sign-off's count
     - 101, 112 (``nets_rerouted``)
   * - Largest move of a new cell in legalization
     - 32.5 um, in the second round (1,629 um in the first)
   * - Hold cells from the stage's repairs (both corners, then shift mode)
     - 0, 0

Each flip-flop joined the clock leaf of its trigger's ``fired`` register, and the chain ahead of the
nearest scan flip-flop on that leaf:

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Clock leaf (sinks after)
     - Chain
     - Feeds
   * - ``u_trigger_s0.last_exceeded``
     - ``clknet_leaf_86_clk`` (7)
     - 3
     - ``u_trigger_s0.step[2]``
   * - ``u_trigger_s1.last_exceeded``
     - ``clknet_leaf_26_clk`` (7)
     - 5
     - ``u_trigger_s1.fired``
   * - ``u_trigger_l0.last_exceeded``
     - ``clknet_leaf_49_clk`` (8)
     - 4
     - ``u_trigger_l0.fired``
   * - ``u_trigger_l1.last_exceeded``
     - ``clknet_leaf_183_clk`` (4)
     - 0
     - ``u_trigger_l1.fill[5]``

The router started from 17 violations and ended clean after two more passes, with no antenna violation.

Timing
------

Sign-off slack, before on the ECO 1 layout and after on the flight layout:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - func, slow_1p08V_125C
     - +0.741
     - +0.740
     - +0.179
     - +0.179
   * - func, typ_1p20V_25C
     - +2.102
     - +2.102
     - +0.151
     - +0.150
   * - func, fast_1p32V_m40C
     - +2.713
     - +2.712
     - +0.106
     - +0.104
   * - shift, slow_1p08V_125C
     - +2.162
     - +2.149
     - +0.328
     - +0.328
   * - shift, typ_1p20V_25C
     - +4.496
     - +4.488
     - +0.195
     - +0.194
   * - shift, fast_1p32V_m40C
     - +5.757
     - +5.752
     - +0.106
     - +0.107

The worst ends lie outside the new logic. At the new flip-flops and ``fired``, the worst setup slack is
1.270 ns (``u_trigger_l0.last_exceeded``, func, slow) and the worst hold slack 0.154 ns (the scan input
of ``u_trigger_s0.fired``, fast).

Checks
------

``make equivalence-flight`` proved the flight netlist equal to the RTL with both patches in 24 seconds
(exit 0, scan held off). ``make check-eco-flops`` passed: each new flip-flop is a scan flip-flop on a
shared leaf of at most 8 sinks fed from ``clk`` through buffers alone, every chain runs from its
``scan_in`` through each of the 8,016 scan flip-flops once to its ``scan_out``, and each new flip-flop
shifts on the ``scan_en`` net of the flip-flop that it feeds. ``make check-scan-shift BUILD_DIR=build/flight``
shifted 96 bits through every chain and read each out after exactly its length (1,060, 1,059, 1,059,
1,060, 1,060, 1,060, 1,059 and 599 flip-flops).

The check of the new flip-flops was seen to fail on two bad inputs. On the ECO 1 database, which has none
of them::

  FAIL: expected one flip-flop for each of 4 patterns, found 0

On a copy of a flight database in which ``u_trigger_s0.last_exceeded`` was moved to the gated window clock
of its trigger and the scan input of ``u_trigger_l0.last_exceeded`` was cut (exit 1)::

  FAIL: u_trigger_s0.last_exceeded$_DFFE_PP0P_'s clock leaf has 9 sinks
  FAIL: u_trigger_s0.last_exceeded$_DFFE_PP0P_'s clock comes from cell sg13g2_slgcp_1, not from the clk
        port through buffers: u_trigger_s0.u_window_gate.u_gate (sg13g2_slgcp_1)
  FAIL: chain 4 splits or stops after 104 flip-flops, at net u_trigger_l0.trimmed_sum\[2\] (0 links)
  FAIL: chain 4 ends at '', not at scan_out[4]

Sign-off
--------

The whole run with ``--record`` wrote the configuration's 15 figures to ``runs/signoff.csv`` and passed, in
43 minutes at 4 cores beside the ECO 1 run::

  PASS  frozen       6 of 6 items passed
  PASS  clocks       16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_events_per_s=4.6877e+05 bench_report_latency_cycles=520 synth_cells=26144
    cell_area_um2=8.1686e+05 wire_length_um=2.2908e+06 power_mw=80.95 setup_slack_ns=0.73998
    hold_slack_ns=0.10401
  SIGNOFF PASS hortensia_ibt_flight: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` found no change to ports, pins, pin order or outline, and the four changes to the clock tree
that its exceptions name, one new sink each. The bench, with both test patches, passed its twelve runs,
coverage reached 100% of 1,018 lines and 394 branches, and mutation testing caught 27 of 30 mutants over
all modules and 14 of 20 in control logic. An earlier whole run of the same layout had passed the logic,
layout and timing groups when it was stopped for the recording run.

What failed on the way
----------------------

The first stage wired the bin end straight from ``u_sweep.interval_start`` to all four triggers. The long
wires loaded that register with 0.33 pF, its clock-to-output grew to 1.77 ns, and the stage's own timing
failed setup by 0.246 ns at ``u_sweep.boundary_count[15]``. A buffer beside each of the two bin registers
now drives the triggers.

On the engineering model rebuilt with the tree's skew bound of 0.2 ns (commit b411c2f), the leaves of
``u_trigger_s0.fired`` and ``u_trigger_l0.fired`` had 8 sinks, so the stage takes the leaf with a free sink
that branches off the tree closest to the full one. Taking the nearest leaf instead put
``u_trigger_l0.last_exceeded`` on a leaf whose clock came 0.3 ns earlier, and hold at its chain link failed by
0.284 ns at the slow corner. The engineering model now keeps a free sink beside each decision register, and
the fallback was not needed for the run above.

In the first flight sign-off, ``clocks`` failed on clock slew::

  fail slew/func/typ_1p20V_25C: 302.82 ps (at most 150), u_trigger_l1.last_exceeded$_DFFE_PP0P_/CLK;
       4 of 8016 pins over

Legalization had put that flip-flop 794 um from its point, because no 18 um gap was free within the fill
cleared around it, and its leaf buffer then drove the long wire. A new cell that lands over 40 um from its
point now goes back there with a wider reach of fill cleared, up to four rounds.

Not checked
-----------

The extra DRC rules of the kit were not run.
