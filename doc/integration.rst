Integration notes
=================

Hortensia-IBT is delivered as a hard block, ``hortensia_ibt``, for the camera ASIC's top level in IHP
SG13G2. This page tells you what the block expects from its surroundings. The ports, report word and
register map are in the interface description.

Views
-----

``make views`` writes the hand-off views of one database level, and ``make check-views`` then checks them
against the layout and against sign-off's timing (see the run record of the views check). ``LEVEL`` picks
the database:

.. list-table::
   :header-rows: 1

   * - ``LEVEL``
     - Database
     - Views folder
   * - ``base`` (the default)
     - Engineering model, ``make final``
     - ``build/flow/views``
   * - ``eco1``
     - After the first functional ECO
     - ``build/eco1/views``
   * - ``flight``
     - Flight database, after both ECOs, with its spare gates
     - ``build/flight/views``
   * - ``flight_a1``
     - Metal revision A1 of the flight database, which reads ``ID`` as 0x49425402
     - ``build/flight_a1/views``
   * - ``compact``
     - Compact derivative ``hortensia_ibt_compact``, the flight function in a smaller outline, which reads
       ``ID`` as 0x49425410
     - ``build/compact/views``
   * - ``low_power``
     - Low-power derivative ``hortensia_ibt_low_power``, the flight function in the flight part's outline
       with the bank accesses cut, which reads ``ID`` as 0x49425420
     - ``build/low_power/views``
   * - ``flight_b``
     - Flight revision B ``hortensia_ibt_flight_b``, the flight function with a memory test of the SRAM
       macros in the flight part's outline, which reads ``ID`` as 0x49425403
     - ``build/flight_b/views``
   * - ``single_port``
     - Single-port derivative ``hortensia_ibt_single_port``, revision B's function with two single-port
       macros a lane in an outline of its own, which reads ``ID`` as 0x49425430
     - ``build/single_port/views``

Two databases are handed over: the engineering model (``LEVEL=base``) and, for the flight part, metal
revision A1 (``LEVEL=flight_a1``). From release 1.1 on, A1 replaces the flight database before it, whose
views stay only for comparison. The two handed-over databases differ in function by both ECOs and by
``ID``, as the interface description gives, and in layout by the ECOs' cells and the spare gates.

The compact derivative is handed over for the second chip with the same set of views. Its cell keeps the
name ``hortensia_ibt`` and the same ports, on the same edges and in the same order along each edge, so
its views replace the flight part's in a top level without a change of netlist. Its outline is 2,183.04
by 1,568.70 um (3,424,535 um2), and its pins stand at the released places relative to the bank block on
the west and east edges and to the centre line on the north and south edges. Each west and east pin is
therefore 105.84 um lower than in the released databases, and each north and south pin 93.12 um farther
west. Its views were checked like the others (``make check-views LEVEL=compact``): every clock-to-output
arc lies within 5.1 ps (slow) and 4.3 ps (fast) of the flat figure, on the layout whose sign-off
``runs/latency_and_test_timing.rst`` gives. Its sign-off's mean ``clk`` arrival at its registers is 2.061 ns
(slow), 1.313 ns (typical) and 0.885 ns (fast), and ``ring_clk`` 1.051, 0.661 and 0.440 ns.

The low-power derivative is handed over for the chip that gives the block 45 mW, with the same set of
views. Its cell keeps the name ``hortensia_ibt``, the flight part's outline and every pin at its released
place, so its views replace the flight part's in a top level without a change of netlist or floorplan.
Its power on the testbench's workload at the typical corner is 30.83 mW by sign-off's power and 40.36 mW
with the banks' clock edges priced with their enables taken together, which is the figure to plan the
supply for (``runs/low_power.rst``, ``runs/latency_and_test_timing.rst``). Its clock arrives later than the
flight part's: sign-off's mean ``clk`` arrival at its registers is 2.090 ns (slow), 1.321 ns (typical) and
0.885 ns (fast), and ``ring_clk`` 1.134, 0.710 and 0.466 ns, so balance the readout and data-handling trees to those figures
when the derivative replaces the flight part. Test must keep the interface description's test-mode timing,
on which the derivative's layout timed ``scan_en`` and the raw resets. Its views were checked like the others
(``make check-views LEVEL=low_power``): every clock-to-output
arc lies within 11.4 ps (slow) and 9.2 ps (fast) of the flat figure, and every port slack equals sign-off's,
on the layout whose sign-off ``runs/latency_and_test_timing.rst`` gives.

