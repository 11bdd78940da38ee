Release 1.5
===========

Release 1.5 is commit e58fc43. It adds the single-port derivative ``hortensia_ibt_single_port`` as an
eighth level, revision B's function with each two-port bank replaced by two single-port macros in its own
outline (``runs/single_port.rst``), and makes flight revision B a released level with a layout digest of
its own and guarded folders (``runs/layout_digest.rst``).

A clean clone of commit e58fc43, with an empty ``build/`` and an empty ``HOME``, ran::

    make signoff SIGNOFF_ARGS=--release

at the Makefile's defaults: three sign-off runs at a time on five cores each, and the released layout
thread counts (``THREADS=8`` for the flow, ``ECO_THREADS=4`` for the ECO stages and A1, 8 for revision B
and the single-port derivative). It synthesized the frozen RTL and the seven patched copies, built the
engineering model, the ECO stages, the spare step, A1, the three derivatives and revision B to GDS, ran the
sign-off command with its release bars on each level, then the project's own checks on each layout, and
compared the seven released layouts with their digests. It started at 18:27:31 and ended at 20:34:38, 127
minutes 7 seconds of wall time on the 15-core machine, with nothing else running beside it. The machine's
used memory peaked at 39,837 of 48,327 MB (sampled every 15 s with ``free``).

Layouts
-------

Each released level's rule compared its DEF with the level's committed digest before copying it out, and
``make check-digests`` compared all seven again at the end::

    layout digest: the engineering model matches eco/hortensia_ibt.digest (528934 components, 36750 nets, 2 special nets)
    layout digest: ECO 1 matches eco/hortensia_ibt_eco1.digest (528330 components, 37143 nets, 2 special nets)
    layout digest: the flight database matches eco/hortensia_ibt_flight.digest (527529 components, 37265 nets, 2 special nets)
    layout digest: metal revision A1 matches eco/hortensia_ibt_flight_a1.digest (527529 components, 37276 nets, 2 special nets)
    layout digest: the compact derivative matches eco/hortensia_ibt_compact.digest (362932 components, 36482 nets, 2 special nets)
    layout digest: the low-power derivative matches eco/hortensia_ibt_low_power.digest (520245 components, 37313 nets, 2 special nets)
    layout digest: flight revision B matches eco/hortensia_ibt_flight_b.digest (522860 components, 37676 nets, 2 special nets)

The single-port derivative has no digest yet. Its DEF from the clone is byte for byte the one that its
recorded sign-off run, extra DRC run and views check judged (MD5 ``a17a54cd5e0c1f2ac81ef0e03f141a50``,
``runs/single_port.rst``), and so is its routed netlist. Its GDS differs from that run's only in the date
fields of the library and structure headers: 1,072 bytes, all inside the 268 ``BGNLIB`` and ``BGNSTR``
records, compared record by record with a short Python reader (not committed).

Verdicts
--------

::

    SIGNOFF PASS hortensia_ibt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_low_power: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight_b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_single_port: 30 passed; not applicable: lock, rebuilt, levels, faults

::

    engineering model: PASS
    compact derivative: PASS
    ECO 1: PASS
    flight revision B: PASS
    flight: PASS
    flight A1: PASS
    low-power derivative: PASS
    single-port derivative: PASS

All eight levels passed with the release bars. The project's own checks passed on every level. On the
single-port derivative they read::

    Scan shift: PASS
    Control outputs after reset: PASS
    Clock tree: PASS                       (clk at the slow corner: insertion 2.198 ns, skew 0.440 ns)
    Top metal layers: PASS
    Utilization at the floorplan: PASS
    Spare clusters: PASS (40 clusters, 520 cells, 0 used spares, largest tie-net fanout 8)
    sign-off power_mw 53.156, bank clock edges +13.836 mW, corrected 66.991 mW, limit 70.0 mW
    bank_power: PASS

and the low-power derivative's repriced power read 40.366 mW against 45 mW, as in release 1.3. ``lock`` has
nothing to compare in a clone without the locked folder beside it; it passes in the project's own
checkout.

Mutants by the main bench alone, as a release counts them: the single-port derivative 29 of 30 and 16 of
20 in control logic (survivors 22, 92, 93, 97, 108, argued in ``runs/mutation_survivors.rst``), revision B
28 of 30 and 16 of 20, the low-power derivative 28 of 30 and 14 of 20 (at the bar), the other levels 27 of
30 and 14 of 20. The single-port derivative's bench note reads ``the runs took 41 s in all; over 40 s makes
gatesim and mutants slow``, with two other sign-off runs beside it; the check passed with the note.

Each level's figures, from each level's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Setup slack (ns)
     - Hold slack (ns)
     - Power (mW)
     - Die area (um2)
   * - Engineering model
     - 26,061
     - +0.741
     - +0.105
     - 80.84
     - 4,030,145
   * - ECO 1
     - 26,123
     - +0.741
     - +0.106
     - 80.92
     - 4,030,145
   * - Flight
     - 26,144
     - +0.740
     - +0.105
     - 80.95
     - 4,030,145
   * - Flight A1
     - 26,136
     - +0.740
     - +0.105
     - 80.95
     - 4,030,145
   * - Compact derivative
     - 26,135
     - +0.757
     - +0.068
     - 80.41
     - 3,424,535
   * - Low-power derivative
     - 27,106
     - +0.794
     - +0.074
     - 30.83 (40.37 repriced)
     - 4,030,145
   * - Flight revision B
     - 27,253
     - +0.583
     - +0.043
     - 81.63
     - 4,030,145
   * - Single-port derivative
     - 28,253
     - +0.310
     - +0.087
     - 53.16 (66.99 repriced)
     - 2,899,946

The seven released levels' figures equal release 1.4's, and the single-port derivative's equal its
recorded run's.

Not checked
-----------

The kit's extra DRC rules are not part of the sign-off command's release run at this size; they ran on the
single-port derivative's layout on its own (``runs/drc_extra_rules.rst``), on the same DEF. No views were
written in the clone; ``make views LEVEL=single_port`` and ``make check-views`` ran on the same DEF in the
project's checkout (``runs/single_port.rst``). The derivative's memory-test power
(``make single-port-test-power``) and its power table (``make single-port-figures``) are not part of
``make signoff`` and were not repeated in the clone.

The run took 9 minutes less than release 1.4's seven levels, although it adds a layout and a whole sign-off:
nothing shared the machine with it this time, while the extra DRC rules and a CI dry run shared release
1.4's first minutes.

CI
--

``.ci/run`` from a clean clone of commit 147b8f5 (this record's first commit) with an empty ``HOME``
passed all ten steps (model, unit, function, place, equivalence, early, compact, low_power, flight_b,
single_port) in 17 minutes 48 seconds on a quiet machine, the single-port step in 124 s. The commits after
it change only this record.
