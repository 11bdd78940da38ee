Runs
====

Each row is one run of the flow on the full design. Slack is at the slow corner (1.08 V, 125 C) with 5%
derates and 0.25 ns setup uncertainty, from placement estimates with ideal clocks unless the stage says
otherwise. Area is that of all cells and macros. Overflow and DRC count are given once global and detailed
routing have run. The routed row is timed on the flow's own extraction with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - `Channel density <placement_channels.rst>`_, first try
     - Detailed placement
     - -0.862
     - -9.15
     - -0.714
     - not routed
     - not routed
     - 1,976,669
   * - `Channel density <placement_channels.rst>`_, pins beside the banks
     - Detailed placement
     - -2.107
     - -22.50
     - -0.704
     - not routed
     - not routed
     - not recorded
   * - `Channel density <placement_channels.rst>`_, no channel blockage
     - Detailed placement
     - +0.566
     - 0.00
     - -0.690
     - not routed
     - not routed
     - 1,976,798
   * - `Mask corridor <global_route_mask_corridor.rst>`_, 60 um gap
     - Global route
     - +0.852
     - 0.00
     - repaired to 0.1 margin
     - 770
     - not routed
     - not recorded
   * - `Mask corridor <global_route_mask_corridor.rst>`_, 100 um gap
     - Global route
     - +0.80
     - 0.00
     - repaired to 0.1 margin
     - 108
     - not routed
     - not recorded
   * - Finished layout, 100 um gap
     - GDS
     - +0.944
     - 0.00
     - +0.201 slow, +0.066 fast
     - 108 (global route)
     - 0 (router's check)
     - 2,030,515
   * - `Clock tree <clock_tree_latency.rst>`_, trunk buffers 600 um apart
     - GDS
     - +0.987
     - 0.00
     - +0.167 slow, +0.043 fast
     - 110 (global route)
     - 0 (router's check)
     - 2,016,740
   * - `First sign-off <signoff_first.rst>`_, ``WINDOW`` 32, hold margin 0.1 ns (commit 4fa71c5)
     - GDS, whole sign-off
     - +0.910
     - 0.00
     - +0.060 slow, +0.057 fast; sign-off shift hold -1.820
     - 2 (global route)
     - 0 (router's check)
     - 2,051,669
   * - `First sign-off <signoff_first.rst>`_, port buffer and shift budgets (commit d073bac)
     - GDS, sign-off slack
     - +0.986; sign-off +0.420
     - 0.00
     - +0.061 slow, +0.019 fast; sign-off -0.013
     - 2 (global route)
     - 0 (router's check)
     - 2,057,958
   * - `First sign-off <signoff_first.rst>`_, hold margin 0.15 ns (commit ae5258a)
     - GDS, whole sign-off
     - +0.926; sign-off +0.609
     - 0.00
     - +0.148 slow, +0.063 fast; sign-off +0.002
     - 2 (global route)
     - 0 (router's check)
     - 2,062,984
   * - `Mutation survivors <mutation_survivors.rst>`_, bench of commit 973e3aa on the frozen RTL
     - RTL, sign-off design, bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - `Hand-off views check <views_check.rst>`_, views of commit 514031f on the signed-off layout
     - GDS, views and their check
     - sign-off +0.609 (session equal to 0.00 ps at every output)
     - 0.00
     - not changed; views' clock-to-output within 10.7 ps slow, 9.0 ps fast
     - not routed again
     - not routed again
     - 2,062,984
   * - `ECO tests <eco_tests.rst>`_, first ECO RTL with its tests, function groups (commit ecf7b54)
     - RTL: design, bench, coverage, mutants passed, also with the full-scale extra bench
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - `ECO tests <eco_tests.rst>`_, flight RTL with both test patches, function groups (commit ecf7b54)
     - RTL: design, bench, coverage, mutants passed, also with the full-scale extra bench
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - `Hold margin <hold_margin.rst>`_, corner estimates and shift hold views, skew bound 0.3 ns (commit fb5c047)
     - GDS, sign-off timing groups
     - +0.578; sign-off +0.583
     - 0.00
     - +0.191 slow, +0.116 fast; sign-off +0.117
     - not read
     - not read
     - 2,068,540
   * - `Clock tree with OCV <clock_tree_ocv.rst>`_, skew bound 0.2 ns, trial
     - GDS, flow timing
     - +0.873
     - 0.00
     - +0.272 slow, +0.103 fast
     - not read
     - not read
     - 2,073,959
   * - `Hold margin <hold_margin.rst>`_, margin 0.08 ns before routing, trial (as commit 36011e2)
     - GDS, flow timing
     - +0.849
     - 0.00
     - +0.200 slow, +0.105 fast
     - not read
     - not read
     - 2,067,886
   * - `Scan enable tree <scan_enable_tree.rst>`_ before detailed placement (commit f1dede1)
     - GDS, whole sign-off (all passed but the record of setup slack, which had moved)
     - +0.781; sign-off +0.785
     - 0.00
     - +0.183 slow, +0.094 fast; sign-off +0.104
     - not read
     - not read
     - 2,070,345
   * - Engineering-model database, free sink kept by the decision registers (commit 4b48987)
     - GDS, whole sign-off, SIGNOFF PASS in 36 minutes at 8 cores
     - +0.653; sign-off +0.741
     - 0.00
     - +0.189 slow, +0.092 fast; sign-off +0.105
     - 2 (global route)
     - 0 (router's check)
     - 2,068,124
   * - `ECO 1 <eco1.rst>`_, saturating pixels on the database of commit 4b48987 (scripts 0ed3e54)
     - GDS, whole sign-off, SIGNOFF PASS in 42 minutes at 4 cores
     - +0.653; sign-off +0.741
     - 0.00
     - +0.186 slow, +0.107 fast; sign-off +0.106
     - not routed again globally
     - 0 (router's check)
     - 2,071,818
   * - `ECO 2 <eco2.rst>`_, two consecutive bins on the ECO 1 database (scripts 0ed3e54)
     - GDS, whole sign-off, SIGNOFF PASS in 43 minutes at 4 cores
     - +0.652; sign-off +0.740
     - 0.00
     - +0.186 slow, +0.106 fast; sign-off +0.104
     - not routed again globally
     - 0 (router's check)
     - 2,072,549
   * - `Release 1.0 <release_1.0.rst>`_, all three levels from a clean clone (commit 354ef50)
     - GDS of each level, whole sign-off with the release bars, SIGNOFF PASS on each, own checks
     - sign-off +0.741, +0.741, +0.740
     - 0.00
     - sign-off +0.105, +0.106, +0.104
     - not read
     - 0 (router's check)
     - not read
   * - `Spare gates <spares.rst>`_, first run: clusters on the grid points of the flight database
     - spare step, routing not converged, database not used
     - not timed
     - not timed
     - not timed
     - not routed again globally
     - 1,442 (router's check)
     - not read
   * - `Spare gates <spares.rst>`_, second run: each point in the emptiest bin near it
     - spare step, routed
     - not timed
     - not timed
     - not timed
     - not routed again globally
     - 0 (router's check)
     - not read
   * - `Spare gates <spares.rst>`_, third run: each point in the nearest bin at most a third used
     - flight database, whole sign-off, SIGNOFF PASS with the release bars in 48 minutes at 4 cores
     - sign-off +0.740
     - 0.00
     - sign-off +0.105
     - not routed again globally
     - 0 (router's check)
     - 821,105 cells, 1,255,690 macros
   * - `Metal revision A1 <flight_a1.rst>`_, 11 spares rewired on the third run's flight database
     - GDS, whole sign-off, all checks passed but ``record`` (no row yet), then a recording run
     - sign-off +0.740
     - 0.00
     - sign-off +0.105
     - not routed again globally
     - 0 (router's check)
     - 821,105 cells, 1,255,690 macros
   * - `Release 1.1 <release_1.1.rst>`_, all four levels from a clean clone (commit 60f6874)
     - GDS of each level, whole sign-off with the release bars, SIGNOFF PASS on each (ECO 1 after a
       second run, the first having been stopped by the out-of-memory killer), own checks
     - sign-off +0.741, +0.741, +0.740, +0.740
     - 0.00
     - sign-off +0.105, +0.106, +0.105, +0.105
     - not read
     - 0 (router's check)
     - not read
   * - `Compact derivative <compact.rst>`_, 1.4:1, bank group centred, flight netlist
     - global route
     - +0.64 (worst)
     - 0.00
     - repaired, not read
     - 378 edges over by 595 tracks
     - not routed
     - 2,069,333
   * - `Compact derivative <compact.rst>`_, 1.3:1, bank group centred, flight netlist
     - global route
     - +0.48 (worst)
     - 0.00
     - repaired, not read
     - 13 edges over by 14 tracks
     - not routed
     - 2,071,845
   * - `Compact derivative <compact.rst>`_, 1.4:1, bank group 37.8 um south, flight netlist
     - GDS, no spares
     - +0.49 (worst, global route)
     - 0.00
     - repaired, not read
     - 4 edges over by 4 tracks
     - 0 (router's check)
     - 2,066,876
   * - `Compact derivative <compact.rst>`_, chains ordered by clock leaf, no spares
     - GDS, sign-off of slack, electrical and clocks
     - sign-off +0.759
     - 0.00
     - sign-off +0.071
     - not read
     - 0 (router's check)
     - not read
   * - `Compact derivative <compact.rst>`_, planned ``scan_en`` tree, released pin order, 43 spare clusters
     - GDS, whole sign-off with a recording run, SIGNOFF PASS in 22 minutes at 8 cores
     - sign-off +0.757
     - 0.00
     - sign-off +0.068
     - not read
     - 0 (router's check)
     - 816,680 cells, 1,255,690 macros
   * - `Release 1.2 <release_1.2.rst>`_, all five levels from a clean clone (commit 0674963)
     - GDS of each level, whole sign-off with the release bars, SIGNOFF PASS on each, own checks, four digests matched, 78 minutes
     - sign-off +0.741, +0.741, +0.740, +0.740, +0.757
     - 0.00
     - sign-off +0.105, +0.106, +0.105, +0.105, +0.068
     - not read
     - 0 (router's check)
     - not read
   * - `Low-power derivative <low_power.rst>`_, first layout, paired banks, ``scan_en`` at the shift rate
     - GDS, sign-off of slack, electrical and clocks; own clock tree check failed (insertion 2.846 ns)
     - global route +0.383, sign-off +0.794
     - 0.00
     - global route +0.082 (fast), sign-off +0.102
     - 3 tracks after global routing
     - 0 (router's check)
     - not read
   * - `Low-power derivative <low_power.rst>`_, clock trunk sized
     - GDS, whole sign-off (36 minutes at 8 cores), every check passed but ``record``; a recording run wrote the row
     - sign-off +0.794
     - 0.00
     - sign-off +0.074
     - not read
     - 0 (router's check)
     - 847,383 cells, 1,255,690 macros
   * - `Release 1.3 <release_1.3.rst>`_, first run: all six levels from a clean clone (commit 150ff0c)
     - GDS of each level, whole sign-off with the release bars: SIGNOFF PASS on five levels, the low-power derivative failed ``mutants`` alone (control 65%); own checks passed on all six; five digests matched; 87 minutes
     - sign-off +0.741, +0.741, +0.740, +0.740, +0.757, +0.794
     - 0.00
     - sign-off +0.105, +0.106, +0.105, +0.105, +0.068, +0.074
     - not read
     - 0 (router's check)
     - not read
   * - `Release 1.3 <release_1.3.rst>`_: all six levels from a clean clone (commit 7525c37), with the status order check in the low-power derivative's mask run
     - GDS of each level, whole sign-off with the release bars: SIGNOFF PASS on all six (the low-power derivative's control mutants 70%, at the bar); own checks passed on all six; five digests matched; 91 minutes, memory peak 42,308 MB
     - sign-off +0.741, +0.741, +0.740, +0.740, +0.757, +0.794
     - 0.00
     - sign-off +0.105, +0.106, +0.105, +0.105, +0.068, +0.074
     - not read
     - 0 (router's check)
     - not read
   * - `Flight revision B <flight_b.rst>`_, flight function with the ID patch alone in B's settings
     - Global route
     - placement +0.729
     - 0.00
     - placement -0.680 (before repair)
     - 19 tracks on 18 edges, all with free tracks
     - not routed
     - 46.07% at the floorplan
   * - `Flight revision B <flight_b.rst>`_, with the memory test
     - GDS, whole sign-off with the release bars (38 minutes at 8 cores), every check passed but ``record``; a recording run wrote the row
     - global route +0.21, sign-off +0.583
     - 0.00
     - sign-off +0.043
     - 5 tracks on 3 edges, all with free tracks
     - 0 (router's check)
     - 839,726 cells, 1,255,690 macros
   * - `Release 1.4 <release_1.4.rst>`_: all seven levels from a clean clone (commit ed9111f)
     - GDS of each level, whole sign-off with the release bars: SIGNOFF PASS on all seven; own checks passed on all seven; six digests matched; 136 minutes, memory peak 39,931 MB
     - sign-off +0.741, +0.741, +0.740, +0.740, +0.757, +0.794, +0.583
     - 0.00
     - sign-off +0.105, +0.106, +0.105, +0.105, +0.068, +0.074, +0.043
     - not read
     - 0 (router's check)
     - not read
   * - `Single-port derivative <single_port.rst>`_, first trial (regions not striped, macro pairs 4.8 um apart)
     - Global route
     - not read
     - not read
     - not read
     - 36,000 tracks on 14,000 edges
     - not routed
     - 50.60% at the floorplan
   * - `Single-port derivative <single_port.rst>`_, passages, striped regions, pair registers in the spine, spares after the clock tree
     - GDS, whole sign-off with the release bars (40 minutes at 5 cores): SIGNOFF PASS; own checks and the repriced power (66.99 mW) passed
     - sign-off +0.310
     - 0.00
     - sign-off +0.087
     - none at the first global route, 1 track on 1 edge after its repairs, with free tracks
     - 0 (router's check)
     - 853,848 cells, 842,305 macros
   * - `Release 1.5 <release_1.5.rst>`_: all eight levels from a clean clone (commit e58fc43)
     - GDS of each level, whole sign-off with the release bars: SIGNOFF PASS on all eight; own checks passed on all eight; seven digests matched; 127 minutes, memory peak 39,837 MB
     - sign-off +0.741, +0.741, +0.740, +0.740, +0.757, +0.794, +0.583, +0.310
     - 0.00
     - sign-off +0.105, +0.106, +0.105, +0.105, +0.068, +0.074, +0.043, +0.087
     - not read
     - 0 (router's check)
     - not read
   * - `Latency mend and test-mode timing <latency_and_test_timing.rst>`_: all eight levels from a clean clone (commit 0066564, ECO levels repeated at 0bf379e)
     - GDS of each level, whole sign-off: SIGNOFF PASS on the compact, low-power and single-port derivatives and revision B, SIGNOFF OPEN on the four frozen levels (latency, shift-mode hold and removal, coverage and mutants pending); own checks passed on all; seven digests matched; 126 minutes, memory peak 41,179 MB
     - sign-off +0.741, +0.741, +0.740, +0.740, +0.686, +0.457, +0.842, +0.594
     - 0.00
     - sign-off -0.888, -0.882, -0.881, -0.881 (frozen, shift mode), +0.088, +0.083, +0.098, +0.054
     - 16 tracks on 13 edges, 110 on 75, 4 on 3, 7 on 7 (new layouts, all with free tracks)
     - 0 (router's check)
     - not read
