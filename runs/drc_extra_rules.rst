Extra DRC rules
===============

Sign-off runs the kit's main DRC rules, as a release of a block over 10,000 cells does. The kit's deck
was run once more in full, extra rules included, with its own runner (``make drc-extra``:
``run_drc.py`` in four parts, pinned to four cores) on the GDS of the engineering model. A first run took
the layout of commit f1dede1 and a second the final layout of commit 4b48987, each in the background while
other work went on.

Time
----

The deck has 38 tables, which the runner takes four at a time. On the layouts of commits f1dede1 and
4b48987 the last of 37 tables finished 95 and 76 minutes after the start. The longest were ``density``
(29 and 26 minutes on the two layouts), ``angle`` (33 and 24), ``offgrid`` (19 and 13) and ``nwell`` (17
and 18); the others took 1 to 12 minutes each. The machine ran sign-off and layout work beside them, so
these times are long.

The last table, ``sg13g2_maximal``, holds the extra rules. It runs as one KLayout process in deep mode,
and on neither layout did it report a single rule: its log ends at ``deep mode is enabled for
sg13g2_maximal runset`` for the whole run. The first run was stopped after 3 hours 3 minutes in that step
(157 minutes of processor time at 6.5 GB). The second was stopped after 2 hours 15 minutes in that step
(133 minutes of processor time), before the work was landed. **The extra rules have therefore not been seen to finish on this
layout, and none of them has been checked.**

Findings of the other tables
----------------------------

Both layouts gave the same 1,100 markers, all in two tables:

.. list-table::
   :header-rows: 1

   * - Table
     - Markers
     - Where
     - Cause
   * - ``offgrid``
     - 1,024 ``metal1_pin_Offgrid``
     - all inside ``RM_IHPSG13_1P_64x64_c2_bm_bist``, at y = 34.2 um of the macro, x such as 687.481 um
     - pin shapes of the kit's mask SRAM that lie off the 5 nm grid. They come from the kit's GDS of the
       macro, which the project does not change. The eight two-port banks give none
   * - ``density``
     - 76: ``M1Fil.h`` to ``M5Fil.h`` (68), and one each of ``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``
       and ``TM2.c``
     - the whole block, or its 800 um windows
     - the block carries no metal or active fill, so the minimum density of Activ, Metal1 to Metal5 and
       the top metals is not met. ``TM2.c`` asks for TopMetal2, which the block may not use

No other table found anything.

Open
----

Neither kind of marker is fixed, and none is waived:

- The density rules are global and windowed rules of the whole chip. The block has no fill step, so its
  fill is left to chip integration, which the integration notes say. A fill step of the block's own
  (the kit's filler script, or a fill in tiles) was not tried.
- The off-grid pins lie in the kit's macro. Only a corrected view of the macro from the kit can remove
  them.
- The extra rules did not finish. A run on more cores, or table by table, was not tried.
