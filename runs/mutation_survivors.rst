Mutation survivors and coverage
===============================

The sign-off run of commit e97ae4f caught 26 of 30 mutants over all modules and 14 of 20 in control logic,
and its runs reached 99.8% of the RTL's lines and 99.5% of its branches. Ten mutants survived, with reasons
read from the RTL, and three places were never reached: lines 581 and 582 of ``ibt_regs`` (an access that
the core has started when it sees the ring go into reset) and the ``test_mode`` arm of ``ibt_reset_sync``.
The RTL is frozen, so only the testbench changed. The bench keeps its twelve runs, and the new checks sit
in the ``science`` and ``resets`` runs.

Results
-------

The figures before are from the whole sign-off run of commit e97ae4f, and those after from
``signoff run signoff/hortensia_ibt.toml --only design,bench,coverage,mutants -j 4`` on commit 973e3aa.
The mutants are drawn from the RTL's text, which did not change, so both runs judge the same draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit e97ae4f)
     - After (commit 973e3aa)
   * - Mutants caught, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - Mutants caught, control logic
     - 14 of 20 (70.0%)
     - 14 of 20 (70.0%)
   * - Lines covered
     - 1,009 of 1,011 (99.8%)
     - 1,011 of 1,011 (100%)
   * - Branches covered
     - 391 of 393 (99.5%)
     - 393 of 393 (100%)
   * - Bench simulation time, twelve runs (``rtl_simulation_s``)
     - 21.0 s
     - 18.2 s

The bench's budget is 40 s for all twelve runs.

New tests
---------

Science run, long band-0 variance. Mutant 26 clears bit 26 of the long band-0 multiplicand in the
variance product, which matters only once the open product N P passes 2^26, that is above 1,092 events at
p = 0.9375. The science run already sweeps 1,100 such events, but with a random mask its pixels lie near
550 and both thresholds (1,071 exact, 1,034 with the mutant) are far above them. The run now loads band 0's
32 mask rows with about 15 of 16 elements open before that step, so that the pixels end near 1,031 and
most of them lie between the two thresholds. The bench's model flags none of them, and the reference
model's threshold gives the same T16 of 70,214,700 (T = 1,071) for 1,100 events.

Resets run, ring reset against a waiting mask write. Each of 24 trials registers a tick one ``clk`` cycle
later than the last, relative to a fixed ring edge, and then issues a mask write, which waits for the
scan. The ring reset falls at ring edge 53 of the trial, so across the trials the core sees it after the
write, in its three cycles, and before it. Every trial then reads ``MASK_STATUS`` as zero and reads the row
back. The row must hold the old or the new data, and it must hold the old data in every trial where the
specification's timing (the reset asserts at the second ring edge and the core sees it within three
``clk`` edges, and the write cannot start before the scan's start cycle, its 512 reads and the last
write-back) puts the reset in the core more than two cycles before the write could start. A probe in a debug build
(not committed) showed that trials 11 to 13 reach the orphaned-access branch of ``ibt_regs``.

Resets run, test mode. With ``test_mode`` high, both resets are asserted and released between clock
edges. ``evt_ready`` and ``ring_out_valid`` must be low 1 ns after the resets fall, before any edge. Both
domains then leave reset, ``test_mode`` falls once the synchronizers are high, and a short-boundary image
is checked against the model. The port checks accept an output change between edges only while
``test_mode`` is high.

Each new check was seen to fail once on a copy of the RTL with a fault applied by hand (not committed):

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Fault
     - Run and first error
   * - Mutant 26
     - ``science``: ``boundary 10 report 28: report field flagged expected 0, seen 1517``
   * - ``mask_waiting`` not cleared when the core sees the ring in reset
     - ``resets``: ``trial 16: the core saw the ring reset 24.8 ns before the write could start, but row 32
       holds the new 0b6dbfdafe61dd9c, not the old 77906dc91dbd4b79``, and trials 17 to 23 alike
   * - ``ibt_reset_sync`` without its test-mode bypass
     - ``resets``: ``evt_ready still high 1 ns after rst_n fell with test_mode high``

Survivors
---------

