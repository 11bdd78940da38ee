Functional ECOs
===============

Two functional changes land after netlist freeze, on the routed database of the engineering model, in this
order. Macros, pins and the clock tree stay frozen. Each change may add cells and move up to 500 existing
ones, and its new flip-flops join existing clock leaves and scan chains. This page is the plan for both.
Neither is carried out yet.

Changes
-------

.. list-table::
   :header-rows: 1

   * - ECO
     - RTL change
     - Logic touched
   * - 1, saturating pixels
     - In ``ibt_update_lane``, each of the two 16-bit increments stops at 65,535, and ``wrapped`` then marks
       an increment that was lost at full scale
     - The increment block of the eight lanes: two 16-bit adders a lane, about 40 cells a lane
   * - 2, two consecutive bins
     - In ``ibt_rate_trigger``, a new flip-flop keeps whether the last compared bin was over the threshold,
       and ``fired`` needs both. The flip-flop clears at every bin end that is not compared and while the
       trigger is not armed
     - The decision block of the four triggers: one flip-flop and a few gates each

The RTL keeps the increment and the trigger decision in their own small always blocks, so each patch stays
local. Both changes are kept as patches in ``eco/``, which the build applies to a copy of ``rtl/``, so that
``make`` still rebuilds the frozen database from the unchanged RTL.

Room and clocking
-----------------

The lanes stand in channels A and B, whose placement density the floorplan check holds below 60%
(49% to 51% in the current layout), so the saturation logic fits beside the lanes without moving more than
a few cells. The trigger's new flip-flop must sit on a clock that runs at every bin end, so it joins the
trigger's ungated clock leaf rather than the gated window clock, and the tree must keep a free sink on a
leaf beside each trigger's decision register. The clock tree script does not reserve it by construction,
but ``make own-checks`` fails a layout where such a leaf already has 8 sinks, and reports the local
density around every lane and trigger in 40 um bins.

Script outline
--------------

Each ECO is a scripted stage on the routed database:

1. Read the routed database of the stage before, and the sign-off parasitics of each corner.
2. Apply the patch to a copy of the RTL and synthesize it with the frozen synthesis settings.
3. Copy the fan-in cones of the changed registers from the new netlist into the database, matched by
   register name, and remove the logic that no longer drives anything.
4. Place the new cells with the existing cells locked, then let only new and resized cells move in
   detailed placement.
5. Stitch each new flip-flop into the nearest scan chain, and connect it to the reserved clock leaf.
6. Remove fill, route the changed nets incrementally (global route with ``-start_incremental`` and
   ``-end_incremental``, then detailed route), repair antennas, and fill again.
7. Prove the new netlist equal to the changed RTL, and run the ECO's own sign-off configuration, with the
   same limits and a ``[frozen]`` table that holds macros, pins, the clock tree and the outline.
