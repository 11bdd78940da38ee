Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. A second review of the plan added five cases (R2-1 to R2-5), the plan's section on spare
cells and metal-only changes brought five more (DR-11 to DR-15), and its section on the compact derivative
seven more (DR-16 to DR-22). A plan for a faster speed grade brought three (DR-23 to DR-25) and was
withdrawn, the section on the low-power derivative three more (DR-26 to DR-28), the section on flight
revision B six (DR-29 to DR-34), and the section on the single-port derivative five (DR-35 to DR-39).
Verification after release 1.5 found four more (DR-40 to DR-43). These have parts of their own below. Each row gives the
failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With 15,000 events in each short bin, imaging paused for 200 ms puts three empty bins into the
       window. The trimmed sum drops from 270,000 to 255,000 and ordinary bins fire for about 1.3 s.
     - serious
     - A bin that imaging did not cover in full is neither compared nor inserted, and arming counts
       complete bins only.
     - ``test=rate`` (imaging off across bins mid-stream), model case ``rate``
   * - DR-2
     - At p = 0.5 and 256,000 events/s in one band, N_long = 131,072 and T = 66,441. Cut to 16 bits, T
       would be 905 and about 1,000 pixels would be flagged at every long boundary.
     - serious
     - T is kept and compared at full width (35 bits). At or above 65,535 nothing is flagged and the
       report's overflow bit is set. The valid range is stated in the specification.
     - Model test of the DR-2 figures, ``tests/unit/threshold_tb.sv`` and ``tests/unit/scan_tb.sv``
   * - DR-3
     - ``rst_n`` falling 0.4 ns before an edge clears ``evt_ready`` asynchronously inside the front end's
       setup window. The same holds for ``rpt_valid``, ``ring_out_*`` and a mask write at the macro pins.
     - serious
     - Both resets are synchronized on assertion and release. Only ``test_mode`` bypasses them.
     - ``test=resets`` (port assertions on clock edges), recovery and removal in sign-off timing
   * - DR-4
     - A core reset after an odd number of toggle transfers makes the ring see a change and capture a
       zero status. A ring reset can likewise start a mask write with reset-value data.
     - serious
     - Four-phase level handshakes, request and acknowledge reset to idle, receiver acting on a rising
       request only, its previous-request register reset to one.
     - ``test=transfers`` (each reset stepped through configuration, status and mask transfers)
   * - DR-5
     - Imaging is disabled at step 0 of a sweep, and a mask write to word 63 is accepted 154 cycles later.
       The sweep fetches word 63 at step 224 with the new row, and can collide with the write.
     - serious
     - The core carries out a mask access only when the sequencer is idle. The ack means accepted, and
       ``MASK_STATUS.DONE`` means done.
     - ``test=mask``
   * - DR-6
     - Lane clocks gated between sweeps stop boundary scans, the clear after reset and the last three
       write-backs of every sweep.
     - serious
     - A lane's clock runs during sweeps and their write-back, scans and the clear, with the enable
       raised one cycle ahead.
     - ``test=latency``, ``test=science`` (back-to-back boundaries, images after reset), gate-level
       simulation in sign-off
   * - DR-7
     - One delay cell on ``B_DIN`` misses hold by 0.16 ns at the slow corner and 0.05 ns at the fast one.
     - serious
     - About two delay cells on each SRAM data input, bank clock pins clocked up to about 0.2 ns early,
       hold repair with the slow and fast libraries loaded and the wires of each corner estimated as
       sign-off extracts them, and a last hold repair on the routed layout.
     - Sign-off hold at the slow, typical and fast corners in both modes, and ``make hold-compare``,
       which holds the flow's last hold slack to sign-off's within 20 ps on the 20 worst endpoints of
       every mode and corner (``runs/hold_margin.rst``)
   * - DR-8
     - Band 1 holds N = 800 with no further events, and k changes from 3 to 5. T stays 442.4 instead of
       470.7, and pixels 443 to 470 are flagged against the setting.
     - minor
     - T is recomputed after every count change, configuration transfer and scan start, and a scan takes
       the last complete set, so a new k applies to every scan that starts 45 cycles or more after its
       transfer lands (DR-40). On the four frozen levels the scan waits for it instead.
     - ``test=science``, model case ``significance``, model test of the DR-8 figures
   * - DR-9
     - The plan gave 468,750 events/s as sustained. With 519 cycles held at every boundary (520 on the
       low-power and single-port derivatives) the capacity is about 468,703 events/s, so an input at
       468,750 gains three events a boundary.
     - minor
     - Both figures are given and derived in the specification. The bench measures between boundaries.
     - ``test=workload`` (``events_per_s``)
   * - DR-10
     - Clock tree synthesis packs a trigger's flip-flops into leaves of 8, so the second ECO's new
       flip-flop would need a ninth sink.
     - minor
     - The clock tree keeps a free sink on a leaf beside each rate trigger's decision register.
     - The step after the tree (``flow/cts_repair.tcl``) moves a sink off any full decision-register
       leaf, and ``scripts/check_eco_room.tcl`` in ``make own-checks`` fails a layout whose
       decision-register leaf has 8 sinks
   * - R2-1
     - The next event is taken for prefetch, then imaging is disabled. If the core waits for "no event
       taken" while the taken event is never swept, a mask access hangs.
     - serious
     - An event once taken is always swept, so the sequencer becomes idle after at most two sweeps and
       any pending scan.
     - ``test=mask`` (disable right after prefetch, then a mask write)
   * - R2-2
     - 12,000 events from one source wrap its long-image pixel to 464 with T = 60,866, inside the valid
       range, so the brightest source is missed with the overflow bit clear.
     - serious
     - Each image carries a sticky flag set when an increment carries out of 16 bits, reported as the
       ``full_scale`` bit.
     - ``tests/unit/lane_tb.sv`` (a pixel brought to 65,535, then wrapped). In the ECO 1 and flight
       databases, where pixels hold at 65,535, the same bench with the ECO 1 test patch, and the
       ``fullscale`` case of ``tb/ibt_fullscale_tb.sv`` (pixels preloaded near full scale in both halves,
       bands and intervals, held, flagged and cleared after the scan)
   * - R2-3
     - ``rpt_ready`` held low for five short boundaries. The plan did not say whether a report without room
       stalls the scan, is dropped or overwrites.
     - minor
     - A report that finds the queue full is dropped whole and counted in ``REPORTS_DROPPED``. A full
       queue never delays a scan or sweep.
     - ``test=backpressure``
   * - R2-4
     - A mask read waits in the core, the ring alone is reset, software requests another row, and the old
       access completes as the answer to the new one.
     - serious
     - While a domain sees the other in reset, it drops its requests and cancels accesses received from
       it. Minimum reset lengths cover the other side's synchronizer.
     - ``test=resets`` (ring reset with a mask read pending)
   * - R2-5
     - With the second ECO, a bin over threshold, a skipped bin and another bin over threshold fire as if
       consecutive. A result kept through a disable fires on the first armed bin.
     - serious
     - The new flip-flop is cleared at every bin end that is not compared and while the trigger is not
       armed, on the trigger's own clock, which runs at every bin end.
     - The model's second-ECO mode and its checks, and in the flight database the ``consecutive`` case
       of ``test=vectors`` (two compared bins over threshold fire; a lone bin, a bin over with a paused bin
       between, and a bin over after a disable and re-arm do not), on all four triggers
   * - DR-11
     - About 40 spare ``sg13g2_sdfrbp_1`` left off the chains fail the scan shift check on every level that
       carries them, and the second ECO could link its new flip-flop ahead of a spare whose scan input is a
       tie net, so that the new flip-flop joins no chain.
     - serious
     - No spare flip-flops. A late change that needs a register is a placement ECO.
     - The scan shift check (``make check-scan-shift``) on the flight database and on A1, which shifts
       through every chain at the flight chain lengths and fails on a scan flip-flop on no chain;
       ``make check-eco-flops`` on the flight database; ``make check-spares``, which fails a spare
       flip-flop
   * - DR-12
     - Spares created between global placement and the clock tree change the engineering model's scripts
       after netlist freeze, rebuild its tree with about 40 more sinks, and force both ECOs and every
       sign-off figure to be redone.
     - serious
     - The engineering model stays as released. The spares are added by a last step of the flight stage,
       on the routed database after ECO 2, with every other cell LOCKED.
     - The flight level's sign-off: ``frozen`` (clock tree with only the four ECO 2 flip-flops as
       exceptions, pins, pin order, outline) and the ``cells_moved`` goal at 0. The release record compares
       the DEFs of the engineering model and ECO 1 with those of release 1.0
   * - DR-13
     - ``[frozen]`` of ``hortensia_ibt_flight_a1`` starts from a rebuilt flight database. Built at another
       thread count or with an updated tool, it comes out different and the revision still passes against
       it, so its masks would not fit the base layers already made.
     - serious
     - A committed digest of the taped-out flight database's cells (``eco/hortensia_ibt_flight.cells``,
       ``scripts/cell_digest.py``). The metal-only stage stops where the rebuilt database differs.
     - The digest check at the start of ``make flight_a1``, seen to stop on a flight database built with
       an ECO hold margin of 0.12 ns (51 and 15 hold cells more), and to pass on rebuilds at 4 and 8
       threads, which gave the same cells (run record of the flight digest)
   * - DR-14
     - The spares are ``dont_touch``, so the metal-only stage cannot connect their pins.
     - minor
     - The stage clears ``dont_touch`` on exactly the spares that it connects (11 in A1).
     - A1's sign-off checks ``equiv`` and ``rtl``, and ``make equivalence-flight_a1``
   * - DR-15
     - With a flip-flop a cluster held 13 cells of about 178 um2, not 12 of 160. The identifier change
       needs about nine gates, which take both XOR and all four NOR gates of two ring-region clusters.
     - minor
     - 12 cells and 109 um2 a cluster, about 40 clusters (4,400 um2), at least four in the ring region.
     - ``make check-spares`` on the flight database and A1: 39 clusters, 468 cells, 8 in the ring region
       and 8 in the rate-trigger region. A1 takes 11 gates of two ring-region clusters
   * - DR-16
     - The ten gates of a 12-cell spare cluster have 21 inputs on one tielo and one tiehi, so one tie net
       carries 11 loads against the Liberty fanout limit of 8 in every cluster.
     - serious
     - The derivative's clusters have three tie cells (13 cells, about 116 um2), with the inputs split 8,
       8 and 5. The flight database's clusters stay as released, so the cluster is a setting of the spare
       step (``SPARE_TIES=3``).
     - ``make check-spares`` on the derivative (largest tie-net fanout 8, limit 8) and on the flight
       database and A1 (11, against their own limit of 11), and the derivative's sign-off ``electrical``
   * - DR-17
     - At 3,425,000 um2 and 1.4:1 the starting utilization is 54.1%, and the utilization and floorplan
       checks, written against 46% and the released outline, fail on the derivative.
     - serious
     - The derivative has its own limits, its own outline derived in the specification and its own
       starting utilization (54.3%). The checks take each level's target from its settings.
     - CI step ``compact`` (floorplan and scan targets, utilization, early sign-off); the targets check
       on the derivative's placement with the released settings fails at 54.27% against 46%; ``goals``
       in the derivative's sign-off
   * - DR-18
     - A derivative setting added to a shared routing or repair script with a wrong default changes only
       a released level's wiring, which the flight database's cell digest does not read, and the
       engineering model and ECO 1 have no check at all.
     - serious
     - A committed digest of each released level's cells, wires and vias from its DEF without the header.
       Each released stage stops on a mismatch, ``make signoff`` compares all four, and thread counts stay
       pinned.
     - ``make check-digests`` in the release run, and the digest check seen to stop on a via, a wire
       point, a cell and a strap moved on purpose (``runs/layout_digest.rst``)
   * - DR-19
     - The derivative keeps the top module's name, so settings layered on the released ones inherit its
       design name and folders, and a stopped derivative run can make the engineering model reroute from
       the derivative's placement.
     - serious
     - The derivative has the flow design name ``hortensia_ibt_compact``, its own build and results
       folders and its own patched RTL copy. Make refuses a derivative setting in a released folder and
       the flow's layout rules in an ECO stage folder.
     - The release run builds all five levels under ``make -j`` and compares the four digests; the guards
       were seen to stop (``runs/layout_digest.rst``)
   * - DR-20
     - About 8,020 ``scan_en`` loads at a fanout of 8 need at least 1,148 cells, and the 290 cells that
       later repairs added to the released tree fixed no timing in shift mode.
     - serious
     - The derivative's tree is planned against the slow corner's slew and load limits and a wire reach
       below the repair's limit (``SCAN_ENABLE_PLAN=budget``). No area recovery is counted from it.
     - ``scripts/scan_enable_net.tcl`` on the derivative (cells, levels, repair cells) in
       ``runs/compact.rst``, and sign-off ``electrical``
   * - DR-21
     - The bank block is 1,620 by 1,200 um, so the regions around it lose 30% of their area, not a
       quarter, and the north band comes near its density guide.
     - minor
     - The outline is derived from the regions' cell area and density, with the bank group set 37.8 um
       south of the centre so that the band above the mask macro keeps 204 um.
     - The specification's floorplan section (compact derivative) and the placement density by region in
       ``runs/compact.rst``
   * - DR-22
     - With the derivative as a fifth level of ``make signoff``, a derivative failure would fail the whole
       run, and the README would have to call the released databases not signed off.
     - minor
     - Each level has its own verdict file and its own open items, and ``make signoff-compact`` runs the
       derivative alone.
     - The release run's verdict per level (``runs/release_1.2.rst``)

