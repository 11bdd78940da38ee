Single-port derivative
======================

The single-port derivative, ``hortensia_ibt_single_port``, lays out revision B's function with each
two-port bank replaced by two ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros (``ID`` 0x49425430), from
synthesis to GDS in an outline of its own. The specification (Single-port derivative) gives the memory
organization, the junction rule, the memory test and the floorplan, and the interface description the
registers. This record gives the runs that built and judged it. It is built by ``make single-port`` in
``build/single_port`` and signed off by ``make signoff-single-port``.

Function and tests
------------------

The RTL is the frozen RTL with ``eco/eco1_rtl.patch``, ``eco/eco2_rtl.patch``, revision B's
``eco/flight_b_rtl.patch`` and ``eco/flight_b_id.patch``, and the derivative's ``eco/single_port_rtl.patch``
(the bank wrapper with two macros and a registered read select, the parity bit and the even-cycle starts,
the checkerboard on lane address bit 1, two fail wires a lane, ``MEMTEST_FAIL``) and
``eco/single_port_id.patch``, applied to a copy in ``build/single_port/rtl``. Nothing under ``rtl/``
changes. Synthesis gives 28,270 cells with the 17 macros (8,249 registers), which sign-off counts as 28,253
cells and 26,721 logic cells, 1,000 more than revision B.

The bank wrapper checks in RTL simulation that no read and write select one macro in a cycle. The check is
an immediate assertion, which synthesis and the equivalence check leave out, and which the bench's
simulator keeps armed without an option: a scratch RTL whose scans start without the tail wait or the
parity failed 5 of the 12 runs with ``Assertion failed in ibt_tb.dut.u_lane_s0.u_bank``, and the
four-state simulator stopped on it too. The bench's own macro model checks the same, so a gate-level run,
which has no assertion, still stops on a collision.

