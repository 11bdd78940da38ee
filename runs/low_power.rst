Low-power derivative
====================

The low-power derivative ``hortensia_ibt_low_power`` lays out the flight function (both ECO patches, the
derivative's own patches and ``ID`` 0x49425420) from synthesis to GDS in the flight part's outline, for a
chip that gives the block 45 mW. The specification (design levels, low-power derivative) describes its
function, pipeline, floorplan and expected power. This record gives the runs that built and judged it. It
is built by ``make low-power`` in ``build/low_power`` and signed off by ``make signoff-low-power``.

Function and tests
------------------

The RTL is the frozen RTL with ``eco/eco1_rtl.patch``, ``eco/eco2_rtl.patch``,
``eco/low_power_rtl.patch`` (long images from short images, the lane pipeline a cycle later, the bank
enables, ``ID``) and ``eco/low_power_gating.patch`` (short-bank steps skipped where both mask bits are
zero), applied to a copy in ``build/low_power/rtl``. The bench is the locked one with both ECO test
patches and ``eco/low_power_tests.patch``, ``eco/low_power_fullscale.patch`` and the full-scale case that
``model/gen_low_power_cases.py`` writes into the copy.

On the derivative's RTL in Verilator, the twelve runs of the locked bench pass, with 468,769 events/s in
``workload`` (as released) and a report latency of 522 cycles in ``latency`` (520 released, limit 540).
Sign-off's ``bench``, ``gatesim``, ``coverage`` and ``mutants`` repeat them on the RTL and both netlists
(figures below).

The derivative's test patch adds three tests for review findings DR-27 and DR-28, in a bench top of its
own (``ibt_low_power_tb``), because its monitor reaches inside the design, which sign-off's main bench may
not. The monitor is bound to each image bank and checks at every edge that an idle port holds ``MEN``,
``WEN`` and ``REN`` low, that port A only reads and port B only writes, and that all enables are low in
shift mode; it also counts the accesses of every word:

- ``lp_isolated``: isolated events, each followed by 1,000 idle cycles, then short and long boundaries.
  Reports against the model, one read and one write of each word whose mask bits are not both zero and
  none otherwise, no access in idle cycles, every word of all eight banks once in each scan and in the
  clear after reset, and the long banks at no other time.
- ``lp_sweep_ticks``: a tick at every edge from 12 before to 4 after a sweep's last read (short, long,
  and with a second event waiting), and a second tick around a scan's last read, each trial against the
  model and the access counts.
- ``lp_shift``: shift mode entered mid-sweep and mid-scan for 603 edges with ticks and events offered,
  every enable low throughout, then a reset and functional reports against the model.

Each check was seen to fail on a bad input in a scratch copy: the flight RTL (``A_REN`` and ``B_WEN``
held high), the derivative without the gating patch, a lane clock window without the write-back cycle
(word 511 rewritten at every edge, which the twelve released runs do not catch), a bank wrapper without
the ``scan_en`` gating and a sequencer without its handover tail. Sign-off runs the three tests and the
workload under the monitor as an extra bench, which counts for coverage and mutants except at a release.

The test patch also adds a check to the main bench's ``mask`` run, which counts at a release:
``mask_status_order`` lets 104 mask reads wait behind a short boundary's scan, with a ``SNAPSHOT`` written
near the scan's end, and reads ``STATUS`` and ``MASK_STATUS`` in turn; a ``STATUS`` read that counts the
boundary and shows the core idle must be followed by a ``MASK_STATUS`` read that shows the access done,
the order that the interface description states (Mask access). It was seen to fail on the RTL with the
status transfer's start mutated (10 reads at bench seeds 1, 2, 3, 4, 5, 7 and 11), and passes on the
design at the same seeds; ``runs/mutation_survivors.rst`` (Status order check) gives the probe that found
it.

The full-scale case of ECO 1 (``fullscale``) fails on the derivative and stays a listed miss. It preloads
short-image words near full scale at pixels whose long image holds nothing, a state that the flight
function cannot reach; the derivative adds those words into its long image at the next boundary, so both
long reports of the case differ (long band 0: flagged 1 expected, 5 seen, peak at (56, 30) expected,
(26, 5) seen, full scale 0 expected, 1 seen; long band 1: flagged 2 expected, 4 seen). The derivative's
own case ``fullscale_lp`` preloads only states that its banks can hold (a short preload counts in the long
image too, through an option of the reference model), and covers a short pixel passing full scale in
either half, one reaching 65,535 exactly, a long pixel passing full scale through the boundary sum in
both halves, an untouched long pixel at 65,535 and intervals that start from zero again. It passes on the
derivative in Verilator and in the four-state simulator, and fails on the derivative with the long lane's
saturation removed, with the model option off, and on the flight RTL.

Floorplan and closure
---------------------

