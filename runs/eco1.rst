ECO 1: saturating pixels
========================

The first functional ECO ran as a scripted stage (``make eco1``, scripts of commit 0ed3e54) on
``6_final.odb`` of the engineering model that ``make final`` had built from commit 4b48987. The stage and
the flow's final report and GDS merge took 1 minute 10 seconds at 4 threads. No old cell moved, was
removed or was resized, and no macro moved: the macro lines of the start DEF and of the ECO 1 DEF are
equal.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells added
     - 393: 49 in each of the eight lanes (8 ``nand4``, 2 ``nor4``, 2 ``and2``, 4 ``nor2b``, 32 ``or2``, one
       buffer copying ``capture_clear``), and one buffer that takes two of the eight sinks of
       ``u_lane_l1.pixel_pair[8]``
   * - Cells of the start moved, removed, resized
     - 0, 0, 0 (sign-off ``frozen``: ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 0)
   * - Nets touched by the stage, rerouted by sign-off's count
     - 929, 997 (``nets_rerouted``)
   * - Fill cells removed around the new cells and filled again
     - 11,685
   * - Largest move of a new cell in legalization
     - 22.4 um, in one round
   * - Hold cells from the stage's repairs (both corners, then shift mode)
     - 0, 0

The router started from 143 violations on the new wires (96 Metal2 shorts, 41 Metal2 spacing) and ended
clean after two more passes. It met 3 antenna violations with jumpers, and ``check_antennas`` found none
after it.

Timing
------

Sign-off slack, before on the engineering model and after on the ECO 1 layout:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - func, slow_1p08V_125C
     - +0.741
     - +0.741
     - +0.183
     - +0.179
   * - func, typ_1p20V_25C
     - +2.102
     - +2.102
     - +0.148
     - +0.151
   * - func, fast_1p32V_m40C
     - +2.713
     - +2.713
     - +0.105
     - +0.106
   * - shift, slow_1p08V_125C
     - +2.162
     - +2.162
     - +0.325
     - +0.328
   * - shift, typ_1p20V_25C
     - +4.496
     - +4.496
     - +0.194
     - +0.195
   * - shift, fast_1p32V_m40C
     - +5.757
     - +5.757
     - +0.106
     - +0.106

The worst setup path (``u_trigger_l0.middle[0]`` to ``u_trigger_l0.trimmed_sum[22]``) and the worst hold
ends lie outside the new logic, so the figures moved by under 5 ps. The engineering model's figures come
from the sign-off timing of the same DEF.

Equivalence
-----------

``make equivalence-eco1`` proved the ECO 1 netlist equal to the patched RTL in 20 seconds (exit 0, scan held
off). An earlier ECO 1 netlist, on a copy of the first signed-off engineering model, did not pass against the
frozen RTL: the checker gave no proof (exit 2) after 10 minutes and named ``eco1_u_lane_s3_high_zero_3`` among
the suspects, so the check does not pass a netlist that differs from its RTL here. Sign-off's ``equiv``
(against ``build/eco1/synth/hortensia_ibt.v``, the patched RTL through the frozen synthesis script) and
``rtl`` (against the patched RTL) both passed.

Sign-off
--------

A whole run without ``--record`` (49 minutes at 4 cores, part of it beside another run) passed 30 checks and
failed ``record``, because ``runs/signoff.csv`` had no row for this configuration yet. The run with
``--record`` wrote its 15 figures there and passed, in 42 minutes at 4 cores::

  PASS  frozen       5 of 5 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_events_per_s=4.6877e+05 bench_report_latency_cycles=520 synth_cells=26123
    cell_area_um2=8.1613e+05 wire_length_um=2.2833e+06 power_mw=80.923 setup_slack_ns=0.74083
    hold_slack_ns=0.1056
  SIGNOFF PASS hortensia_ibt_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The bench, with the first test patch, passed its twelve runs on the patched RTL, and the full-scale bench
ran as an extra bench. Coverage reached 100% of 1,013 lines and 393 branches, and mutation testing caught
27 of 30 mutants over all modules and 14 of 20 in control logic. The ``frozen`` figures were 393 cells
added and none moved, removed or resized, within the goal of 500 moved.

What failed on the way
----------------------

The first logic run stopped in every netlist check, because the stage had named each new net after the
cell that drives it, which the netlist reader refuses::

  ERROR rtl   error run: yosys exited with 1: .../layout/final.v:99657: ERROR: Cannot add cell
  `\eco1_u_lane_l0_data_0' because a signal with the same name was already created

New nets now end in ``_net``. The first timing run failed the fanout limit, since each lane's
``capture_clear`` register gained four loads::

  fail fanout/func/slow_1p08V_125C: 4 pins over; worst u_lane_l2.capture_clear$_DFF_PP0_/Q 10 (at most 8)

A buffer beside the register now copies the clear for the four new gates. The next run found one pixel
register with 9 loads (``u_lane_l1.pixel_pair[10]``, 9 of at most 8). A source net that is full is now
tapped: through a buffer that it already drives, or through a new buffer that takes over two of its sinks.

On the engineering model of the first passing sign-off (``runs/signoff_pass.rst``), shift-mode hold at the
fast corner was 0.006 ns from ``scan_in[7]`` to ``u_regs.config_hold[14]``, below the 0.030 ns that the ECOs
must keep. A hold pass in shift mode (``eco/hold.tcl``) now follows each stage. Its first try added nothing
(RSZ-9913, no room in rows full of fill), its second added 71 buffers and resized 16 cells to pad ends that
already met the margin, and with ``-hold_missed_only`` it resized one buffer. The later engineering model
repairs hold on the routed layout itself, and the pass has had nothing to do on it since.

An earlier whole run, on the engineering model before commit 4b48987, failed ``mutants``, because the full-
scale bench reached into the design by hierarchical names, which the flattened design of that check lacks. The
test patch now preloads the banks through a tap bound into the bank model, and the run above includes that
bench.

Not checked
-----------

The extra DRC rules of the kit were not run. The flow SDC used by the stage's own hold repair differs
from the sign-off modes; only the sign-off figures above count.