Flight revision B is the flight database that is handed over for a new mask set, with the same set of
views. Its cell keeps the name ``hortensia_ibt``, the flight part's outline and every pin at its released
place, so its views replace A1's in a top level without a change of netlist or floorplan. It adds the
memory test and its registers ``MEMTEST_COMMAND`` (0x14) and ``MEMTEST_STATUS`` (0x15), and otherwise
behaves as A1 apart from ``ID`` and the scan's held thresholds. Its power on the testbench's workload at the
typical corner is 81.54 mW, 0.59 mW above A1's (``runs/latency_and_test_timing.rst``). Its clock arrives
later than A1's: sign-off's mean ``clk`` arrival at its registers is 2.107 ns (slow), 1.359 ns (typical)
and 0.934 ns (fast), and ``ring_clk`` 0.970, 0.606 and 0.398 ns. Its views were checked like the others
(``make check-views LEVEL=flight_b``): every clock-to-output arc lies within 7.0 ps (slow) and 4.8 ps (fast)
of the flat figure, and every port slack equals sign-off's, on the layout whose sign-off
``runs/latency_and_test_timing.rst`` gives.

The single-port derivative is handed over for the third chip with the same set of views. Its cell keeps
the name ``hortensia_ibt`` and the same ports, on the same edges and in the same order along each edge, but
its outline is 2,013.60 by 1,440.18 um (2,899,946 um2), so the top level's floorplan must give it that
place. Its west and east pins stand in the south band, below the bank block, beside the queue and the
report unit, and its north and south pins keep their places relative to the centre line where the shorter
edges allow; the LEF gives every pin. Its function is revision B's, memory test included, with three
differences that software sees: ``ID``, the register ``MEMTEST_FAIL`` (0x16), whose bits name the failing
macro among the sixteen bank macros and the mask macro, and a test of 18,443 cycles (153.7 us at 120 MHz)
instead of 18,441. Software written for revision B runs unchanged and reads a lane's ``MEMTEST_STATUS``
fail bit set when either of its two macros fails. The production test is revision B's sequence, with
``MEMTEST_FAIL`` read after ``MEMTEST_STATUS`` to name the macro. With a full queue, ``evt_ready`` returns
in odd core cycles only, so it may come one cycle later than on revision B. Its power on the testbench's
workload at the typical corner is 53.08 mW by sign-off's power and 66.92 mW with the bank macros' clock
edges priced as idle, write or read, which is the figure to plan the supply for (``runs/single_port.rst``,
``runs/latency_and_test_timing.rst``). Its clock arrives earlier than revision B's: sign-off's mean ``clk``
arrival at its registers is 1.823 ns (slow), 1.155 ns (typical) and 0.771 ns (fast), and ``ring_clk``
1.088, 0.687 and 0.454 ns. Its
views come from ``make views LEVEL=single_port``, which takes the derivative's own macro views, and were
checked like the others (``make check-views LEVEL=single_port``): every clock-to-output arc lies within
14.7 ps (slow) and 12.2 ps (fast) of the flat figure, and every port slack equals sign-off's.

``VIEW_RESULTS`` and ``VIEWS_DIR`` override the database folder and the views folder. Each folder holds:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use it for
   * - GDS
     - ``hortensia_ibt.gds``
     - The chip's GDS merge, DRC and LVS
   * - Abstract (LEF)
     - ``hortensia_ibt.lef``
     - Floorplan, placement and routing of the top level
   * - Netlist
     - ``hortensia_ibt.v`` (without fill cells)
     - Flat timing, gate-level simulation, LVS of the top level's netlist
   * - Parasitics
     - ``hortensia_ibt_slow.spef``, ``hortensia_ibt_typical.spef``, ``hortensia_ibt_fast.spef``
     - Flat timing, one file for each corner, with the netlist
   * - Timing (Liberty)
     - ``hortensia_ibt_slow.lib``, ``hortensia_ibt_typical.lib``, ``hortensia_ibt_fast.lib``
     - Timing of the top level with the block as one cell, and the top level's clock tree
   * - Constraints
     - ``func.sdc`` (functional mode), ``shift.sdc`` (scan shift)
     - Flat timing of the block inside the top level

The parasitics are extracted once, as sign-off extracts them, with the PDK's OpenRCX rules and its via
resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm). Each corner's file then scales the
capacitance in its ``*C_UNIT`` line: 1.12 at the slow corner (maximum RC), 1 at the typical and 0.88 at the
fast corner (minimum RC). Read each corner's SPEF with that corner's libraries only. For the engineering
model the three files equal sign-off's parasitics line for line.

Each Liberty view is written in a session with only its corner's libraries and its own SPEF loaded,
because with several corners loaded the fast view gets the slow clock-to-output. The views are timed from
``constraints/views.sdc``, which sets no driving cell on the ports, so your top level counts its own
drivers exactly once. It also leaves ``scan_en`` and ``test_mode`` free, so the views hold the arcs of the
scan ports too. Time those in shift mode at the top level, or cut them in functional mode. The views hold
no on-chip variation derate. Apply your top level's derate to the block's cell as to any other cell, and
the result matches the block's own sign-off, which used 5% late and early on cells and nets. Note that the
views leave out the path exceptions that are given with ``-to`` or ``-through``, which can only make them
pessimistic.