Mutant 26 is now caught by the ``science`` run. The other nine survive. None of them is proved by a tool;
each reason below is a plain argument from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Mutant
     - Verdict
     - Argument
   * - 18, ``u_scan.word_index`` never reset
     - Equivalent
     - A lost reset ties the register's reset pin inactive, so it loads at every scan clock edge.
       ``word_index`` reaches a register only through ``peak_x_next`` in a cycle with ``word_valid`` high,
       and ``word_valid`` and ``word_index`` are loaded at the same edge from the quad stage. The first
       edge that sets ``word_valid`` after a reset therefore also overwrites ``word_index``.
   * - 27, ``u_lane_s3.wrapped`` never reset
     - Equivalent while ``clk`` runs in reset
     - The sequencer resets into ``CLEAR``, so ``read_short`` keeps the lane clock running during every
       core reset, and the register then loads ``capture_valid & ...``, which is 0 because
       ``capture_valid`` is reset. From the first edge inside a reset it holds 0, and ``wrapped_sticky``,
       which is reset, never sees another value. The specification requires ``clk`` to run during a core
       reset. A random start cannot show the mutant, because the sign-off command already runs every
       mutant from all ones, and a copy of the RTL with the reset removed passed the ``latency`` run in
       Verilator from all ones and from a random start.
   * - 91 and 100, ``interval_long`` stuck at 1 in the scan's threshold and full-scale latch
     - Equivalent
     - Entries 2 and 3 of ``limit`` and ``full_scale`` are then latched again at every short boundary.
       They reach the ports only in a long report, which leaves only after a long scan, and that scan's
       first cycle latches them in the design too, from the same thresholds and from ``wrapped_sticky``,
       which a short boundary does not clear for the long images. A pixel that wraps does not change this,
       so a bank preloaded near full scale would not catch them either.
   * - 92, ``u_trigger_s0.step[1]`` inverted in the pass increment
     - Equivalent at ``WINDOW`` 32
     - The pass counts 0, 3, 2, 1, 4, 7, 6, 5 and so on up to 29, then 32, because the flipped bit
       permutes each aligned group of four and carries at the same place. The pass uses ``step`` only for
       ``step < WINDOW`` and ``step == WINDOW``, which change on the same cycles when ``WINDOW`` is a
       multiple of four. The multiply phase has its own adder.
   * - 109, ``word_valid`` stuck at 1 as the load enable of ``peak_x``
     - Equivalent
     - ``peak_x`` then also loads in the scan clock cycles without a word. Each scan reads its 512 words in
       consecutive cycles, so the word stage is valid in 512 consecutive scan clock cycles. ``peak_x`` is
       not read at a band's first word (words 0 and 256), and in every other valid cycle it holds the value
       loaded in the cycle before, which was valid, as in the design.
   * - 110, ``pair_valid`` stuck at 0 in the scan clock enable
     - Equivalent
     - ``pair_valid`` can be the only high term of the enable only when ``data_valid`` and ``quad_valid``
       are both low beside it, which needs a scan of a single read cycle. Every scan reads for 512 cycles.
   * - 20, ``u_mask.served`` inverted
     - Timing only
     - A waiting access starts in the same cycle as in the design or one cycle later, because the inverted
       flag toggles while the request waits. It still runs once, with one done. The ports show only a later
       ``MASK_STATUS.DONE``, by one ``clk`` cycle, or by a whole scan when a tick ends the sequencer's idle
       time in exactly that cycle. The interface description fixes neither the start cycle nor which of a tick and an access
       that meet in one cycle goes first, so no test that follows it can tell the two apart. It does now
       state the order of a waiting access and the status transfers (Mask access), which a start one cycle
       late breaks when a transfer is waiting to leave in the first idle cycle; the low-power derivative's
       mask run tests that order and catches the same mutation there (mutant 23, below). The locked bench
       of the released levels does not test it, so the mutant survives on them.
   * - 112, ``mask_start`` stuck at 0 in the status transfer's start
     - Timing only
     - A status transfer that falls due in the first cycle of a mask access may then leave in that cycle,
       without the done, and the done follows in the next transfer, about six ring cycles later. The ring
       loads a read's data only with a transfer that carries the done, which starts after the data register
       was loaded, so the data is never torn. The ports show only a later ``MASK_STATUS.DONE``, which the
       specification does not bound, and a ``STATUS`` copy that shows the core idle while the access is
       still busy. The interface description now states that order (Mask access); the low-power
       derivative's mask run tests it and catches this mutant there, and the locked bench of the released
       levels does not.

