Routing convergence of the spare step
=====================================

The spare step at the end of the flight stage (``eco/spares.tcl``) legalizes the spare clusters with
every other cell locked and then routes their tie nets on the routed ECO 2 database. At release 1.1 the
router closed only for the released point placement, in which each grid point moves to the nearest
20 um bin whose 60 um square is at most a third used by cells. The plain grid ended with 1,442 markers
and the build with 44 planned clusters with 1,028 (see the run record of the spare gates). This record
finds the cause from the router's markers and gives a point rule that removes it.

Every run below started from a copy of the flight database's ECO 2 result and ran the step with the
environment of the flight stage's spare rule at 4 threads. The placement is a setting of the step:
``SPARE_POINTS=grid`` is the first run of release 1.1, ``SPARE_POINTS=cells`` (the default) is the
released placement, and ``SPARE_CLUSTERS=44`` gives the 44-cluster build. Both failures were
reproduced exactly, with 1,442 and 1,028 markers. The markers were read from the router's report file
and compared with the DEF written just before and just after the routing.

What the markers are
--------------------

The plain grid's 1,442 markers all lie on the signal layers above the cells:

.. list-table::
   :header-rows: 1

   * - Type
     - Layer
     - Markers
   * - Short
     - Metal2
     - 1,320
   * - Metal Spacing
     - Metal2
     - 104
   * - Short
     - Metal3
     - 11
   * - Short
     - Metal4
     - 7

Only 270 of them (19%) involve a spare net. The other 1,172 lie between two design nets, as these two
beside cluster 37 in the spine do::

    violation type: Metal Spacing
        srcs: net:_12548_ net:spare_37_high
        bbox = (1189.8200, 901.0450) - (1190.0200, 901.2200) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:_12475_ net:_12513_
        bbox = (1188.8600, 916.5400) - (1189.0600, 916.7050) on Layer Metal2

Every marker lies within 70 um of a cluster centre, and nine clusters hold 1,331 of them (cluster 37:
396, 20: 221, 11: 177, 7: 111, 36: 104, 21: 103, 35: 101, 30: 68, 16: 50). Only 349 markers lie within
2 um of a spare pin. Sorted by the nearest spare master and pin within 1 um, no pin draws more than 26
markers, and the two tie outputs draw 23 together.

The suspects that the layout offers were checked against these markers:

- Tie cells' pin access: 23 markers within 1 um of a tie output, as above.
- Macro halos: the nine worst clusters stand 91 to 171 um from the nearest halo. The three clusters
  nearest a halo (6 to 14 um) have 1 to 3 markers each.
- Power grid: no Metal2 strap exists, and the Metal2 landings of the rail via stacks come within 0.4 um
  of 2 of the 897 spare pins.
- Removed fill: fill cells carry no signal metal, and the released run removed more of them (4,085)
  than the plain grid (3,563).
- Other nets' Metal1 inside a spare cell: none in any run.
- Neighbouring spare masters: 62 markers lie between the low and the high net of one cluster. They
  also appear in clusters in empty regions, and no run that converged kept one.

Cause
-----

A spare is placed where fill stood, and the router of the main flow used Metal2 over those sites
freely. A spare input is a small Metal1 shape, and 18 of the 23 input and tie pins of a cluster are
crossed by a single Metal2 track (pitch 0.48 um). The router reaches such a pin only after it moves the
design wire on that track, and it moves most other wires that cross a spare cell on Metal2 as well. A
moved net is routed anew as a whole. In crowded logic its new route collides with other nets, which are
moved in turn, and the count grows until the router stops. The spares' own tie nets are a small part of
what is left at the end.

.. list-table:: Design nets moved by the spare step
   :header-rows: 1

   * - Placement
     - Nets with Metal2 over a spare cell
     - Of them rerouted
     - Nets over a spare pin with no free Metal2 track
     - Of them rerouted
     - Design nets rerouted in all
   * - Plain grid
     - 163
     - 136
     - 50
     - 50
     - 532
   * - 44 planned, released rule
     - 119
     - 113
     - 43
     - 43
     - 998
   * - Released
     - 78
     - 71
     - 28
     - 28
     - 383

The chain is seen best on one cluster routed alone. Cluster 14 of the 44-cluster build, at (650, 1389)
um in the ring region, has 6 design nets' Metal2 over its cells. Early in the router's second pass, at
31 markers, 12 were on its own tie nets and 15 lay 40 to 80 um to the north, between design nets that
had been moved into a crowded row::

    violation type: Short
        srcs: net:scan_enable_1_48 net:spare_00_high
        bbox = (650.3000, 1384.6400) - (650.5000, 1385.2600) on Layer Metal2
    violation type: Short
        srcs: net:u_regs.rate_scale\[59\] net:net2940
        bbox = (632.5400, 1431.6800) - (632.7400, 1431.8800) on Layer Metal2

