Report latency after a transfer, and test-mode timing
=====================================================

Two faults of every level were found after release 1.5, and each changed the RTL or the constraints of
the levels that can still change. The compact, low-power and single-port derivatives and revision B were
laid out again with both mends. The engineering model, ECO 1, the flight database and A1 are frozen and
keep both faults, listed as open.

Latency after a configuration transfer
--------------------------------------

The locked latency test now sends short ticks 0 to 63 cycles after a ``SNAPSHOT`` or
``BAND0_SIGNIFICANCE`` write. On every level it failed::

    ERROR at 606.363 us: report latency 556 cycles is over 540
    BENCH FAIL

The threshold unit restarted all four thresholds on every configuration transfer, whatever it changed,
and held intermediate products in the threshold registers for the 44 steps of the computation. The sweep
sequencer started a scan only with ``thresholds_ready`` high, so a tick that met a transfer waited up to
45 cycles on top of the 520-cycle path. Revision B and the single-port derivative also restart on a
memory-test start, and a blank scan waited the same way. The specification's budget of 522 cycles left the
wait out.

The mend keeps the integer part of the last complete set in a register of its own (4 x 19 flip-flops
behind one clock gate), loaded in the computation's last step, and the image scan takes that register in
its first cycle. The sequencer no longer waits for the thresholds. A transfer that lands in cycle t sets
the thresholds of every scan whose first cycle is t + 45 or later (specification, Threshold). The patch is
``eco/latency_rtl.patch`` for the compact and low-power derivatives, ``eco/flight_b_latency.patch`` for
revision B and ``eco/single_port_latency.patch`` for the single-port derivative, each applied last.
Revision B's test patch, carried into the single-port derivative's, gained a tick at each of the first 64
cycles after a test starts, each test ended by a core reset of 40 cycles, at about 2 s more a run.

Worst short-report latency of the testbench's ``test=latency``, before the mend on the RTL of release 1.5
with the new tests, and after it:

.. list-table::
   :header-rows: 1

   * - Level
     - Ticks after a ring write, before
     - After
     - Ticks after a test start, before
     - After
   * - Compact derivative
     - 556
     - 520
     - no test
     - no test
   * - Low-power derivative
     - 558
     - 522
     - no test
     - no test
   * - Revision B
     - 556
     - 520
     - 564 (offset 12)
     - 520
   * - Single-port derivative
     - 557
     - 521
     - 565 (offset 11)
     - 521

A scratch edit that let the scan start during a test with ``thresholds_ready`` low brought the ticks after a
test start to 520 and 521, which showed the new ticks able to pass; it was not committed. The rule of which
thresholds a scan takes is stated, not tested: the locked bench's model takes ``OPEN_FRACTION`` and
``SIGMA`` at the tick, and no locked test has events in an interval whose significance changes within 44
cycles of its scan.

Test-mode timing
----------------

Sign-off held ``scan_en`` at 0 in functional mode and at 1 in shift mode by case analysis, so no mode timed
a path from it, and the raw resets had their hold cut in both modes. Shift mode now leaves ``scan_en`` free
and times it from both clock pins, 10 ns for setup and a 0 ns change for hold, and times ``rst_n`` and
``ring_rst_n`` the same way, since ``test_mode`` passes them to the registers. On the engineering model's
layout, at commit 199335f:

.. list-table::
   :header-rows: 1

   * - Corner
     - Shift-mode hold
     - Shift-mode removal
   * - Slow
     - -0.888 ns (``scan_en`` to ``u_lane_l3.u_bank.u_sram/A_MEN``), 862 endpoints
     - -0.615 ns (``ring_rst_n`` to ``u_ring.ring_out_data[2]``), 251 endpoints
   * - Typical
     - -0.634 ns, 1,256 endpoints
     - -0.408 ns, 282 endpoints
   * - Fast
     - -0.465 ns, 1,999 endpoints
     - -0.284 ns, 338 endpoints

The removal path read ``ring_rst_n`` through its input buffer, the test multiplexer and one buffer to the
register, 0.545 ns, against a ``ring_clk`` tree of 1.308 ns. With ``SCAN_ENABLE_TIMING=pins`` the flow times
both ports as shift mode does, all ``scan_en`` loads share one tree, and three ``sg13g2_dlygate4sd3_1``
stand between each of ``scan_en``, ``rst_n`` and ``ring_rst_n`` and its loads.

Three attempts failed on the way. The first put the cells behind the port after the ``scan_en`` tree was
marked ``dont_touch``, and placement stopped (``ODB-0369``). The second named each cell and its output net
alike, which a netlist cannot hold, and sign-off's crossings check stopped on reading it. The third
showed, in sign-off's crossings, ten unlisted resets into synchronizer first stages in shift mode: the
first-stage bound had made the resets asynchronous there. That bound now starts at registers in shift
mode, and the resets get a shift-mode budget of 0 to 7.5 ns against the mean register clock, which is what
10 ns from the pin gives (only the locked limits may time a port from its pin). Trial sign-off runs of
``slack``, ``crossings``, ``sdc`` and ``exceptions`` on the four new layouts then passed, and on the
engineering model everything but the frozen misses.

Review
------

