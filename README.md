# Hortensia-IBT

Hortensia-IBT is the coded-aperture burst trigger of a hard X-ray camera ASIC, in IHP SG13G2 at 120 MHz.
It takes detector events from the front-end readout, back-projects each one through the coded mask into
64 x 32 sky images of two energy bands at 64 ms and 512 ms, and at each interval boundary scans the images
for pixels k standard deviations above the expected level. Four trimmed-mean rate triggers watch the event
counts of the same bands and intervals. Reports leave as 64-bit words, and software reaches the registers
through a daisy-chained ring. The block is one flat level, `hortensia_ibt`, with eight two-port 512x32
SRAM image banks and one 64x64 mask SRAM.

![Routed layout](doc/layout.png)

The picture shows metal revision A1 of the flight database, drawn from its GDS with Metal5 and the
TopMetal1 supply straps, with the eight image banks in two columns beside channels A and B, the spine
between them and the mask macro at the spine's north end. The other levels are drawn the same way in
`doc/layout_compact.png`, `doc/layout_low_power.png`, `doc/layout_flight_b.png` and
`doc/layout_single_port.png`, the single-port derivative with its sixteen bank macros named.

## Levels

The engineering model is built from the frozen RTL. Every other level applies RTL patches from `eco/` to a
copy, so nothing under `rtl/` changes. The ECOs and A1 are scripted stages on the routed database of the
level before (`doc/eco.rst`), and the derivatives and revision B are new layouts.

| Level | Design name | `ID` | Sign-off configuration | Build | Description | Run record |
|---|---|---|---|---|---|---|
| Engineering model | `hortensia_ibt` | 0x49425401 | `signoff/hortensia_ibt.toml` | `make final` | The frozen RTL laid out by the flow | `runs/release_1.0.rst` |
| ECO 1 | `hortensia_ibt_eco1` | 0x49425401 | `signoff/hortensia_ibt_eco1.toml` | `make eco1` | Pixel counts hold at 65,535 instead of wrapping | `runs/eco1.rst` |
| Flight | `hortensia_ibt_flight` | 0x49425401 | `signoff/hortensia_ibt_flight.toml` | `make flight` | ECO 2 (a rate trigger fires on two consecutive bins over its threshold) and 39 spare clusters | `runs/eco2.rst`, `runs/spares.rst` |
| Flight, metal revision A1 | `hortensia_ibt_flight_a1` | 0x49425402 | `signoff/hortensia_ibt_flight_a1.toml` | `make flight_a1` | 11 spares rewired on Metal1 to Metal3 for the new `ID`, handed over as the flight database | `runs/flight_a1.rst` |
| Compact derivative | `hortensia_ibt_compact` | 0x49425410 | `signoff/hortensia_ibt_compact.toml` | `make compact` | The flight function in 85% of the flight part's die area | `runs/compact.rst` |
| Low-power derivative | `hortensia_ibt_low_power` | 0x49425420 | `signoff/hortensia_ibt_low_power.toml` | `make low-power` | The flight function within 45 mW in the flight outline | `runs/low_power.rst` |
| Flight revision B | `hortensia_ibt_flight_b` | 0x49425403 | `signoff/hortensia_ibt_flight_b.toml` | `make flight-b` | The flight part with a production memory test of the nine SRAM arrays, handed over for a new mask set | `runs/flight_b.rst` |
| Single-port derivative | `hortensia_ibt_single_port` | 0x49425430 | `signoff/hortensia_ibt_single_port.toml` | `make single-port` | Revision B's function with each two-port bank replaced by two single-port macros, in 72% of the die area and within 70 mW | `runs/single_port.rst` |

## Targets and results

