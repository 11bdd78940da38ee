ECO tests
=========

The tests of the two functional ECOs are patches of the testbench, ``eco/eco1_tests.patch`` and
``eco/eco2_tests.patch`` (the second on top of the first), applied with ``patch -p1`` to a copy of
``tb/`` and ``tests/``. Their expected reports come from the reference model at each level
(``model/gen_eco_cases.py --level 1`` and ``--level 2``), and the testbench's own model is changed to the
same rules. These runs were made on the RTL patches of commit 526f452 and the test patches of commit
ecf7b54, on the testbench of commit 973e3aa.

What the tests check
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Test
     - Level
     - Checks
   * - ``lane_tb`` (unit bench)
     - First ECO
     - A low pixel of a band 0 word and a high pixel of a band 1 word are counted to 65,535 with one
       access each, then incremented alone and together with the other pixel. The pixel stays at 65,535,
       the other pixel counts on, and each lost increment gives one pulse on its band's ``wrapped`` bit.
       Replaces the wrap check of the engineering model.
   * - ``fullscale`` case
     - First ECO
     - Five bank words are preloaded near full scale behind the ports, in short and long banks, low and
       high halves and both bands, and the events are chosen so that their sweeps hit or miss those pixels.
       Over three boundaries the reports show pixels held at 65,535 as the peak and flagged, ``full_scale``
       set only in the images that lost an increment, not set where a pixel only reached 65,535 or sat
       there untouched, and every image clear after its scan.
   * - Testbench model
     - First ECO
     - The bench's model holds a pixel at 65,535 in place of wrapping it, and starts each image from what
       was preloaded, so every run checks the first ECO's arithmetic.
   * - ``consecutive`` case
     - Flight
     - Seventy-two long bins with all four triggers. After the warm-up, band 0 has a lone bin over the
       limit, a firing pair, a bin over the limit followed by a paused bin and two more (only the last
       fires), and band 1 has a firing pair, then a bin over the limit, a disable and enable of triggers 1
       and 3, a new warm-up whose last bin is high but not compared, and a lone and a firing bin. Added to
       ``tb/vector_cases.txt``.
   * - ``rate`` run
     - Flight
     - The armed part now has a bright bin alone and then two bright bins, and still expects exactly one
       fire for each trigger. The bench's model fires on the second of two compared bins over the limit.
   * - ``rate`` case
     - Flight
     - The expected reports of the unchanged stimulus, from the model at level 2: the single bin over the
       limit (bin 38) no longer fires.

A bench that the sign-off command runs must not reach inside ``dut``, and 65,535 sweeps into one pixel
take at least 16.8 million cycles, against about 60,000 simulated cycles a second in the sign-off bench.
So the full-scale case runs in its own top, ``tb/ibt_fullscale_tb.sv``, which instantiates the testbench
and binds a small tap into every two-port bank model. Each tap finds its lane in its own instance path and
writes the preloaded words into the model's array. It runs with ``+test=fullscale`` in the simulator and
in Verilator, and the sign-off configurations of both ECOs run it as an extra bench, which counts for
coverage and mutants but not at a release. In the design's own bench the first ECO is checked only
through the bench's model, because no port-level test reaches full scale there. The preload operation
fails in that bench, which has no tap.

The first version of the top wrote through hierarchical paths such as ``bench.dut.u_lane_s0.u_bank``. It
passed in the coverage check, but the mutants check could not build it, because the mutated design is
flattened and the bank instances keep their path only inside an escaped name::

    ERROR mutants      0 of 1 items passed, 126 s
        error run: the bench does not build: %Error: build/h2/eco1/tb/ibt_fullscale_tb.sv:21:22: Can't find
        definition of 'u_lane_s0' in dotted scope/variable: 'bench.dut.u_lane_s0'

The bound tap names no instance of the design, so it builds on both. The fixed top passed in the
simulator on the flattened mutant netlist and in both sign-off checks.

The vector runs read their cases from the patched copy, given by ``+vector_root`` (for example
``+test=vectors +vector_root=build/flight/``), because the bench runs from the project's root.

Commands
--------

The copies were built in ``build/h2/`` from ``git archive HEAD`` with the RTL and test patches applied:

.. code-block:: sh

   patch -p1 < eco/eco1_rtl.patch && patch -p1 < eco/eco1_tests.patch        # build/h2/eco1
   patch -p1 < eco/eco2_rtl.patch && patch -p1 < eco/eco2_tests.patch        # build/h2/flight, on top
   # the simulator, four states, on fullscale.f (top ibt_fullscale_tb, +test=fullscale)
   # and on bench.f (top ibt_tb, +test=<run>), 2 threads, +period_ns=8.333
   make -f tools/unit.mk unit-lane unit-scan unit-threshold                  # in each copy
   signoff run build/h2/eco1.toml --only design,bench,coverage,mutants --out build/signoff/h2_eco1 -j 4
   signoff run build/h2/flight.toml --only design,bench,coverage,mutants --out build/signoff/h2_flight -j 4

``bench.f`` holds the kit's SRAM and cell models, the patched RTL and the six bench files of
``design.json``, and ``fullscale.f`` adds ``tb/ibt_fullscale_tb.sv``. The scratch sign-off configurations
include ``signoff/hortensia_ibt.limits.toml`` and a design description whose RTL, bench and data paths
point into the copy, with ``+vector_root`` on the vectors run. Each level was run once with the design's
own bench alone and once with the full-scale top as an extra bench (``--out build/signoff/h2_eco1x`` and
``h2_flightx``).

Results
-------

