Scan enable plan against the slow corner's limits
=================================================

``scan_en`` reaches 8,082 loads in the engineering model: the ``SCE`` pins of 8,012 scan flip-flops, 59
clock gates, and 11 gates ahead of the SRAM enables, two of which read it inverted. The hook before
detailed placement (``flow/scan_enable.tcl``) takes out what placement's repair strung on the net and
builds a planned tree in its place (see the scan enable tree record). On the released layouts, later
repairs added 290 cells below that tree. This record finds which repairs added them and why, and tests a
second plan, selected with ``SCAN_ENABLE_PLAN=budget``, that the repairs leave alone. The compact
derivative is to use it. Its outline was not built here, so the plan was tested on the engineering
model's placement.

Reading the network
-------------------

``scripts/scan_enable_net.tcl`` walks from the port through every buffer and inverter, counts the cells
by the step that made them (the plan's cells carry the prefix ``scan_enable``, repairs name their cells
``fanout``, ``rebuffer``, ``port_buffer`` and so on), and checks every net of the network against its
Liberty limits with the timer. Run it in the layout tool through ``tools/layout.sh``, for example::

    LAYOUT_DB=build/flow/orfs/results/ihp-sg13g2/hortensia_ibt/base/3_place.odb \
    LIB_FILES=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 tools/layout.sh scripts/scan_enable_net.tcl

It reads these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``LAYOUT_DB``, or ``LAYOUT_DEF`` with ``LEF_FILES``
     - The layout
   * - ``LIB_FILES``
     - The slow corner's Liberty files
   * - ``FLOW_SDC``
     - Constraints, for the port's driving cell and the setup slack; optional
   * - ``SPEF``
     - Parasitics; without it, wires are estimated from the platform's values
   * - ``SCAN_NET_TABLE``
     - A tab-separated table of every net of the network; optional
   * - ``SCAN_NET_MAX_REPAIR``
     - Fails the run when repairs added more cells than this; optional

The run fails on any net over its slew, capacitance or fanout limit, on a net for which the timer
reports no limit, and on a layout without ``scan_en`` or its loads. On A1 with
``SCAN_NET_MAX_REPAIR=0`` it ended with exit status 1 and ``FAIL: 290 cells on scan_en come from repairs,
more than 0``. With ``set_max_fanout 4`` added to the constraints it reported 1,156 nets over the limit
and failed. For the slow corner, read the layout's final extraction with its capacitance unit scaled by
1.12, as ``make final-spef`` does.

The released network
--------------------

A1 (``build/flight_a1/final.def``, its extraction scaled to the slow corner, its final constraints)
reads::

    Scan enable: 8087 loads (3 inverted) through 1463 cells, deepest load at level 23
      origin           cells   area (um2)
      fanout             173       1340.8
      plan              1173      11677.5
      port_buffer          1          9.1
      rebuffer           116       1275.5
      worst slew          0.7554 of   2.5074 ( 30%) at scan_enable_buffer_0_819/A (net11324)
      worst capacitance   0.1189 of   0.3000 ( 40%) at fanout11397/X (net11324)
      worst fanout             8 of        8 (100%) at scan_enable_buffer_1_75/X (scan_enable_1_75)
      longest wire 1097.8 um (routed) on net11321, driven by fanout11394

The engineering model gives the same cells and 8,083 loads, four fewer than A1, whose second ECO added
four flip-flops. No ECO, spare or metal step put a cell on the network. Both count one load more than
the plan's 8,082 and three inverted loads instead of two, since the repair after the clock tree; which
gate it rebuilt was not looked into.

To find where the cells came from, the released flow was run again from the engineering model's
``3_4_place_resized.odb`` in a scratch work folder at 4 threads, with the network read before and after
each repair. It gave the released counts exactly.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells added
     - Worst setup slack through ``scan_en`` before the step
   * - Planned tree before detailed placement
     - 1,173 (1,024, 128, 16, 2 and 1 buffers, one inverter and its buffer)
     - -0.829 ns at ``u_lane_l2.pixel_pair[31]``, ideal clocks
   * - Setup and hold repair after the clock tree (``flow/cts_repair.tcl``)
     - 116 ``rebuffer``
     - -0.991 ns at the same pin, as the repair reported it
   * - Port buffers after the clock tree (``flow/cts_repair.tcl``)
     - 1 ``port_buffer``
     - not timing
   * - ``repair_design`` at global routing
     - 173 ``fanout`` on 120 nets of 7 or 8 loads
     - +1.22 ns
   * - Timing repair at global routing, and the repairs after detailed routing
     - none
     -

Causes
------

None of the 290 cells fixed a slew or capacitance limit, because no net of the network broke one at any
step. Just after the plan, at the slow corner with estimated wires and the flow's constraints, the worst
slew was 1.89 ns of 2.51 ns and the worst load 0.385 pF of 0.6 pF, both on the port net. Before
``repair_design`` at global routing they were 0.51 ns and 0.080 of 0.3 pF, and every net kept to the
Liberty fanout limit of 8.

