# Hortensia-IBT

Hortensia-IBT is the coded-aperture burst trigger of a hard X-ray camera ASIC. It takes detector events from
the front-end readout, back-projects each one through the coded mask into 64 x 32 sky images of two energy
bands at 64 ms and 512 ms, and at each interval boundary scans the images for pixels k standard deviations
above the expected level. Four trimmed-mean rate triggers watch the event counts of the same bands and
intervals. Reports leave as 64-bit words, and software reaches the registers through a daisy-chained ring.

The block is one flat level, `hortensia_ibt`, in IHP SG13G2 at 120 MHz, with eight two-port 512x32 SRAM
image banks and one 64x64 mask SRAM.

![Routed layout](doc/layout.png)

The picture shows the routed engineering model of commit 4b48987: the two bank columns with channels A and
B, the spine between them, the mask macro at the spine's north end, and the TopMetal1 supply straps across
the whole core.

## Levels

The block comes in three databases. The engineering model is built by the layout flow from the frozen RTL.
ECO 1 (flight stepping) makes every pixel increment hold at 65,535 instead of wrapping, and the flight
database adds ECO 2 on top, so that a rate trigger fires only on two consecutive compared bins over its
threshold. Each ECO is an RTL patch in `eco/` and a scripted stage on the routed database of the level
before, which adds cells and moves none (`doc/eco.rst`, `runs/eco1.rst`, `runs/eco2.rst`).

## Targets and results

Figures are from the whole sign-off runs of each level: the engineering model of commit 4b48987, and ECO 1
and the flight database built on it by the stage scripts of commit 0ed3e54. They are recorded in
`runs/signoff.csv`. The release run of commit 354ef50 (`runs/release_1.0.rst`) rebuilt all three from a
clean clone to the same layouts, passed the release bars on each and ran the project's own checks. Clock tree figures are the project's own check (`make check-clock-tree`) with the 5% derate
on sign-off's parasitics. Slack is the worst over the slow (1.08 V, 125 C), typical and fast corners and
both modes, with extracted parasitics, 5% derates and 0.25 ns setup and 0.05 ns hold uncertainty.

| Target | Limit | Engineering model | ECO 1 | Flight | Measured by |
|---|---|---|---|---|---|
| Core clock, functional mode | 8.333 ns (120 MHz), setup slack >= 0 | +0.741 ns | +0.741 ns | +0.740 ns | sign-off `slack` |
| Hold | >= 0 in every mode and corner (+0.030 ns kept for the ECOs) | +0.105 ns | +0.106 ns | +0.104 ns | sign-off `slack` |
| Ring clock and scan shift | 80 ns, 40 ns | met | met | met | sign-off `slack` |
| Clock insertion delay, late-derated | <= 2.7 ns at every corner | 2.125 ns (slow) | 2.125 ns | 2.126 ns | `scripts/clock_tree.py` |
| Clock skew with derates, all sinks and the 17 SRAM clock pins | <= 0.6 ns | 0.555 ns (slow) | 0.554 ns | 0.554 ns | `scripts/clock_tree.py` |
| Utilization at the floorplan | 46% | 46.00% | outline frozen | outline frozen | `scripts/floorplan_utilization.py` |
| Outline | about 1.4:1, frozen at RTL freeze | die 2,369.28 x 1,701.00 um, core 2,349.12 x 1,678.32 um (1.400) | same | same | sign-off `goals` (`die_area_um2`), `frozen` |
| Routing layers | signals on Metal2 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | met | met | met | sign-off `routing`, `scripts/check_gds.py` |
| Static IR drop | <= 3% per rail | 0.061% | 0.061% | 0.061% | sign-off `ir` |
| Sustained sweep rate | >= 468,000 events/s | 468,769 events/s | 468,769 events/s | 468,769 events/s | testbench `workload` |
| Report latency, tick to last short report | <= 540 cycles | 520 cycles | 520 cycles | 520 cycles | testbench `latency` |
| Coverage of the RTL by the testbench | >= 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control logic | 90.0%, 70.0% | 90.0%, 70.0% | 90.0%, 70.0% | sign-off `mutants` |
| Macro area | >= 1,255,000 um2 | 1,255,690 um2 | same | same | sign-off `placement` |
| Size | at most 62,000 cells; the plan's 31,000, corrected to the measured count | 26,061 cells after synthesis, 24,727 logic cells | 26,123 and 24,756 | 26,144 and 24,816 | synthesis, sign-off `size` |
| ECO cells moved | <= 500 | none moved | 393 added, 0 moved, 0 removed | 44 added, 0 moved, 0 removed | sign-off `frozen`, `goals` |
| Equivalence | routed netlist equal to its RTL | proved | proved | proved | sign-off `equiv`, `rtl`; `make equivalence`, `equivalence-eco1`, `equivalence-flight` |
| DRC and LVS | no marker | clean (main rules, as a release of a block over 10,000 cells takes them); LVS clean | same | same | sign-off `drc`, `lvs` |
| Hand-off views | agree with the layout and sign-off | clock-to-output within 11.7 ps (slow) and 8.7 ps (fast) | same | same | `make check-views LEVEL=...` |
| Power | none given | 80.84 mW | 80.92 mW | 80.95 mW | sign-off `power`, `workload` run, typical corner |

