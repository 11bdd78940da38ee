Functional ECOs
===============

Two functional changes land after netlist freeze, on the routed database of the engineering model, in this
order. The first is the ECO 1 database, and the second, built on top of it, is the flight database. Macros,
pins, the outline and the clock tree stay frozen. Each change may add cells and move up to 500 existing
ones, and its new flip-flops join existing clock leaves and scan chains.

Changes
-------

.. list-table::
   :header-rows: 1

   * - ECO
     - RTL change (patch)
     - Gates added by the stage
   * - 1, saturating pixels
     - In ``ibt_update_lane``, each of the two 16-bit increments stops at 65,535, and ``wrapped`` then marks
       an increment that was lost at full scale (``eco/eco1_rtl.patch``)
     - 49 in each of the eight lanes, 392 in all, plus one buffer where a pixel register has no free sink
   * - 2, two consecutive bins
     - In ``ibt_rate_trigger``, the flip-flop ``last_exceeded`` keeps whether the last compared bin was over
       the threshold, and ``fired`` needs both. The flip-flop clears at every bin end that is not compared
       and while the trigger is not armed (``eco/eco2_rtl.patch``)
     - One scan flip-flop and nine gates in each short trigger, ten in each long one, and two bin-end
       buffers, 44 cells in all

The frozen RTL, scripts and settings stay as they are, so ``make`` still rebuilds the engineering model.
The build applies each patch to a copy of ``rtl/``: ECO 1 in ``build/eco1/rtl``, both in
``build/flight/rtl``. The test patches (``eco/eco1_tests.patch``, ``eco/eco2_tests.patch``) are applied the
same way to copies of ``tb/`` and ``tests/``.

Building
--------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco1``
     - Patched RTL and bench, synthesis of the patched RTL with the frozen script, the ECO 1 stage on
       ``6_final.odb`` of ``build/flow``, then the flow's final report and GDS merge, into ``build/eco1``
   * - ``make flight``
     - The same for ECO 2 on top of ECO 1, from the ECO 1 database, then the spare gates, into
       ``build/flight``
   * - ``make flight_a1``
     - Metal revision A1 on the flight database, after its digest check, into ``build/flight_a1``
   * - ``make equivalence-eco1``, ``make equivalence-flight``, ``make equivalence-flight_a1``
     - Equivalence of each stage's netlist with its patched RTL, by the rules of ``make equivalence``
   * - ``make check-eco-flops``
     - Checks that the new flip-flops of the flight database are scan flip-flops on shared clock leaves of
       at most 8 sinks, fed from ``clk`` through buffers alone, and that every chain runs from its
       ``scan_in`` through each scan flip-flop once to its ``scan_out``

``ECO1_START`` and ``FLIGHT_START`` name the results folder that a stage starts from, so that you can run a
stage on a copy of the engineering model. Each stage runs at 4 threads (``ECO_THREADS``).

The sign-off configurations are ``signoff/hortensia_ibt_eco1.toml`` and
``signoff/hortensia_ibt_flight.toml``. They include the locked limits, take the patched RTL and bench from
``eco/hortensia_ibt_eco1.json`` and ``eco/hortensia_ibt_flight.json``, and keep the modes, macros, port
budgets and crossings of the engineering model. Their ``[frozen]`` table starts from the DEF of the stage
before (``-D before=FOLDER`` points it at a copy) and keeps ports, pins, pin order, outline and clock tree.
The four new flip-flops are the only listed exceptions, since each adds a sink to the tree. A goal holds
``cells_moved`` to 500 at most.

The stage
---------

Each stage is an OpenROAD script (``eco/eco1.tcl``, ``eco/eco2.tcl``) that finds every object by query,
with the shared steps in ``eco/stage.tcl``, ``eco/edit.tcl`` and ``eco/finish.tcl``:

1. Read the routed database of the stage before with both corners and its constraints, and index the
   flip-flops by their RTL names.
2. Open an incremental global route, add the new cells, each at the point of what it drives, and rewire
   the data inputs that change. A source net that already has 8 sinks is tapped through a buffer.