The 116 ``rebuffer`` cells are setup repair. The flow's constraints leave ``scan_en`` free, so that shift
paths are timed too, and so time it against the 8.333 ns core clock with the 2.9 ns port budget, which
leaves about 4.6 ns for the tree. The 30 ns of room in shift mode is sign-off's, not the flow's. The
planned tree took 5.4 ns at the slow corner, and most of that was wire:

- The port at the south edge, x = 2,199 um, drove a 2,100 um wire to the root at the middle of the core
  through the port's driving cell, with 1.04 ns of slew and 1.38 ns to the root's output.
- Each top buffer drove eight buffers over a box of 2,000 to 2,200 um (0.66 and 0.75 pF), 1.36 ns to the
  next output.
- Halving the box at every cut makes groups that straddle the bank block. Leaf ``scan_enable_0_765``
  drove three loads below the ``l2`` bank and five above the ``l1`` bank, 460 um apart across both banks
  (819 um of box, 0.307 pF), 1.04 ns.

The repair cut the path with ``sg13g2_inv_8`` pairs at the top and split leaves near the bank block.
The one ``port_buffer`` was added because the port net had two loads, the root and the inverter.

The 173 ``fanout`` cells came from ``repair_design`` on nets that broke no limit. It split nets of 7 and 8
loads, and only those: 112 of the 988 nets of 8 loads and 8 of the 120 of 7, the longer ones among them.
The same repair run on the placed tree, with ideal clocks, split 2 of the 883 leaves of 8 loads with a box
under 150 um and 21 of the 29 with a larger one, and 117 of the 128 ``sg13g2_buf_4`` nets of 8 leaves,
which span 125 um and more. On the database after the clock tree it still added 45 of its 51 cells with a
false path through ``scan_en``, and all 51 with ``set_max_fanout 16``, so the rule is neither setup slack
nor the constraints' fanout. The flow gives ``repair_design`` no maximum wire length.
The longest wire that the buffers can drive within the slew limit is 1,392 um (``sg13g2_buf_16``) to
1,678 um (``sg13g2_buf_4``), far beyond these nets. No net of 6 loads or fewer was split in any run.

The budget plan
---------------

With ``SCAN_ENABLE_PLAN=budget`` the hook plans against shares of the slow Liberty's limits, which it
reads itself, and against a wire length from every driver to its loads:

.. list-table::
   :header-rows: 1

   * - Budget
     - Slow Liberty
     - Plan
   * - Loads a net (``SCAN_ENABLE_FANOUT``)
     - 8 (``default_max_fanout``)
     - 6
   * - Slew, estimated as drive resistance times load plus half the wire's RC (``SCAN_ENABLE_SHARE``)
     - 2.507 ns (``default_max_transition``)
     - 0.251 ns, a tenth
   * - Load of ``sg13g2_buf_2``, ``buf_4``, ``buf_8``, ``buf_16`` (``SCAN_ENABLE_SHARE``)
     - 0.6, 1.2, 2.4, 4.8 pF
     - 0.060, 0.120, 0.240, 0.480 pF
   * - Distance from a leaf buffer to its loads (``SCAN_ENABLE_LEAF_REACH``)
     - 
     - 80 um
   * - Distance from any driver to its loads (``SCAN_ENABLE_REACH``)
     - 1,392 um for ``sg13g2_buf_16`` within the slew limit
     - 600 um

The load estimate takes the larger pin capacitance and drive resistance of the two corners and the
platform's wire values (0.173 fF and 2.07 ohm a micron). The tree is built from the loads up. Loads are
split by halving the longer side of their box, with one side of every cut a whole number of groups,
until each group meets the fanout, the leaf distance and a buffer's budgets. Each group gets the
smallest buffer within the budgets at its centre, moved off the macros past every bank in the way. A
load farther than 600 um from its driver is reached through ``sg13g2_buf_16`` repeaters at most 600 um
apart. The 59 clock gates, the nine other gates and the inverter get a short tree of their own, because
their paths go on beyond ``scan_en``, to the SRAM enables among others. The inverter drives the two
inverted loads through a tree of its own. One ``sg13g2_buf_16`` stands at the port and drives
repeaters to the roots of both trees, so that the port has one load. Every planned cell is kept from
later repairs, as before.

The defaults are the values above. To build the derivative with this plan, set ``SCAN_ENABLE_PLAN=budget``
in its settings. Unset or empty, the hook builds the released tree.

Experiment
----------

The released flow was run from the engineering model's ``3_4_place_resized.odb`` through detailed
routing with each plan, in scratch work folders at 4 threads, and the network was read after each step.
The budget plan was also run through the finish step and read with its extraction at the slow corner.

