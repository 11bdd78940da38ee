Spare gates of the flight database
==================================

The flight stage now ends with a step that adds spare gates to the routed ECO 2 database
(``eco/spares.tcl``, ``make flight``). Every cell of the start is LOCKED while the spares are legalized,
so none moves, and the clock tree is not touched. The step finds the floorplan's regions from the core
and the macros in the database, sets a grid of about 40 points over them (pitch 247.8 um) and puts one
cluster of 12 cells at each point. The grid gives 39 points: 9 in the south band, 8 each in the ring and
rate-trigger regions, 2 in the mask-unit region and 4 each in the west region, the east region and the
spine. The three runs below differ only in where a point in dense logic goes. Each was built at 4 threads.

First run: clusters on the grid points
--------------------------------------

With each cluster at its grid point, several clusters fell into dense logic, for example cluster 29 among
the cells of ``u_trigger_l1`` at (187, 905) um. The legalizer found sites within 20 um, but the router
then had to take the tracks of the neighbours' nets. It started with 4,105 Metal2 spacing markers and
ended its iterations with 1,442, most of them on the tie nets of clusters 37 and 11 and on trigger and
threshold nets around them::

    [INFO DRT-0199]   Number of violations = 1442.
       27 net:spare_37_high
       24 net:spare_37_low
       21 net:spare_11_low

The stage still wrote its database, since the shared reroute step does not judge the router's report.
That database was not used.

Second run: the emptiest bin near each point
--------------------------------------------

The step then mapped the cell area in 20 um bins and moved each point to the emptiest bin within a third
of the pitch, judged by the 60 um square around it. Routing converged to no marker. But the emptiest bins
lie at the regions' edges, and the two free ring-region clusters nearest to the ring node's read-data
registers stood 277 and 317 um from them, too far for the identifier change of metal revision A1.

Third run: the nearest bin at most a third used
-----------------------------------------------

Each point now goes to the nearest bin whose 60 um square is at most a third used, or to the least used
one where none is. The points moved 0 to 8 bins, and the squares they landed in are 0 to 44% used. The
router's markers rose to about 2,000 in its middle iterations and ended at none::

    ECO: round 1, 4085 fill cells removed within 8.0 um of 468 cells
    ECO: 0 cells of the start database moved
    [INFO DRT-0199]   Number of violations = 0.
    ECO: 468 spare cells in 39 clusters, 78 nets routed

The nearest free ring-region clusters are now 205 and 258 um from the read-data registers (clusters 16
and 14), and A1 uses them. ``make check-spares`` counts the clusters of this database::

    Clusters by region:
      south                    9
      ring                     8
      mask-unit                2
      rate-trigger             8
      west                     4
      spine                    4
      east                     4
    Spare clusters: PASS (39 clusters, 468 cells, 0 used spares)

The flight database rebuilt from the same commit at the same thread counts gave the same cells, as its
digest showed (see the run record of the flight digest).

.. list-table::
   :header-rows: 1

   * - Run
     - Point placement
     - Router's last count
     - Nearest free ring clusters
   * - 1
     - on the grid
     - 1,442 markers
     - not judged
   * - 2
     - emptiest bin within a third of the pitch
     - 0
     - 277 and 317 um
   * - 3
     - nearest bin at most a third used
     - 0
     - 205 and 258 um

Sign-off of the flight database
-------------------------------

The flight level's sign-off judges the third run's database. Its ``frozen`` table starts from ECO 1 and
keeps ports, pins, pin order, outline and clock tree, with the four ECO 2 flip-flops the only exceptions
of the tree, so the spares move no cell and add no clock sink. The tie nets carry 11 (low) and 10 (high)
input pins, above the Liberty fanout limit of 8 that binds logic nets. Sign-off's ``electrical`` check
passed them, and a tie net holds a constant, so no slew or delay depends on it, but the count is above
that limit. The project's spare check (``scripts/count_spares.py``) therefore holds the flight database
and A1 to a tie fanout of 11 (``SPARE_CHECK_ARGS`` in the Makefile). The derivatives and revision B place
three tie cells a cluster and stay within 8.

Stopping on the router's markers
--------------------------------

The first run showed that the stage wrote its database whatever the router left. The spare step now
reads its routing report and stops on any marker (the same holds for A1's routing). It was seen to stop on
a flight database built with 44 planned clusters (``SPARE_CLUSTERS=44``, 40 placed), whose routing
ended with 1,028 markers and whose final report then found nets touching other nets' metal::

    [ERROR ECO-0021] the router left 1028 markers around the spares (spares_route_drc.rpt)
    make: *** [tools/eco.mk:141: .../build/flight_m07/.../6_1_fill.odb] Error 1

Why some placements route clean and others do not is not understood. The router's markers rose through
its middle iterations in every run. The second and third runs ended at none, while the first run (39
clusters on the grid points) and the 44-cluster build ended with over a thousand.

The spare count check
---------------------

``scripts/count_spares.py`` was seen to fail on the flight database before the spares (``0 clusters,
fewer than 36`` and one line per region), on a copy with a ring-region cluster removed (``3 clusters in
the ring region, fewer than 4``), and on a copy with eight faults (a spare flip-flop, a missing cell, a
wrong master, inputs on another cluster's tie net or on no net, a free spare's output connected, a cluster
in a halo, a cluster in channel A), each named on a line of its own. It passes on this database.