3. Remove the fill cells within 8 um of each new cell, legalize the new cells with every other cell
   ``LOCKED``, and set them ``PLACED`` again.
4. Destroy the wires of every touched net, close the incremental route, route in detail, check antennas,
   fill the rows again and join the supplies.
5. Extract with sign-off's via resistances, scale the capacitance by 1.12 for the slow corner and 0.88 for
   the fast one, and repair hold under 0.06 ns at both corners with the flow's constraints, moving no
   other cell.
6. Repeat the hold repair at the fast corner in shift mode (``eco/hold.tcl``), which times the scan
   inputs from the clock pins.
7. Hand the database to the flow as ``6_1_fill.odb``, whose final report writes the DEF, netlist and
   parasitics, and whose KLayout merge writes the GDS.

The stages route nothing else again, build no clock tree and place no old cell anew.

ECO 1 gates
-----------

The frozen write-back logic already zeroes the data on a clear. For each half of the word, the stage
detects a full-scale pixel with its increment and forces every write-back bit of that half high, unless the
word is cleared:

.. list-table::
   :header-rows: 1

   * - Cells per half
     - Function
   * - 4 ``nand4``
     - A zero among four bits of ``pixel_pair``
   * - ``nor4``, ``and2``
     - All 16 bits set, and the increment bit of ``capture_mask``: the carry out of the half
   * - 2 ``nor2b``
     - The carry without ``capture_clear``, each driving eight data bits
   * - 16 ``or2``
     - The old ``write_data`` input ORed with it

One buffer a lane copies ``capture_clear``, since its register already drives up to six loads.
``wrapped`` is unchanged, because the carry still marks an increment at full scale.

ECO 2 gates
-----------

Each trigger gets the flip-flop ``u_trigger_*.last_exceeded`` and these gates, with the old input of
``fired`` (``F``, the decision) and of ``compared`` (``G``, which at a bin end holds whether the bin is
compared):

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - ``nor2b``
     - ``decide``, the decision state (state 2)
   * - ``and2`` (long triggers)
     - The long bin end, ``interval_start`` and ``interval_long``, each from a buffer beside its register
   * - ``nor3``, ``nor2``, ``and4``
     - The flip-flop while armed: ``fill`` equal to the window (32) and the flip-flop set
   * - ``and2``, two ``mux2``
     - The next state: ``Q`` and ``G`` at a bin end, ``F`` at the decision, else the armed term
   * - ``nand2b``, ``and2``
     - ``F`` held back at the decision unless ``Q`` is set, into ``fired``

The flip-flop joins the clock leaf of its trigger's ``fired`` register, which comes from ``clk`` through
buffers alone and so runs at every bin end. Where that leaf already has 8 sinks, the stage takes the leaf
with a free sink that branches off the tree closest to it, and of those the nearest. The flip-flop is
stitched into the chain ahead of the nearest scan flip-flop on its leaf whose enable net has a free sink,
and takes that flip-flop's ``scan_en`` net. Its reset comes from the nearest register of the same trigger
whose reset net has a free sink. It is named as synthesis of the patched RTL names it, so that the
equivalence checks pair it by name.

Room and clocking
-----------------

The lanes stand in channels A and B, whose placement density stays below 60%, so the new cells of ECO 1
find sites within about 20 um of their points. The trigger's flip-flop must sit on a clock that runs at
every bin end, so it joins an ungated ``clk`` leaf rather than the gated window or work clock. After the
clock tree is built, the flow keeps a free sink on the leaf of each decision register, and ``make
own-checks`` (the ECO room check) fails a layout where such a leaf has 8 sinks. The stage's fallback to
another leaf serves only a layout built without that step. Its leaf can stand over 100 um away, with a
clock up to a tree level apart, so check hold at the new flip-flop's chain link there.

A new cell that lands over 40 um from its point, where the fill cleared around it left no gap of its
width, goes back to its point, and the stage clears a wider reach (20, 50 and 125 um) before it legalizes
again. A flip-flop far from its leaf buffer breaks the clock slew limit.

Metal revision A1
-----------------

