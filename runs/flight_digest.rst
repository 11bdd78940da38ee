Digest of the flight database
=============================

Metal revision A1 is made on masks that must fit the base layers of the flight database as it was
taped out. ``eco/hortensia_ibt_flight.cells`` fixes that database: ``scripts/cell_digest.py`` wrote it
with ``make flight-digest`` from the flight database's DEF (527,529 components of 61 masters, fill
included), with one SHA-256 over every instance's master, placement status, location and orientation,
and one for each of the 444 rows in use and the 9 macros. ``make flight_a1`` checks the rebuilt flight
database against it before anything else.

Rebuilds of the flight stage
----------------------------

The flight stage (ECO 2, its hold pass and the spare gates) was rebuilt into folders of its own from the
same ECO 1 database, once with each change below, and ``make flight_a1-layout`` was then run on each
result.

.. list-table::
   :header-rows: 1

   * - Build
     - What changed
     - Digest check
   * - ``build/flight``, after its results folder was lost (see the run record of A1)
     - nothing: 4 threads, as the Makefile's defaults
     - PASS, 527,529 cells
   * - ``build/flight_t8``
     - ECO stages at 8 threads (``ECO_THREADS=8``)
     - PASS, 527,529 cells
   * - ``build/flight_m07``
     - ECO hold margin 0.07 ns in place of 0.06 (``ECO_HOLD_MARGIN=0.07``)
     - PASS: the hold passes of ECO 2 added no cell at either margin
   * - ``build/flight_m12``
     - ECO hold margin 0.12 ns
     - FAIL, the stage stopped

At 8 threads the ECO stages gave the same cells as at 4, and A1 on that database gave the same routed
DEF (same MD5 of ``a1_spliced.def``). A thread count alone therefore did not give a different flight
database here. The stop was seen with a hold margin that makes the repair add cells: 51 in the ECO 2
stage and 15 in its shift-mode pass. The check then read::

    Reading DEF build/flight_m12/final.def
    Read 527473 components of 61 masters: 444 rows in use, 9 macros, 0 cells off the rows
    Reading digest eco/hortensia_ibt_flight.cells
      row y = 98.28 um: 2046 cells in the digest, 2046 in the database, records differ
      row y = 321.3 um: 725 cells in the digest, 724 in the database, records differ
      ...
    Cell digest: FAIL (the flight database build/flight_m12/final.def differs from its digest
    eco/hortensia_ibt_flight.cells: cells 527529 in the digest, 527473 in the database; 38 rows differ
    (y = 98.28, 321.3, 332.64, 480.06, 858.06, 1005.48, 1009.26, 1266.3, 1315.44, 1319.22, 1326.78,
    1334.34, ... um
    make: *** [tools/eco.mk:157: .../build/a1_m12/.../6_1_fill.odb] Error 1

No A1 file was written. The script itself was also seen to fail on a DEF with one cell moved by one site,
one with a cell's orientation flipped, and one with the mask macro flipped and a cell deleted, and to pass
on an unchanged copy.

The Makefile's default thread counts, ``THREADS=8`` for the flow and ``ECO_THREADS=4`` for the ECO
stages, are the ones that built the recorded database. ``make signoff`` with its defaults rebuilds it.
