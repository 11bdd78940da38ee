Release 1.3
===========

Release 1.3 is commit 150ff0c. It adds the low-power derivative ``hortensia_ibt_low_power`` as a sixth
level, and makes the compact derivative a released level with a layout digest of its own. A clean clone
of that commit, with an empty ``build/`` and an empty ``HOME``, ran::

    make signoff SIGNOFF_ARGS=--release

at the Makefile's defaults: three sign-off runs at a time on five cores each, and the released layout
thread counts (``THREADS=8`` for the flow, ``ECO_THREADS=4`` for the ECO stages and A1). It synthesized
the frozen RTL and the five patched copies, built the engineering model, the ECO stages, the spare step,
A1 and both derivatives to GDS, ran the sign-off command with its release bars on each level, then the
project's own checks on each layout, and compared the five released layouts with their digests. It
started at 01:00:44 and took 86 minutes 44 seconds of wall time on the 15-core machine, with a views check and a
power run of the build without gating beside it for its first 11 minutes, and a whole sign-off run of
the low-power derivative beside its last 8. The machine's used memory
peaked at 38,580 of 48,327 MB (sampled every 15 s with ``free``).

Layouts
-------

Each released level's rule compared its DEF with the level's committed digest before copying it out, and
``make check-digests`` compared all five again at the end::

    layout digest: the engineering model matches eco/hortensia_ibt.digest (528934 components, 36750 nets, 2 special nets)
    layout digest: ECO 1 matches eco/hortensia_ibt_eco1.digest (528330 components, 37143 nets, 2 special nets)
    layout digest: the flight database matches eco/hortensia_ibt_flight.digest (527529 components, 37265 nets, 2 special nets)
    layout digest: metal revision A1 matches eco/hortensia_ibt_flight_a1.digest (527529 components, 37276 nets, 2 special nets)
    layout digest: the compact derivative matches eco/hortensia_ibt_compact.digest (362932 components, 36482 nets, 2 special nets)

The low-power derivative's DEF is byte for byte the one that its recorded sign-off run, its extra DRC run
and its views check judged (``runs/low_power.rst``).

Verdicts
--------

::

    SIGNOFF PASS hortensia_ibt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF FAIL hortensia_ibt_low_power (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults

    engineering model: PASS
    ECO 1: PASS
    flight: PASS
    flight A1: PASS
    compact derivative: PASS
    low-power: FAIL (not built)
    low-power derivative: FAIL

The line ``low-power: FAIL (not built)`` came from a fault of ``make signoff``: the derivative's rule
wrote its verdict as ``low_power.txt``, and the summary looked for ``low-power.txt``, found none and
wrote the second line. The level was built and judged; the derivative's own line is the one below it.
Commit 7718c43 makes the rule write the name that the summary looks for.

Five levels passed with the release bars. The low-power derivative passed 29 checks and failed one,
``mutants``, on its control-logic draw::

    FAIL  mutants      1 of 2 items passed, 2558 s
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent, 1 set aside)

At a release the sign-off command counts mutants by the main bench alone, and leaves out the extra
benches. The main bench tests through the ports, and the command does not let it reach inside the
design, so the derivative's own tests of its bank enables and lane clock windows (the bank monitor of
``ibt_low_power_tb``) do not count there. Of the seven control survivors, four are the released levels'
equivalent mutants (91 and 101, ``interval_long`` in the scan's latches; 92, the pass increment at
``WINDOW`` 32; 110, ``word_valid`` as the peak's load enable), one changes only the timing of
``MASK_STATUS.DONE`` (112, as on the released levels), and two change only clock windows: 100 (the scan
clock enable) and 109 (a short lane's clock enable, which delays a write-back until the lane's next
command). The extra bench caught 109 and 112 in the recorded run, where its benches count, and the
command set mutant 107 (a bank's ``scan_en`` gating) aside at the release by its own rule, as a change of
a RAM's idle pins or of scan mode, and drew 112 in its place. No port-level test was found for 100, 109
or 112, and the draw was not changed. The derivative is therefore not signed off with the release bars.
Its whole run without them, on the same layout at commit 7718c43 in the project's checkout (33 minutes at
eight cores), gave ``SIGNOFF PASS hortensia_ibt_low_power: 31 passed; not applicable: rebuilt, levels,
faults``, with 75% of control mutants caught with the extra bench counted (65% by the main bench alone).

The project's own checks passed on every level, the low-power derivative's repriced power included
(40.37 mW against its 45 mW goal). ``lock`` has nothing to compare in a clone without the locked folder
beside it; it passes in the project's own checkout.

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

The released levels' figures equal release 1.2's.

CI
--

``.ci/run`` from a clean clone of commit 7718c43, with an empty ``HOME``, passed its eight steps
(``ci: 8 passed, 0 failed``) in 13 minutes 55 seconds, the low-power derivative's step (placement,
floorplan and scan targets, utilization, early sign-off) in 109 seconds, while a whole sign-off run of the
derivative went on beside it. An earlier run on commit 154d50e passed the same eight steps in about 17
minutes beside the extra DRC runs.

Not checked
-----------

The kit's extra DRC rules, density and off-grid tables ran on both derivatives outside this run
(``runs/drc_extra_rules.rst``), not on the four other levels in this release. The full-scale case of ECO 1
and the derivative's own tests run as extra benches, which a release run does not count. The locked
full-scale case fails on the low-power derivative (``runs/low_power.rst``).