Commands and times
------------------

The bench was built with ``make sim-build SIM_DIR=build/h1/tb`` and run with ``make sim SIM_DIR=build/h1/tb``
(Verilator) and with the four-state simulator's target of ``tools/sim.mk`` (two runs side by side). All
twelve runs passed in both, in 26.6 s one after the other in Verilator on a machine loaded by other jobs,
and in 22 s wall time in the four-state simulator. The sign-off run took 11 minutes at 4 threads:

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 90 s
  PASS  coverage     3 of 3 items passed, 96 s
  PASS  mutants      2 of 2 items passed, 644 s
  figures: bench_events_per_s=4.6877e+05 bench_report_latency_cycles=520
  SIGNOFF PARTIAL hortensia_ibt (not signed off): 4 passed; not run: lock, gatesim, size, ...

  coverage lines: 100 % (at least 90), 1011 of 1011 covered
  coverage branches: 100 % (at least 90), 393 of 393 covered
  mutants all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  mutants control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent, 1 set aside)

The gate-level runs passed too (``signoff run signoff/hortensia_ibt.toml --only gatesim -j 4``, 24 of
24 items in 273 s), on the synthesized and final netlists that the build folder held at the time, which
were built from the frozen RTL.

Not checked: the nine survivors are argued, not proved, and mutants 20 and 112 do change the timing of
``MASK_STATUS.DONE`` at the ports, and the order of ``STATUS`` and ``MASK_STATUS`` that the interface
description states, which the released levels' locked bench does not test.

Low-power derivative
--------------------

The whole sign-off run of the low-power derivative at commit 7718c43 (see its run record) drew its own
mutants from the derivative's RTL and caught 27 of 30 (90.0%) over all modules and 15 of 20 (75.0%) in
control logic, two more proved equivalent, with its extra benches counted. At a release the command counts
the main bench alone. Release 1.3's first run, at commit 150ff0c, caught 27 of 30 and 13 of 20 (65%) with
it, under the bar of 70%: the extra bench's bank monitor had caught mutant 109 (a short lane's clock
enable), and the command set aside mutant 107 (a bank's ``scan_en`` gating) by its own rule and drew
mutant 112 (the status transfer's start) in its place. Coverage was 100% of 1,115 lines and 413 branches.

Status order check
~~~~~~~~~~~~~~~~~~

Mutant 112 lets a status transfer leave in the cycle in which a waiting mask access starts. A probe found
where that reaches the ports. It applied the mutation to a copy of the derivative's RTL, added a scratch
test to a copy of the bench, and ran both copies in Verilator (commands in the bench build's own form,
outside the repository; the probe is not committed):

* Configuration transfers alone never met an access: with ``SNAPSHOT`` written once or twice before or
  after ``MASK_COMMAND``, at 0 to 28 idle ring cycles apart, the second transfer's answer always left one
  ``clk`` cycle after the first one's had ended, and ``MASK_STATUS.DONE`` came at the same read in the
  design and the mutant (87 placings).
* An access waiting behind a short boundary's scan, with ``SNAPSHOT`` written 40 to 44 ring cycles after
  ``MASK_COMMAND``, met the scan's end: the answer to the ``SNAPSHOT`` was still in flight when the
  sequencer became idle, and the scan's own status transfer became due during it. The design then
  started the access, held the status transfer and sent it with the done; the mutant sent it at once,
  without the done, so the ring's ``STATUS`` showed the boundary counted and the core idle for six ring
  cycles while ``MASK_STATUS`` still showed the access busy.

The interface description now states that order (Mask access: no status transfer reports the core idle while
an accepted access waits in it with the enable clear). The derivative's test patch adds
``mask_status_order`` to the ``mask`` run: 104 accesses waiting behind a short boundary's scan, with the
``SNAPSHOT`` at 36 to 48 idle ring cycles after the access and the first of ten ``STATUS``/``MASK_STATUS``
read pairs at 0 to 7 idle ring cycles after the ``SNAPSHOT``; every ``STATUS`` read that counts the boundary
and shows ``IDLE`` must be followed by a ``MASK_STATUS`` read without ``BUSY``, each access must be done by
the last read, and at least 104 reads must have been judged (947 were). In the sign-off command's bench runs
the ``mask`` run went from 414 us of simulated time (0.7 s) to about 2 ms (3.1 s). Seen to fail: on the RTL
with mutant 112 applied by hand it failed 10 reads (gaps 40 to 44, read offsets 1 and 2) at bench seeds 1,
2, 3, 4, 5, 7 and 11; the design passed at the same seeds.

``signoff run`` with a copy of the derivative's configuration that leaves out its two extra benches (kept
outside the repository, so that it counts as a release counts), ``--only bench,coverage,mutants -j 8`` on
commit 7525c37, then gave:

::

    PASS  bench        16 of 16 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 436 s
            all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
            control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent, 1 set aside)

