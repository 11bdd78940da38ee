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

Third run: the extra rules in groups
------------------------------------

Why the first two runs showed nothing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runner starts one KLayout process for each table, and ``sg13g2_maximal`` is one table, so ``--mp``
cannot spread it over more cores. Its ``--run_mode`` defaults to deep, and every table gets the thread
count of ``--density_thr``, which defaults to the machine's 15 cores. The processor time of the first two
runs (157 of 183 minutes, and 133 of 135) shows that the process kept one core busy, so the thread count
gained nothing in deep mode. The deck also builds all of its 573 layer statements before its first rule.
One of them grows every contact through Activ in 29 steps of 0.21 um (``size_Cont``), which only
``LU.d`` needs. This is why the log stopped at ``deep mode is enabled`` for hours.

What the third run changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The third run keeps the kit's deck and statements and changes how they are run.
``scripts/drc_extra.py`` reads the deck at run time and writes one deck for each group of rules into
the run folder. Each group deck holds the kit's header, the layer statements that its own rules need
(11 to 167 of the 573) and its rule blocks, all unchanged. The 272 rules fall into 15 groups, and each
of the five latch-up rules has a group of its own, because each grows shapes in 29 or 200 steps over the
whole chip. The groups run as separate KLayout processes, side by side on six pinned cores, and each has
a time limit. Every group logs each step with its time and memory, so a group that is stopped still
shows where it stood. The script reads each report and counts the markers by rule. A group that
crashes, times out or leaves a rule out of its report is reported as not finished, never as clean, and
the script then exits with 2 (1 for markers, 0 for a clean run).

Most groups run in deep mode on one thread. Two small groups were timed before the full run:

.. list-table::
   :header-rows: 1

   * - Group
     - Deep mode
     - Flat mode
   * - ``via`` (8 rules)
     - 2.3 min
     - 5 of 8 rules after 4.8 min, then stopped
   * - ``metal`` (15 rules)
     - 6.9 min
     - 19.8 min

Two groups differ, for the reasons given below: ``metal`` runs flat, and ``latchup_c1`` runs tiled
(500 um tiles with a 20 um border) on four threads. You run the check as follows, after copying the
GDS, because the layout build rewrites it::

    python3 scripts/drc_extra.py --gds build/drc_x3/hortensia_ibt.gds --top hortensia_ibt \
        --out build/drc_x3/run --cores 6 --limit-minutes 150

The script was seen to fail as it must. A first try with a relative ``--out`` had KLayout fail to write
its reports, and the script reported both groups as crashed. A missing GDS, a copy of the deck with a
misspelled method in one filler rule, and a limit of half a minute each gave exit 2, the last two with
``NOT FINISHED`` in the summary.

Run on the flight layout
~~~~~~~~~~~~~~~~~~~~~~~~

The layout was the flight layout before the spare step (``build/flight/final.gds`` as written at 06:42,
79,757,116 bytes, MD5 ``b78239532ce6bcaecdf159b67081c292``). The full run started at 10:56 with every
group in deep mode on one thread, while sign-off and layout work ran beside it on the 15-core machine.
Fourteen groups, 271 rules, had finished 66 minutes after the start, with 274 minutes of processor time
between them and at most 3.4 GB each. ``LU.c1`` was stopped after 137.6 minutes. It was then run alone,
tiled, and the metal group alone, flat. For most of the tiled run another run of the script shared the
same six cores.

.. list-table::
   :header-rows: 1

   * - Group
     - Rules
     - Mode
     - Minutes
     - State
     - Markers
   * - ``latchup_a`` (``LU.a``)
     - 1
     - deep
     - 66.3
     - finished
     - 0
   * - ``latchup_d`` (``LU.d``)
     - 1
     - deep
     - 44.6
     - finished
     - 0
   * - ``latchup_d1`` (``LU.d1``)
     - 1
     - deep
     - 43.8
     - finished
     - 0
   * - ``latchup_c`` (``LU.c``)
     - 1
     - deep
     - 16.2
     - finished
     - 0
   * - ``latchup_c1`` (``LU.c1``)
     - 1
     - deep, then tiled
     - 137.6, then 45.8
     - stopped, then finished
     - unknown, then 0
   * - ``implant`` (pSD, nSDB, EXTB, Sal)
     - 28
     - deep
     - 44.8
     - finished
     - 0
   * - ``active`` (Act, TGO, Gat)
     - 14
     - deep
     - 12.2
     - finished
     - 0
   * - ``contact`` (Cnt, CntB)
     - 18
     - deep
     - 11.1
     - finished
     - 0
   * - ``well`` (NW, PWB, NBL, NBLB, nmosi)
     - 24
     - deep
     - 8.6
     - finished
     - 0
   * - ``metal`` (M1 to M5 .c, .c1, .d)
     - 15
     - deep, then flat
     - 8.5, then 19.8
     - finished
     - 2 (``M2.c1``), then 0
   * - ``device`` (npn, Rsil, Rppd, Rhi, Sdiod, MIM)
     - 39
     - deep
     - 6.3
     - finished
     - 0
   * - ``pad_seal`` (Pad, Padc, Seal, LBE)
     - 47
     - deep
     - 4.3
     - finished
     - 0
   * - ``slit`` (Slt)
     - 44
     - deep
     - 3.5
     - finished
     - 0
   * - ``via`` (V1 to V4 .b1, .c1)
     - 8
     - deep
     - 3.1
     - finished
     - 0
   * - ``filler`` (AFil, GFil, M1Fil to TM2Fil)
     - 30
     - deep
     - 0.3
     - finished
     - 0