.. list-table::
   :header-rows: 1

   * - 
     - Released plan
     - Budget plan
   * - Planned cells
     - 1,173
     - 1,730: 1,411 leaf buffers, 290 above them, 27 repeaters, the port buffer and the inverter
   * - Added after the clock tree
     - 116 ``rebuffer``, 1 ``port_buffer``
     - none
   * - Added at global routing
     - 173 ``fanout``
     - none
   * - Added at detailed routing
     - none
     - none
   * - Cells and area on ``scan_en``
     - 1,463, 14,303 um2
     - 1,730, 18,333 um2
   * - Deepest load
     - level 23
     - level 13
   * - Worst setup slack through ``scan_en`` before repair after the clock tree
     - -0.991 ns
     - +0.841 ns
   * - Setup work of that repair
     - 682 buffers out, 397 in, 1,029 cells resized
     - none
   * - Routed setup and hold slack of the flow
     - +0.781 ns, +0.104 ns
     - +0.840 ns, +0.105 ns
   * - Hold buffers (three repairs)
     - 1,932
     - 1,765
   * - Router markers
     - 0
     - 0
   * - Cell area after detailed routing
     - 2,068,124 um2
     - 2,076,300 um2

The finished budget layout, read with its extraction scaled to the slow corner::

    Scan enable: 8082 loads (2 inverted) through 1730 cells, deepest load at level 13
      plan              1730      18332.7
      cells from repairs: 0
      worst slew          0.4294 of   2.5074 ( 17%) at u_trigger_l0.u_work_gate.u_gate/SCE (scan_enable_logic_0_29)
      worst capacitance   0.1308 of   0.6000 ( 22%) at scan_enable_logic_buffer_0_29/X (scan_enable_logic_0_29)
      worst fanout             6 of        8 ( 75%) at scan_enable_buffer_3_4/X (scan_enable_3_4)
      longest wire 1823.8 um (routed) on scan_enable_3_0, driven by scan_enable_buffer_3_0
      farthest load 699.1 um from its driver on scan_enable_top_repeated_19, driven by scan_enable_top_repeater_19
      worst setup slack through scan_en 1.383 ns, arrival 7.801 ns at u_lane_s0.u_bank.u_sram/A_MEN

The plan's estimates run short of the routed wires. 14 nets exceed the 0.251 ns slew budget and 13 nets
a tenth of their driver's capacitance limit, the worst at 17% and 22% of the limits. Pushing a cell off
a bank lengthens the hop beyond it, up to 699 um against the 600 um reach.

The budgets were chosen from these trials of the same placement, with a reach of 600 um where none is
given. The third column counts the cells that ``repair_design`` added to the network on the placed
tree, the fourth those of the flow's repairs through detailed routing.

.. list-table::
   :header-rows: 1

   * - Plan
     - Planned cells
     - ``repair_design`` on the placement
     - Flow through detailed routing
   * - Released
     - 1,173
     - 239
     - 290
   * - Budget, fanout 8, leaf distance 60 um, share 1/8
     - 1,324
     - 64
     - not run
   * - Budget, fanout 8, leaf distance 80 um, share 1/8
     - 1,278
     - 76
     - not run
   * - Budget, fanout 7, leaf distance 80 um, share 1/8
     - 1,481
     - 88
     - not run
   * - Budget, fanout 6, leaf distance 80 um, share 1/8
     - 1,730
     - 0
     - 22 ``rebuffer`` after the clock tree, on paths of +0.46 ns
   * - Budget, fanout 6, leaf distance 80 um, share 1/8, reach 800 um
     - 1,713
     - not run
     - 0, with +0.50 ns before the repair after the clock tree
   * - Budget, fanout 6, leaf distance 80 um, share 1/10 (the defaults)
     - 1,730
     - 0
     - 0

An eighth of the limits with a reach of 800 um saves 17 cells and 1,588 um2, but leaves 0.34 ns less setup
slack before the repair that added the 22 cells above, so the defaults keep a tenth and 600 um.

The released behaviour
----------------------

With ``SCAN_ENABLE_PLAN`` unset or empty the hook runs the released code, which the change only indents.
On a copy of the engineering model's ``3_4_place_resized.odb``, the released hook (as last changed in
commit f1dede1) and the changed one, unset and empty, wrote the same DEF (SHA-256 ``ff8b1316...``), the
same database (``bb2b0...``) and the same list of kept cells. In a scratch flow the changed hook, unset,
gave a ``3_5_place_dp.odb`` whose DEF matches that of ``build/flow`` (SHA-256 ``1e74dcda...``). Any
other value stops the hook with an error.

Not done
--------

- The derivative was not built, so the plan has not run on its outline. Its core is about 8% shorter
  each way, which shortens the wires that the budgets hold.
- The budget layout went through the finish step only in a scratch folder. Its timing at every corner
  and mode, sign-off's electrical check and the project's own checks were not run on it.
- The rule by which ``repair_design`` splits nets of 7 and 8 loads that meet every limit was observed,
  not read from the tool. The plan keeps every net to 6 loads for that reason, so a change of the tool
  may call for another run of this experiment.
- The budget plan costs 267 cells and 4,030 um2 more than the released network. The layout's cell area
  after detailed routing was 8,176 um2 (0.4%) larger. The setup repair after the clock tree, which in the
  released flow took out 682 buffers and made 297 cells smaller, did nothing with the budget plan, and
  why the area then grows more than the tree was not looked into.
- Timing ``scan_en`` in the flow's constraints as shift mode does would leave the released tree no setup
  to repair. The constraints were not changed.
