Compact derivative
==================

The compact derivative ``hortensia_ibt_compact`` lays out the flight function (both ECO patches and its
own ``ID``, 0x49425410) from synthesis to GDS in a die of 3,424,535 um2, 85% of the released
4,030,145 um2. This record gives the floorplan trials that fixed its outline, the steps that cut its hold
cells, its ``scan_en`` tree and spares, and its figures beside those of metal revision A1. It is built by
``make compact`` in ``build/compact`` and signed off by ``make signoff-compact``.

Outline
-------

The specification (floorplan, compact derivative) derives the outline from the die-area ceiling, the
cell grid and the regions' cell area: 2,183.04 x 1,568.70 um of die, a core of 2,162.88 x 1,546.02 um
(1.399:1) and 54.3% of the core at the floorplan. Three floorplans were judged at global route, all with
the synthesized flight netlist (the derivative's ``ID`` differs in one constant):

.. list-table::
   :header-rows: 1

   * - Trial
     - Gcell edges over capacity (tracks)
     - Tightest area
     - Setup WNS at global route
   * - 1.4:1, bank group centred
     - 378 (595: Metal3 448, Metal5 141, Metal2 4, Metal4 2)
     - 106% at (734, 1,253) um
     - 0.00 ns (worst slack +0.64 ns)
   * - 1.3:1 (die 2,106.72 x 1,625.40 um), centred
     - 13 (14)
     - not recorded
     - 0.00 ns (worst slack +0.48 ns)
   * - 1.4:1, bank group 37.8 um south of the centre
     - 4 (4: Metal3 3, Metal4 1)
     - 87% at (1,152, 734) um
     - 0.00 ns (worst slack +0.49 ns)

The congestion report of the centred trial put every crowded edge at the mask macro's west end, between
x 690 and 800 um and y 1,230 and 1,325 um. Its nets were the ring registers' ``config_hold`` and
``config_set`` bits, ``rate_scale``, the mask write data and the product of ``u_trigger_s1``, whose cells
the placer had spread over the ring region, the west region and the rate-trigger region. They run east
from the ring registers in the north-west, through the 100 um mask unit gap or over the mask macro, and
over the mask macro the centred outline leaves 167 um of height against 231 um released. Setting the
bank group 40 um lower (ten rows) gives that band 204 um, and the south band, which is only a third used,
keeps 129 um. The outline was frozen at that trial, and ``signoff/hortensia_ibt_compact.toml`` holds its
die area as a goal.

Hold cells
----------

The released flow repairs hold three times: after the clock tree, at global routing and after detailed
routing. ``scripts/hold_cells.py`` counts the cells named ``hold*`` by kind and by the endpoint group that
they delay, and every other ``sg13g2_dlygate*`` cell as a delay cell too (see the record of hold cells by
endpoint group). The count is the same script on both databases. Scan data hops whose two clocks met four
or more levels up the tree took 662 of A1's 701 scan data cells, since the 5% derate on the unshared
clock paths outweighs the flip-flop's clock-to-output delay.

.. list-table::
   :header-rows: 1

   * - Layout
     - Scan data
     - Flip-flop data
     - SRAM input (of them delay cells)
     - Output port
     - Several
     - Buffers
     - Delay cells
     - All
   * - A1
     - 701
     - 211
     - 903 (632)
     - 138
     - 8
     - 1,105
     - 856
     - 1,961
   * - Derivative, released scan order (route, no spares)
     - 384
     - 83
     - 845 (723)
     - 4
     - 10
     - 477
     - 849
     - 1,326
   * - Chains ordered by clock leaf (``SCAN_REORDER=1``)
     - 34
     - 76
     - 833 (718)
     - 4
     - 6
     - 140
     - 813
     - 953
   * - and the ``scan_en`` tree planned (``SCAN_ENABLE_PLAN=budget``)
     - 41
     - 148
     - 830 (662)
     - 0
     - 3
     - 262
     - 760
     - 1,022
   * - and the pins in the released order (the signed-off layout)
     - 37
     - 186
     - 865 (712)
     - 3
     - 7
     - 273
     - 825
     - 1,098

The order of the chains by clock leaf put 6,865 of the 8,008 hops on one leaf (3,419 before) and the
scan data group from 384 to 34 cells. The two later steps changed the placement, and with it the flip-flop
data group, whose cells sit on short functional paths between registers whose clocks meet high in the
tree (``config_set`` into the rate triggers' products, for example) and on the ring inputs, whose minimum
input delay of 0 ns counts from the ideal edge. No step here aimed at that group.

Against A1, the signed-off layout has 273 hold buffers for 1,105 (25%), and 386 hold cells other than the
delay cells on SRAM inputs, which are counted apart, for 1,329 (29%), so the target of at most half is
met. The SRAM inputs keep 712 delay cells for A1's 632, about two cells a pin on the 411 inputs. The
macros' hold time at the fast corner is 0.31 to 0.40 ns on data and address and 0.15 to 0.18 ns on the
enables, against a clock-to-output of 0.13 to 0.27 ns, and one ``sg13g2_dlygate4sd3_1`` gives 0.23 to
0.32 ns, so one to two cells a pin follow from the hold times. Note that all cells named ``hold*``
together are 1,081 for A1's 1,932 (56%), because the SRAM delay cells stay.

``scan_en`` tree
----------------

The derivative plans its tree with ``SCAN_ENABLE_PLAN=budget`` (see the record of the scan enable plan):
every net within a tenth of the slow corner's slew limit and the matching share of each buffer's load
limit, at most six loads, and repeaters at most 600 um apart. The plan has 1,741 cells in 12 levels for
A1's 1,173 in 23, and the repairs after it added 2 cells to the network, where they had added 290 to
A1's. Both are an inverter pair (``rebuffer9609`` and ``rebuffer9610``) that the setup repair after the
tree put on the branch to the test enable of the image scan's clock gate (``u_scan.u_clock_gate``). The
flow's constraints time ``scan_en`` at the core clock with the port's 2.9 ns budget, and that gate sits
high in the tree, so its clock arrives early and its enable has the least time of all the loads. Sign-off
times ``scan_en`` in shift mode, whose worst setup slack over all paths is +2.580 ns. The worst net of
the network on the routed layout has 17% of the slow corner's slew limit and 21% of its load limit.

Spares
------

The spare step runs on the routed database with ``SPARE_TIES=3`` and ``SPARE_POINTS=wires`` (see the
record on the routing convergence of the spare step). It placed 43 clusters of 13 cells (559 cells) and
routed their 129 tie nets with no marker in one round. Each tie net carries 8 or 5 loads, and
``make check-spares`` on the derivative passes with the Liberty limit of 8: 10 clusters in the south
band, 8 in the ring region, 2 in the mask-unit region, 8 in the rate-trigger region and 5 each in the
west and east regions and the spine.

Side by side
------------

The tables are written by ``make compact-figures`` from each level's sign-off report, its own clock tree
check and its DEF. A1's figures are from its release 1.1 sign-off, the derivative's from its sign-off
run recorded in ``runs/signoff.csv``.

.. include:: compact_figures.rst

Not checked
-----------

The floorplan trials were judged at global route only. The kit's extra DRC rules and density rules were
not run on the derivative. The flip-flop data group of hold cells was not worked on, and the hold margin
of the repairs was left as released.
