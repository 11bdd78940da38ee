Clock tree with on-chip variation
=================================

The specification's limits of 2.7 ns insertion delay and 0.6 ns skew hold at every corner with the 5%
derate. Up to commit e97ae4f, ``scripts/clock_tree.py`` read nominal arrivals and reported the plain
spread, 2.339 ns and 0.525 ns at the slow corner, and passed.

Definition
----------

The check now follows the definition in the specification (clock tree). Insertion delay is the latest
sink's arrival times 1.05. Skew is the largest value, over any two sinks of one clock, of the later
arrival times 1.05 less the earlier one times 0.95, less 0.1 times the arrival at the pin where the two
paths part (the common path's pessimism). Sinks are every register clock pin and the 17 SRAM clock pins.
``scripts/clock_arrivals.tcl`` writes each sink's arrival and the clock tree above it from a session with
one corner, on sign-off's parasitics of that corner, and the script finds the largest pair branch by
branch.

Before
------

On the layout of commit e97ae4f the new check failed at the slow corner, in both modes::

    func   slow     clk   7430  17  1.815  2.339  0.525  2.456  0.662  u_regs.config_set[21]$_DFF_PP0_/CLK
        derated skew from u_regs.config_set[21]$_DFF_PP0_/CLK (late) to u_lane_s1.u_bank.u_sram/B_CLK (early)
    FAIL: func at slow: clk has 0.662 ns of skew with derates

The earliest sinks were the SRAM clock pins (1.81 to 2.00 ns), which the tree builder had clocked up to
0.47 ns ahead of their capture flip-flops to help the bank read, while the flip-flops spread from 2.05 to
2.34 ns. The bank read has about 1 ns of setup slack, so that lead bought nothing that was needed.

Fix
---

The tree's skew bound (``-max_skew`` in ``CTS_ARGS``) was 0.4 ns, and the routed tree had 0.525 ns of
nominal skew at the slow corner. Which corner the tree builder judges its bound at was not found out.
Cut to 0.3 ns with the other changes of this round, the tree got worse (0.712 ns derated skew,
2.621 ns insertion), and at 0.2 ns it came out balanced. A second trial with ``-useful_skew 0`` as well
gave the same layout, so the lead of the SRAM pins comes from the bound, not from useful skew.

Result
------

Slow corner, clock ``clk``, sign-off parasitics of each layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Nominal skew (ns)
     - Skew with derates (ns)
     - Insertion, late-derated (ns)
     - SRAM clock pins ahead of their flip-flops (ns)
   * - Commit e97ae4f, bound 0.4 ns
     - 0.525
     - 0.662
     - 2.456
     - 0.22 to 0.49
   * - Trial, bound 0.3 ns (flow's parasitics)
     - 0.559
     - 0.712
     - 2.621
     - not read
   * - Commit f1dede1, bound 0.2 ns
     - 0.360
     - 0.512
     - 2.089
     - 0.09 to 0.21
   * - Commit 4b48987, bound 0.2 ns, one sink moved off a full decision-register leaf
     - 0.401
     - 0.555
     - 2.125
     - 0.10 to 0.21

At the typical corner the tree of commit 4b48987 gives 0.387 ns of skew and 1.383 ns of insertion, at
the fast one 0.283 ns and 0.950 ns. ``ring_clk`` stays under 0.13 ns of skew everywhere. On the layout of commit f1dede1 the bank read, whose lead shrank,
was the worst setup path at sign-off, at +0.785 ns (``u_lane_s1``, whose pins led by 0.09 ns); on that
of commit 4b48987 setup is +0.741 ns. Hold into the SRAM inputs needs more delay cells with the smaller lead, which
the hold record counts.
