Scan enable tree
================

On the layout of commit e97ae4f, ``scan_en`` reached its 8,080 loads (the ``SCE`` pins of 8,012 scan
flip-flops, the clock gates' test enables and the few gates of the RTL that read it) through 1,508 buffers
in 28 levels. Read level by level from the port, the net was no tree: each buffer drove up to seven loads
and the next buffer, so the levels held 3, 35, 105, 258 and up to 1,098 sinks each, from level 8 down to
level 27. This is how the placer's repair meets the fanout limit of 8 on a net that nobody planned.

Fix
---

``flow/scan_enable.tcl`` runs just before detailed placement. It takes out every buffer and inverter
that repair strung on ``scan_en`` (1,591 in the rebuilt layout), keeping each load and its polarity, and
clusters the loads by halving the longer side of their bounding box until each cluster holds at most
eight. Each cluster gets a buffer at its centre, and the buffers are clustered the same way up to the
port: ``sg13g2_buf_2`` at the leaves, then ``buf_4``, ``buf_8`` and ``buf_16``. Two loads read
``scan_en`` inverted and hang on one inverter with a buffer of their own. The tree's cells are marked so
that later repairs keep them.

A first try built the tree when the chains are stitched, after the first global placement. The buffer
removal ahead of timing-driven placement took out most of it, and repair strung the net again (1,607
buffers in 21 levels), so the tree moved to the step before detailed placement.

Result
------

Counts and areas read from the routed databases by walking from the port through buffers and inverters;
areas are the cells' outlines. The kind of each extra cell is read from its name, which the repair step
that made it gives.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells on ``scan_en``
     - Area (um2)
     - Levels
     - Loads per level
   * - Commit e97ae4f, repair only
     - 1,508 (mostly ``buf_1`` and inverters)
     - 11,017
     - 28
     - sinks on every level from 8 to 27
   * - Tree at stitching (trial)
     - 1,607
     - not read
     - 21
     - sinks on every level from 5 to 20
   * - Commit f1dede1, tree before detailed placement
     - 1,439: 1,172 of the tree, 149 ``fanout`` and 117 ``rebuffer`` cells from later repairs
     - 14,261
     - 19
     - sinks on levels 11 to 18
   * - Commit 4b48987, the same tree
     - 1,463: 1,172 of the tree, 173 ``fanout``, 116 ``rebuffer`` and 1 port buffer
     - 14,303
     - 24
     - sinks on levels 7 and 14 to 23

The tree itself has five levels (1,024, 128, 16, 2 and 1 buffers). Later repairs added the other 290
cells on the layout of commit 4b48987, a string of single buffers and inverters at the root and more
above the leaves, which deepens the net to 24 levels. Against the layout of commit e97ae4f the count fell
by 45 but the area grew by 30%, because the tree drives its leaves with ``sg13g2_buf_2`` where repair used
``buf_1`` and inverters. Leaves of ``buf_1`` were not tried. Shift timing, in which ``scan_en`` is held
at 1, does not depend on the tree.

Not checked: why the later repairs add cells below a tree whose nets all meet the fanout limit, and the
slew of the leaves beyond sign-off's electrical check, which passes.