Each level's figures come from one whole sign-off run of commit 0066564 from a clean clone (`make signoff
SIGNOFF_ARGS=--record`, the ECO levels' runs repeated after commit 0bf379e corrected their open rows), given
in `runs/latency_and_test_timing.rst`. The engineering model, ECO 1, the flight database and A1 are the
frozen layouts of releases 1.0 and 1.1, rebuilt to their digests. The compact, low-power and single-port
derivatives and revision B are the new layouts of commit 0066564, with the held thresholds and the delay
cells behind `scan_en` and the raw resets; their digests were taken from them and matched in the clean
clone.

Slack is the worst over the slow (1.08 V, 125 C), typical and fast corners and both modes, with extracted
parasitics, 5% derates and 0.25 ns setup and 0.05 ns hold uncertainty. Clock tree figures come from the
project's own check (`make check-clock-tree`) with the 5% derate on sign-off's parasitics. The SRAM
figures rest on the kit's Liberty views of the macros, which are models, not measurements.

| Target | Limit | Measured by | Engineering model | ECO 1 | Flight | Flight A1 | Compact | Low power | Flight B | Single port |
|---|---|---|---|---|---|---|---|---|---|---|
| Core clock, functional mode | 8.333 ns (120 MHz), setup slack >= 0 | sign-off `slack` | +0.741 ns | +0.741 ns | +0.740 ns | +0.740 ns | +0.686 ns | +0.457 ns | +0.842 ns | +0.594 ns |
| Hold | >= 0 in every mode and corner, +0.030 ns kept for the ECOs | sign-off `slack` | +0.105 ns in functional mode, -0.888 ns in shift mode (open) | +0.106 ns in functional mode, -0.882 ns in shift mode (open) | +0.105 ns in functional mode, -0.881 ns in shift mode (open) | +0.105 ns in functional mode, -0.881 ns in shift mode (open) | +0.088 ns | +0.083 ns | +0.098 ns | +0.054 ns |
| Ring clock and scan shift | 80 ns, 40 ns | sign-off `slack` | setup met; shift-mode hold from `scan_en` -0.888, -0.634, -0.465 ns and removal from the raw resets -0.615, -0.408, -0.284 ns (slow, typical, fast), open | as the engineering model: hold -0.882 ns, removal -0.615 ns (slow), open | as the engineering model: hold -0.881 ns, removal -0.610 ns (slow), open | as the engineering model: hold -0.881 ns, removal -0.612 ns (slow), open | met, shift-mode hold +0.088 ns (fast) | met, shift-mode hold +0.083 ns (fast) | met, shift-mode hold +0.098 ns (fast) | met, shift-mode hold +0.054 ns (fast) |
| Clock insertion delay, late-derated | <= 2.7 ns at every corner | `scripts/clock_tree.py` | 2.125 ns (slow) | 2.125 ns | 2.124 ns | 2.124 ns | 2.293 ns (slow) | 2.334 ns (slow), sized trunk | 2.353 ns (slow), sized trunk | 2.058 ns (slow), sized trunk |
| Clock skew with derates, all sinks and the 17 SRAM clock pins | <= 0.6 ns | `scripts/clock_tree.py` | 0.555 ns (slow) | 0.554 ns | 0.553 ns | 0.553 ns | 0.440 ns (slow) | 0.420 ns (slow) | 0.473 ns (slow) | 0.407 ns (slow) |
| Utilization at the floorplan | 46% | `scripts/floorplan_utilization.py` | 46.00% | outline frozen | outline frozen | outline frozen | 54.41% (own target 54.3%) | 46.72% (own target 46.6%) | 46.62% (own target 46.5%) | 50.73% (own target 50.6%) |
| Outline | about 1.4:1, frozen at RTL freeze | sign-off `goals` (`die_area_um2`), `frozen` | die 2,369.28 x 1,701.00 um, core 2,349.12 x 1,678.32 um (1.400) | same | same | same | die 2,183.04 x 1,568.70 um (3,424,535 um2, ceiling 3,425,000), core 2,162.88 x 1,546.02 um (1.399) | flight outline, pins as released | flight outline, pins as released | die 2,013.60 x 1,440.18 um (2,899,946 um2, ceiling 2,900,000), core 1,993.44 x 1,417.50 um (1.406), pins in the released order |
| Routing layers | signals on Metal2 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | sign-off `routing`, `scripts/check_gds.py` | met | met | met | met | met | met | met | met |
| Static IR drop | <= 3% per rail | sign-off `ir` | 0.061% | 0.061% | 0.061% | 0.061% | 0.056% | 0.055% | 0.082% | 0.073% |
| Sustained sweep rate at 120 MHz with 64 ms boundaries (events/s) | >= 468,000 | the boundary hold of 519 cycles (520) in the specification's Throughput and latency | 468,703 | 468,703 | 468,703 | 468,703 | 468,703 | 468,703 | 468,703 | 468,703 |
| Sweep rate between boundaries at the testbench's 8.333 ns period (events/s) | >= 468,000 | testbench `workload` | 468,769 | 468,769 | 468,769 | 468,769 | 468,769 | 468,769 | 468,769 | 468,769 |
| Report latency, tick to last short report (cycles) | <= 540 | testbench `latency` | 556, open (the frozen scan waits for the thresholds; 567 by the budget) | 556, open | 556, open | 556, open | 520 | 522 | 520, 520 during a memory test | 521, 521 during a memory test |
| Coverage of lines and branches | >= 90% | sign-off `coverage` | not counted, since the failing latency run stops it (100%, 100% at release 1.5) | not counted (100%, 100% at release 1.5) | not counted (100%, 100% at release 1.5) | not counted (100%, 100% at release 1.5) | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and in control logic | >= 85% of 30, >= 70% of 20 | sign-off `mutants` | not counted, as coverage (90.0%, 70.0% at release 1.5) | not counted (90.0%, 70.0% at release 1.5) | not counted (90.0%, 70.0% at release 1.5) | not counted (90.0%, 70.0% at release 1.5) | 90.0%, 70.0% | 93.3%, 65.0% by the main bench, 93.3%, 75.0% with its extra bench | 96.7%, 80.0% by the main bench | 96.7%, 85.0% by the main bench |
| Macro area | >= 1,255,000 um2 | sign-off `placement` | 1,255,690 um2 | same | same | same | same | same | same | 842,305 um2 (its own limit >= 842,000) |
| Cells after synthesis, logic cells | at most 62,000 (the plan's 31,000, corrected to the measured count) | synthesis, sign-off `size` | 26,061, 24,727 | 26,123, 24,756 | 26,144, 24,816 | 26,136, 24,773 | 26,325, 24,926 | 27,154, 25,726 | 27,534, 26,139 | 28,440, 27,001 |
| Cells changed by the level | ECOs at most 500 moved, A1 none added, removed, moved or resized | sign-off `frozen`, `goals` | none moved | 393 added, 0 moved, 0 removed | 512 added (44 of ECO 2, 468 spares), 0 moved, 0 removed | 0 added, removed, moved, resized | new layout, ports, edges and order as released | new layout, ports, edges and order as released | new layout, ports, edges and order as released | new layout, ports, edges and order as released |
| Spare gates | about 40 clusters of 12, at least one a region, four in the ring region, two in the rate-trigger region | `scripts/count_spares.py` | none | none | 39 clusters, 8 ring, 8 rate trigger | same, 11 spares used | 43 clusters of 13, three ties of at most 8 loads, 8 ring, 8 rate trigger | 39 clusters of 13, three ties of at most 8 loads, 8 ring, 8 rate trigger | 39 clusters of 13, three ties of at most 8 loads, 8 ring, 8 rate trigger | 40 clusters of 13, three ties of at most 8 loads, 12 ring, 12 rate trigger, 10 south, 3 spine, 3 mask unit |
| Layers changed by the level | A1 metal only, every other layer held | sign-off `frozen` (`base_layers`, `layers`) | n/a | n/a | n/a | Metal1, Via1, Metal2, Via2, Metal3 | n/a | n/a | n/a | n/a |
| Equivalence | routed netlist equal to its RTL | sign-off `equiv`, `rtl`, each level's `make equivalence` rule | proved | proved | proved, with the spares | proved | proved by sign-off (`make equivalence-compact` not run on this layout) | proved by sign-off (its `make equivalence` rule not run on this layout) | proved by sign-off (its `make equivalence` rule not run on this layout) | proved by sign-off (its `make equivalence` rule not run on this layout) |
| DRC and LVS | no marker | sign-off `drc`, `lvs`, `scripts/drc_extra.py` | main rules clean (a release's set above 10,000 cells), LVS clean | same | same | same, 272 extra rules clean | main rules and LVS clean, extra rules not run on this layout | main rules and LVS clean, extra rules not run on this layout | main rules and LVS clean, extra rules not run on this layout | main rules and LVS clean, extra rules not run on this layout |
| Hand-off views | agree with the layout and sign-off | `make check-views LEVEL=...` | clock-to-output within 11.7 ps (slow) and 8.7 ps (fast) | same | checked at release 1.0 before the spares, A1 is handed over | within 11.7 ps and 8.7 ps | within 5.1 ps and 4.3 ps | within 11.4 ps and 9.2 ps | within 7.0 ps and 4.8 ps | within 14.7 ps and 12.2 ps |
| Power, typical corner, `workload` run | none, low-power derivative at most 45 mW, single-port derivative at most 70 mW | sign-off `power`, `scripts/bank_power.py` | 80.84 mW | 80.92 mW | 80.95 mW | 80.95 mW | 80.75 mW | 30.83 mW by sign-off, 40.36 mW repriced | 81.54 mW | 53.08 mW by sign-off, 66.92 mW repriced, goal at most 70 mW |

## Status

No level is released since release 1.5 (commit e58fc43, `runs/release_1.5.rst`). In the clean-clone run of
commit 0066564 the compact, low-power and single-port derivatives and revision B gave `SIGNOFF PASS`, and the
project's own checks passed on each. The engineering model, ECO 1, the flight database and A1 gave `SIGNOFF
OPEN`: their frozen layouts keep the scan's wait for the thresholds after a configuration transfer, and miss
shift mode's hold from `scan_en` and removal from the raw resets, each listed in `tb/pending` with its
figure. The seven digests matched.

Closed:
- The specification, interface description, integration notes and design review table, DR-11 to DR-43 included (`doc/`).
- The RTL, reference model, twelve-run testbench, unit benches, ECO and derivative test patches, coverage and mutants (`runs/mutation_survivors.rst`, `runs/eco_tests.rst`).
- The flow to GDS with scan, the `scan_en` tree, the clock tree, hold repair and the power grid (`runs/hold_margin.rst`, `runs/clock_tree_ocv.rst`, `runs/scan_enable_tree.rst`, `runs/power_grid_edge.rst`, `runs/flow_exceptions.rst`).
- Both ECOs, the flight database's spares and digest, and metal revision A1, each proved and signed off up to release 1.5 (`runs/spares.rst`, `runs/flight_digest.rst`, `runs/flight_a1.rst`).
- The hand-off views of each level and their check, repeated on the four new layouts (`runs/views_check.rst`, `runs/latency_and_test_timing.rst`).
- The compact and low-power derivatives, revision B with its memory test and the single-port derivative, each laid out again with the held thresholds and signed off (`runs/latency_and_test_timing.rst`).
- A scan never waits for the thresholds on those four levels, after a configuration transfer or a memory-test start (DR-40, DR-41).
- Shift mode times `scan_en` and the raw resets from the clock pins, met on those four levels (DR-42, DR-43).
- Layout digests of the seven levels that have them and the guards on their folders (`runs/layout_digest.rst`).
- The cause of the spare step's routing failures at release 1.1 and the placement rule that removes it (`runs/spares_convergence.rst`).

Open or left as they are:
- The engineering model, ECO 1, the flight database and A1 keep the scan's wait: 556 cycles in the latency test against 540, up to 567 by the budget. Their base layers are frozen, the flight database's spare clusters hold no flip-flop for the held thresholds, and no metal-only mend of another kind was designed (`tb/pending`).
- The same four levels miss shift mode's hold from `scan_en` by up to 0.888 ns and removal from the raw resets by up to 0.615 ns at the slow corner, so test them with the three ports changed at least 1 ns after the clock edge (`tb/pending`, interface description).
- Coverage, mutants and the gate-level latency runs are not counted on those four levels, since the failing latency run stops them; their RTL is unchanged since release 1.5, which counted 100% and 27 of 30 (`tb/pending`).
- No test checks which thresholds a scan takes within 44 cycles of a transfer, since the locked model takes the significance at the tick and no locked run has events there (`runs/latency_and_test_timing.rst`).
- The low-power derivative's main bench catches 13 of 20 control mutants (65%), below the release bar of 70%, and 15 of 20 with its extra bench; survivor 100 changes only the image scan's clock-gate enable after a scan, and 91 and 101 rewrite long-image registers that the next long scan takes again (argued, not proved, `runs/mutation_survivors.rst`).
- The new layouts' first global route ends with tracks over on a few edges after the in-stage repairs, all with free tracks (compact 16 on 13, low-power 110 on 75, revision B 4 on 3, single-port 7 on 7), and each was routed to 0 violations (`runs/latency_and_test_timing.rst`).
- Not repeated on the new layouts: the kit's extra DRC rules, the memory-test power of revision B and the single-port derivative, and the power tables by group (`runs/latency_and_test_timing.rst`).
- The single-port derivative has no layout digest, since the digest script does not read its DEF's region groups; its DEF in the clean clone equals the checkout's byte for byte (`runs/latency_and_test_timing.rst`).
- The bench runs took 42 s on revision B and 54 s on the single-port derivative in the clean clone, with two other sign-off runs beside them, against sign-off's 40 s, which the check notes but passes (`runs/latency_and_test_timing.rst`).
- The single-port derivative's spares are added after the clock tree, not on the routed database as on the released levels (`runs/single_port.rst`).
- Revision B's full-scale memory-test case does not run on the single-port derivative, whose stuck bits reach 21 bit positions alone (`runs/single_port.rst`).
- The single-port derivative's repriced power rests on P(MEN) = P(WEN) + P(REN) in the activity, and leaves 3 mW to its 70 mW goal (`runs/single_port.rst`).
- Sign-off's power reads 30.83 mW on the low-power derivative where its bank accesses cost 40.36 mW, so `make signoff-low-power` reprices them (`runs/low_power.rst`).
- The locked full-scale case of ECO 1 fails on the low-power derivative, whose own case stands in (`runs/low_power.rst`).
- The low-power derivative's tests of DR-27 and DR-28 run only as an extra bench, and its long images equal the flight part's only for short intervals under about 140 ms (`runs/low_power.rst`, `runs/mutation_survivors.rst`).
- The kit's extra DRC rules run outside sign-off, and the density and off-grid markers are neither fixed nor waived (`runs/drc_extra_rules.rst`).
- `make signoff` runs three sign-off runs at a time to stay within the machine's memory (`runs/release_1.2.rst` to `runs/release_1.5.rst`).
- The flight database's and A1's tie cells carry 11 and 10 loads, above the Liberty limit of 8 (`runs/spares.rst`).
- Mutants survive on every level, argued, not proved (`runs/mutation_survivors.rst`).
- The full-scale case of ECO 1 runs on the released levels only as an extra bench, which a release run does not count (`runs/eco_tests.rst`).
- The second ECO's clear while unarmed also acts in the 17 cycles between a bin end and the decision (`runs/eco_tests.rst`).
- `hortensia_ibt` is the only level of hierarchy, so flat timing across a hierarchy does not apply.

## Building and testing

The test command is

    make ci

It runs what CI runs on every landing and ends with a line `ci: N passed, N failed`. It runs the model
checks, the unit benches, the testbench with coverage and mutants through the sign-off command on the
engineering model and on the compact derivative (whose scan takes the held thresholds), synthesis
and layout through detailed placement with the checks of the placed design, the equivalence proof of the
placed netlist, and the early sign-off, and then the same placement checks and early sign-off for each
derivative and for revision B. `THREADS` sets the thread count (8 by default). It takes about 28 minutes
(`runs/latency_and_test_timing.rst`).

`make signoff` rebuilds all eight levels from the RTL to GDS, runs the whole sign-off on each, three runs
at a time on five cores each (`SIGNOFF_PARALLEL`, `SIGNOFF_JOBS`), then the project's own checks, and
compares the seven layouts that have digests with them. Add `SIGNOFF_ARGS=--release` for the release bars.
`make signoff-compact`, `make signoff-low-power`, `make signoff-flight-b` and `make signoff-single-port`
run one level alone. Keep the
default layout thread counts (`THREADS=8`, `ECO_THREADS=4`), because they built the released databases and
their digest checks depend on them. `make views LEVEL=base` (or `eco1`, `flight`, `flight_a1`, `compact`,
`low_power`, `flight_b`, `single_port`) writes a level's hand-off views, and `make check-views` checks them.

You need the installed sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names with their versions, OpenROAD-flow-scripts with its ihp-sg13g2 platform,
Verilator, KLayout and the IHP SG13G2 PDK. `.ci/run` installs the Debian packages that the scripts call and
checks that the tools are present. Keep `build/` as a link to a folder outside the checkout if you want
results to survive a fresh clone.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | Self-checking top-level testbench |
| `eco/` | RTL and test patches, layout stages and digests of the levels after the engineering model |
| `model/` | Reference model, its checks and the vector generators |
| `tests/cases/` | Model vectors that the testbench replays |
| `constraints/` | SDC by mode and for the flow |
| `flow/` | Flow settings of each layout and the floorplan, pin, power grid, scan and repair scripts |
| `scripts/` | The project's own checks of the placed and finished layout |
| `signoff/` | Sign-off configurations and locked limits |
| `tools/` | Everything that names the design tools, with their versions |
| `doc/` | Specification, interface, integration notes, design review, ECO plan |
| `runs/` | Table of runs and a record of each run that decided something |
