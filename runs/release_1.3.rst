Release 1.3
===========

Release 1.3 is commit 7525c37. It adds the low-power derivative ``hortensia_ibt_low_power`` as a sixth
level, and makes the compact derivative a released level with a layout digest of its own. A first
clean-clone run, at commit 150ff0c, failed the low-power derivative on one check, ``mutants``, with the
release bars (see First run below). Commit 7525c37 adds a check of the status order to the derivative's
``mask`` run, which the release bars count (``runs/mutation_survivors.rst``, Status order check); it changes
the derivative's bench alone, not its RTL or layout, and nothing of the other levels.

A clean clone of commit 7525c37, with an empty ``build/`` and an empty ``HOME``, ran::

    make signoff SIGNOFF_ARGS=--release

at the Makefile's defaults: three sign-off runs at a time on five cores each, and the released layout
thread counts (``THREADS=8`` for the flow, ``ECO_THREADS=4`` for the ECO stages and A1). It synthesized
the frozen RTL and the five patched copies, built the engineering model, the ECO stages, the spare step,
A1 and both derivatives to GDS, ran the sign-off command with its release bars on each level, then the
project's own checks on each layout, and compared the five released layouts with their digests. It
started at 04:21:51 and ended at 05:52:56, 91 minutes 4 seconds of wall time on the 15-core machine, with
nothing else running beside it. The machine's used memory peaked at 42,308 of 48,327 MB (sampled every
15 s with ``free``).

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
and its views check judged (``runs/low_power.rst``), and the one of the first run (MD5 30df3f87...).

Verdicts
--------

::

    SIGNOFF PASS hortensia_ibt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_low_power: 30 passed; not applicable: lock, rebuilt, levels, faults

    engineering model: PASS
    compact derivative: PASS
    ECO 1: PASS
    flight: PASS
    flight A1: PASS
    low-power derivative: PASS

All six levels passed with the release bars. The release bars count mutants by the main bench alone; the
low-power derivative's control draw passed at the bar itself::

    PASS  mutants      2 of 2 items passed, 3063 s
            all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
            control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent, 1 set aside)

The other five levels caught 14 of 20 control mutants (70%) as at release 1.2, and 27 or 28 of 30 over
all modules.

The project's own checks passed on every level, the low-power derivative's repriced power included
(``sign-off power_mw 30.831, bank clock edges +9.536 mW, corrected 40.366 mW, limit 45.0 mW``). ``lock`` has nothing to compare in a clone without the locked folder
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

The released levels' figures equal release 1.2's, and the low-power derivative's equal its recorded run's.

First run (commit 150ff0c)
--------------------------

A clean clone of commit 150ff0c ran the same command from 01:00:44 for 86 minutes 44 seconds, with a views
check and a power run of the build without gating beside it for its first 11 minutes, and a whole sign-off
run of the low-power derivative beside its last 8; used memory peaked at 38,580 MB. The five released
levels passed with the release bars, their layouts matched their digests, and the own checks passed on all
six. The low-power derivative failed one check::

    SIGNOFF FAIL hortensia_ibt_low_power (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 2558 s
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent, 1 set aside)

At a release the command counts mutants by the main bench alone, which tests through the ports and may not
reach inside the design, so the derivative's bank monitor (``ibt_low_power_tb``) did not count there. The
control survivors were four equivalent mutants, mutant 112 (the status transfer's start, which shows at the
ports only as a later ``MASK_STATUS.DONE``), and two clock-enable mutants (the scan clock and a short
lane's clock). The command set mutant 107 (a bank's ``scan_en`` gating) aside by its own rule and drew 112
in its place. That run also printed a spurious ``low-power: FAIL (not built)`` line: the derivative's rule
wrote its verdict as ``low_power.txt`` and the summary looked for ``low-power.txt``; commit 7718c43 fixed
the name, and the second run printed one line per level. A whole run without the release bars on the same
layout at commit 7718c43 gave ``SIGNOFF PASS hortensia_ibt_low_power: 31 passed``, with the extra bench
counted (75% of control mutants).

The status order check of commit 7525c37 then caught mutant 112 and mutant 23 by the main bench alone
(``runs/mutation_survivors.rst``). Between the two runs only the verdict file's name in the Makefile, the
README, the documents in ``doc/``, the records in ``runs/`` and the derivative's test patch changed: no
RTL, constraint, flow setting, limit or draw.

CI
--

``.ci/run`` from a clean clone of commit 23a4b40 (release 1.3's records on commit 7525c37), with an empty
``HOME``, passed its eight steps (``ci: 8 passed, 0 failed``) in 13 minutes 42 seconds, the low-power
derivative's step in 117 seconds, with nothing else running beside it.

Earlier, ``.ci/run`` from a clean clone of commit 7718c43 passed its eight steps
(``ci: 8 passed, 0 failed``) in 13 minutes 55 seconds, the low-power derivative's step (placement,
floorplan and scan targets, utilization, early sign-off) in 109 seconds, while a whole sign-off run of the
derivative went on beside it. An earlier run on commit 154d50e passed the same eight steps in about 17
minutes beside the extra DRC runs.

Not checked
-----------

The kit's extra DRC rules, density and off-grid tables ran on both derivatives outside this run
(``runs/drc_extra_rules.rst``), not on the four other levels in this release. The full-scale case of ECO 1
and the derivative's own tests of DR-27 and DR-28 run as extra benches, which a release run does not
count. The locked full-scale case fails on the low-power derivative (``runs/low_power.rst``). The
derivative's control mutants pass at the bar with no margin: one more survivor would fail it.