A1 is the first metal-only revision of the flight database. It changes the value that ``ID`` reads from
0x49425401 to 0x49425402 and leaves every other function of the flight database as it is. The RTL change
is the one ``ID_VALUE`` localparam in ``ibt_regs`` (``eco/a1_rtl.patch``), and the bench change is the
bench's own ``ID_VALUE`` (``eco/a1_tests.patch``). Both apply to copies that already carry both ECOs, in
the order ECO 1, ECO 2, A1. Every ``ID`` read of the bench then checks the A1 value, while the benches of
the other levels still check 0x49425401. No case in ``tests/cases`` changes, because neither a stimulus
nor an expected report holds ``ID``. In the reference model, ``IbtModel(metal_a1=True)`` reads the A1
value, and ``make model-check`` applies the patches and compares their values with the model. The
revision is signed off as ``hortensia_ibt_flight_a1``.

The flight database carries the spare gates that A1 rewires (see below), so A1 changes wiring only: no
cell is added, removed, moved or resized.

Spare gates
-----------

The flight database's base layers are fixed once it is signed off, so a later fix to it must be
metal-only. The last step of the flight stage (``eco/spares.tcl``) therefore adds spare gates on the
routed ECO 2 database, after its hold passes. A cluster holds 12 cells of about 109 um2:

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
   * - ``spare_NN_inv_a``, ``spare_NN_inv_b``
     - ``sg13g2_inv_2``
   * - ``spare_NN_nand_a``, ``spare_NN_nand_b``
     - ``sg13g2_nand2_1``
   * - ``spare_NN_nor_a``, ``spare_NN_nor_b``
     - ``sg13g2_nor2_1``
   * - ``spare_NN_a21oi``, ``spare_NN_o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
   * - ``spare_NN_mux``, ``spare_NN_xor``
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
   * - ``spare_NN_tielo``, ``spare_NN_tiehi``
     - ``sg13g2_tielo`` (net ``spare_NN_low``), ``sg13g2_tiehi`` (net ``spare_NN_high``)

The inputs of each gate are tied in turn to the cluster's low and high nets, 11 pins on the low net and 10
on the high one, and every output is left open. There are no spare flip-flops: one would be a new sink of
the frozen clock tree and a new member of a scan chain, so a late change that needs a register is a
placement ECO.

The step finds the floorplan's regions by query, from the core and the macros' places in the database:
the south band below the bank stack, the west and east regions beside it, the spine between the bank
columns, and the north band above the stack, split at the spine's edges into the ring region, the
mask-unit region and the rate-trigger region. The bank channels and the macros with their halos are kept
out. A grid over these regions, at the pitch that gives about 40 clusters (248 um), puts its points at the
centres of each region's cells. A point on a macro moves beside it, and a point in dense logic moves to
the nearest 20 um bin whose 60 um square is at most a third used, within a third of the pitch. A cluster
dropped into dense logic took its neighbours' tracks, and the router did not converge (see the run record
of the spare gates). The cells are legalized into free sites with every other cell LOCKED, their tie
nets are routed, the rows are filled again, and the spares are set ``dont_touch`` so that no repair uses
them.

The flight database has 39 clusters (468 cells): 9 in the south band, 8 in the ring region, 2 in the
mask-unit region, 8 in the rate-trigger region, and 4 each in the west and east regions and the spine.
``make check-spares`` (``scripts/count_spares.py``) counts them by master, cluster and region from the
DEF and fails where a cluster lacks a cell, holds a flip-flop, stands in a channel or in no region, where a
free spare's inputs leave its tie nets, or where a region has no cluster, the ring region fewer than four
or the rate-trigger region fewer than two.

.. include:: spare_clusters.rst

The router's markers of the placements that did not converge at release 1.1 were read later (run record
"Routing convergence of the spare step"). Nearly all were Metal2 shorts between design nets within 70 um of a
cluster. A spare goes where fill stood, and the main route had often used the Metal2 above those sites.
Most input and tie pins of a cluster are reached by a single Metal2 track, so the router must move the
design wire on it and reroutes that net whole, and in crowded logic the moved nets collide. The released
placement converged because fewer design nets ran on Metal2 over its spares (78, against 119 and 163 in
the two failures). The clusters of the flight database stay as released, and each tie net there keeps 11
or 10 loads, above the Liberty fanout limit of 8, so ``make check-spares`` holds the flight database and
A1 to a limit of 11.

