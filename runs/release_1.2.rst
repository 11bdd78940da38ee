Release 1.2
===========

Release 1.2 is commit 0674963. It adds the compact derivative ``hortensia_ibt_compact`` as a fifth level,
and holds the four released levels to digests of their layouts. A clean clone of that commit, with an
empty ``build/``, ran::

    make signoff SIGNOFF_ARGS=--release

at the Makefile's defaults: three sign-off runs at a time on five cores each, and the released layout
thread counts (``THREADS=8`` for the flow, ``ECO_THREADS=4`` for the ECO stages and A1). It synthesized
the frozen RTL and the four patched copies, built the engineering model, the ECO stages, the spare step,
A1 and the derivative to GDS, ran the sign-off command with its release bars on each level, then the
project's own checks on each layout, and compared the four released layouts with their digests. It took
78 minutes 26 seconds of wall time on the 15-core machine with nothing else running, and the machine's used memory
peaked at 40,138 of 48,327 MB (sampled every 15 s with ``free``).

First attempt
-------------

The first attempt, on commit 3786fa9, ran the five sign-offs side by side at three cores each, the
Makefile's defaults then. Its builds passed every digest check and gave the same compact layout as the
derivative's recorded sign-off (``scripts/layout_digest.py`` on both DEFs). Once all five sign-off runs
were in their layout checks, used memory reached 48,226 of 48,327 MB, and the kernel's out-of-memory
killer stopped one of the sign-off command's processes (7.6 GB resident) 32 minutes into the run. The run
was stopped at once, before any verdict, so which level lost the process was not read. The defaults were
changed to three runs at a time on five cores each (commit 0674963), and the release run started again
from a new clone.

Layouts
-------

Each released level's rule compared its DEF with the level's committed digest before copying it out, and
``make check-digests`` compared all four again at the end::

    layout digest: the engineering model matches eco/hortensia_ibt.digest (528934 components, 36750 nets, 2 special nets)
    layout digest: ECO 1 matches eco/hortensia_ibt_eco1.digest (528330 components, 37143 nets, 2 special nets)
    layout digest: the flight database matches eco/hortensia_ibt_flight.digest (527529 components, 37265 nets, 2 special nets)
    layout digest: metal revision A1 matches eco/hortensia_ibt_flight_a1.digest (527529 components, 37276 nets, 2 special nets)

The derivative's DEF equals that of its recorded sign-off run (commit a806e79), whose figures
``runs/compact.rst`` gives.

Verdicts
--------

::

    SIGNOFF PASS hortensia_ibt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_compact: 30 passed; not applicable: lock, rebuilt, levels, faults

    engineering model: PASS
    ECO 1: PASS
    flight: PASS
    flight A1: PASS
    compact derivative: PASS

The project's own checks passed on every level: scan shift through every chain, outputs after reset in
the four-state simulator, clock insertion and skew with derates, no TopMetal2, and per level the
utilization at the floorplan (engineering model and derivative, each against its own target), the ECO
room (engineering model), the second ECO's flip-flops (flight) and the spares (flight, A1 and the
derivative). ``lock`` has nothing to compare in a clone without the locked folder beside it; it passes in
the project's own checkout.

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

The released levels' figures equal release 1.1's. The derivative's ``frozen`` check compares only its
ports and their order along each edge with the engineering model's, and both passed. Each sign-off run's
longest check ended 34 to 38 minutes after its start, three runs at a time.

CI
--

``.ci/run`` from a clean clone of commit 8d57ad2, with an empty ``HOME``, passed its seven steps
(``ci: 7 passed, 0 failed``) in 11 minutes 43 seconds with nothing else running, the derivative's step in
106 seconds. An earlier run on commit 3786fa9 passed the same steps in about 18 minutes, beside the first
attempt of the release run.

Not checked
-----------

The kit's extra DRC rules, density rules and off-grid rules were not run in this release, on any level.
A1 last ran the extra rules at release 1.1. The full-scale case of ECO 1 runs as an extra bench on the
ECO levels and the derivative, which a release run does not count. The derivative's floorplan trials were
judged at global route only.
