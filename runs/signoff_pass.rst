Sign-off of the engineering model
=================================

The whole sign-off run of commit e97ae4f, on the layout that ``make final`` built at 8 threads from the same
sources (``WINDOW`` 32, hold repair margin 0.15 ns), passed. It took 26 minutes at 8 cores. The verdict and
figures, as printed::

  PASS  slack        39 of 39 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  figures: bench_events_per_s=4.6877e+05 bench_report_latency_cycles=520 synth_cells=26058
    die_area_um2=4.0301e+06 core_area_um2=3.9426e+06 cell_area_um2=8.0729e+05 wire_length_um=2.284e+06
    power_mw=80.752 period_ns=8.333 setup_slack_ns=0.60872 hold_slack_ns=0.002095
  SIGNOFF PASS hortensia_ibt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that later runs are compared with. The DRC ran the kit's main rules,
which a release run of a block over 10,000 cells also takes. The first run, which also ran the extra rules,
was stopped after 45 minutes in them, so the extra rules have not been seen to end on this layout.

The project's own checks ran on the same layout with the sign-off parasitics (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - Chains 0 to 6 hold 1,059 ``clk`` flip-flops each, chain 7 holds 599 ``ring_clk`` flip-flops; every
       pattern came out after exactly its chain's length
   * - Outputs after reset (four-state, RTL and netlist)
     - No unknown control output in 4,046 core and 420 ring checks
   * - Clock tree, ``clk``, 7,430 sinks with the 17 SRAM clock pins
     - Insertion 1.815 to 2.339 ns and skew 0.525 ns at the slow corner, 0.352 ns typical, 0.240 ns fast
   * - Clock tree, ``ring_clk``, 599 sinks
     - Insertion 1.067 to 1.136 ns at the slow corner
   * - Bank clock pins ahead of their capture flip-flops
     - 0.26 to 0.44 ns at the slow corner
   * - Utilization at the floorplan
     - 45.99%, core 2,349.12 by 1,678.32 um (aspect 1.400)
   * - Top metal layers
     - No TopMetal2 shape in the GDS

Coverage reached 99.8% of lines and 99.5% of branches. Two lines of ``ibt_regs`` (581 and 582) and the
test-mode arm of ``ibt_reset_sync`` are not reached by any run. Mutation testing caught 26 of 30 mutants
over all modules and 14 of 20 in control logic, both at or just above their bars. The survivors follow,
each with the reason read from the RTL why no run catches it. These reasons are not proved, and a better
test for each is still owed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``u_scan.word_index`` never reset, ``u_lane_s3.wrapped`` never reset
     - Both registers are written before they are read after every reset, and the bench starts from reset.
       Only a random start state, which the gate-level runs use, would show them.
   * - ``u_mask.served`` inverted
     - It delays the start of a mask access by one cycle. No port shows the cycle.
   * - ``u_threshold.multiplicand[94]`` stuck at 0
     - It changes the long band-0 variance only when the open product passes 2^26 (over 1,092 events at
       p = 0.9375). The science run reaches that, but no pixel then lies between the two thresholds.
   * - ``u_sweep.interval_long`` stuck at 1 in the scan's threshold and full-scale latch (two mutants)
     - The long images' thresholds and wrap flags are latched again at every short boundary, which changes
       a report only after a pixel wraps, over 65,535 events.
   * - ``u_trigger_s0.step`` bit inverted
     - With bit 1 inverted the pass counter visits 0 to 31 in another order and still reaches 32 after 32
       steps, and the pass uses the counter only for its length. The rate run with this mutant applied by
       hand passed, which fits that reading.
   * - ``u_scan.word_valid`` stuck at 1 in the peak register
     - The peak stage also loads in cycles without a word, where its inputs repeat the last word.
   * - ``u_scan.pair_valid`` stuck at 0 in the scan clock enable
     - The scan clock stays on from the earlier pipeline stages for the cycle it would drop.
   * - ``mask_start`` stuck at 0 in the status start condition
     - A status transfer may then start during a mask access, which the access's own done transfer follows.

Not checked: the clock tree figures are nominal delays without the 5% derate (the derated latest insertion
would be about 2.46 ns), hold has 2 ps of margin at its worst endpoint, and the hand-off views that
``make views`` writes are not compared with the layout by any check.