The status order check caught mutant 112 and mutant 23 (``u_mask.served`` inverted, the released
mutant 20), whose start one cycle late breaks the same order. The control draw passes at the bar itself,
with no margin.

A run of the same copy with ``patience = 4`` first (commit d3c02ed's bench) changed nothing: the proofs
of mutants 91, 92, 101 and 110 stopped at their bound of eight time frames ("No output failed in 7
frames"), not at a time-out, and stayed undecided.

Survivors
~~~~~~~~~

With the main bench alone at commit 7525c37, two mutants survive over all modules and six in control
logic. Five of them are the released survivors above, in the same RTL, with the same arguments:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Mutant
     - Verdict
     - Argument
   * - 19, ``u_scan.word_index`` never reset
     - Equivalent
     - As mutant 18 above.
   * - 7, ``u_lane_s3.wrapped`` never reset
     - Equivalent while ``clk`` runs in reset
     - As mutant 27 above: the short lane's clock runs through the clear after reset, and its request and
       capture stages are reset, so the register holds 0 from the first edge inside a reset.
   * - 91 and 101, ``interval_long`` stuck at 1 in the scan's full-scale and threshold latch
     - Equivalent
     - As mutants 91 and 100 above. In the derivative a long boundary's own scan adds its full-scale sums
       to the long result through a separate flag, which a short boundary's latch does not touch.
   * - 92, ``u_trigger_s0.step[1]`` inverted in the pass increment
     - Equivalent at ``WINDOW`` 32
     - As mutant 92 above.
   * - 110, ``word_valid`` stuck at 1 as the load enable of ``peak_x``
     - Equivalent
     - As mutant 109 above; the derivative's scan still reads its 512 words in consecutive cycles.
   * - 100, ``access_valid`` inverted in the scan clock enable
     - Power only
     - New in the derivative. Inside a scan, ``scan_read``, ``read_valid``, ``capture_valid`` and
       ``data_valid`` keep the enable high in every cycle in which ``access_valid`` is high, so the scan
       runs as in the design; outside a scan the inverted term holds the scan clock on. Nothing reaches
       the ports. Only a check of the scan clock gate inside the design could catch it, as the bank
       monitor of the derivative's own bench does for the banks' enables; that check was not written.
   * - 109, ``u_lane_s2.issue_valid`` inverted in the lane clock enable
     - Clock window only
     - The lane clock then stops in a cycle whose only pending stage is the issue of a last access (the
       last step of a sweep open in the lane, the two before it skipped), and the capture and write-back
       of that word wait for the lane's next command, where they land with the word's own data, since no
       other read of the bank came between: the stuck word is 255 or 511, and the next command reads word
       0 or 256 first. The ports see it only through the full-scale flag: a write-back that wraps then
       sets the flag after the scan has latched it, so the flag moves to the next interval's report. That
       needs 65,535 sweeps into one short pixel, 16.8 million cycles or 140 ms of simulated time, which
       takes 160 to 290 s at the 480 to 860 us a second that Verilator runs the bench at, against the 40 s
       that the command asks of all twelve runs together. The bank monitor of the
       extra bench saw the late write in ``lp_sweep_ticks``; it does not count at a release.

None of these is proved by a tool.

Flight revision B
-----------------

Revision B's RTL adds the memory test, and its test patch adds the test to the main bench's twelve runs,
with faults forced in the macros' models over two disjoint sets of macros and the status order check of
the low-power derivative's ``mask`` run. Sign-off's ``mutants`` with the release bars, by the main bench
alone, caught 28 of 30 over all modules and 16 of 20 in control logic. Two test-logic survivors of the
first test patch (S0's zero-for-one compare and bit 29 of L3's one-for-zero compare) and ``u_mask.served``
inverted were caught after the faults were rearranged so that each lane's compare path shows alone, and
the status order check was added. The survivors left are the released levels' equivalent mutants
(``word_index`` never reset, ``interval_long`` stuck at 1 twice, ``step[1]`` inverted), ``next_band``
never reset, and the guard that keeps a test command from flagging full scale, which a test command's zero
mask bits make redundant. The run record of flight revision B gives the argument for each. None of them is
proved by a tool.

Single-port derivative
----------------------

The derivative's RTL changes the bank wrapper, the sweep and scan starts, the lanes' compare and the test's
fail flags, and its test patch carries revision B's memory-test runs with the faults placed in single
macros. Sign-off's ``mutants`` with the release bars, by the main bench alone, caught 29 of 30 over all
modules and 16 of 20 in control logic (one more proved equivalent). The first test patch caught 25 of 30:
two lanes' checkerboards without lane address bit 1 (one for each bit parity), bit 29 of L3's
one-for-zero compare and the band-1 full-scale flag without its sweep guard survived, until full tests with
one fault in every macro and a check that only a sweep step flags full scale were added. The survivors left
are ``word_index`` never reset, ``interval_long`` stuck at 1 twice, ``step[1]`` inverted and ``next_band``
never reset, which are equivalent for the reasons that the released levels' and revision B's records give.
The run record of the single-port derivative gives each argument. None of them is proved by a tool.

After the latency mend
----------------------

The held thresholds changed the RTL of the compact, low-power and single-port derivatives and revision B,
so the clean-clone run of commit 0066564 drew new mutants on each (``runs/latency_and_test_timing.rst``).
The main bench caught:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - Compact derivative
     - 27 of 30 (90.0%)
     - 14 of 20 (70.0%), 106 and 112 set aside by sign-off's rule
     - 18, 20, 26, 91, 92, 100, 108, 109, 111
   * - Low-power derivative
     - 28 of 30 (93.3%)
     - 13 of 20 (65.0%), 15 of 20 (75.0%) with its extra bench
     - 7, 19, 91, 92, 100, 101, 110
   * - Revision B
     - 29 of 30 (96.7%)
     - 16 of 20 (80.0%)
     - 3, 92, 93, 98, 108
   * - Single-port derivative
     - 29 of 30 (96.7%)
     - 17 of 20 (85.0%), 97 set aside by sign-off's rule
     - 22, 92, 93, 108

Most survivors are of the kinds that the sections above argue: a register never reset that is written
before it is read, ``interval_long`` stuck at 1 in the capture of long-image registers that the next long
scan takes again, ``step[1]`` inverted in a rate trigger's pass counter and ``word_valid`` stuck at 1 in the
peak index. The compact derivative's 20 (``u_mask.served`` inverted) and 111 (``status_start`` without the
mask start) change the order of a status transfer and a waiting mask access, which the low-power
derivative's status order check catches and the compact derivative's bench does not run, as at the
releases. The low-power derivative's survivor 100
inverts ``access_valid`` in the image scan's clock-gate enable, so the scan clock runs while the block is idle
and stays on through the scan's drain, which changes power only. Its control-logic figure by the main bench
alone, 65%, is below the release bar of 70%, so a release would fail it until a proof or a test removes one
survivor. None of these is proved by a tool.
