Release 1.4
===========

Release 1.4 is commit ed9111f. It adds flight revision B ``hortensia_ibt_flight_b`` as a seventh level,
the flight part with a memory test of its nine SRAM macros, and makes the low-power derivative a released
level with a layout digest of its own and guarded folders (``runs/layout_digest.rst``).

A clean clone of commit ed9111f, with an empty ``build/`` and an empty ``HOME``, ran::

    make signoff SIGNOFF_ARGS=--release

at the Makefile's defaults: three sign-off runs at a time on five cores each, and the released layout
thread counts (``THREADS=8`` for the flow, ``ECO_THREADS=4`` for the ECO stages and A1, ``FLIGHT_B_THREADS=8``).
It synthesized the frozen RTL and the six patched copies, built the engineering model, the ECO stages, the
spare step, A1, both derivatives and revision B to GDS, ran the sign-off command with its release bars on
each level, then the project's own checks on each layout, and compared the six released layouts with
their digests. It started at 10:05:10 and ended at 12:21:18, 136 minutes 8 seconds of wall time on the 15-core machine. For its
first 11 minutes the kit's extra DRC rules on revision B ran beside it on five cores. The machine's used
memory peaked at 39,931 of 48,327 MB (sampled every 15 s with ``free``).

Layouts
-------

Each released level's rule compared its DEF with the level's committed digest before copying it out, and
``make check-digests`` compared all six again at the end::

    layout digest: the engineering model matches eco/hortensia_ibt.digest (528934 components, 36750 nets, 2 special nets)
    layout digest: ECO 1 matches eco/hortensia_ibt_eco1.digest (528330 components, 37143 nets, 2 special nets)
    layout digest: the flight database matches eco/hortensia_ibt_flight.digest (527529 components, 37265 nets, 2 special nets)
    layout digest: metal revision A1 matches eco/hortensia_ibt_flight_a1.digest (527529 components, 37276 nets, 2 special nets)
    layout digest: the compact derivative matches eco/hortensia_ibt_compact.digest (362932 components, 36482 nets, 2 special nets)
    layout digest: the low-power derivative matches eco/hortensia_ibt_low_power.digest (520245 components, 37313 nets, 2 special nets)

Revision B's DEF is byte for byte the one that its recorded sign-off runs, its extra DRC run and its views
check judged (MD5 05f8b974..., ``runs/flight_b.rst``). Its GDS differs from that run's only in the date
fields of the library and structure headers (2,064 bytes, all inside the 344 ``BGNLIB`` and ``BGNSTR``
records).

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

::

    engineering model: PASS
    compact derivative: PASS
    ECO 1: PASS
    flight revision B: PASS
    flight: PASS
    flight A1: PASS
    low-power derivative: PASS

All seven levels passed with the release bars. The project's own checks passed on every level, revision
B's utilization and spare checks and the low-power derivative's repriced power among them. ``lock`` has
nothing to compare in a clone without the locked folder beside it; it passes in the project's own
checkout. Revision B's main bench caught 28 of 30 mutants over all modules and 16 of 20 in control logic
(80%, bar 70%); the low-power derivative's control draw again passed at the bar, 14 of 20.

Each level's figures:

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

The released levels' figures equal release 1.3's, and revision B's equal its recorded run's.

Not checked
-----------

The kit's extra DRC rules are not part of the sign-off command's release run at this size; they ran on
revision B's layout on their own (``runs/drc_extra_rules.rst``). No views were written in the clone.

The run took 45 minutes longer than release 1.3's six levels: revision B adds a layout and a whole
sign-off, and the extra DRC rules and a CI dry run shared the machine for its first minutes.

CI
--

``.ci/run`` from clean clones with an empty ``HOME`` passed all nine steps (model, unit, function, place,
equivalence, early, compact, low_power, flight_b) on commit 9ffb3db in 18 minutes 30 seconds and on commit
960237b in 19 minutes 3 seconds, each beside other runs. The commits after them change only the records.