The compact derivative uses the same step with two settings. ``SPARE_TIES=3`` gives each cluster a second
tielo (``spare_NN_tielo_b`` on net ``spare_NN_low_b``), 13 cells and about 116 um2, with the 21 inputs
split 8, 8 and 5 over the three tie nets, so that no tie net exceeds 8 loads. ``SPARE_POINTS=wires``
moves each grid point to the nearest bin whose routed Metal2 uses at most 5% of its tracks, which removed
the collisions on both placements that had failed. The derivative's spare count is held to the Liberty
limit of 8.

Taking spares in a metal-only change
------------------------------------

A metal-only change of the flight database takes the free clusters nearest to the logic that it changes.
For each spare that it uses, it must:

#. clear ``dont_touch`` on that spare only, since the database refuses to change the nets of a
   ``dont_touch`` cell;
#. disconnect the inputs that it needs from the cluster's tie nets and connect them to the design nets,
   leaving unused inputs on the ties (the tie nets stay the cluster's constant sources);
#. connect the output to a new net, and move the changed load pins onto it.

Every net whose pins changed is then routed again on the revision's layers, while every other wire of the
database stays as it is. A change that needs more gates of one kind than a cluster holds can use an
``a21oi`` with both A inputs joined as a NOR, an ``o21ai`` likewise as a NAND, and a ``mux2`` with one
data input on the tie as an AND.

The flight database that the masks were made from is fixed by a digest of its cells
(``eco/hortensia_ibt_flight.cells``, written by ``scripts/cell_digest.py`` with ``make flight-digest``):
the SHA-256 of every instance's master, placement status, location and orientation, fill included, for
the whole block and for each row and macro. A metal-only stage first checks the rebuilt flight database
against it and stops with the rows that differ, since masks made for another placement would not fit the
base layers. Rebuild the flight database at the thread counts that the Makefile gives by default
(``THREADS`` 8 for the flow, ``ECO_THREADS`` 4 for the ECO stages).

Metal revision A1 in the layout
-------------------------------

``make flight_a1`` checks the digest, then runs three sessions on the flight database:

#. ``eco/a1.tcl`` finds the read-data flip-flops of bits 0 and 1 (``u_ring.data[0]`` and ``[1]``), their
   next-state nets and the read strobe, and takes each address bit from the deepest copy in its chain of
   buffers and delay cells from ``ring_in_data``, so that the new path keeps the hold delay of the old
   ones. It then wires 11 spares of the two free clusters nearest to the flip-flops: an inverter for the
   one address bit that arrives inverted, four NOR gates and two NAND gates and the ``a21oi`` (as a NOR)
   for the decode of address 0, the ``mux2`` that selects the decode with the strobe, and the two XOR
   gates that flip bits 0 and 1 of the captured word on an identifier read. It drops the wires of the 26
   touched nets and writes the rewired database.
#. ``eco/a1_route.tcl`` reads that database's DEF in a session of its own, turns every other net's wires
   and vias into special shapes, which the router keeps clear of, and routes the touched nets on Metal2
   and Metal3 alone.
#. ``scripts/splice_nets.py`` copies the routed nets into the rewired DEF, and ``eco/a1_finish.tcl``
   reads it back, keeps ``dont_touch`` on the unused spares and checks the antennas. The flow's final
   report and GDS merge follow.

A1 changes Metal1, Via1, Metal2, Via2 and Metal3. Metal1 changes because the pin vias' lower enclosures
lie on it. Its sign-off configuration, ``signoff/hortensia_ibt_flight_a1.toml``, starts ``[frozen]`` from
the flight database and keeps the base layers, placement, ports, pins, pin order, outline and clock tree,
and holds every other layer (Cont, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2). Goals of 0 hold the cells added, removed, moved and resized.
