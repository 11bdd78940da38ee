Metal revision A1
=================

A1 makes ``ID`` read 0x49425402 on the flight database by rewiring spare gates, with no cell added,
removed, moved or resized (``make flight_a1``, see the functional ECO page). The records below are of the
database built from the flight database of the spare step's third run, whose cells match the committed
digest.

Logic
-----

The captured read word is loaded into ``u_ring.data`` when a read header for this node passes. Its bits
0 and 1 come from two next-state nets (``_10495_``, an ``a21oi`` output, and ``net13157``, a hold buffer's
output), and the strobe that selects the read word is ``_09698_``. The stage found the strobe by
following the ``a21oi``'s inverted select back through a buffer and an inverter; the equivalence proofs
below confirm it. A1 adds, on an identifier read, a one to each of the two bits (01 becomes 10):
``next = next XOR (strobe AND address == 0)``. Each address bit comes from the deepest copy in its chain
of buffers, delay cells and inverters from ``ring_in_data``, so that the new path keeps the hold delay
that the old ones were given:

.. list-table::
   :header-rows: 1

   * - Bit
     - Net
     - Cells from the port
     - Polarity
   * - 0
     - ``net10313``
     - 7
     - true
   * - 1
     - ``net10320``
     - 3
     - true
   * - 2
     - ``net10309``
     - 8
     - true
   * - 3
     - ``net10304``
     - 3
     - inverted, so a spare inverter restores it
   * - 4
     - ``_01633_``
     - 10
     - true
   * - 5
     - ``net10460``
     - 4
     - true
   * - 6
     - ``net10316``
     - 5
     - true
   * - 7
     - ``net10310``
     - 8
     - true

Spares used
-----------

The two free clusters nearest to the read-data flip-flops are 16 (205 um away) and 14 (258 um away), both
in the ring region. A1 uses 11 of their 24 cells and clears ``dont_touch`` on those 11 alone:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_16_inv_a``
     - address bit 3 back to its true value
   * - ``spare_16_nor_a``, ``spare_16_nor_b``, ``spare_14_nor_a``, ``spare_14_nor_b``
     - bits 0 and 1, 2 and 3, 4 and 5, 6 and 7 both zero
   * - ``spare_16_nand_a``, ``spare_16_nand_b``
     - a low or a high bit set
   * - ``spare_14_a21oi`` (A1 and A2 joined)
     - address 0, as a NOR of the two
   * - ``spare_16_mux`` (A0 on its tie)
     - address 0 and the read strobe
   * - ``spare_16_xor``, ``spare_14_xor``
     - bits 0 and 1 of the captured word flipped

Nets and layers
---------------

26 nets changed: the 8 address copies, the strobe and the two next-state nets (each with a new load or a
load moved), the four tie nets of the two clusters (loads removed), and 11 new nets (``a1_address3``,
``a1_zero01`` to ``a1_zero67``, ``a1_low_nonzero``, ``a1_high_nonzero``, ``a1_identifier_address``,
``a1_identifier_read``, ``a1_read_data0`` and ``a1_read_data1``). Their old wires lay on Metal1, Via1,
Metal2, Via2 and Metal3, and the stage picks only copies whose wires stay on those layers. In a session
of its own, every other net's 603,197 wire and via shapes became special shapes, which the router keeps
clear of, and the 26 nets were routed on Metal2 and Metal3 (5.21 mm of wire, with Metal1 patches at the
pins and the vias ``Via1_XY``, ``Via1_YY`` and ``Via2_YX``). Their wiring was then spliced into the
rewired database.

The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Metal1 is among them because the lower
enclosure of every pin via lies on it. The sign-off configuration holds every other layer (Cont, Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2) with ``[frozen]`` ``layers``, and its
``frozen`` check passed 16 of 16 items. The total wire length grew from 2,295,900 to 2,300,800 um.

Routing and antennas
--------------------

One round sufficed. The router reached no marker in its first iteration and kept none, and both the
router's antenna check and ``check_antennas`` on the spliced database found no violation, so no jumper was
needed::

    ECO: 36985 nets held as 603197 special shapes (2622 widened by one grid step), 26 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The ECO stages at 8 threads gave the same routed DEF as at 4 (same MD5 of ``a1_spliced.def``).

Read-path timing
----------------

``make ring-timing LEVEL=flight`` and ``LEVEL=flight_a1`` time the paths into the two changed bits with
the flow's constraints on the flow's extracted wires, scaled as sign-off scales them (slow corner 1.12,
fast 0.88), one corner a session:

.. list-table::
   :header-rows: 1

   * - Path end
     - Setup slack, slow corner (ns)
     - Hold slack, fast corner (ns)
   * - ``u_ring.data[0]``, flight
     - 37.163
     - 0.246
   * - ``u_ring.data[0]``, A1
     - 35.428
     - 0.450
   * - ``u_ring.data[1]``, flight
     - 37.064
     - 0.289
   * - ``u_ring.data[1]``, A1
     - 35.191
     - 0.518

The ring clock's 80 ns period and 36 ns port budget leave the slower decode far from setup, and its
delay adds to hold.

Failures on the way
-------------------

#. The first try held Metal1 as well. The stage then found no address copy whose wires it could route
   again (``ECO-0033 no copy of ring_in_data[0] with a free load on Via1 Metal2 Via2 Metal3``), since
   every Via1 has a Metal1 enclosure. Metal1 joined the changed layers.
#. Turning wires into special shapes stopped on a shape that was odd in both directions
   (``ODB-0465 A special wire of net rpt_data[2] is odd in both directions``), since a special wire
   keeps its centre line on the database units. Widening such shapes by one unit passed, but the router
   then reported 4,607 off-grid markers, all on the held shapes and none on the routed nets. Widening by
   one grid step (5 nm) left none. The routing step now stops on any marker (``ECO-0041``), and it was
   seen to stop on the one-unit variant.
#. With the second run's spare placement, the nearest free clusters stood 277 and 317 um from the
   read-data flip-flops. The spare step's third run brought them to 205 and 258 um.
#. A run of the read-path timing target with the flight folder as its build folder made the flow's own
   rules start a layout from synthesis there, which emptied the flight results folder. ``make flight``
   rebuilt it in 3 minutes and its digest matched. The target now takes ``LEVEL`` and reads the finished
   layout only.
#. A later ``make`` rebuilt A1 while its first whole sign-off was reading it (the flight database it
   depends on had been rebuilt). That sign-off run was stopped and started again.

Sign-off
--------

The first whole run (``signoff run signoff/hortensia_ibt_flight_a1.toml -j 4 --release``) passed every
check but ``record``, since ``runs/signoff.csv`` had no row for the new level::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hortensia_ibt_flight_a1: run once with --record, and commit it
    SIGNOFF FAIL hortensia_ibt_flight_a1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A recording run (``-j 10 --record``) then wrote the row and ended::

    PASS  frozen       16 of 16 items passed, 390 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS hortensia_ibt_flight_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` items are ``base_layers``, ``placement``, ports, pins, pin order, outline and clock tree,
and one for each held layer, each with 0 changes. Its figures are 0 cells added, removed, resized and
moved, and 26 nets rerouted. The routed wire on Metal2 grew from 524,136 to 525,551 um and on Metal3
from 777,957 to 781,380 um, while Metal4 and Metal5 kept 442,005 and 551,830 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flight
     - A1
   * - Setup slack, worst (ns)
     - +0.740
     - +0.740
   * - Hold slack, worst (ns)
     - +0.105
     - +0.105
   * - Power, ``workload`` run (mW)
     - 80.95
     - 80.95
   * - Static drop, worst rail
     - 0.061%
     - 0.061%
   * - Cells after synthesis of the level's RTL
     - 26,144
     - 26,136
   * - Vias
     - 280,619
     - 280,768

The synthesized netlist of the A1 RTL has 8 cells fewer than the flight RTL's, since the identifier is a
constant of the read mux. It is the reference of ``equiv``; the layout keeps the flight database's cells.

``make equivalence-flight_a1`` proved the routed netlist equal to the A1 RTL (verdict EQUIVALENT,
exit 0, with ``scan_en`` held at 0), and ``make equivalence-flight`` the flight database with its spares
equal to the flight RTL.

The project's own checks passed on A1: scan shift through all eight chains (1,060, 1,059, 1,059, 1,060,
1,060, 1,060, 1,059 and 599 flip-flops, 96 bits out of each after exactly its length), no unknown
control output after reset in the four-state simulator (4,046 core and 420 ring checks), clock insertion
2.124 ns and skew 0.553 ns with derates at the slow corner, no TopMetal2, and the spare count (39
clusters, 468 cells, 11 used). ``make check-views LEVEL=flight_a1`` passed, with clock-to-output arcs
within 11.7 ps (slow) and 8.7 ps (fast) of the session and port slacks equal to sign-off's.

Not checked
-----------

The kit's extra DRC rules are run outside sign-off (see the record of the extra DRC rules). The sign-off
``drc`` check ran the main rules, as a release of a block over 10,000 cells takes them. The timing of the
read path was read on the flow's extraction, not on sign-off's.