M2.c1 in the two-port SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~

In deep mode ``M2.c1`` (Metal2 endcap enclosure of Via1, 0.05 um) marked two vias of the two-port
SRAM's row decoder, which the kit supplies::

    M2.c1  2
        at (1661.790, 936.565) on the top cell, in RM_IHPSG13_2P_ROWDEC7: polygon: (9.51,5.14;9.51,5.33;9.7,5.33;9.7,5.14)
        at (1662.270, 936.565) on the top cell, in RM_IHPSG13_2P_ROWDEC7: polygon: (9.99,5.14;9.99,5.33;10.18,5.33;10.18,5.14)

Each via sits where a Metal2 strip meets a Metal2 bar. Metal2 encloses it by 0.05 um or more on three
sides and by 0.035 um on the fourth, at the end of the bar (y = 5.365 um in the cell). The rule allows a
short enclosure on one side, or on two opposite sides, and flags two adjacent short sides. The same rule
in flat mode gave no marker on the whole chip, nor in a window around each of the 16 instances of the
cell. Run alone in deep mode it marked only one of the two vias. The markers therefore come from the
deep-mode evaluation of this rule in the macro, not from the layout, and no layout change follows from
them. The metal group now runs flat, which gives no marker on this layout.

LU.c1 and the rail ties
~~~~~~~~~~~~~~~~~~~~~~~

``LU.c1`` (maximum extension of an abutted substrate tie beyond Cont, 6 um) spent its time in one
statement, ``NAct.ext_interacting(Abut_PWell_Tie)``. ``Abut_PWell_Tie`` holds 481 polygons, one for each
VSS rail, and each is a strip 0.36 um high across the whole core (x = 10.08 to 2359.2 um) with up to
18,656 vertices (2.0 million in all), because the substrate-tie Activ of neighbouring cells and fill
cells abuts along the rail. Every N+ Activ beside a rail is tested against the whole strip. In tiled
mode the tiles cut each strip into pieces of at most 500 um, and the 20 um tile border covers the rule's
6 um growth.

.. list-table::
   :header-rows: 1

   * - Mode
     - Time in that statement
     - Whole group
   * - deep, one thread (the full run)
     - 133 min
     - 137.6 min, stopped
   * - flat, one thread
     - 35 min
     - 53.0 min, stopped
   * - tiled, four threads (the group deck with the two tiling lines added by hand)
     - 78 min of processor time
     - 55.4 min, finished, 0 markers
   * - tiled, four threads (the script)
     - 76 min of processor time
     - 45.8 min, finished, 0 markers

``LU.c``, the NWell counterpart, has 18,431 smaller tie polygons and finished in deep mode in
16.2 minutes.

Metal revision A1
~~~~~~~~~~~~~~~~~

The script then ran on the GDS of metal revision A1 that the release 1.1 run built from a clean clone
of commit 60f6874 (its DEF is byte for byte the one that sign-off judged), with the group settings of
commit c6eb672 (metal flat, ``LU.c1`` tiled on four threads, every other group deep on one thread)::

    python3 scripts/drc_extra.py --gds build/drc_a1/hortensia_ibt.gds --top hortensia_ibt \
        --out build/drc_a1/run --cores 6 --limit-minutes 150

A first start at 12:32 was stopped 30 minutes in, because the release run beside it ran out of memory
(see the release record). The second started at 13:35 and finished every group in one run, at 15:02,
with no marker::

    group        mode  threads rules layers state                   minutes  peak GB  markers
    latchup_c1   tiled       4     1     23 finished                   47.1     2.82        0
    latchup_a    deep        1     1     55 finished                   62.5     2.61        0
    latchup_d    deep        1     1     18 finished                   43.3     3.31        0
    latchup_d1   deep        1     1     66 finished                   40.1     3.32        0
    implant      deep        1    28     85 finished                   40.4     3.45        0
    metal        flat        1    15     27 finished                   17.2     4.81        0
    ...
    filler       deep        1    30     11 finished                    0.2     0.72        0
    drc_extra: PASS, every group finished without markers