Each output pin's capacitance in the Liberty views stands for the wire inside the block between the
output buffer and the pin, and your timer must add it to the pin's load, as OpenSTA does. It reaches
110 fF (fast) to 140 fF (slow) at ``scan_out[6]``, whose buffer sits far from its pin. Checked against a
session timed like sign-off, every clock-to-output arc of the slow views lies within 11.7 ps and of the
fast views within 8.7 ps of the flat figure (``make check-views`` on the views of the engineering model,
layout of commit 4b48987).

The mode constraints are the ones that sign-off timed, written out with their reference registers
resolved at the typical corner. Ports are budgeted from the mean arrival of the register clock, so
``func.sdc`` and ``shift.sdc`` name the ``clk`` register nearest that mean (``u_trigger_l0.window[70]``)
as ``-reference_pin``. Sign-off resolves the reference again at each corner, and picks
``u_trigger_s1.window[164]`` at the slow corner and ``u_trigger_l0.window[138]`` at the fast one. Read the
files after the block's netlist and SPEF, and propagate the clocks, since the tree is built.

Placement and pins
------------------

The block is a landscape rectangle of 2,369.28 by 1,701.00 um, with its origin at the lower left corner.
Place it unrotated (``N``), so that its pins face the blocks they connect to:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, from the lower left corner
   * - West
     - Metal3
     - ``evt_data`` (y 251.58 to 1,294.02 um), ``evt_valid`` and ``evt_ready`` (y 1,273.86 and 1,274.70 um)
   * - East
     - Metal3
     - ``rpt_data``, ``rpt_ready`` and ``rpt_valid`` (y 251.58 to 306.18 um), ``bnd_tick`` and
       ``bnd_long`` (y 1,293.18 and 1,294.02 um)
   * - North
     - Metal4
     - Ring ports, ``ring_clk`` and ``ring_rst_n`` (x 845.28 to 1,103.52 um)
   * - South
     - Metal4
     - ``clk`` (x 1,176.48 um), ``rst_n`` (x 1,164.96 um), ``test_mode`` (x 1,106.40 um), ``scan_en``
       (x 293.28 um), and ``scan_in`` and ``scan_out`` spread from x 257.76 to 2,085.60 um

Each signal pin is 0.72 by 0.20 um (Metal3) or 0.20 by 0.72 um (Metal4) at the edge, and the LEF gives the
exact rectangles. Signals are routed on Metal2 to Metal5 only, and the abstract blocks Metal1 to TopMetal1
over the whole block. TopMetal2 is left free for the chip, so you can route the top level's TopMetal2 over
the whole block.

Power
-----

The block's grid uses Metal5 and TopMetal1. Its supply pins are 31 ``VDD`` and 31 ``VSS`` straps on
TopMetal1, each 2.2 um wide and running from y 11 to y 1,690 um, at a pitch of 76.36 um per net and
alternating between the nets. The first strap is centred at x 20.15 um, the second at x 58.33 um and the
last at x 2,349.13 um, each end strap 10.07 um inside the core. Join every strap from
TopMetal2. The requirement gives the whole static IR drop budget of 3% per rail to this level. If your top
level takes part of it, the block's share must shrink by the same amount, because the drops add. The
block's sign-off read a static drop of 0.061% (0.73 mV, layout of commit 4b48987), with the supply taken at every TopMetal1 strap, so
the drop of your own grid down to the straps comes on top of it.

The block carries no metal or active fill, so its GDS alone breaks the kit's minimum-density rules for
Activ, Metal1 to Metal5 and the top metals (``AFil.g``, ``M1Fil.h`` to ``M5Fil.h``, ``M1.j`` to ``M5.j``,
``TM1.c``, ``TM2.c``). Run your chip's fill over the block, and check density at the chip level. The
kit's mask SRAM gives 1,024 off-grid markers on its own Metal1 pins in the kit's full deck, which no
change of this block can remove (``runs/drc_extra_rules.rst``).

Clocks and timing
-----------------

``clk`` is the 120 MHz core clock, four times the front end's 30 MHz sample clock, and ``ring_clk`` the
12.5 MHz ring clock, asynchronous to it. The requirement caps the block's insertion delay at 2.7 ns and its
skew at 0.6 ns at every corner. Data is exchanged system-synchronously with the readout and data-handling
blocks, so their trees must reach their port registers with the insertion that the block's port budgets
are measured from, the mean arrival at the block's ``clk`` registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the registers
     - ``clk``, earliest to latest sink
     - ``ring_clk``, mean at the registers
     - ``ring_clk``, earliest to latest sink
   * - Slow (1.08 V, 125 C)
     - 1.815 ns
     - 1.622 to 2.024 ns
     - 1.239 ns
     - 1.225 to 1.251 ns
   * - Typical (1.20 V, 25 C)
     - 1.158 ns
     - 1.030 to 1.317 ns
     - 0.778 ns
     - 0.758 to 0.792 ns
   * - Fast (1.32 V, -40 C)
     - 0.781 ns
     - 0.688 to 0.905 ns
     - 0.514 ns
     - 0.495 to 0.533 ns

