# Hortensia-IBT

Hortensia-IBT is the coded-aperture burst trigger of a hard X-ray camera ASIC. It takes detector events from
the front-end readout, back-projects each one through the coded mask into 64 x 32 sky images of two energy
bands at 64 ms and 512 ms, and at each interval boundary scans the images for pixels k standard deviations
above the expected level. Four trimmed-mean rate triggers watch the event counts of the same bands and
intervals. Reports leave as 64-bit words, and software reaches the registers through a daisy-chained ring.

The block is one flat level, `hortensia_ibt`, in IHP SG13G2 at 120 MHz, with eight two-port 512x32 SRAM
image banks and one 64x64 mask SRAM.

![Routed layout](doc/layout.png)

The picture shows the routed layout of the figures below: the two bank columns with channels A and B, the
spine between them, and the mask macro at the spine's north end.

## Targets and results

Figures are from the layout of commit e97ae4f (`WINDOW` 32, hold repair margin 0.15 ns), measured by the
whole sign-off run recorded in `runs/signoff.csv` and by the project's own checks (`make own-checks`),
unless the row says otherwise. Slack is at the slow (1.08 V, 125 C), typical and fast corners with
extracted parasitics, 5% derates and 0.25 ns setup and 0.05 ns hold uncertainty.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Core clock, functional mode | 8.333 ns (120 MHz), setup slack >= 0 | +0.609 ns worst over all corners and modes | sign-off `slack` |
| Hold | >= 0 at every corner and mode | +0.002 ns worst | sign-off `slack` |
| Ring clock and scan shift | 80 ns, 40 ns | met in both modes | sign-off `slack` |
| Placed timing, first milestone | worst slack >= -0.42 ns | +0.730 ns (slow, ideal clocks) | `make ci-place` |
| Clock insertion delay | <= 2.7 ns at every corner | 2.339 ns (slow, `clk`, sign-off parasitics, no derate) | `scripts/clock_tree.py` |
| Clock skew, all sinks with the 17 SRAM clock pins | <= 0.6 ns | 0.525 ns (slow, `clk`, as above) | `scripts/clock_tree.py` |
| Utilization at the floorplan | 46% | 45.99% | `scripts/floorplan_utilization.py` |
| Aspect ratio | about 1.4:1 | core 2,349.12 x 1,678.32 um (1.400), die 2,369.28 x 1,701.00 um | `scripts/floorplan_utilization.py` |
| Routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | met | sign-off `routing`, `scripts/check_gds.py` |
| Static IR drop | <= 3% per rail | 0.06% (VDD), from the block's TopMetal1 pins | sign-off `ir` |
| Sustained sweep rate | >= 468,000 events/s | 468,769 events/s between boundaries | testbench `workload` |
| Report latency, tick to last short report | <= 540 cycles | 520 cycles | testbench `latency` |
| Coverage of the RTL by the testbench | >= 90% of lines and branches | 99.8% of lines, 99.5% of branches | sign-off `coverage` |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control logic | 86.7% and 70.0% (survivors in `runs/signoff_pass.rst`) | sign-off `mutants` |
| Macro area | >= 1,255,000 um2 | 1,255,690 um2 | sign-off `placement` |
| Size | about 31,000 cells, at most 62,000 | 26,067 cells after synthesis, 24,757 logic cells | synthesis, sign-off `size` |
| Equivalence | routed netlist equal to the RTL | proved | sign-off `equiv`, `rtl`; `make equivalence` on the placed netlist |
| DRC and LVS | no marker | DRC clean (main rules, as a release run of a block over 10,000 cells takes them); LVS clean | sign-off `drc`, `lvs` |
| Power | none given | 80.75 mW on the `workload` run, typical corner | sign-off `power` |

The SRAM figures rest on the kit's Liberty views of the macros, which are models, not measurements.

## Status

The engineering-model database is signed off: the whole sign-off run of commit e97ae4f, on the layout that
`make final` builds from it, ended with `SIGNOFF PASS` (29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge), and the project's own checks passed (`runs/signoff_pass.rst`).
The flight database with the two functional ECOs is not built yet, so the hand-off is not complete.

The RTL is frozen at commit e97ae4f. From here on an RTL change needs a reason from a report, a review or a
failing test. The frozen outline is a die of 2,369.28 by 1,701.00 um and a core of 2,349.12 by 1,678.32 um
(3.943 mm2, aspect 1.400), with 45.99% utilization at the floorplan by the project's script, from the run
of commit e97ae4f.

Closed:
- the specification, the interface description and the design review table (`doc/`);
- the full RTL, the reference model, the twelve-run testbench, three unit benches, coverage and mutation
  testing;
- synthesis and the flow to GDS on the designed floorplan, with scan in eight chains, the clock tree, hold
  repair at both corners and the power grid;
- the whole sign-off of the engineering-model database, and the project's own checks (scan shift through
  every chain, four-state outputs after reset, clock insertion and skew, utilization, top metal layers,
  and the room for the ECOs: free clock sinks and local density around the lanes and triggers).

Open (each is listed in `signoff/pending` where it has a key):
- the two functional ECOs, their databases and their sign-off (`doc/eco.rst` gives the plan);
- the free clock sink beside each rate trigger's decision register (review item DR-10) is checked on every
  layout (`make own-checks`, 3 to 7 sinks on those leaves now), but the clock tree script does not reserve
  it, so a later tree could fill a leaf and fail that check;
- a sign-off of the hand-off views (`make views` writes them, and nothing checks them against the layout yet);
- `hortensia_ibt` is the only level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command is

    make ci

which runs what CI runs on every landing: the reference model checks, the unit benches, the testbench with
coverage and mutation testing on the RTL (through the sign-off command), synthesis and layout through
detailed placement with the checks of the placed design, the equivalence proof of the placed netlist against
the RTL, and the early sign-off of the constraints. It ends with a line "ci: N passed, N failed" and took
12 minutes at 4 threads and 8 minutes at 8 from a fresh clone (`THREADS` sets the count, 8 by
default). `make signoff` rebuilds the layout from the RTL to GDS,
runs the whole sign-off, then the project's own checks (`make own-checks`), in about 30 minutes at 8
threads. `make views` then writes the hand-off views under `build/flow/views`.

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
| `model/` | Reference model, its checks, and the generator of the model vectors |
| `tests/cases/` | Model vectors that the testbench replays |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and for the flow (`hortensia_ibt.sdc`) |
| `flow/` | Flow settings and the floorplan, macro, pin, power grid, scan and repair scripts |
| `scripts/` | The project's own checks of the placed and finished layout |
| `signoff/` | Sign-off configuration, locked limits, and the list of open items |
| `tools/` | Everything that names the design tools, with their versions |
| `doc/` | Specification, interface, integration notes, design review, ECO plan |
| `runs/` | Table of runs and a record of each run that decided something |