.. list-table::
   :header-rows: 1

   * - Layout
     - Groups finished
     - Markers
     - Wall time
   * - flight, before the spare step
     - 15 of 15, with metal and ``LU.c1`` again in runs of their own
     - 0 (metal flat, ``LU.c1`` tiled)
     - 66 min for 14 groups, then 45.8 min for ``LU.c1``
   * - metal revision A1
     - 15 of 15 in one run
     - 0
     - 87.5 min on six cores, beside an ECO 1 sign-off run

All 272 extra rules have therefore been checked on the layout that is handed over for the flight part,
and found nothing. Their result on the metal group and on ``LU.c1`` rests on flat and tiled evaluation,
since the deep evaluation gave two markers that the layout does not hold and did not finish ``LU.c1``.
The engineering model's layout was not run again with the extra rules in this attempt.

Open
----

Neither kind of marker is fixed, and none is waived:

- The density rules are global and windowed rules of the whole chip. The block has no fill step, so its
  fill is left to chip integration, which the integration notes say. A fill step of the block's own
  (the kit's filler script, or a fill in tiles) was not tried.
- The off-grid pins lie in the kit's macro. Only a corrected view of the macro from the kit can remove
  them.

The extra rules have all finished with no marker on metal revision A1 in one run of the script as it
now stands, and on the flight layout before the spare step in three runs. The density markers and the
mask SRAM's off-grid pins above come from other tables of the deck, which this attempt did not run
again.

Release 1.3: the compact and low-power derivatives
--------------------------------------------------

The script ran unchanged, with the group settings above, on the GDS of the compact derivative (built at
the start of the release 1.3 work, its DEF equal to release 1.2's digest) and on the GDS of the low-power
derivative's signed-off layout, each on six pinned cores beside other work::

    python3 scripts/drc_extra.py --gds build/drc_extra_compact/hortensia_ibt.gds --top hortensia_ibt \
        --out build/drc_extra_compact/run --cores 6 --limit-minutes 150

Both finished every group with no marker: the compact derivative in 64 minutes, the low-power derivative
in 94. The low-power derivative's groups::

    group        mode  threads rules layers state                   minutes  peak GB  markers
    latchup_c1   tiled       4     1     23 finished                   40.9     2.85        0
    latchup_a    deep        1     1     55 finished                   70.9     2.54        0
    latchup_d    deep        1     1     18 finished                   51.2     3.31        0
    latchup_d1   deep        1     1     66 finished                   46.5     3.50        0
    implant      deep        1    28     85 finished                   53.1     3.26        0
    metal        flat        1    15     27 finished                   19.6     4.82        0
    latchup_c    deep        1     1     22 finished                   16.0     2.61        0
    active       deep        1    14    106 finished                   15.5     2.38        0
    contact      deep        1    18     60 finished                   13.9     3.07        0
    well         deep        1    24     80 finished                   10.5     1.99        0
    device       deep        1    39     84 finished                    6.8     2.10        0
    slit         deep        1    44     63 finished                    3.8     1.38        0
    pad_seal     deep        1    47    167 finished                    3.8     0.93        0
    via          deep        1     8     26 finished                    2.9     0.97        0
    filler       deep        1    30     11 finished                    0.3     0.71        0

    drc_extra: PASS, every group finished without markers

The deck's off-grid and density tables ran with the kit's runner on the same two GDS files
(``run_drc.py --table=offgrid`` and ``run_drc.py --density_only --density_thr=2``). The off-grid table
gave 1,024 ``metal1_pin_Offgrid`` markers on each, all inside the kit's mask SRAM, as on the released
layouts. The density rules gave 47 markers on the compact derivative and 75 on the low-power derivative
(76 on the engineering model at release 1.0), all from the missing fill: ``M1Fil.h`` to ``M5Fil.h`` by
window (compact 39, low power 67) and one each of ``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c`` and
``TM2.c``. Neither kind is fixed or waived, for the reasons above.

Release 1.4: flight revision B
------------------------------

The script ran unchanged on the GDS of revision B's layout (MD5 a3dd757e..., the layout that its sign-off
with the release bars judged, ``runs/flight_b.rst``), on five pinned cores beside other work::

    python3 scripts/drc_extra.py --gds build/drc_extra_flight_b/hortensia_ibt.gds --top hortensia_ibt \
        --out build/drc_extra_flight_b/run --cores 5 --limit-minutes 150

Every group finished with no marker, in 104 minutes (08:32 to 10:16)::

    group        mode  threads rules layers state                   minutes  peak GB  markers
    latchup_c1   tiled       4     1     23 finished                   38.8     2.88        0
    latchup_a    deep        1     1     55 finished                   77.2     2.68        0
    latchup_d    deep        1     1     18 finished                   57.7     3.31        0
    latchup_d1   deep        1     1     66 finished                   54.8     3.50        0
    implant      deep        1    28     85 finished                   61.5     3.42        0
    metal        flat        1    15     27 finished                   24.0     4.82        0
    latchup_c    deep        1     1     22 finished                   20.2     2.61        0
    active       deep        1    14    106 finished                   17.4     2.38        0
    contact      deep        1    18     60 finished                   14.8     3.07        0
    well         deep        1    24     80 finished                   10.3     2.11        0
    device       deep        1    39     84 finished                    6.7     2.23        0
    slit         deep        1    44     63 finished                    4.0     1.39        0
    pad_seal     deep        1    47    167 finished                    4.6     0.94        0
    via          deep        1     8     26 finished                    3.1     1.02        0
    filler       deep        1    30     11 finished                    0.3     0.72        0

    drc_extra: PASS, every group finished without markers

The deck's off-grid and density tables ran with the kit's runner on the same GDS, as for the derivatives.
The off-grid table gave 1,024 ``metal1_pin_Offgrid`` markers, all in the cell of the kit's mask SRAM
(at y 33.6 to 34.2 um of that cell, its pin row), as on every earlier layout. The density rules gave 75
markers, all from the missing fill: ``M1Fil.h`` 4, ``M2Fil.h`` 17, ``M3Fil.h`` 13, ``M4Fil.h`` 13 and
``M5Fil.h`` 20 by window, and one each of ``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c`` and ``TM2.c``.
Neither kind is fixed or waived, for the reasons above.

Release 1.5: the single-port derivative
---------------------------------------

The script ran unchanged on the GDS of the single-port derivative's layout (MD5 49e74b88..., the layout
that its sign-off with the release bars judged, ``runs/single_port.rst``), on five pinned cores beside other
work::

    make drc-extra BUILD_DIR=build/single_port DRC_EXTRA_DIR=build/drc_extra_single_port DRC_EXTRA_CORES=5