The SRAM figures rest on the kit's Liberty views of the macros, which are models, not measurements.

## Status

Release 1.0 is commit 354ef50. All three levels are signed off: each whole sign-off run ended with
`SIGNOFF PASS`, also with the release bars, and the list of open items is empty. The engineering model of commit 4b48987 is the start of both ECOs. The RTL is frozen;
the flight behaviour lives only in the two patches of `eco/`, which the build applies to copies.

Closed:
- the specification, the interface description for both databases, the integration notes and the design
  review table with the test or run that covers each finding (`doc/`);
- the full RTL, the reference model with both ECO modes, the twelve-run testbench, three unit benches, the
  ECO test patches, coverage and mutation testing (`runs/mutation_survivors.rst`, `runs/eco_tests.rst`);
- the flow to GDS on the designed floorplan, with scan in eight chains, a planned `scan_en` tree, the
  clock tree bounded for skew with derates, hold repair on corner estimates and again after routing, and
  a grid centred on the core (`runs/hold_margin.rst`, `runs/clock_tree_ocv.rst`,
  `runs/scan_enable_tree.rst`, `runs/power_grid_edge.rst`, `runs/flow_exceptions.rst`);
- both ECOs, their equivalence, their sign-off and the project's own checks on each level;
- the hand-off views of each level and their check (`runs/views_check.rst`).

Open or left as they are:
- the kit's DRC with its extra rules is run once outside sign-off, and `runs/drc_extra_rules.rst` says
  what it found and how long it took;
- nine mutants survive with arguments from the RTL that no tool proved (`runs/mutation_survivors.rst`);
- the full-scale case of ECO 1 runs as an extra bench, which a release run does not count;
- `hortensia_ibt` is the only level of hierarchy, so flat timing across a hierarchy does not apply.

## Building and testing

The test command is

    make ci

which runs what CI runs on every landing: the reference model checks, the unit benches, the testbench with
coverage and mutation testing on the RTL (through the sign-off command), synthesis and layout through
detailed placement with the checks of the placed design, the equivalence proof of the placed netlist against
the RTL, and the early sign-off of the constraints. It ends with a line "ci: N passed, N failed" and took
16 minutes at 4 threads from a fresh clone on a loaded machine (`THREADS` sets the count, 8 by default).
`make -j 3 signoff THREADS=8 SIGNOFF_JOBS=4` rebuilds all three levels from the RTL to GDS, runs the whole
sign-off on each (three runs side by side at 4 cores each), then the project's own checks on each, in
about 50 minutes; add `SIGNOFF_ARGS=--release` for the release bars. The layouts repeat exactly only at
the same thread counts.
`make views LEVEL=base` (or `eco1`, `flight`) then writes a level's hand-off views, and `make check-views`
checks them.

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
| `eco/` | The two ECOs: RTL and test patches, the scripted layout stages, their design descriptions |
| `model/` | Reference model, its checks, and the generator of the model vectors |
| `tests/cases/` | Model vectors that the testbench replays |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and for the flow (`hortensia_ibt.sdc`) |
| `flow/` | Flow settings and the floorplan, macro, pin, power grid, scan and repair scripts |
| `scripts/` | The project's own checks of the placed and finished layout |
| `signoff/` | Sign-off configurations of the three levels and the locked limits |
| `tools/` | Everything that names the design tools, with their versions |
| `doc/` | Specification, interface, integration notes, design review, ECO plan |
| `runs/` | Table of runs and a record of each run that decided something |