The outline, the pins and the bank sites and orientations are the flight part's. ``BANK_PAIRING=1`` puts
short bank k across one channel half from long bank k (the picture ``doc/layout_low_power.png`` names
each macro). The netlist has 27,106 cells after synthesis, and fills 46.64% of the frozen core at the
floorplan (released 46.00%), which the derivative's settings take as its target.

The first layout (commit b009d6e's settings) was judged at placement and global route: setup slack
+0.789 ns after placement and +0.383 ns at global route (in ``u_threshold``, logic the derivative does not
change), hold +0.173 ns (slow) and +0.082 ns (fast) at global route, an overflow of 8,225 tracks after the
first pass falling to 3 tracks after global routing, 15.6% of the tracks used (13.9% released) and the
tightest area at 91% beside the mask macro. The worst paths through the new logic at global route:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack
   * - Short word to the long lane's sum and write data (``u_lane_s0.pixel_pair[17]`` to ``u_lane_l0.write_data[28]``)
     - +0.83 ns
   * - Long lane's sum to the image scan
     - +1.03 ns
   * - Full-scale flags of the sums
     - +1.07 ns
   * - Mask bits to a short bank's ``A_MEN`` (the gating)
     - +3.64 ns
   * - Bank output to the lane capture (long, short)
     - +0.75 ns, +0.78 ns
   * - Short word into the image scan's hold register
     - +5.80 ns

It routed with no violation and passed sign-off's ``slack``, ``electrical`` and ``clocks``, but the own
clock tree check failed: 2.846 ns of late-derated insertion at the slow corner, against 2.7 ns. The tree
builder had put four-drive buffers on the two trunk levels that all 7,871 sinks sit behind
(``clkbuf_1_0_0_clk`` and ``clkbuf_2_0_0_clk``); the second drove 0.215 pF with a 0.35 ns edge, and the
path to the latest sink took 0.89 ns to the end of that level, against 0.29 ns to the same level on A1,
whose trunk has sixteen-drive buffers. ``CLOCK_TRUNK_SHARE=1`` (``flow/clock_trunk.tcl``, commit 59ac8a5)
gives the buffers that every sink sits behind a sixteen-drive master after the tree, which moves every
arrival alike. The late-derated insertion became 2.418 ns and the derated skew 0.520 ns (limit 0.6 ns).
That layout is the one signed off below.

``scan_en`` is timed in the derivative's flow as the scan ports are in shift mode (``SCAN_ENABLE_TIMING=
modes``: 10 ns after the clock's edge, 40 ns), with the reason in the constraints and the tester's rule in
the interface description. Its tree has 1,232 cells for 8,473 loads, 1.4% above the 1,215 that a
fanout of 8 needs at least, in 11 levels, and no repair added a cell to it (``scripts/scan_enable_net.tcl``
on the signed-off layout). The chains are ordered by clock leaf after the tree, and the spare step placed
39 clusters of 13 cells (507 cells) with three tie cells of at most 8 loads. ``scripts/hold_cells.py``
counts 1,250 hold cells: 970 on SRAM inputs, 176 on flip-flop data, 66 on output ports, 38 on scan data.

Power
-----

Sign-off's ``power`` (typical corner, the locked bench's workload) on each step, with ``make
low-power-figures`` writing the table from the sign-off runs (A1's whole run of release 1.3, the build
without the gating by ``make low-power-nogate-power``, the derivative's whole run):

.. include:: low_power_power.rst

Sign-off's power engine prices each bank clock edge by the Liberty condition on the port's ``MEN``, ``WEN``
and ``REN``, and takes the probability of a condition as the product of the pins' own probabilities. The
flight wrapper holds ``A_REN`` and ``B_WEN`` high, so there the product is exact. The derivative's wrapper
drives ``MEN`` and ``REN`` (``WEN``) of a port from one select, so the product squares the access rate: a
short bank whose port A reads in 64.4% of the cycles is priced as if it read in 41.5%, and a long bank at
2.8% as if at 0.08%. ``scripts/bank_power.py`` prices the clock edges again from the same activity, with
enables that hang on one net (through buffers and delay cells) taken together; on A1 it gives the
sign-off figures unchanged. The derivative's repriced total is 40.37 mW and stays under the 45 mW goal,
which ``make signoff-low-power`` judges as an own check. Sign-off's own figure, 30.83 mW, passes its power
goal too, but understates the banks by 9.5 mW. Without the gating, sign-off reads 41.87 mW and the
repricing 47.80 mW: sign-off's figure alone would have passed that build, which is the case of review
finding DR-26, and the repricing does not.

The expected figures of the plan were about 50 mW with the long images alone and about 42 mW with both
measures. The repriced figures are 47.8 and 40.4 mW. The short banks keep 64.4% of the cycles against
84.3% on A1 (76%), since scans and the clear are never skipped, and the long banks cost 0.26 mW each.

Sign-off
--------

The first whole sign-off run on the layout above (``make signoff-low-power SIGNOFF_JOBS=8``, 36 minutes): every
check passed except ``record``, which needed the level's first row in ``runs/signoff.csv``; a run with
``--record`` wrote it. Figures: setup slack +0.794 ns and hold +0.074 ns (worst over the modes and
corners), clock skew 0.324 ns and port skew 0.135 ns by sign-off's ``clocks``, IR drop 0.062%, 0 router
violations, DRC (main rules) and LVS clean, equivalence proved, coverage 100% of lines and branches,
mutants 90.0% (27 of 30) and 75.0% of control logic (15 of 20), with the extra benches counted. The own
checks passed: scan shift through the eight chains (seven of 1,114 flip-flops on ``clk``, one of 599 on
``ring_clk``), outputs after reset in the four-state simulator, clock insertion 2.418 ns and skew
0.520 ns late-derated at the slow corner (typical 1.534 and 0.336, fast 1.042 and 0.237), utilization
46.64%, no TopMetal2, the spare clusters, and the repriced power.

The mutants that survived are the ones that survived on the released levels, with the same arguments,
and new ones; ``runs/mutation_survivors.rst`` lists them. Those figures count the extra benches. At a
release the sign-off command counts the main bench alone, which at that commit reached 90.0% of all
mutants but only 65% (13 of 20) of control logic, under the bar of 70%: release 1.3's first run
(``runs/release_1.3.rst``) failed the derivative on ``mutants`` alone. The status order check above
(commit 7525c37) catches two more by the main bench alone, mutant 112 (the status transfer's start) and
mutant 23 (the access start's ``served`` flag): 93.3% (28 of 30) and 70% (14 of 20), at the bar with no
margin. The control survivors left are four equivalent mutants and two that change only a clock window
(the scan clock enable, and a short lane's clock enable, which delays a write-back until the lane's next
command and shows at the ports only through a full-scale flag, 16.8 million cycles away); only the bank
monitor, which the main bench may not bind, sees the second.

A second whole run without the release bars, on the same layout at commit 7718c43 after the recording
run (``signoff run signoff/hortensia_ibt_low_power.toml -j 8``, 33 minutes), gave::

    SIGNOFF PASS hortensia_ibt_low_power: 31 passed; not applicable: rebuilt, levels, faults

with the same figures, ``lock`` and ``record`` passing, and mutants at 90% and 75% with the extra bench
counted (65% of control logic by the main bench alone, before the status order check).

The kit's extra DRC rules
-------------------------

``scripts/drc_extra.py`` ran all 272 extra rules in 15 groups on the GDS of the compact derivative (the
layout of release 1.2, equal to its digest) and of the low-power derivative (the layout above), on six
cores each. The deck's density and off-grid tables ran with the kit's runner (``run_drc.py
--table=offgrid`` and ``--density_only``), as at release 1.0.

.. list-table::
   :header-rows: 1

   * - Layout
     - Extra rules
     - Off-grid table
     - Density
   * - Compact derivative
     - 15 of 15 groups finished, 0 markers, 64 minutes
     - 1,024 ``metal1_pin_Offgrid``, all inside the kit's mask SRAM
     - 47: ``M2Fil.h`` to ``M5Fil.h`` (39), one each of ``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``, ``TM2.c``
   * - Low-power derivative
     - 15 of 15 groups finished, 0 markers, 94 minutes
     - 1,024 ``metal1_pin_Offgrid``, all inside the kit's mask SRAM
     - 75: ``M1Fil.h`` to ``M5Fil.h`` (67), one each of ``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``, ``TM2.c``

The density markers come from the missing fill, which the block leaves to chip integration, and the
off-grid pins from the kit's mask SRAM, as on the released layouts (see the record of the extra DRC rules);
neither is fixed or waived.

Not checked
-----------

- The floorplan was judged at global route once; no other bank pairing or outline was tried, since the
  outline and the sites are the flight part's.
- The ``scan_en`` timing exception rests on the tester's rule in the interface description. The
  derivative's ``lp_shift`` test drives ``scan_en`` at the bench's core clock, not at the shift rate, and no
  assertion checks the tester's rule.
- The power figures rest on the kit's Liberty of the macros, which is a model, and on one workload.
- The status order check judges mask reads that wait behind a short boundary's scan; accesses that wait
  behind a long boundary's scan or a sweep, and mask writes, are not tried there. With it the control
  draw of the main bench is at the bar (14 of 20) with no margin.
- A long pixel is held at full scale once per boundary, so the derivative's long images equal the flight
  part's only for short intervals under about 140 ms, the condition on the boundary spacing that the
  specification gives (Low-power derivative).
- Sign-off's power figure and the repriced one are both under the 45 mW goal, so the command's own power
  check passes on either, and no entry in ``signoff/pending`` can hold the difference. The repricing is
  judged only in ``make signoff-low-power``.
- The locked full-scale case ``fullscale`` and the derivative's own ``fullscale_lp`` run only as extra
  benches, with the DR-27 and DR-28 tests, and a release run does not count them.
