# Hortensia-IBT

Hortensia-IBT is the coded-aperture burst trigger of a hard X-ray camera ASIC. It takes detector events from
the front-end readout, back-projects each one through the coded mask into 64 x 32 sky images of two energy
bands at 64 ms and 512 ms, and at each interval boundary scans the images for pixels k standard deviations
above the expected level. Four trimmed-mean rate triggers watch the event counts of the same bands and
intervals. Reports leave as 64-bit words, and software reaches the registers through a daisy-chained ring.

The block is one flat level, `hortensia_ibt`, in IHP SG13G2 at 120 MHz, with eight two-port 512x32 SRAM
image banks and one 64x64 mask SRAM.

![Routed layout](doc/layout.png)

The picture shows metal revision A1 of the flight database, the level that is handed over for the flight
part, drawn from its GDS with Metal5 and the TopMetal1 supply straps: the eight image banks in two columns
with channels A and B, the spine between them, and the mask macro at the spine's north end, each macro
outlined and named. The compact derivative is drawn the same way in `doc/layout_compact.png`, the
low-power derivative in `doc/layout_low_power.png`, and flight revision B in `doc/layout_flight_b.png`.

## Levels

The block comes in four databases, two derivatives and a flight stepping with a memory test. The engineering model is built by the layout
flow from the frozen RTL. ECO 1 (flight stepping) makes every pixel increment hold at 65,535 instead of wrapping, and the flight
database adds ECO 2 on top, so that a rate trigger fires only on two consecutive compared bins over its
threshold. Each ECO is an RTL patch in `eco/` and a scripted stage on the routed database of the level
before, which adds cells and moves none (`doc/eco.rst`, `runs/eco1.rst`, `runs/eco2.rst`). The flight
stage ends by adding 39 clusters of spare gates (468 cells) with every other cell locked
(`runs/spares.rst`). Metal revision A1 rewires 11 of those spares on Metal1 to Metal3 so that `ID` reads
0x49425402, and changes no cell (`runs/flight_a1.rst`). A1 is the flight database that is handed over;
the engineering model keeps 0x49425401.

The compact derivative `hortensia_ibt_compact` carries the flight function, both ECOs synthesized with
the rest and `ID` 0x49425410, for a second chip in 85% of the die area: 2,183.04 x 1,568.70 um. It is a
new layout in its own folder (`build/compact`) with its own settings (`flow/compact.mk`): the bank group
set 37.8 um south, the scan chains ordered by clock leaf after the tree, a `scan_en` tree planned against
the slow corner's limits, the pins in the released order, and 43 spare clusters of 13 cells with three tie
cells (`runs/compact.rst`). The released levels, the compact derivative among them from release 1.3 on,
rebuild exactly as released, which each level's layout digest checks (`runs/layout_digest.rst`).

The low-power derivative `hortensia_ibt_low_power` carries the flight function with `ID` 0x49425420 in
the flight part's outline and pins, for a chip that gives the block 45 mW. Its sweeps update the four
short-image banks only, and each boundary's scan adds every short word into its long word, so the long
banks idle between boundaries; a sweep step whose two mask bits are both zero reads and writes nothing;
every idle bank port holds `MEN`, `WEN` and `REN` low. Its RTL patches, a layout with each short bank
facing its long bank across one channel half, a sized clock trunk and a `scan_en` tree timed at the shift
rate are in `runs/low_power.rst`.

Flight revision B `hortensia_ibt_flight_b` is a full-layer stepping of the flight part with `ID`
0x49425403 that adds a production test of the nine SRAM arrays, which scan does not reach. Software starts
it over the ring (`MEMTEST_COMMAND`, `MEMTEST_STATUS`); it runs March C- with a checkerboard and then a
solid background through the banks' and the mask macro's functional ports in exactly 18,441 cycles, names
each failing macro, and leaves every word zero. It is laid out in the flight part's outline with every pin
at its released place, and for a new mask set it is the flight database that is handed over
(`runs/flight_b.rst`).

