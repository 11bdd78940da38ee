Window length from the first synthesis
======================================

The rate triggers' window length is the design's main area setting. The specification plans 24 bins and
allows 16 to 32 after trial synthesis, with no effect on the sweep rate. The whole design was synthesized
at the slow corner at the three lengths below, from the same RTL (commit 2f423c7), with the project's
synthesis script and every register kept. Logic cells leave out buffers, tie cells and delay cells.

.. list-table::
   :header-rows: 1

   * - WINDOW
     - All cells
     - Logic cells
     - Flip-flops
     - Cell and macro area (um2)
   * - 16
     - 24,759
     - 23,388
     - 6,822
     - 1,754,317
   * - 24
     - 25,362
     - 24,028
     - 7,398
     - 1,782,222
   * - 32
     - 25,934
     - 24,664
     - 7,974
     - 1,810,246

Each bin of window costs four triggers' 18-bit entries, about 72 flip-flops and 80 cells. The planned
31,000 logic cells are not reached at any allowed length, because the plan's estimate counted more
logic per flip-flop than synthesis builds. WINDOW 32 comes nearest, so the top's default is now 32. The
bench, the reference model and its rate case follow the parameter, and all twelve bench runs pass at 32.

The remaining gap of about 6,300 cells is not filled: logic added only to reach a size would serve no
function.