The change was reviewed against the requirements and the whole plan by a reader with no part in it, who
worked cases through the RTL patches and the documents. It found one major fault, that the interface gave
the tester no timing for ``rst_n`` and ``ring_rst_n`` in shift mode and no phase of ``ring_clk``, now the
interface's test-mode timing table. The six minor ones were mended in the documents: the rest of a new
configuration applies to a scan that still takes the old significance, the landing time's range is one
period wide and holds with no transfer in flight, the single-port derivative starts a scan only in an odd
cycle, a change at c + 44 no longer restarts a computation that ends there, transfers land at least six ring
cycles apart, and the delay cells' reason comes from the engineering model's misses, not from the tree
alone.

Results
-------

Figures of the whole sign-off run of commit 0066564 from a clean clone (``make signoff
SIGNOFF_ARGS=--record LAYOUT_DIGEST_CHECK=0``), given in ``README.md`` and below.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup slack
     - Hold slack, worst mode and corner
     - Latency (cycles)
     - Power
     - Cells after synthesis
   * - Engineering model
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim, slack, goals pending)
     - +0.741 ns
     - +0.105 ns functional, -0.888 ns shift (``scan_en``), removal -0.615 ns
     - 556
     - 80.84 mW
     - 26,061
   * - ECO 1
     - SIGNOFF OPEN (as the engineering model)
     - +0.741 ns
     - +0.106 ns functional, -0.882 ns shift, removal -0.615 ns
     - 556
     - 80.92 mW
     - 26,123
   * - Flight
     - SIGNOFF OPEN (as the engineering model)
     - +0.740 ns
     - +0.105 ns functional, -0.881 ns shift, removal -0.610 ns
     - 556
     - 80.95 mW
     - 26,144
   * - Flight A1
     - SIGNOFF OPEN (as the engineering model)
     - +0.740 ns
     - +0.105 ns functional, -0.881 ns shift, removal -0.612 ns
     - 556
     - 80.95 mW
     - 26,136
   * - Compact derivative
     - SIGNOFF PASS
     - +0.686 ns
     - +0.088 ns
     - 520
     - 80.75 mW
     - 26,325
   * - Low-power derivative
     - SIGNOFF PASS
     - +0.457 ns
     - +0.083 ns
     - 522
     - 30.83 mW, 40.36 mW repriced
     - 27,154
   * - Revision B
     - SIGNOFF PASS
     - +0.842 ns
     - +0.098 ns
     - 520, 520 during a memory test
     - 81.54 mW
     - 27,534
   * - Single-port derivative
     - SIGNOFF PASS
     - +0.594 ns
     - +0.054 ns
     - 521, 521 during a memory test
     - 53.08 mW, 66.92 mW repriced
     - 28,440

Before the mend the four new levels were signed off at release 1.5 with setup +0.757, +0.794, +0.583 and
+0.310 ns and hold +0.068, +0.074, +0.043 and +0.087 ns (compact, low-power, revision B, single-port). The
low-power derivative's setup fell to +0.457 ns and the single-port's rose to +0.594 ns; both layouts are new
placements, and no path was read for the cause.

The new layouts' first global route fell to 16 tracks over on 13 edges (compact), 110 on 75 (low-power), 4
on 3 (revision B) and 7 on 7 (single-port) after the in-stage repairs, with no edge short of tracks, and
each was routed with 0 violations. Their own checks passed: clock insertion 2.293, 2.334, 2.353 and 2.058
ns and skew 0.440, 0.420, 0.473 and 0.407 ns at the slow corner; utilization 54.41%, 46.72%, 46.62% and
50.73% against their own targets; 43, 39, 39 and 40 spare clusters of 13 with ties of at most 8 loads.
Coverage was 100% of lines and branches on each. Mutants by the main bench: compact 27 of 30 and 14 of 20,
low-power 28 of 30 and 13 of 20 (15 of 20 with its extra bench), revision B 29 and 16, single-port 29 and 17.
The hand-off views (``make views`` and ``make check-views`` in the clean clone) passed, with clock-to-output
arcs within 5.1 and 4.3 ps (compact), 11.4 and 9.2 ps (low-power), 7.0 and 4.8 ps (revision B) and 14.7
and 12.2 ps (single-port) of the session at the slow and fast corners, against 15 ps.

The clean clone's make signoff took 2 h 6 min with three sign-off runs at a time, at a memory peak of 41.2
GB. The seven digests matched, and the single-port derivative's DEF equals the one built in the checkout
(MD5 7238d03a...). The ECO levels' three runs were repeated at commit 0bf379e, since the first named their
bench item without its vector-root argument and failed on the unused row.

Not repeated on the new layouts: the kit's extra DRC rules, the hand-off views and their check, the
memory-test power of revision B and the single-port derivative, and the power tables by group.

Landing checks
--------------

The locked latency run now fails on the engineering model, so the landing checks' bench, coverage and
mutants on it end open and count nothing. ``make ci`` therefore runs them on the compact derivative's RTL
too (step ``function_compact``). A dry run of ``.ci/run`` from a clean clone of commit e1a144d with an empty
``HOME`` passed 10 of 10 steps in 1,009 s, and the new step, run alone in that clone with the script of the
next commit, passed in 628 s (bench 16 of 16, coverage and mutants passed). A dry run of commit 6a065f6,
with the new step, passed 11 of 11 steps in 1,660 s (28 minutes).