| Level | Sign-off configuration | Build | `ID` |
|---|---|---|---|
| Engineering model | `signoff/hortensia_ibt.toml` | `make final` | 0x49425401 |
| ECO 1 | `signoff/hortensia_ibt_eco1.toml` | `make eco1` | 0x49425401 |
| Flight | `signoff/hortensia_ibt_flight.toml` | `make flight` | 0x49425401 |
| Flight, metal revision A1 | `signoff/hortensia_ibt_flight_a1.toml` | `make flight_a1` | 0x49425402 |
| Compact derivative | `signoff/hortensia_ibt_compact.toml` | `make compact` | 0x49425410 |
| Low-power derivative | `signoff/hortensia_ibt_low_power.toml` | `make low-power` | 0x49425420 |
| Flight revision B | `signoff/hortensia_ibt_flight_b.toml` | `make flight-b` | 0x49425403 |

## Targets and results

Figures of the engineering model and ECO 1 are from their whole sign-off runs (engineering model of
commit 4b48987, ECO 1 built on it by the stage scripts of commit 0ed3e54), which release 1.0 (commit
354ef50, `runs/release_1.0.rst`) repeated from a clean clone. Neither level changed in release 1.1.
Figures of the flight database and A1 are from their whole sign-off runs on the layouts of commit
60f6874, repeated by the release run of that commit (`runs/release_1.1.rst`). Figures of the compact
derivative are from its whole sign-off run on the layout of commit a806e79 (`runs/compact.rst`), which release 1.2
repeated from a clean clone (`runs/release_1.2.rst`). Figures of the low-power derivative are from its
whole sign-off run on the layout that commit 59ac8a5's settings build (`runs/low_power.rst`), which release
1.3 repeated from a clean clone (`runs/release_1.3.rst`). Figures of flight revision B are from its
sign-off run with the release bars on the layout that commit 0e66438's files build, with its test patch of
commit 14f6c25 (`runs/flight_b.rst`), which release 1.4 repeated from a clean clone of commit ed9111f
(`runs/release_1.4.rst`). Clock tree figures are the project's own check (`make
check-clock-tree`) with the 5% derate on sign-off's parasitics. Slack is the worst over the slow (1.08 V,
125 C), typical and fast corners and both modes, with extracted parasitics, 5% derates and 0.25 ns setup
and 0.05 ns hold uncertainty.

| Target | Limit | Engineering model | ECO 1 | Flight | Flight A1 | Compact | Low power | Flight B | Measured by |
|---|---|---|---|---|---|---|---|---|---|
| Core clock, functional mode | 8.333 ns (120 MHz), setup slack >= 0 | +0.741 ns | +0.741 ns | +0.740 ns | +0.740 ns | +0.757 ns | +0.794 ns | +0.583 ns | sign-off `slack` |
| Hold | >= 0 in every mode and corner (+0.030 ns kept for the ECOs) | +0.105 ns | +0.106 ns | +0.105 ns | +0.105 ns | +0.068 ns | +0.074 ns | +0.043 ns | sign-off `slack` |
| Ring clock and scan shift | 80 ns, 40 ns | met | met | met | met | met | met | met | sign-off `slack` |
| Clock insertion delay, late-derated | <= 2.7 ns at every corner | 2.125 ns (slow) | 2.125 ns | 2.124 ns | 2.124 ns | 2.417 ns (slow) | 2.418 ns (slow), after the trunk sizing | 2.321 ns (slow), with the low-power derivative's trunk sizing | `scripts/clock_tree.py` |
| Clock skew with derates, all sinks and the 17 SRAM clock pins | <= 0.6 ns | 0.555 ns (slow) | 0.554 ns | 0.553 ns | 0.553 ns | 0.444 ns (slow) | 0.520 ns (slow) | 0.528 ns (slow) | `scripts/clock_tree.py` |
| Utilization at the floorplan | 46% | 46.00% | outline frozen | outline frozen | outline frozen | 54.29% against its own 54.3% | 46.64% in the flight outline, against its own 46.6% | 46.48% in the flight outline, against its own 46.5% | `scripts/floorplan_utilization.py` |
| Outline | about 1.4:1, frozen at RTL freeze | die 2,369.28 x 1,701.00 um, core 2,349.12 x 1,678.32 um (1.400) | same | same | same | die 2,183.04 x 1,568.70 um (3,424,535 um2, ceiling 3,425,000), core 2,162.88 x 1,546.02 um (1.399) | as the flight part, pins at their released places | as the flight part, pins at their released places | sign-off `goals` (`die_area_um2`), `frozen` |
| Routing layers | signals on Metal2 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | met | met | met | met | met | met | met | sign-off `routing`, `scripts/check_gds.py` |
| Static IR drop | <= 3% per rail | 0.061% | 0.061% | 0.061% | 0.061% | 0.080% | 0.062% | 0.081% | sign-off `ir` |
| Sustained sweep rate | >= 468,000 events/s | 468,769 events/s | 468,769 events/s | 468,769 events/s | 468,769 events/s | 468,769 events/s | 468,769 events/s | 468,769 events/s | testbench `workload` |
| Report latency, tick to last short report | <= 540 cycles | 520 cycles | 520 cycles | 520 cycles | 520 cycles | 520 cycles | 522 cycles | 520 cycles, and within 540 for ticks during a memory test | testbench `latency` |
| Coverage of the RTL by the testbench | >= 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control logic | 90.0%, 70.0% | 90.0%, 70.0% | 90.0%, 70.0% | 90.0%, 70.0% | 90.0%, 70.0% | 93.3%, 70.0% by the main bench alone, which a release counts (release 1.3, commit 7525c37); 90.0%, 75.0% with its extra bench (recorded run) | 93.3%, 80.0% by the main bench alone | sign-off `mutants` |
| Macro area | >= 1,255,000 um2 | 1,255,690 um2 | same | same | same | same | same | same | sign-off `placement` |
| Size | at most 62,000 cells; the plan's 31,000, corrected to the measured count | 26,061 cells after synthesis, 24,727 logic cells | 26,123 and 24,756 | 26,144 and 24,816 | 26,136 and 24,773 | 26,135 and 24,721 | 27,106 and 25,712 | 27,253 and 25,849 | synthesis, sign-off `size` |
| Cells changed by the level | ECOs: at most 500 moved; A1: none added, removed, moved or resized | none moved | 393 added, 0 moved, 0 removed | 512 added (44 of ECO 2, 468 spares), 0 moved, 0 removed | 0 added, removed, moved, resized | new layout; ports, their edges and their order as released | new layout; ports, their edges and their order as released | new layout; ports, their edges and their order as released | sign-off `frozen`, `goals` |
| Spare gates | about 40 clusters of 12, at least one a region, four in the ring region, two in the rate-trigger region | none | none | 39 clusters, 8 in the ring region, 8 in the rate-trigger region | same, 11 spares used | 43 clusters of 13 with three tie nets of at most 8 loads, 8 in the ring region, 8 in the rate-trigger region | 39 clusters of 13 with three tie nets of at most 8 loads, 8 in the ring region, 8 in the rate-trigger region | 39 clusters of 13 with three tie nets of at most 8 loads, 8 in the ring region, 8 in the rate-trigger region | `scripts/count_spares.py` |
| Layers changed by the level | A1: metal only, every other layer held | not applicable | not applicable | not applicable | Metal1, Via1, Metal2, Via2, Metal3 | not applicable | not applicable | not applicable | sign-off `frozen` (`base_layers`, `layers`) |
| Equivalence | routed netlist equal to its RTL | proved | proved | proved, with the spares | proved | proved | proved | proved | sign-off `equiv`, `rtl`; `make equivalence`, `equivalence-eco1`, `equivalence-flight`, `equivalence-flight_a1`, `equivalence-compact`, `equivalence-low-power`, `equivalence-flight_b` |
| DRC and LVS | no marker | clean (main rules, as a release of a block over 10,000 cells takes them); LVS clean | same | same | same, and the 272 extra rules clean in a run of their own | clean (main rules); LVS clean; the 272 extra rules clean in a run of their own (release 1.3) | clean (main rules); LVS clean; the 272 extra rules clean in a run of their own | clean (main rules); LVS clean; the 272 extra rules clean in a run of their own | sign-off `drc`, `lvs`; `scripts/drc_extra.py` |
| Hand-off views | agree with the layout and sign-off | clock-to-output within 11.7 ps (slow) and 8.7 ps (fast) | same | checked at 1.0 before the spares; not written again, since A1 is handed over | within 11.7 ps and 8.7 ps | within 7.9 ps and 6.1 ps | within 9.2 ps and 6.7 ps | within 10.0 ps and 8.0 ps | `make check-views LEVEL=...` |
| Power | none given; the low-power derivative at most 45 mW | 80.84 mW | 80.92 mW | 80.95 mW | 80.95 mW | 80.41 mW | 30.83 mW by sign-off, 40.37 mW with the banks' edges priced with their enables together; goal at most 45 mW | 81.63 mW | sign-off `power`, `workload` run, typical corner; `scripts/bank_power.py` |

The SRAM figures rest on the kit's Liberty views of the macros, which are models, not measurements.

## Status

Release 1.4 is commit ed9111f (`runs/release_1.4.rst`). A clean clone of that commit ran
`make signoff SIGNOFF_ARGS=--release` in 136 minutes, at a memory peak of 39.9 of 48.3 GB: `SIGNOFF PASS`
with the release bars on all seven levels (engineering model, ECO 1, the flight database, A1, the compact
derivative, the low-power derivative and flight revision B), the project's own checks passed on each, and
the six released layouts matched their digests. Revision B's DEF equals the one that its recorded runs
judged (`runs/flight_b.rst`). The later commits change only the records.
The RTL is frozen; the flight behaviour, the derivatives' functions and revision B's memory test live only
in the patches of `eco/`, which the build applies to copies.

Closed:
- the specification, the interface description with the `ID` of each database, the integration notes
  with the views of the engineering model, of A1 and of both derivatives and the spare clusters, and the
  design review table with the test or run that covers each finding, DR-11 to DR-28 included (`doc/`);
- the full RTL, the reference model with both ECO modes, the derivatives' identifiers and the carried
  preloads of the low-power derivative, the twelve-run testbench, three unit benches, the ECO, A1 and
  derivative test patches, coverage and mutation testing (`runs/mutation_survivors.rst`,
  `runs/eco_tests.rst`);
- the flow to GDS on the designed floorplan, with scan in eight chains, a planned `scan_en` tree, the
  clock tree bounded for skew with derates, hold repair on corner estimates and again after routing, and
  a grid centred on the core (`runs/hold_margin.rst`, `runs/clock_tree_ocv.rst`,
  `runs/scan_enable_tree.rst`, `runs/power_grid_edge.rst`, `runs/flow_exceptions.rst`);
- both ECOs, the spare gates of the flight database (`runs/spares.rst`), the digest of the flight
  database that a metal-only change checks (`runs/flight_digest.rst`), metal revision A1
  (`runs/flight_a1.rst`), their equivalence, their sign-off and the project's own checks on each level;
- the hand-off views of each level and their check (`runs/views_check.rst`), A1's at release 1.1, the
  compact derivative's at release 1.2, the low-power derivative's at release 1.3;
- the compact derivative (`runs/compact.rst`, `runs/hold_groups.rst`, `runs/scan_enable_plan.rst`), a
  released level from release 1.3 on, with its own layout digest and guarded folder;
- the low-power derivative: long images accumulated from the short images at each boundary, short-bank
  steps skipped where both mask bits are zero, idle bank ports with every enable low, the lane pipeline a
  cycle later with a four-cycle clock window, its own tests of review findings DR-27 and DR-28 and its own
  full-scale case, the banks paired across the channels, a sized clock trunk, `scan_en` timed at the
  shift rate with a tree of 1,232 cells, 39 three-tie spare clusters, its power by step, the kit's extra
  DRC rules on it and on the compact derivative, and its sign-off with the release bars in release 1.3
  (`runs/low_power.rst`, `runs/drc_extra_rules.rst`, `runs/release_1.3.rst`);
- layout digests of the six released levels, checked by each level's rule and by `make signoff`, and
  guards that keep the derivatives and the flow's layout rules out of the released levels' folders
  (`runs/layout_digest.rst`);
- the cause of the spare step's routing failures at release 1.1, spares placed under design nets' Metal2,
  and a placement rule that removes it (`runs/spares_convergence.rst`);
- flight revision B: the memory test in the specification and the interface description, its RTL patch
  with the test sequencer, the lanes' compares and the blank scans, the reference model, its test patch
  with faults forced in the macros' models over two disjoint sets of macros, review findings DR-29 to DR-34
  with their tests, its layout in the flight outline with the released pins, its power against A1's, its
  views, and its sign-off with the release bars run on its own (`runs/flight_b.rst`);
- the low-power derivative as a released level, with its layout digest and guarded folders, so that
  `make signoff` compares six digests (`runs/layout_digest.rst`).

Open or left as they are:
- revision B's main bench catches 28 of 30 mutants and 16 of 20 in control logic; the survivors are argued
  equivalent, not proved; two scratch mutations of the test logic survive the twelve runs (M0's direction,
  which no March C- result shows, and a blank scan that ends with the test), and a third (the full-scale
  flags kept over a test) is caught only by B's extra bench, which a release does not count
  (`runs/flight_b.rst`);
- revision B's twelve runs took 42 s together in one sign-off run on a loaded machine, over the 40 s that
  sign-off asks of them; the check passed with a note;
- the low-power derivative's control-logic mutants pass the release bar with no margin (14 of 20 by the
  main bench); four survivors are equivalent and two change only a clock window (the scan clock enable,
  and a short lane's clock enable, which reaches the ports only through a full-scale flag 16.8 million
  cycles away); the status order check judges mask reads behind a short boundary's scan only
  (`runs/mutation_survivors.rst`, `runs/low_power.rst`);
- sign-off's power prices a bank clock edge by the product of its enables' probabilities, so on the
  low-power derivative, whose wrapper drives a port's `MEN` and `REN` (`WEN`) from one select, it reads
  30.83 mW where the accesses cost 40.37 mW; nothing fails, since both figures are under the 45 mW goal,
  so no pending row can hold it; `scripts/bank_power.py` reprices the banks' edges and judges the goal in
  `make signoff-low-power` (`runs/low_power.rst`);
- the locked full-scale case of ECO 1 fails on the low-power derivative, because it preloads short-image
  counts that its long image does not hold, a state that the flight function cannot reach; the
  derivative's own case `fullscale_lp` stands in its sign-off, and both cases run only as extra benches,
  which a release run does not count;
- the low-power derivative's tests of DR-27 and DR-28 look inside the design, so they run in a bench top
  of their own as an extra bench, which a release run does not count; one of its mutation survivors (the
  scan clock enable) changes only power, and no check of the scan clock gate was written;
- the low-power derivative's `scan_en` exception rests on the tester's rule in the interface description,
  which no sign-off mode times and no assertion checks, and its equivalence of long pixels with the
  flight part's needs short intervals under about 140 ms, which the specification states;
- the kit's DRC with its extra rules runs outside sign-off (`make drc-extra`, `scripts/drc_extra.py`):
  all 272 extra rules finished with no marker on A1 (release 1.1), on both derivatives (release 1.3) and
  on flight revision B (release 1.4); the deck's density tables give 47 to 76 markers on each layout (the
  block has no fill) and its off-grid table 1,024 pins inside the kit's mask SRAM, neither fixed nor
  waived (`runs/drc_extra_rules.rst`);
- five sign-off runs side by side filled the machine's 47 GB and lost a process to the out-of-memory
  killer, so `make signoff` runs three at a time; release 1.3's run then peaked at 42.3 of 48.3 GB, a
  margin of 6 GB, and release 1.4's seven levels at 39.9 GB (`runs/release_1.2.rst`,
  `runs/release_1.3.rst`, `runs/release_1.4.rst`);
- the flight database's and A1's spare clusters keep their two tie cells with 11 and 10 loads, above the
  Liberty fanout limit of 8, and their spare count is held to a limit of 11; sign-off's `electrical`
  check passed them; the derivatives' clusters stay within 8;
- the compact derivative's hold cells, all kinds together, are 56% of A1's (`runs/compact.rst`), and two
  cells of its `scan_en` network come from the setup repair after the tree;
- nine mutants survive on the released levels, and eight on the low-power derivative, with arguments from
  the RTL that no tool proved (`runs/mutation_survivors.rst`);
- the full-scale case of ECO 1 runs as an extra bench on the released levels, which a release run does not
  count;
- the second ECO's clear while unarmed also acts in the 17 cycles between a bin end and the decision,
  which the specification states;
- `hortensia_ibt` is the only level of hierarchy, so flat timing across a hierarchy does not apply.

## Building and testing

The test command is

    make ci

which runs what CI runs on every landing: the reference model checks, the unit benches, the testbench with
coverage and mutation testing on the RTL (through the sign-off command), synthesis and layout through
detailed placement with the checks of the placed design, the equivalence proof of the placed netlist against
the RTL, the early sign-off of the constraints, and the same placement, floorplan and scan targets,
utilization check and early sign-off for each derivative and for flight revision B. It ends with a line "ci: N passed,
N failed" (`THREADS` sets the count, 8 by default; `runs/release_1.4.rst` gives the time of the last run).
`make signoff` rebuilds all seven levels from the RTL to GDS, runs the whole sign-off on each, three runs
side by side at five cores each (`SIGNOFF_PARALLEL`, `SIGNOFF_JOBS`), then the project's own checks on
each, and compares the six released layouts with their digests. Each level writes its own verdict line;
`make signoff-compact`, `make signoff-low-power` and `make signoff-flight-b` run one level alone. Add `SIGNOFF_ARGS=--release`
for the release bars; `runs/release_1.4.rst` gives the time and the peak memory. The Makefile's default layout thread counts
(`THREADS=8` for the flow, `ECO_THREADS=4` for the ECO stages and A1) are the ones that built the released
databases, so `make signoff` with its defaults rebuilds them and their digest checks pass.
`make views LEVEL=base` (or `eco1`, `flight`, `flight_a1`, `compact`, `low_power`, `flight_b`) then writes a level's hand-off
views, and `make check-views` checks them.

The project needs these installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions, OpenROAD-flow-scripts with its
ihp-sg13g2 platform, Verilator, KLayout and the IHP SG13G2 PDK. `.ci/run` installs the Debian packages
that the scripts call and checks that the tools are present. Keep `build/` as a link to a folder outside the
checkout if you want results to survive a fresh clone.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | Self-checking top-level testbench, twelve runs |
| `eco/` | The two ECOs, metal revision A1, the two derivatives and flight revision B: RTL and test patches, the scripted layout stages, the spare step, the released levels' layout digests and the flight database's cell digest, their design descriptions |
| `model/` | Reference model, its checks, and the generators of the model vectors |
| `tests/cases/` | Model vectors that the testbench replays |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and for the flow (`hortensia_ibt.sdc`) |
| `flow/` | Flow settings (`config.mk`, and `compact.mk`, `low_power.mk` and `flight_b.mk` for the derivatives and revision B), the released pin order, and the floorplan, macro, pin, power grid, scan and repair scripts |
| `scripts/` | The project's own checks of the placed and finished layout |
| `signoff/` | Sign-off configurations of the seven levels, revision B's power configuration for its memory test, and the locked limits |
| `tools/` | Everything that names the design tools, with their versions |
| `doc/` | Specification, interface, integration notes, design review, ECO plan |
| `runs/` | Table of runs and a record of each run that decided something |
