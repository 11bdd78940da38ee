Release 1.1
===========

Release 1.1 is commit 60f6874. It adds the spare gates to the flight database and its first metal-only
revision, A1, which is the flight database that is handed over from now on. A clean clone of that commit,
with an empty ``build/`` and an empty ``HOME``, ran::

    make -j 4 signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release

at the Makefile's default layout thread counts (``THREADS=8`` for the flow, ``ECO_THREADS=4`` for the ECO
stages and A1). It synthesized the frozen RTL and the three patched copies, built the engineering model to
GDS, ran the ECO stages, the spare step and A1 on it, then the sign-off command with its release bars on
each level at 4 cores, four runs side by side, and the project's own checks on each layout. It took 60
minutes 13 seconds of wall time on the 15-core machine, while two runs of the kit's extra DRC rules shared
it.

The kernel's out-of-memory killer stopped the ECO 1 sign-off run 7 minutes in, with no report written, so
``make`` ended with ``ECO 1: FAIL``. The machine then held the four sign-off runs (6 to 7.5 GB each) and
eight processes of the extra DRC rules (2 to 3 GB each) in its 47 GB. The extra DRC runs were stopped, and
``make signoff-eco1 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release`` ran the ECO 1 sign-off and its own checks again
in the same clone, on the same build, in 43 minutes 18 seconds.

Layouts
-------

The DEFs of the engineering model and ECO 1 came out byte for byte equal to those of release 1.0, and the
DEFs of the flight database and A1 equal to those that the recorded sign-off runs had judged. The flight
database passed its digest check before A1 started::

    Cell digest: PASS (the flight database build/flight/final.def matches its digest
    eco/hortensia_ibt_flight.cells, 527529 cells)

Against release 1.0's flight database, sign-off's ``frozen`` check (``-D before=`` a copy of that DEF)
counted 468 cells added (the spares; fill is not counted), none removed, resized or moved, and no change
of ports, pins, pin order, outline or clock tree. It counted 451 nets rerouted: the 78 tie nets of the
spares and 373 nets that the router moved around them.

Verdicts
--------

::

    SIGNOFF PASS hortensia_ibt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults  (second run)
    SIGNOFF PASS hortensia_ibt_flight: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight_a1: 30 passed; not applicable: lock, rebuilt, levels, faults

    engineering model: PASS
    ECO 1: PASS  (second run; the first wrote FAIL)
    flight: PASS
    flight A1: PASS

Each level's figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Setup slack (ns)
     - Hold slack (ns)
     - Power (mW)
     - Cells added, removed, resized, moved
     - Nets rerouted
   * - Engineering model
     - 26,061
     - +0.741
     - +0.105
     - 80.84
     - not applicable
     - not applicable
   * - ECO 1
     - 26,123
     - +0.741
     - +0.106
     - 80.92
     - 393, 0, 0, 0 (against the engineering model)
     - 997
   * - Flight
     - 26,144
     - +0.740
     - +0.105
     - 80.95
     - 512, 0, 0, 0 (against ECO 1)
     - 562
   * - Flight A1
     - 26,136
     - +0.740
     - +0.105
     - 80.95
     - 0, 0, 0, 0 (against the flight database)
     - 26

The ``record`` check passed on each level against ``runs/signoff.csv``. ``frozen`` passed on the ECOs and
on A1, whose table holds ``base_layers``, ``placement`` and nine layers besides ports, pins, pin order,
outline and clock tree. There were no open items (``signoff/pending`` and ``tb/pending`` do not exist).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Engineering model
     - ECO 1
     - Flight
     - Flight A1
   * - Scan shift, four-state simulation of the netlist
     - pass, chains of 1,059 (7 chains) and 599
     - pass, the same chains
     - pass, chains 0, 3, 4 and 5 one longer (1,060)
     - pass, the flight chains
   * - Outputs after reset, four-state
     - pass
     - pass
     - pass
     - pass
   * - Clock tree with derates, slow corner, ``clk``
     - insertion 2.125 ns, skew 0.555 ns
     - 2.125 ns, 0.554 ns
     - 2.124 ns, 0.553 ns (7,434 sinks)
     - 2.124 ns, 0.553 ns
   * - No TopMetal2
     - pass
     - pass
     - pass
     - pass
   * - Floorplan utilization, ECO room
     - pass
     - not run (outline frozen)
     - not run (outline frozen)
     - not run (outline frozen)
   * - The second ECO's flip-flops on ungated leaves and in chains
     - not applicable
     - not applicable
     - pass
     - not run (A1 keeps the flight database's cells and clock tree, which ``frozen`` checks)
   * - Spare clusters
     - not applicable
     - not applicable
     - pass, 39 clusters, 468 cells
     - pass, 11 spares used

Outside the release run, in the working repository on the same layouts: ``signoff run ... --only lock``
passed for all four configurations, ``make check-views LEVEL=flight_a1`` passed, and ``make
equivalence-flight`` and ``make equivalence-flight_a1`` proved both databases equal to their RTL.

Not checked
-----------

- ``lock`` was not applicable in the clone, which has no locked copy beside it to compare.
- The kit's extra DRC rules, which a release of a block over 10,000 cells leaves out, ran outside the
  release (``runs/drc_extra_rules.rst``): on A1's GDS from this run, all 272 rules finished in
  one run of 88 minutes with no marker, with the metal group flat and ``LU.c1`` tiled. The density and
  off-grid tables were not run again.
- The full-scale case of ECO 1 runs as an extra bench, which a release run does not count for coverage
  and mutants.
- The views of the engineering model, ECO 1 and the flight database were not written again in this
  release, since their layouts are unchanged or, for the flight database, no longer handed over.
