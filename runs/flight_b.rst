Flight revision B
=================

Revision B, ``hortensia_ibt_flight_b``, lays out the flight function with a memory test of the nine SRAM
macros (``ID`` 0x49425403) from synthesis to GDS in the flight part's outline, with every pin at its
released place. The specification (Flight revision B) gives the test's algorithm, schedule and control,
and the interface description (Memory test) its registers and the production test sequence. This record
gives the runs that built and judged it. It is built by ``make flight-b`` in ``build/flight_b`` and signed
off by ``make signoff-flight-b``.

Function and tests
------------------

The RTL is the frozen RTL with ``eco/eco1_rtl.patch``, ``eco/eco2_rtl.patch``, ``eco/flight_b_rtl.patch``
(the test sequencer ``ibt_memory_test``, the lanes' background bits, compares and fail wires, the sweep
sequencer's command multiplexer and blank scans, the clears at the start, and the two ring registers) and
``eco/flight_b_id.patch``, applied to a copy in ``build/flight_b/rtl``. Nothing under ``rtl/`` changes.
Synthesis gives 27,253 cells (25,849 logic cells, 8,208 registers), 1,117 more than A1.

The bench is the locked one with both ECO test patches and ``eco/flight_b_tests.patch``, which adds the
memory test to the main bench's existing runs, so that coverage and a release's mutant count reach it.
Faults are forced in the macros' simulation models. The bench may not reach inside the design, so the
revision's sign-off configuration names its own model of each macro (``tb/ibt_fault_sram_2p.sv`` and
``tb/ibt_fault_sram_1p.sv`` in the bench copy), which wraps the kit's behavioural core and adds a fault
layer on the addresses and the read data. The bench enables the faults through a package variable. With
no fault enabled, the twelve runs gave the same logs, every report included, with these models and with the
kit's, on the flight RTL and on B's.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Memory test checks
   * - ``vectors``
     - A passing test ahead of the first case (``DONE``, ``PASS``, ``FAIL`` 0, ``CYCLES`` 18,441), then a long
       boundary with no events (four blank reports, so every image is zero) and ten mask words read back
       as zero, then the released cases with their expected reports. The case ``memtest`` (DR-29, written
       by ``model/gen_flight_b_cases.py``) images, tests and images again within one interval, with the
       reports' counts and thresholds from the model.
   * - ``energy``
     - Fault run A: S0 a stuck-at-0 bit alone; S2 a stuck-at-1 bit and two addresses that reach one word;
       L0 a bit that reads as the bit above it (found by the checkerboard alone); L2 a write of a one that
       sets the bit above in the word below (found by M3 alone); the mask macro a bit that reads inverted
       between two words of the other value (found by the checkerboard's inversion on alternate words
       alone). ``FAIL`` must read exactly 101010101 and ``PASS`` clear.
   * - ``ticks``
     - Fault run B: S1 the word-neighbour fault alone; S3 a write of a zero that clears the bit above in
       the word below (found by M4 alone); L1 stuck-at-1, stuck-at-0 and an address alias; L3 a bit that
       reads one while the bit above holds one, so it reads wrongly only as a one. ``FAIL`` must read
       exactly 010101010.
   * - ``latency``
     - Long and short ticks during a test (DR-34), and one whose scan outlasts the test, with the blank
       reports against the model. Worst latency 520 cycles, against 540.
   * - ``resets``
     - A waiting test cancelled by a ring reset; three ring resets in mid-test with mask and test commands
       at the third, fourth and fifth ring edge after the release and at later offsets, all refused
       (DR-30); a ring reset across the end of the test, after which no command is accepted before the
       result has arrived; a core reset in mid-test (``ABORTED``, an event taken in the first ready cycle,
       a blank long scan that shows the banks cleared).
   * - ``ring``
     - ``MEMTEST_COMMAND`` values 0, 2, 3 and 0xFFFFFFFE refused; the test refused with ``IMAGING`` set,
       during a mask access and during a test; events during a test counted in ``IDLE_DROPPED``, with
       ``IMAGING`` set during the test and imaging resuming at its end.
   * - ``mask``
     - The status order check of the low-power derivative's test patch: 104 or more mask reads behind a
       short boundary's scan, where a ``STATUS`` read that counts the boundary and shows the core idle must
       be followed by a ``MASK_STATUS`` read that shows the access done (947 reads judged).