Nine iterations later 1,069 of its 1,076 markers lay between design nets, 352 of them over 80 um away.
Each cluster of three placements was routed alone in this way (86 runs), and the number of design nets
whose Metal2 crosses the cluster's cells sorts them:

.. list-table:: One cluster routed alone
   :header-rows: 1

   * - Design nets with Metal2 over the cluster
     - Clusters
     - Rose above 100 markers
     - Did not close
     - Highest count
   * - 0
     - 34
     - 0
     - 0
     - 5
   * - 1 to 3
     - 19
     - 0
     - 0
     - 75
   * - 4 or 5
     - 7
     - 2
     - 0
     - 2,130
   * - 6 to 8
     - 12
     - 9
     - 0
     - 1,612
   * - 9 or more
     - 14
     - 11
     - 3
     - 6,239

Cell density, which the released rule measures, sorts these clusters less well. Clusters 5, 14 and 29
of the plain grid, in 60 um squares 54 to 63% used, stayed below 20 markers, while cluster 14 of the
44-cluster build, in a square 44% used, rose to 1,533. The whole run adds up its clusters. The released placement converged although three of its
clusters, routed alone, rose to 2,130, 1,533 and 566 markers. Its highest count was 2,091 to 2,819
over four router seeds (``-or_seed`` 0 to 3), and it closed each time, while the plain grid ended with
1,442 to 2,036 markers at every seed. The first iterations do not tell them apart (359 markers on the
plain grid against 241 on the released placement), because the moved nets collide only later. Stopped
after its first two iterations (``-droute_end_iter 1``), the router closed all three placements in its
final clean-up. That was not taken as the fix, because the routing procedure is shared with the ECO
stages and the short route was seen on these three runs only.

Point rule
----------

``SPARE_POINTS=wires`` moves each point to the nearest free 20 um bin whose signal wiring on Metal2
covers at most ``SPARE_METAL2`` of the bin's track length (default 5%), within the same reach as the
released rule, or else to the least wired bin. A wire counts in every bin that it crosses. The default
stays ``cells``, so the flight database is built exactly as released. A first form of the rule, with a
limit of 15% and each wire counted in the bin of its centre, still left 116 design nets over the spares
and ended with 1,281 markers.

.. list-table:: Before and after
   :header-rows: 1

   * - Placement
     - Clusters
     - Design nets with Metal2 over spare cells
     - Design nets rerouted
     - Highest count
     - Last count
     - Detailed routing (s)
   * - Plain grid
     - 39
     - 163
     - 532
     - 6,649
     - 1,442
     - 92
   * - 44 planned, released rule
     - 40
     - 119
     - 998
     - 5,709
     - 1,028
     - 102
   * - Released
     - 39
     - 78
     - 383
     - 2,091
     - 0
     - 48
   * - Plain grid, first form of the rule
     - 39
     - 116
     - 1,198
     - 3,752
     - 1,281
     - 126
   * - Plain grid, ``wires``
     - 39
     - 21
     - 54
     - 116
     - 0
     - 2.7
   * - 44 planned, ``wires``
     - 40
     - 30
     - 79
     - 138
     - 0
     - 3.3
   * - Released rule, three tie cells
     - 39
     - 79
     - 463
     - 2,295
     - 0
     - 40
   * - ``wires``, three tie cells
     - 39
     - 21
     - 178
     - 199
     - 0
     - 15

The plain grid with ``wires`` also closed at router seeds 1 and 2, with the same highest count of 116.
Its points moved 0 to 7 bins, and the regions kept their clusters (9 south, 8 ring, 2 mask unit,
8 rate trigger, 4 each west, east and spine). Every tie-net fanout with three tie cells was 8 or less
(78 nets of 8 and 39 of 5).

What was not run
----------------

The rule was tried only on the flight database's ECO 2 result, with 40 and 44 planned clusters. Cluster
18 of the plain grid could not be legalized alone (3 sites short once only its own fill was cleared), so
it is missing from the 86 runs of one cluster. No
other limit than 5% and 15% was tried. The distance of the ring-region clusters from the logic that a
metal-only change would rewire was not judged under the rule. No result of these runs went through the
flight stage's finish, sign-off or DRC. The router's own check within the step, the placement check
and the spare count were the only checks on them.