Every run passed at both levels in the simulator, on the final patches. Times are wall-clock seconds on a
shared machine with a load of about 13.

.. list-table::
   :header-rows: 1

   * - Run
     - First ECO (s)
     - Flight (s)
   * - ``fullscale`` (preload top)
     - 1.0
     - 1.3
   * - ``workload``, ``latency``, ``resets``, ``transfers``, ``backpressure``, ``ticks``
     - 3.9, 1.4, 5.1, 4.4, 2.0, 1.2
     - 3.5, 1.2, 4.5, 3.8, 2.7, 1.3
   * - ``ring``, ``mask``, ``energy``, ``rate``, ``science``, ``vectors``
     - 1.4, 1.5, 1.2, 4.5, 8.5, 6.6
     - 1.6, 1.5, 1.4, 5.9, 9.8, 11.5
   * - ``lane_tb``, ``scan_tb``, ``threshold_tb``
     - 3, 0, 4
     - 3, 0, 6

The workload run gave 468,769 events/s and the latency run 520 cycles at both levels, as in the
engineering model. The full-scale case also passed in Verilator (0.5 s of simulation after a two-minute
build).

Sign-off function groups on the ECO RTL, with the design's own bench alone and with the full-scale top
as an extra bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engineering model (sign-off pass)
     - First ECO
     - First ECO, extra bench
     - Flight
     - Flight, extra bench
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Bench time in Verilator, all runs
     - 21.0 s
     - 25.1 s
     - 24.2 s
     - 20.3 s
     - 26.1 s
   * - Lines, branches covered
     - 99.8%, 99.5%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 14 of 20
     - 27 of 30, 14 of 20
     - 28 of 30, 14 of 20
     - 27 of 30, 14 of 20
   * - Time of the four groups at 4 threads
     - not run alone
     - 11 min 23 s
     - 12 min 50 s
     - 9 min 59 s
     - 12 min 8 s

Every group passed in every run. The bench time moves with the load of the shared machine, and the flight
bench adds the ``consecutive`` case (6.8 s of the vectors run). The coverage of 100% comes from the
testbench of commit 973e3aa, which reaches the two lines of ``ibt_regs`` and the test arm of
``ibt_reset_sync`` that the engineering model's sign-off left. The mutant draw moves with the RTL, so the
survivors differ from the engineering model's. In every run they are ``u_lane_s3.wrapped`` without reset,
``u_mask.served`` inverted, ``interval_long`` stuck at 1 in the scan's ``full_scale`` and ``limit`` loads,
``u_trigger_s0.step[1]`` inverted, ``word_valid`` and ``pair_valid`` stuck in the scan, and ``mask_start``
stuck at 0 in ``status_start``. ``u_scan.word_index`` without reset survived too, except in the flight run
without the extra bench, whose proof showed it equivalent within its time (the 28 of 30 there). No drawn
mutant lies in the saturation or the consecutive logic, so the extra bench changed no figure.

Checks seen to fail
-------------------

Each new test was run once against the level before, and each failed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``fullscale`` on the engineering-model RTL
     - BENCH FAIL, 20 errors, for example ``report field peak expected 65535, seen 1002``
   * - ``lane_tb`` on the engineering-model RTL
     - fail: ``word 37 after an increment at full scale: word 37 = 00030000, expected 0003ffff``
   * - ``rate`` with the flight tests on the first ECO's RTL
     - BENCH FAIL, 8 errors: ``boundary 34 report 137: report field fired expected 0, seen 1``
   * - ``vectors`` with the flight tests on the first ECO's RTL
     - BENCH FAIL, 30 errors, in the ``rate`` and ``consecutive`` cases
   * - ``+test=fullscale`` in the sign-off bench
     - BENCH FAIL: ``a bank preload needs the backdoor bench ibt_fullscale_tb``
   * - Model check of the patched cases, one expected word changed in a copy of ``eco/eco1_tests.patch``
     - ``FAIL the level 1 cases in eco/eco1_tests.patch equal the regenerated ones ['fullscale.expect']``

Four single edits of the first ECO's saturation lines were run on the full-scale case in the simulator,
and each failed: the low half held on the high half's carry (8 errors), the high half not held (8 errors),
only bit 0 of the low half set on its carry (10 errors), and the lost-increment flag taken from the low
half alone (2 errors).

Four single edits of the flight RTL's decision block were run on the ``consecutive`` case alone. Taking
``last_exceeded`` from ``exceeded`` without ``compared`` failed (16 errors), because the paused bin and the
last bin of the new warm-up are high. The other three passed, and each is masked by another clear in the
same block: keeping ``last_exceeded`` at a bin end that is not compared (the decision clears it again for
such a bin), dropping the clear while the trigger is not armed (a bin of an unarmed trigger is not
compared, so the same holds), and firing without ``compared`` (the bin-end clear has already emptied the
flip-flop for a bin that is not compared). These terms are therefore redundant against the outputs,
except in the case below, so only a test of that case could catch a mutant there.

Open points
-----------

- The clear while the trigger is not armed also acts between a bin end and the decision 17 cycles later.
  A configuration transfer that clears a trigger's enable in that window stops the flight trigger from
  firing on a bin that the enable at the bin end still compared. The specification now states this. No
  test places a transfer in that window, because the bench's model takes the enable at the ring write.
- The full-scale case counts in sign-off only as an extra bench, which a release run leaves out, and it
  is not part of the gate-level runs. Gate-level simulation of the ECO netlists is not covered by these
  runs.
- ``ID`` reads 0x49425401 at both levels.