The twelve runs take 31.6 s together in Verilator (the machine's load was 8 to 10), under the 40 s that
sign-off asks. The reference model gains the test's registers and refusals and the outcome of a test on
fault-free memories (``model/ibt_model.py``, checked by ``model/test_model.py``); every released level's
cases regenerate unchanged.

Each fault check was seen to fail in a scratch copy of the RTL. Each mutation below was built and run on
all twelve runs:

.. list-table::
   :header-rows: 1

   * - Mutation
     - Runs that failed
   * - Compare off in L2, in S3, in the mask unit
     - ``energy``, ``ticks``, ``energy``
   * - M3 going up, M4 going up, both
     - ``energy``, ``ticks``, both
   * - Word inversion of the checkerboard removed in the lanes, in the mask unit
     - ``ticks``, ``energy``
   * - Checkerboard pass skipped
     - ``energy``, ``ticks``
   * - S1's fail flag stuck at 1
     - five runs
   * - Cycle count starting at 1
     - six runs
   * - Ring ignoring the test level
     - ``resets``
   * - Counts kept over the test (DR-29)
     - ``vectors`` (case ``memtest``)
   * - Scan not blank during a test
     - ``latency``
   * - Imaging not held off during a test
     - ``ring``
   * - ``ABORTED`` not set on a core reset
     - ``resets``
   * - Test started without waiting for an idle sequencer
     - ``resets``
   * - Test level falling at the end of the test, before the result is reported
     - ``resets``

Three scratch mutations survive the twelve runs. The direction of M0 cannot change a March C- result,
because M0 only writes. A blank scan that ends with the test instead of at its own end differs only after
a failing test that leaves words other than zero. The full-scale flags kept over a test need a pixel at
65,535 before the test, which takes 65,535 sweeps (16.8 million cycles). The backdoor bench of the first
ECO (``ibt_fullscale_tb``) reaches that state by preloading bank words, and B's sign-off runs it as an
extra bench with the locked case ``fullscale`` and B's case ``fullscale_memtest`` (written by
``model/gen_flight_b_cases.py``). That case preloads one word of each band at 65,535 in the short and the
long bank and sweeps lost increments into it, so that a long boundary reports ``full_scale`` in all four
images, then sets the flags again and runs a memory test, after which every report must show
``full_scale`` 0. It failed on the scratch RTL that keeps the flags (four reports, ``full_scale expected 0,
seen 1``) and passes on B's RTL. An extra bench counts for coverage and mutants except at a release.

The first RTL let the ring's view of the test fall when the test ended, a few ring cycles before the
transfer with the result arrived. After a ring reset in mid-test, when ``BUSY`` is already clear, a test
command in that window was accepted and then cleared by the old result. The core now holds the level until
the transfer that ends the test is acknowledged (specification, Control), and ``resets`` checks it.

Mutants
-------

Sign-off's ``mutants`` on B's RTL, by the main bench alone, which is what a release counts:

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - First test patch (commit 84fe773)
     - 26 of 30
     - 15 of 20
   * - Commit 14f6c25
     - 28 of 30
     - 16 of 20