The means are sign-off's, with the 5% derate and a ``sg13g2_buf_2`` driving each clock pin, from the
passing sign-off of the engineering model on the layout of commit 4b48987. The earliest and latest sinks
are the project's own clock tree check (``make check-clock-tree``) on the same layout and sign-off's
parasitics, without derate, and include the 17 SRAM clock pins, which are clocked 0.1 to 0.21 ns ahead of
their capture flip-flops. With the 5% derate that check reads 2.125 ns of insertion and 0.555 ns of skew
at the slow corner. The ECOs keep the clock tree, and add only the second ECO's four flip-flops to
existing leaves, so these figures stand for all three levels. Each level's sign-off and ``make views``
measure them again, and the Liberty files give the clock tree paths. The port budgets assume that
alignment:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
   * - ``evt_*``
     - 2.9 ns in and out, from the mean ``clk`` register arrival
   * - ``rpt_*``, ``bnd_*``
     - 4.2 ns in and out, from the mean ``clk`` register arrival
   * - ``ring_in_*``, ``ring_out_*``
     - 36 ns in and out, from the ``ring_clk`` pin
   * - ``scan_*``
     - 10 ns in and out in shift mode, from the clock pins

Each port has a register next to it inside the block. Drive each input with at least ``sg13g2_buf_2`` and
keep each output's load near 10 fF, as the budgets assume.

Resets
------

Both resets are synchronized inside the block in functional operation, so you can drive them from any clock
there. In shift mode they reach the registers directly and must follow the interface's test-mode timing.
They need their clocks running, and their minimum low times are 40 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles for
``ring_rst_n``. After ``rst_n`` rises, ``evt_ready`` stays low for about 515 cycles while the image banks
are cleared.

Test
----

The block has eight scan chains (``scan_in[i]`` to ``scan_out[i]``), stitched by location after
placement. Chains 0 to 6 hold 1,059 ``clk`` flip-flops each and chain 7 holds 599 ``ring_clk``
flip-flops. Connect the eight chains to the chip's scan ports or its test controller as they are, because
each chain stays inside one clock domain. In shift mode hold ``test_mode`` and ``scan_en`` high and run
both clocks at 25 MHz with their rising edges aligned. ``test_mode`` also bypasses both reset synchronizers,
so that the tester drives the registers' resets directly from ``rst_n`` and ``ring_rst_n``. Change
``scan_en`` and both resets 0 to 10 ns after the clock edge, as the interface description's test-mode timing
table gives. In functional operation both must be low.
``scan_en`` is buffered inside the block, so a single driver at the pin serves. The SRAMs are disabled
while ``scan_en`` is high, and their built-in self-test inputs are tied inactive.

Scan does not reach the SRAM arrays. In flight revision B, test them with the block's memory test, which
runs at speed in functional mode: with the chip in functional mode and both clocks at their functional
rates, follow the production test sequence of the interface description (Memory test). It takes 18,441
``clk`` cycles (153.7 us at 120 MHz) after the sweeps in flight, and ``MEMTEST_STATUS`` then names each
failing macro. It covers the port A reads and port B writes of the banks and the mask macro's port, the
paths that imaging uses. Load the mask again after the test.

Ring node
---------

The block answers ring frames addressed to node 1 (parameter ``RING_NODE``). Every word is forwarded one
ring cycle later, so each node on the ring adds one cycle of latency.

Spare gates
-----------

The flight database carries 39 clusters of spare gates (468 cells), so that a fix found after its base
layers are made can be a metal-only revision. Each cluster holds two inverters, two NAND and two NOR gates,
an ``a21oi``, an ``o21ai``, a ``mux2``, an ``xor2`` and a low and a high tie cell, with every input on the
cluster's tie nets and every output open. They are ``dont_touch``, and there are no spare flip-flops.
Metal revision A1 uses 11 spares of clusters 14 and 16 in the ring region. The functional ECO page tells how
a metal-only change takes and connects spares. The clusters of the flight database stand here:

.. include:: spare_clusters.rst

A metal-only change must start from the taped-out flight database. ``make flight_a1`` first compares the
rebuilt flight database with the committed digest of its cells (``eco/hortensia_ibt_flight.cells``) and
stops where they differ. Rebuild at the Makefile's default thread counts, which made the recorded one.