The bench is the locked one with both ECO test patches and ``eco/single_port_tests.patch``, which carries
revision B's memory-test runs with the faults placed in single macros, through the derivative's own model
of the single-port macro (``tb/ibt_fault_sram_bank.sv`` in the bench copy, the kit's behavioural core
behind a fault layer on the address, the write data and the read data) and of the mask macro
(``tb/ibt_fault_sram_1p.sv``). The model also stops the run on a read and a write in one cycle and on
wrong macro pins (``MEN`` not equal to ``WEN`` or ``REN``, a byte mask other than all ones, ``DLY`` low,
BIST active), and counts the words that are not zero on request. Faults are placed by lane and word
parity from the instance path.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Memory test and junction checks
   * - ``vectors``
     - A passing test ahead of the first case (``PASS``, ``MEMTEST_FAIL`` 0, ``CYCLES`` 18,443), every one
       of the 17 macros zero after it, then the released cases and revision B's ``memtest`` case
       (counts cleared at a test) with their expected reports.
   * - ``energy``
     - Fault run A on the mask macro, the even macros of S0, S2, L0 and L2 and the odd macros of S1, S3,
       L1 and L3: stuck-at-0 and stuck-at-1 bits, two addresses that reach one word, the neighbour-word
       fault (found by the checkerboard on each macro's own word parity alone), a write that sets a bit
       of the macro's own lower word (found by a down element alone) and faults of the write circuits
       (a write driver stuck in one bit, a read after a write that returns the bit just written).
       ``MEMTEST_FAIL`` must read exactly 0x19999 and ``MEMTEST_STATUS`` the matching lane bits. Also a
       check that only a sweep step flags full scale.
   * - ``ticks``
     - Fault run B on the other sixteen bank macros, ``MEMTEST_FAIL`` exactly 0x06666. Sweeps after idle
       gaps of none to six cycles with the first event taken in an even and in an odd cycle, ticks around
       a sweep's write-back tail with an event waiting behind every short and long scan, and an event
       waiting through core resets of 40 to 43 cycles, taken at the 516th edge after ``rst_n`` rises,
       with every bank macro zero after the clear and the tick parity checked after each reset.
   * - ``latency``
     - Ticks from idle in even and odd cycles (the scan of an even-cycle tick starts one cycle later),
       ticks during a test answered by blank reports within 540 cycles, a tick during a lone sweep after
       an event in an even and an odd cycle (reports one cycle later for even), and a full test with one
       bit-neighbour fault in every macro at words of both values of lane address bit 1.
   * - ``ring``, ``resets``
     - Revision B's refusals and ring and core resets in mid-test, with a full test whose faults are a
       stuck-at-1 bit (``ring``) or a stuck-at-0 bit (``resets``) in every macro, at 16 positions each, an
       even and an odd one a lane.
   * - ``backpressure``
     - A full queue filled from an idle block: the 35 held events and the cycles in which ``evt_ready``
       returns, one odd cycle every 256.

Each new check was seen to fail on a scratch copy of the RTL with one edit, all twelve runs each, while the
unedited copy passed all twelve:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bad design
     - Runs that fail
     - First failing check
   * - Checkerboard on bit 0 of the lane word
     - ``ticks``, ``energy``
     - S1's neighbour-word fault bits missing
   * - A lane's checkerboard without bit 1 at either value (mutants 1 and 18)
     - ``latency``
     - ``MEMTEST_FAIL`` 0x1f7ff and 0x1bfff for 0x1ffff
   * - A lost bit-29 compare in L3, for a one or a zero (mutant 29)
     - ``ring``, ``resets``
     - ``MEMTEST_FAIL`` 0x1bfff for 0x1ffff
   * - Lane fail wires swapped
     - ``ticks``, ``energy``
     - ``MEMTEST_FAIL`` 0x09999 for 0x06666
   * - Every test element up
     - ``ticks``, ``energy``
     - the word-below faults' bits missing
   * - Three idle cycles after M0 (revision B's), or none
     - six runs
     - ``CYCLES`` 18,441; every fail bit set and 18,437 cycles
   * - Scans from idle started in odd cycles, parity bit reset to 1 or without reset
     - ``latency``, ``ticks``
     - the tick-parity latency
   * - Sweeps started in odd cycles
     - ``latency``, ``backpressure``
     - reports 785 cycles after an even transfer cycle for 787; the 36th event at t + 264 for t + 265
   * - Scans started without the tail wait, with and without the wrapper's assertion
     - seven runs
     - the assertion; without it, the macro model's collision check
   * - Clear after reset one word short
     - ``resets``, ``ticks``, ``science``
     - the event taken at edge 515 for 516, words left nonzero
   * - Read multiplexer on the live read address
     - 11 runs
     - images, the fault-free test fails
   * - ``REN`` tied high on the even macros
     - all 12
     - the macro pin check
   * - Full-scale flag of band 1 without the sweep guard (mutant 20)
     - ``energy``
     - reports with ``full_scale`` 1 for 0
   * - ``STATUS.IDLE`` copy held at 0
     - ``mask``
     - the status-order poll guard

The twelve runs took 31 to 34 s of simulation on a quiet machine and 40 to 45 s under load (sign-off's
notes, with other runs beside them), over the 40 s that sign-off notes. The derivative's RTL simulates
about 25% slower a cycle than revision B's, whose bench binary took 31.6 to 37.3 s at the same load. The
checks added for the derivative were made cheaper (fewer status-order polls, events aligned to their
cycle instead of retried, no fault work in a fault-free model), 1.4% fewer instructions in all, and none
was dropped.

Not covered by the main bench: revision B's ``fullscale_memtest`` case, because its bench
(``tb/ibt_fullscale_tb.sv``, locked) preloads the two-port model's core; the derivative's configuration
has no extra bench. The stuck bits do not reach every bit position alone in its macro (stuck-at-1 misses
11 positions and stuck-at-0 12). The full-queue check runs from an even starting cycle only, with the
bench's seed.

Mutants
-------

Sign-off's ``mutants`` on the derivative's RTL, by the main bench alone, which is what a release counts:

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - First test patch (commit 276e2fa)
     - 25 of 30
     - 16 of 20
   * - Commit 694b1e2
     - 29 of 30 (two of them hung and count as caught)
     - 16 of 20 (one more proved equivalent)

The first run left mutants 1 and 18 (a lane's checkerboard without lane address bit 1, for the even and the
odd bit positions), 29 (bit 29 of L3's one-for-zero compare), 20 (the band-1 full-scale flag without its
sweep guard) and 22 (``word_index`` never reset). Commit 1e4e233 put one fault in every macro in three
full tests that already ran, so that each lane's compare is seen alone: a bit-neighbour fault at words of
both values of lane address bit 1, and stuck-at-1 and stuck-at-0 bits at 16 positions each. Commit
694b1e2 added the check that only a sweep step flags full scale. The survivors left:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Mutant
     - Verdict
     - Argument
   * - 22, ``u_scan.word_index`` never reset
     - Equivalent
     - It is loaded at every scan clock edge together with ``word_valid`` and read only into ``peak_x``
       and the result registers, which load only while ``word_valid`` is high, so its reset value never
       reaches a register or a port, a core reset in mid-scan included.
   * - 92 and 108, ``interval_long`` stuck at 1 in the scan's full-scale and limit latch
     - Equivalent
     - At a short boundary the long images' copies are loaded too, but only a long scan reads them, and
       every long scan first loads the same registers from the same sources (as on the released levels).
   * - 93, ``u_trigger_s0.step[1]`` inverted
     - Equivalent at ``WINDOW`` 32
     - The step then visits 0, 3, 2, 1, 4, 7, 6, 5 and so on, every value below 32 once, and reaches 32
       after exactly 32 increments; it is only compared (as on the released levels).
   * - 97, ``u_sweep.next_band`` never reset
     - Equivalent
     - It is loaded with ``next_valid`` and read only where ``next_valid`` or ``prefetched`` qualifies it,
       and a core reset clears ``next_valid``.

None of these is proved by a tool.

Floorplan and closure
---------------------

The flow settings are ``flow/single_port.mk`` with ``flow/single_port_macros.tcl`` (the 17 macros found
by master and instance path), ``flow/single_port_regions.tcl`` (placement regions found by instance path)
and ``flow/single_port_global_route.tcl``. The specification (Single-port derivative, Floorplan) derives
the outline, the channel width and the passages. The die is 2,013.60 by 1,440.18 um (2,899,946 um2, against
at most 2,900,000), the core 1,993.44 by 1,417.50 um (1.406), and the floorplan reads 50.60% against the
derivative's own target of 50.6%. Every port keeps its released edge and order; the west and east pins
stand in the south band beside the queue and the report unit (``PIN_REFERENCE_FIT=1``).

The first trial, whose regions were not striped and whose macro pairs stood 4.8 um apart, overflowed the
first global route by 36,000 tracks on 14,000 gcell edges: every wire between the south band, the channels
and the north band has to climb the bank block, whose rows block Metal1 to Metal4. Cell-free passages in
the gaps between the paired macros, beside the block, along the spine and at the mask macro's ends, with
their Metal2 counted at 85%, and striped regions for each unit's registers brought it to 2 tracks on 2
edges, in the spine at the threshold unit's wires. Those two edges sat at TopMetal1 strap via-stack
columns (12 tracks against 17 to 19), at the foot of the spine, where 94 of the image scan's 164 pair
registers had been placed in the south band so that their read bits ran down past the lower macros. A
region of their own in the spine at channel height and a 50% Metal2 share for the spine's rows, measured
against the 29% that detailed routing had used there (64% at most over 36 um), left the first global route
with no overflow. The repairs inside the global-route stage then leave 1 track over on 1 edge, at
x 1,101.6 to 1,108.8 um, y 259.2 um, the strap column at x 1,103.5 um, where the router reports free
tracks. Metal2 shares of 0.45 to 0.60, wider keep-outs, more or fewer free rows in the spine, a cell-free
foot and splitting the threshold unit from the scan did not remove it (the last gave 1,048 tracks over).
Detailed routing was started with that one track and ended with 0 violations.

Spare clusters added to the routed database, as on the released levels, left 1,749 markers, nearly all
Metal2 shorts, from clusters in the spine (363 and 355), the mask-unit gap (176) and the report end of the
south band (119 and 239), where 13 to 23% of Metal2 was already used. The clusters are therefore added after
the clock tree with every other cell locked (``SPARE_BEFORE_ROUTE=1`` in ``eco/spares.tcl``), and are routed
with the rest. The layout holds 40 clusters of 13 cells with three tie cells of at most 8 loads (520 cells):
10 in the south band, 3 in the spine, 3 in the mask-unit gap, 12 in the ring region and 12 in the
rate-trigger region (``scripts/count_spares.py --regions south,ring,mask-unit,rate-trigger,spine``, since
the strips beside the bank block have no room).

The ``scan_en`` tree has 1,221 cells for 8,329 loads in 11 levels, 2.3% above the 1,194 that a fanout of
8 needs at least, and no repair added a cell to it (``scripts/scan_enable_net.tcl``); its worst slew is
27% and its worst capacitance 32% of the limits. ``scripts/hold_cells.py`` counts 1,459 hold cells, 1,160 of them on SRAM
inputs (revision B: 1,418 and 893), because each macro has its own eight address bits and three enables,
while a lane's write-data delay cell stands before the fork to its two macros.

The worst paths into the derivative's new endpoints (``make single-port-paths``, sign-off's parasitics,
setup at the slow corner and hold at the fast one):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup slack (ns)
     - Hold slack (ns)
   * - Capture flip-flops behind the read multiplexer (256)
     - +1.909 (L1's odd macro, clock to ``A_DOUT`` 5.447 ns)
     - +0.178
   * - Read selects (8)
     - +3.787
     - +0.752
   * - Bank macro ``A_DIN`` (512)
     - +6.633
     - +0.107
   * - Bank macro ``A_ADDR`` (128)
     - +0.575
     - +0.129
   * - Bank macro ``A_MEN``, ``A_WEN``, ``A_REN`` (48)
     - +0.165 (from the ``scan_en`` port in functional mode)
     - +0.108
   * - Lane fail registers (16)
     - +4.359
     - +0.221
   * - Test sequencer (50)
     - +3.537
     - +0.230

Clock tree
----------

The project's clock tree check on sign-off's parasitics with the 5% derates: the latest ``clk`` sink
arrives at 2.198 ns late-derated at the slow corner (limit 2.7 ns), and the derated skew is 0.440 ns (limit
0.6 ns), over 7,627 sinks with the 17 macro clock pins. ``ring_clk`` has 639 sinks, 1.262 ns and 0.140 ns.
The tree has the derivatives' trunk sizing (``CLOCK_TRUNK_SHARE``). Sign-off's mean ``clk`` arrival at the
registers is 1.981 ns (slow), 1.280 ns (typical) and 0.878 ns (fast), and ``ring_clk`` 1.177, 0.740 and
0.488 ns.

Power
-----

Sign-off's ``power`` at the typical corner on the locked workload reads 53.16 mW against revision B's
81.63 mW (``runs/single_port_power.rst``, written by ``make single-port-figures`` from B's sign-off run of
release 1.4 and the derivative's run with the release bars below). The bank macros read 34.30 mW against
63.09 mW. Sign-off prices each macro's ``MEN``, ``WEN`` and ``REN`` as independent, while a macro's
``MEN`` is the OR of its write and read selects, which are never high together. ``scripts/bank_power.py
--exclusive-selects`` therefore prices each macro's clock edges again as idle, write or read, after it has
checked on the same activity that P(MEN) equals P(WEN) + P(REN) for every macro; the check stops on revision
B's banks, whose ``A_REN`` is tied high. The banks then cost 48.14 mW and the block 66.99 mW, against the
specification's 70 mW, which ``make signoff-single-port`` judges. The clock network, flip-flops and gates
add 18.35 mW, 0.23 mW less than revision B's.

The memory test takes 18,443 cycles from the clock edge that starts it to the edge that ends it, 153.7 us at
120 MHz (``CYCLES`` in every run that tests). While it runs, sign-off's ``power`` on the window of the
``vectors`` run from 9.8 to 149.8 us (``make single-port-test-power``, with
``signoff/hortensia_ibt_single_port_memtest.toml``) reads 27.28 mW, and 39.10 mW with the bank macros
priced again, against revision B's 44.49 mW. The figures come from the bench's activity without cell
delays, as every power figure of the project does.

Sign-off
--------

The layout was built by ``make single-port`` from the files of commit 2a0c876 (test patch of 694b1e2); the
later commits change only the sign-off target, the own checks' options, the records and the documents, so
the layout that every figure above comes from is the one that those files rebuild. Sign-off with the release
bars on the derivative alone (``signoff run signoff/hortensia_ibt_single_port.toml --release -j 5``, 40
minutes beside other runs) passed::

    PASS  mutants      2 of 2 items passed, 2339 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=28253 die_area_um2=2.8999e+06 ... power_mw=53.156 period_ns=8.333 setup_slack_ns=0.30957 hold_slack_ns=0.086979 ...
    SIGNOFF PASS hortensia_ibt_single_port: 31 passed; not applicable: rebuilt, levels, faults

Release 1.5 repeated the whole run from a clean clone of commit e58fc43 with the other seven levels
(``runs/release_1.5.rst``): the same DEF byte for byte, ``SIGNOFF PASS hortensia_ibt_single_port: 30
passed`` (``lock`` not applicable in the clone) and the same figures.

Its mutant count with the release bars::

    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

A run with ``--record`` on the groups that give the recorded figures wrote the derivative's rows into
``runs/signoff.csv`` before it. The bench note reads ``the runs took 45 s in all; over 40 s makes gatesim
and mutants slow``, with the kit's extra DRC rules and a power run beside it.

The project's own checks on the layout (``scan-shift``, ``reset-x``, ``clock-tree``, ``top-metal``,
``utilization``, ``spares``) passed: seven ``clk`` chains of 1,087 or 1,088 flip-flops and a ``ring_clk``
chain of 639, outputs known after reset in the four-state simulator, the tree as above, nothing on
TopMetal2, 50.60% at the floorplan against 50.6%, and the spares as above. The repriced power passed at
66.99 mW against 70 mW (``build/single_port/checks/bank_power.log``). The first run of the target priced the
banks without ``--exclusive-selects`` (53.16 mW); the check was then run again on the same sign-off run with
it, as ``make signoff-single-port`` now does.

``make views LEVEL=single_port`` and ``make check-views LEVEL=single_port`` passed in 4 minutes: the LEF's
162 pins and 218 shapes equal the DEF's, the three Liberty views' pins equal the ports, every SPEF net is
found in the netlist, every clock-to-output arc lies within 8.5 ps (slow) and 7.1 ps (fast) of the flat
figure, and every port slack equals sign-off's.

``make equivalence-single_port`` proved the routed netlist equal to the derivative's RTL (``EQUIVALENT``,
with ``scan_en`` held at 0, the 17 macros compared at their pins), as sign-off's ``equiv`` and ``rtl`` did.

The kit's extra DRC rules ran clean on the derivative's GDS in 65 minutes, and its off-grid and density
tables are in ``runs/drc_extra_rules.rst``.