The first run left two survivors in the test logic (95, S0's zero-for-one compare path, and 27, bit 29 of
L3's one-for-zero compare) and mutant 22 (``u_mask.served`` inverted, as on the released levels). Commit
14f6c25 moved S0's stuck-at-1 bit to S2, so that S0 fails only on a zero read for a one, gave L3 a fault
that reads wrongly only as a one at bit 29, and added the low-power derivative's status order check to the
``mask`` run. All three are now caught. The survivors left:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Mutant
     - Verdict
     - Argument
   * - 3, ``capture_sweep`` stuck at 1 in S0's full-scale flag
     - Equivalent in operation
     - A test command never carries mask bits, because the mask unit's broadcast register shifts zeros in
       and no fetch runs during a test, so its increment never carries and the flag stays low with or
       without the guard.
   * - 20, ``u_scan.word_index`` never reset
     - Equivalent
     - As on the released levels (mutant 18 there).
   * - 92 and 108, ``interval_long`` stuck at 1 in the scan's full-scale and threshold latch
     - Equivalent
     - As on the released levels (91 and 100 there).
   * - 93, ``u_trigger_s0.step[1]`` inverted
     - Equivalent at ``WINDOW`` 32
     - As on the released levels (92 there).
   * - 98, ``u_sweep.next_band`` never reset
     - Equivalent
     - ``next_band`` reaches a register only with the event that loads it: the sweep's start address and
       the first fetch use it only while ``next_valid`` is set, and ``count_band`` is used only with
       ``count_increment``, which follows a sweep start.

None of these is proved by a tool; sign-off's proofs did not finish on the whole design.

Floorplan and closure
---------------------

The flow settings are ``flow/flight_b.mk``: the flight part's outline and pins (``PIN_REFERENCE``), the
flight bank arrangement, ``scan_en`` timed as the sign-off modes do (``SCAN_ENABLE_TIMING=modes``), a
``scan_en`` tree planned against the slow corner's limits at fanout 8, chains ordered by clock leaf after
the tree, the low-power derivative's trunk sizing (``CLOCK_TRUNK_SHARE``), and 13-cell spare clusters with
three tie cells. A first run with the ID patch alone (the flight function in these settings) gave 46.07%
at the floorplan. With the memory test the floorplan reads 46.48%, which is B's own target (46.5%).

The first global route with the test overflowed by 5 tracks on 3 gcell edges, all with free tracks, at the
west end of the mask macro (785 to 792 um, 1,382 to 1,397 um), where the ring registers' configuration and
mask buses cross to the spine. That is the corridor that the released floorplan's 100 um mask unit gap
relieved (run record of the mask corridor), and the wider status snapshot and mask hold add to it. The
worst setup slack after the global route's repair was +0.21 ns, on a rate trigger path. Detailed routing
ended with 0 violations, and the spare step placed 39 clusters (507 cells) with 117 nets routed and no
marker. The ``scan_en`` tree has 1,215 cells for 8,281 loads in 12 levels, 2.4% above the 1,187 that a
fanout of 8 needs at least, and no repair added a cell to it (``scripts/scan_enable_net.tcl`` on the
signed-off layout). ``scripts/hold_cells.py`` counts 1,418 hold cells (893 on SRAM inputs), against 1,250
on the low-power derivative.

In the routed layout each lane's fail register stands in its half-channel within 35 um of the row of its
32 capture flip-flops (S0 at (651, 1058) um beside a row at y 1058 to 1066 um), and the placer put the
test sequencer's 43 flip-flops among the sweep sequencer's, north of the bank columns beside the mask
macro (x 923 to 1,424 um against 961 to 1,594 um, both at y 1,304 to 1,686 um), read from the DEF.

The worst paths into the test's endpoints (``make flight-b-paths``, sign-off's parasitics, setup at the slow
corner and hold at the fast one):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup slack (ns)
     - Hold slack (ns)
   * - Test sequencer (42)
     - +3.186
     - +0.236
   * - Lane write data (256), through the pattern multiplexer
     - +1.367 (S3's incrementer from ``capture_mask``)
     - +0.262
   * - Lane fail registers (8)
     - +3.879
     - +0.346
   * - Mask unit fail register (1)
     - +3.121
     - +0.385
   * - Bank address and ``B_DIN`` pins (400)
     - +2.321
     - +0.043
   * - Ring registers of the test (31)
     - +4.364
     - +0.242

Clock tree
----------

The project's clock tree check on sign-off's parasitics with the 5% derates (DR-33): the latest ``clk``
sink arrives at 2.321 ns late-derated at the slow corner (limit 2.7 ns), and the derated skew is 0.528 ns
(limit 0.6 ns), between a fail flag of the test sequencer, behind its clock gate, and S0's clock pin. The
bank clock pins arrive 0.063 to 0.253 ns ahead of their capture flip-flops. The mean ``clk`` arrival at the
registers is 2.046 ns (slow), 1.311 ns (typical) and 0.891 ns (fast), and ``ring_clk`` 1.176, 0.748 and
0.507 ns.

Power
-----

Sign-off's ``power`` at the typical corner on the locked workload reads 81.63 mW for B against 80.95 mW for
A1 (``runs/flight_b_power.rst``, written by ``make flight-b-figures`` from A1's whole sign-off run of
release 1.3 and B's run with the release bars below). The test adds 0.68 mW while it is
idle: 0.31 mW in the clock network, 0.14 mW in flip-flops and 0.24 mW in gates, within the plan's 1 mW. The
banks are unchanged, and the bank repricing (``scripts/bank_power.py``) changes neither total, because the
flight wrapper's ``A_REN`` and ``B_WEN`` are tied high.

While the test runs, sign-off's ``power`` on the window of the ``vectors`` run from 2 us after the test
command is accepted to 142 us, inside the test's 153.7 us (``make flight-b-test-power``, with
``signoff/hortensia_ibt_flight_b_memtest.toml``, which sets that window and nothing else), reads 44.49 mW
at the typical corner: 11.73 mW in each bank group, 0.38 mW in the mask macro, 5.93 mW in the clock
network, 13.00 mW in flip-flops and 1.72 mW in gates. The banks cost less than at the workload, because the
read-write elements use each port in one cycle of four. The figure comes from the bench's activity without
cell delays, as every power figure of the project does.

Sign-off
--------

The layout was built by ``make flight-b`` from the files of commit 0e66438 (the RTL patch of 6b59929); the
later commits change only the bench, the records and the Makefile's report targets, so the layout that
every figure above comes from is the one that those files rebuild. Sign-off with the release bars on B
alone (``signoff run signoff/hortensia_ibt_flight_b.toml --release -j 8``, 37 min 37 s, at the bench of
commit 14f6c25) passed 30 checks and failed one, ``record``, because ``runs/signoff.csv`` had no row for
B yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hortensia_ibt_flight_b: run once with --record, and commit it
    SIGNOFF FAIL hortensia_ibt_flight_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its mutant count with the release bars (``report.json``, items of ``mutants``)::

    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

A second run with ``--record`` on the groups that give the recorded figures (bench, size, placement,
routing, power, slack, constrained, exceptions) wrote B's rows into ``runs/signoff.csv``. The release run
(``runs/release_1.4.rst``) judges B with them in place. The bench note of the first run reads ``the runs
took 42 s in all; over 40 s makes gatesim and mutants slow``, on a machine that ran the kit's extra DRC
rules and a power run beside it.

The project's own checks on the layout (``scan-shift``, ``reset-x``, ``clock-tree``, ``top-metal``,
``utilization``, ``spares``) passed: seven ``clk`` chains of 1,082 or 1,083 flip-flops and a ``ring_clk``
chain of 631, outputs known after reset in the four-state simulator, the tree as above, nothing on
TopMetal2, 46.48% at the floorplan against 46.5%, and 39 clusters of 13 cells with tie nets of at most 8
loads. ``make equivalence-flight_b`` proved the routed netlist equal to B's RTL. ``make views
LEVEL=flight_b`` and ``make check-views LEVEL=flight_b`` passed: every clock-to-output arc within 10.0 ps
(slow) and 8.0 ps (fast) of the flat figure, and every port slack equal to sign-off's.

The kit's extra DRC rules, and the deck's off-grid and density tables, are in ``runs/drc_extra_rules.rst``.
