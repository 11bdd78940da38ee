Release 1.0
===========

Release 1.0 is commit 354ef50. A clean clone of that commit, with an empty ``build/``, ran::

    make -j 3 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release

It synthesized the frozen RTL and both patched copies, built the engineering model to GDS at 8 threads,
ran the two ECO stages on it at 4 threads, then ran the sign-off command with its release bars on each
level at 4 cores, three runs side by side, and the project's own checks on each layout. It took
49 minutes 44 seconds of wall time on the 15-core machine. The DEFs of all three levels
came out byte for byte equal to the ones that the recorded sign-off runs had judged.

Verdicts
--------

::

    SIGNOFF PASS hortensia_ibt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hortensia_ibt_flight: 30 passed; not applicable: lock, rebuilt, levels, faults

    engineering model: PASS
    ECO 1: PASS
    flight: PASS

Each level's last line of figures::

    hortensia_ibt        synth_cells=26061 power_mw=80.841 setup_slack_ns=0.74083 hold_slack_ns=0.10513
    hortensia_ibt_eco1   synth_cells=26123 power_mw=80.923 setup_slack_ns=0.74083 hold_slack_ns=0.1056
    hortensia_ibt_flight synth_cells=26144 power_mw=80.95  setup_slack_ns=0.73998 hold_slack_ns=0.10401

The ``record`` check passed on each level against ``runs/signoff.csv``, and ``frozen`` on both ECOs, with
``cells_moved`` 0 against its goal of at most 500. There were no open items (``signoff/pending`` and
``tb/pending`` do not exist).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Engineering model
     - ECO 1
     - Flight
   * - Scan shift, four-state simulation of the netlist
     - pass, chains of 1,059 (7 chains) and 599
     - pass, the same chains
     - pass, chains 0, 3, 4 and 5 one longer (1,060) with the new flip-flops
   * - Outputs after reset, four-state
     - pass
     - pass
     - pass
   * - Clock tree with derates, slow corner, ``clk``
     - insertion 2.125 ns, skew 0.555 ns
     - 2.125 ns, 0.554 ns
     - 2.126 ns, 0.554 ns (7,434 sinks)
   * - No TopMetal2
     - pass
     - pass
     - pass
   * - Floorplan utilization, ECO room
     - pass (46.00%; the decision-register leaves hold 3 to 7 sinks)
     - not run (outline frozen)
     - not run (outline frozen)
   * - The second ECO's flip-flops on ungated leaves and in chains
     - not applicable
     - not applicable
     - pass

Not checked
-----------

- ``lock`` was not applicable in the clone, which has no locked copy beside it to compare. The locked
  limits themselves were compared in the working repository (``signoff run ... --only lock``, pass).
- The kit's extra DRC rules, which a release of a block over 10,000 cells leaves out, have not been seen
  to finish (``runs/drc_extra_rules.rst``).
- The full-scale case of ECO 1 runs as an extra bench, which a release run does not count for coverage
  and mutants.
- The hand-off views were written and checked (``make views``, ``make check-views``) for each level in the
  working repository on the same layouts, not in this clone.