Review of the speed grade
-------------------------

A plan for a 133.33 MHz speed grade of the flight function (``hortensia_ibt_fast``, 7.5 ns, in the flight
part's outline) was reviewed against the requirements and the whole plan in the same way. It was withdrawn
on its first two findings, and the specification now states the core clock ceiling that they show.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - At 7.5 ns, 0.25 ns of uncertainty and about 0.35 ns of setup leave 6.90 ns for a bank read whose
       clock to ``A_DOUT`` is 6.9 to 7.2 ns at the slow corner with the derate. The read misses by up to
       0.30 ns before any wire, and by about 0.10 ns with the bank clocks 0.2 ns early. More lead on the
       17 macro clock pins adds to the skew over every sink, already about 0.555 ns against 0.6 ns. The
       plan had taken the insertion headroom (about 0.57 ns) as room for useful skew.
     - serious
     - No speed grade. No mapping, placement or sizing step shortens the macro's clock to output, and the
       banks are read in every cycle, so no stage can be added. The ceiling near 7.6 ns and its reason
       are stated in the specification.
     - The specification's core clock ceiling paragraph (Clocks and modes). Nothing is needed for the
       released levels
   * - DR-24
     - At 7.5 ns a 512 ms interval is 68,266,667 cycles, room for 266,650 sweeps in one band, above the
       262,143 that an 18-bit count holds. The long event count and the long bin count saturate, so a rate
       trigger with a saturated window never fires on a burst, and the report's event count and the
       threshold are wrong.
     - serious
     - As DR-23. A faster part needs 19-bit counts and a wider report field, which makes it a new design.
     - The specification's core clock ceiling paragraph, which gives the count range against the clock
   * - DR-25
     - Shortening the period by 0.833 ns fails only the paths within 0.093 ns of the +0.740 ns worst
       slack, not every path within 0.833 ns of it, as the plan said.
     - minor
     - None, withdrawn with the plan. The specification states that every path of A1 meets about 7.6 ns.
     - None

Review of the low-power derivative
----------------------------------

The plan's section on the low-power derivative was reviewed against the requirements and the whole plan in
the same way. Saturation across boundaries, a long boundary after short ones, imaging paused in mid-interval,
a mask change, a core reset during a scan and the first interval after reset were worked through the
accumulation without a fault. The review found the three cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - Recomputed from the Liberty, the derivative with the long images alone comes to about 50 mW (short
       banks 31.5, long banks 0.4 to 1, mask macro 0.5 and logic 17.4 mW). That met the first limit of
       50 mW, so a derivative without the gating of short-bank steps would have passed sign-off. The
       plan's "about half" of 80.95 mW was not a number.
     - serious
     - The block's share of the next chip, 45 mW, is the derivative's locked ``power_mw`` goal, against
       about 42 to 43 mW expected with both measures. The long banks are priced at the workload's boundary
       spacing.
     - Sign-off's ``power`` on the derivative, with a before-and-after table by measure, and the banks'
       clock edges priced with their enables taken together (``scripts/bank_power.py``): 41.87 mW by
       sign-off and 47.80 mW repriced with the long images alone, 30.83 and 40.37 mW with both measures
       (run record of the low-power derivative)
   * - DR-27
     - A lane that delays only its sweep steps by a cycle reads in cycles 1 to 256 and writes back in 4 to
       259, but its clock window covers the steps and a three-cycle tail. The last write-back is lost, or
       ``B_MEN`` stays high and rewrites the word at every edge (5.1 mW a bank). A tick that starts the
       scan in the cycle after the last step takes port A twice in cycle 256 and port B twice in 259.
     - serious
     - Each lane delays all its commands alike (sweep steps, scan reads, clears and the clear after reset)
       by a request stage, and its clock covers the steps and a four-cycle tail. The sequencer counts a
       third tail cycle, so a scan starts only once the lanes reach their last write-back.
     - ``test=lp_isolated`` (an isolated event followed by idle cycles) and ``test=lp_sweep_ticks`` (a
       tick in each of the last cycles of a sweep), both against the model and the bank monitor's access
       counts, in the derivative's test patch, run as an extra bench of its sign-off
   * - DR-28
     - The Liberty charges 0.323 pJ for an edge with only ``A_REN`` high and 0.539 pJ with only ``B_WEN``
       high. A bank idling with its read and write enables held high, as in the flight wrapper, costs
       about 0.1 mW, and the four long banks 0.4 mW.
     - minor
     - The bank wrapper drives ``A_REN`` with ``A_MEN`` from the read select and ``B_WEN`` with
       ``B_MEN`` from the write select, so every idle cycle has ``MEN``, ``WEN`` and ``REN`` low on both
       ports, in shift mode too.
     - The testbench's bank-enable monitor and ``test=lp_shift`` in the derivative's test patch, and the
       macros' share, bank by bank, in the derivative's power table (run record of the low-power
       derivative)

Review of flight revision B
---------------------------

The plan's section on flight revision B and its memory test was reviewed against the requirements and the
whole plan in the same way. The test time, utilization in the frozen outline, channel tracks, setup and hold
of the added multiplexers and compares, scan shift, back-to-back tests and events during a test without a
fault were worked through without a fault. The review found the six cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - Band 0's long interval takes 5,120 events in its first 256 ms, imaging is stopped for a test and
       started again, and 5,120 more arrive. At the long boundary N is 10,240, so with p = 0.5 and k = 5
       the threshold is 5,373, while no pixel can exceed the 5,120 events swept after the test. Nothing can
       be flagged, and the report looks normal.
     - serious
     - The core clears the four event counts and the full-scale flags in the cycle that starts the test,
       as a core reset does. The interface states that the reports after a test cover only the events
       swept after it.
     - ``test=vectors``, case ``memtest`` (``model/gen_flight_b_cases.py``): events, a test, events again in
       one interval, with the reports' counts and thresholds against the model, in revision B's test patch
   * - DR-30
     - Refusals are decided in the ring domain. A ring reset 300 ring cycles into a test returns the ring's
       view of the test to idle, and a mask write or a second test command four ring cycles after the
       release is accepted while the core still tests. The mask row is overwritten by the test, or the mask
       macro's fail bit is set on a good part.
     - serious
     - The core's test-running level crosses to the ring domain through a two-stage synchronizer
       (``MEMTEST_STATUS.RUNNING``), and the ring refuses test and mask commands while it is set.
     - ``test=resets``: three ring resets in mid-test with mask and test commands at the third, fourth and
       fifth ring edge after the release and at later offsets, all refused, then the result, and a ring reset
       across the end of the test, after which no command is accepted before the result has arrived
   * - DR-31
     - A release counts the main bench alone and needs 14 of 20 control mutants. With one faulty bank, a
       stuck fail flag of another bank, a stuck checkerboard inversion or an element direction stuck
       upward changes nothing that the planned runs check, and none of these mutants is equivalent.
     - serious
     - Two fault runs over disjoint sets of macros, each checking the exact fail bits and the pass bit, a
       fault that only the checkerboard finds and one that only a down element finds, and the exact cycle
       count checked.
     - ``test=energy`` (faults in S0, S2, L0, L2 and the mask macro) and ``test=ticks`` (S1, S3, L1, L3), each
       checking the exact ``FAIL`` bits and ``PASS``; the cycle count in every test; sign-off's ``mutants`` by
       the main bench alone (run record of flight revision B)
   * - DR-32
     - A lane writes three cycles after its read command. With the first element at one word a cycle, word 0
       is written in cycle c + 3 but read by the next element in c + 1, so the solid pass reads the
       checkerboard and every fail bit is set on a good part.
     - minor
     - No word is read before every earlier write to it has landed, across element boundaries too. Three
       idle cycles follow M0, and the read-write elements take four cycles a word (specification, Flight
       revision B).
     - The passing test on fault-free models in ``test=vectors`` and the other runs, each with ``CYCLES``
       18,441 and ``PASS`` set
   * - DR-33
     - The test adds core-clock and ring-clock flip-flops and B's tree is built anew. The last new layout in
       this outline first came out at 2.846 ns of late-derated insertion against 2.7 ns and needed its trunk
       sized.
     - minor
     - B takes the low-power derivative's trunk sizing, and its insertion and skew are measured on B.
     - The project's clock tree check on B at every corner: 2.321 ns of insertion and 0.528 ns of skew at the
       slow corner (run record of flight revision B)
   * - DR-34
     - With the tick held until the test ends, a tick one cycle after a test starts is reported about
       18,950 cycles later, against 540.
     - minor
     - An interval in which a test has started holds no event, so a tick during the test is answered by a
       blank scan with the usual timing and zeros in place of the bank words, while the test goes on.
     - ``test=latency``: long and short ticks during a test, one whose scan outlasts the test, and a tick
       at each of the first 64 cycles after a test starts, with the blank reports against the model and the
       worst latency against 540

Review of the single-port derivative
------------------------------------

The plan's section on the single-port derivative and its limits were reviewed against the requirements and
the whole plan in the same way. The junctions between runs, the test's elements, the outline and the power
were worked through, and the macro area (842,305 um2), the read budget (about 2.2 ns after derate,
uncertainty and setup), the bank power (about 48 mW), the sweep rate and the 17 macro clock pins were
recomputed without a fault. The review found the five cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - Revision B inverts the checkerboard on alternate lane words, and lane word w lies in macro w mod 2,
       so every word of one macro gets the same background. A bit that reads wrongly only while the same
       bit of a neighbouring word holds the opposite value escapes, for example between words 5 and 6 of
       S0's even macro.
     - serious
     - The background is inverted on bit 1 of the lane word address, each macro's own word parity, and the
       expected word is formed the same way (specification, Single-port derivative, Memory test).
     - The neighbour-word fault in one even and one odd macro, each found with its exact ``MEMTEST_FAIL`` bit
       in the fault runs of ``test=energy`` and ``test=ticks``; a scratch RTL with the checkerboard on bit 0
       fails both runs (run record of the single-port derivative); the model's checks show the fault
       escaping a checkerboard on bit 0
   * - DR-36
     - Revision B's test patch forces its faults inside the two-port models, which the derivative does not
       contain, and checks 18,441 cycles. The derivative waits one more cycle after M0 to start M1 on an
       even cycle, in both passes.
     - serious
     - The derivative's test patch carries revision B's memory-test runs with the faults placed in single
       macros through its own models of the single-port macro, and checks the derivative's 18,443 cycles.
     - ``test=energy`` (mask macro, S0, S2, L0, L2 even and S1, S3, L1, L3 odd, ``MEMTEST_FAIL`` 0x19999) and
       ``test=ticks`` (the other sixteen, 0x06666); the passing test with ``CYCLES`` 18,443 and every macro
       zero in ``test=vectors``; sign-off's ``mutants`` by the main bench alone
   * - DR-37
     - A 2,000 by 1,430 um core with the released margins needs 2,934,646 um2 of die, above the
       2,900,000 um2 ceiling, and inside the ceiling the columns leave about 32 um beside the bank block,
       too little for the queue and the report unit.
     - minor
     - The core is derived from the ceiling, and the input register, queue and band split stand at the west
       end of the south band, the report unit at its east end, beside their ports on their released edges
       and in their released order (specification, Single-port derivative, Floorplan).
     - Sign-off's ``goals`` (``die_area_um2``) and ``frozen`` (ports and their order), the floorplan
       utilization check against the derivative's own target
   * - DR-38
     - No power figure was locked, so a build at revision B's 81.6 mW would have signed off. Sign-off
       prices each macro's enables as independent and reads the banks about 14 mW low.
     - minor
     - A locked goal of at most 70 mW on sign-off's power at the typical corner, and the same 70 mW judged
       on the repriced figure by ``scripts/bank_power.py`` in ``make signoff-single-port``.
     - Sign-off's ``goals`` (``power_mw``) and the repricing in the derivative's sign-off target
   * - DR-39
     - A free-running parity bit with no reset stays unknown in four-state simulation, so the first start
       after reset, the clear and ``evt_ready`` are unknown, and the outputs-after-reset check fails.
     - minor
     - The parity bit is reset by the core reset, and cycle 0 is the cycle between the second and third
       ``clk`` edge after ``rst_n`` rises. The junction condition is stated as no read of a new run
       selecting the macro of a pending write-back.
     - The outputs-after-reset check in the four-state simulator (``make check-reset-x`` on the
       derivative's netlist); ``test=latency``: scans from idle after ticks in even and odd cycles, whose
       latency shows the tick's parity; ``test=ticks``: the same after each of four core resets of 40 to
       43 cycles, with the waiting event's edge and every bank macro zero after the clear. A parity bit
       without reset or reset to 1 fails (run record of the single-port derivative)


Cases found after release 1.5
-----------------------------

Verification of the released levels after release 1.5 found the four cases below. They change the plan's
threshold rule and its test-mode timing, and the change was reviewed against the requirements and the
whole plan in the same way as the sections above.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - DR-40
     - ``CONTROL.IMAGING`` set, the core idle. A ``SNAPSHOT`` or ``BAND0_SIGNIFICANCE`` write lands in the
       cycle in which a short tick is registered. The threshold unit restarts all four thresholds and the
       scan waits for them, so the last short report is offered 565 cycles after the tick, against 540.
     - major
     - The threshold unit holds the last complete set, and the scan takes it in its first cycle without
       waiting. A transfer applies to every scan that starts 45 cycles or more after it lands
       (specification, Threshold). The engineering model, ECO 1, the flight database and A1 keep the wait,
       since their layers are frozen (specification, Design levels).
     - ``test=latency``: short ticks 0 to 63 cycles after a ``SNAPSHOT`` or ``BAND0_SIGNIFICANCE`` write
       against 540, and the reports against the model; the four frozen levels stay open at 556 cycles
   * - DR-41
     - Revision B, the core idle. A write of 01 to ``MEMTEST_COMMAND`` is accepted with its word 2 in cycle
       W, and ``bnd_tick`` is sampled at the edge that ends cycle W + 13. The test's start restarts the
       thresholds, and the blank scan waits for them, so its last report comes 564 cycles after the tick.
     - major
     - The same held thresholds: a blank scan never waits (specification, Flight revision B).
     - ``test=latency`` of revision B and the single-port derivative: a tick at each of the first 64
       cycles after a test starts, against 540
   * - DR-42
     - No sign-off mode timed ``scan_en``: functional mode held it at 0 and shift mode at 1, and the flow
       cut it from ``clk`` to ``ring_clk`` registers and took its hold from the mean register clock. A
       change 0.1 ns after the clock pin's edge reaches the scan enables about 0.7 ns before that check
       assumes. Timed from the pins, the engineering model misses hold at the bank enables by 0.89 ns at
       the slow corner.
     - major
     - Shift mode leaves ``scan_en`` free and times it from both clock pins, 10 ns for setup and a 0 ns
       change for hold. The new layouts put three delay cells behind the port (specification, Clocks and
       modes). The frozen levels keep the miss.
     - Sign-off's ``slack`` (``hold/shift`` at three corners) on every level
   * - DR-43
     - In shift mode ``test_mode`` passes ``rst_n`` and ``ring_rst_n`` to the register resets and the
       tester drives them against the clocks, yet their hold was cut as for inputs that change at any time.
       Timed from the clock pins, ``ring_rst_n`` misses removal at the ring registers by 0.61 ns at the
       slow corner on the engineering model.
     - major
     - Shift mode times both resets from the clock pins with recovery and removal, and the new layouts put
       three delay cells behind each port. Functional mode keeps the 8 ns bound and the cut.
     - Sign-off's ``slack`` (``removal/shift`` at three corners) on every level