Every group finished with no marker, in 65 minutes::

    group        mode  threads rules layers state                   minutes  peak GB  markers
    latchup_c1   tiled       4     1     23 finished                   20.5     2.53        0
    latchup_a    deep        1     1     55 finished                   50.4     1.94        0
    latchup_d    deep        1     1     18 finished                   37.0     2.49        0
    latchup_d1   deep        1     1     66 finished                   36.5     2.60        0
    implant      deep        1    28     85 finished                   30.5     1.77        0
    metal        flat        1    15     27 finished                   24.1     4.93        0
    latchup_c    deep        1     1     22 finished                   16.0     1.81        0
    active       deep        1    14    106 finished                   11.1     1.58        0
    contact      deep        1    18     60 finished                   10.9     2.09        0
    well         deep        1    24     80 finished                    7.9     1.31        0
    device       deep        1    39     84 finished                    5.1     1.54        0
    slit         deep        1    44     63 finished                    3.4     1.06        0
    pad_seal     deep        1    47    167 finished                    3.8     0.74        0
    via          deep        1     8     26 finished                    2.8     0.87        0
    filler       deep        1    30     11 finished                    0.3     0.59        0

    drc_extra: PASS, every group finished without markers

The deck's off-grid and density tables ran with the kit's runner on the same GDS, on two pinned cores
(``run_drc.py --table=offgrid`` and ``run_drc.py --density_only --density_thr=2``).

The off-grid table gave 9,216 ``metal1_pin_Offgrid`` markers: 1,024 in the cell of the kit's mask SRAM, as on
every earlier layout, and 8,192 that the runner reports in the top cell, 512 at each of the sixteen
single-port bank macros, in rows at their pin edges (y 316 to 317, 466, 641 to 642 and 791 um). The top
cell holds no shape on the Metal1 pin layer at those places; the shapes are the macros' own, with coordinates
off the 5 nm grid inside the macro (a marker at x 1,931.241 um lies 353.961 um from the origin of the
macro at x 1,577.28 um, which is on the grid). The runner reports them in the top cell because the same
macro stands both unmirrored and mirrored. Like the mask SRAM's, they are pin annotations of the kit's
macro, neither fixed nor waived.

The density rules gave 66 markers, all from the missing fill: ``M2Fil.h`` 15, ``M3Fil.h`` 15, ``M4Fil.h``
13 and ``M5Fil.h`` 15 by window, and one each of ``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c`` and
``TM2.c``. No ``M1Fil.h`` window failed, against 4 on revision B. Neither kind is fixed or waived, for the
reasons above.
