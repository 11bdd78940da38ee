Layout digests of the released levels
=====================================

Each of the four released levels has a committed digest of its routed layout, and every rebuild of a
level is compared with it. The cell digest of the flight database, which A1 checks first, reads only
instances, masters, locations and orientations, so a change in a shared routing or repair script would
alter a level's wiring unnoticed. GDS and SPEF carry dates and cannot be compared byte for byte.

What the digest reads
---------------------

``scripts/layout_digest.py`` reads the DEF after its header. The header is everything before the first
section (the writer's comment line with its version, ``VERSION``, ``DESIGN``, ``UNITS``, ``DIEAREA``,
the rows and the tracks). It holds no placement or wiring, and the outline is held by sign-off. From
there on, every statement of every section is read: ``VIAS``, ``NONDEFAULTRULES``, ``COMPONENTS``
(name, master, placement status, location, orientation and any other option), ``PINS``, ``SPECIALNETS``
and ``NETS`` (connections, options and each routed segment with its layer, points, vias and patches).
The segments of a net are sorted, so the digest does not depend on the order in which the writer lists
them. Nothing that is read carries a date or a file path.

Components and nets fall into 256 buckets by a hash of their name, and the special nets into one group
for each net's own statement and one for its wiring on each layer. The digest file gives each section's
statement count and SHA-256, and each bucket's or group's record count and hash, about 22 kB a level.
On a mismatch the check names the sections and the buckets or groups that differ, and a few members of
each bucket, so that you know where to compare with the released DEF.

The check fails, and never passes, on a missing file, a DEF that ends before ``END DESIGN`` or inside a
section, a section whose count disagrees with its statements, a line that neither starts nor continues a
statement, unbalanced parentheses or a wiring point that is not ``( x y [extension] )``, and a missing
or empty ``COMPONENTS``, ``SPECIALNETS`` or ``NETS``. Each of these was tried on a cut or edited copy
of the flight DEF and stopped the check with its own message.

How make uses it
----------------

``make layout-digests`` writes the four files from the levels' DEFs. The rule of each level compares the
DEF that it is about to copy out with the level's digest and stops before the copy on a mismatch, so the
level's ``final.def`` is not updated and the next ``make`` stops again. For the engineering model this
holds in its own folder, ``build/flow``. A flow build in any other folder is not that level and is not
checked. The ECO stages, the spare step and A1 are checked wherever they are built.
``LAYOUT_DIGEST_CHECK=0`` turns these checks off for development, and the rule then says so.
``make check-digests`` compares all four DEFs as they stand, whatever that setting, with one line a
level, and ``make signoff`` runs it once every level has finished.

.. list-table::
   :header-rows: 1

   * - Level
     - Digest
     - Components
     - Nets
     - SHA-256 of ``NETS`` (first 16 digits)
   * - Engineering model
     - ``eco/hortensia_ibt.digest``
     - 528,934
     - 36,750
     - ``b628b34732880748``
   * - ECO 1
     - ``eco/hortensia_ibt_eco1.digest``
     - 528,330
     - 37,143
     - ``571aa70c2e6e9253``
   * - Flight
     - ``eco/hortensia_ibt_flight.digest``
     - 527,529
     - 37,265
     - ``d35a1e4b87573493``
   * - Flight, metal revision A1
     - ``eco/hortensia_ibt_flight_a1.digest``
     - 527,529
     - 37,276
     - ``12ed3bd50850ba66``

The digests were written from the DEFs of a clean clone of release 1.1 (commit 60f6874). The same
script on the DEFs of the repository's ``build/`` gave byte-identical digest files, and
``make check-digests`` on them read::

    layout digest: the engineering model matches eco/hortensia_ibt.digest (528934 components, 36750 nets, 2 special nets)
    layout digest: ECO 1 matches eco/hortensia_ibt_eco1.digest (528330 components, 37143 nets, 2 special nets)
    layout digest: the flight database matches eco/hortensia_ibt_flight.digest (527529 components, 37265 nets, 2 special nets)
    layout digest: metal revision A1 matches eco/hortensia_ibt_flight_a1.digest (527529 components, 37276 nets, 2 special nets)

The two sets of DEFs are in fact identical byte for byte, so this comparison says that the repository's
build is the released one, not that a rebuild reproduces it. The flight database and A1 have the same
``COMPONENTS`` hash, as A1 changes no cell. All four levels have the same ``SPECIALNETS`` hash.

Layouts changed on purpose
--------------------------

A1's DEF was copied to a scratch folder and changed in one place at a time. The moved via and the moved
cell were checked with ``make check-digests A1_DIR=<scratch folder>``, in which the other three levels
matched, and the other two changes with the script alone.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Via ``Via1_YY`` of net ``_00001_`` moved 0.48 um north (y 1607760 to 1608240)
     - ``NETS: 1 of 256 buckets differ``, bucket 20, which holds ``_00001_``
   * - End point of a Metal2 wire of the same net moved by the same step
     - the same bucket of ``NETS``
   * - Cell ``u_trigger_s1.window[9]`` moved one site east (x 1761120 to 1761600)
     - ``COMPONENTS: 1 of 256 buckets differ``, bucket 91
   * - A Metal5 supply strap lengthened by 0.48 um
     - ``SPECIALNETS: 1 of 14 groups differ (VDD Metal5)``

For the moved via the check ended with::

      NETS: 37276 statements in the digest, 37276 in the database
        bucket 20: 135 records in the digest, 135 in the database, holds _00001_, _00160_, _00188_ and others
    layout digest: metal revision A1 does not match eco/hortensia_ibt_flight_a1.digest (NETS: 1 of 256 buckets differ)
    make: *** [Makefile:124: check-digests] Error 1

and for the moved cell::

      COMPONENTS: 527529 statements in the digest, 527529 in the database
        bucket 91: 2078 records in the digest, 2078 in the database, holds _18820_, _18939_, _19113_ and others
    layout digest: metal revision A1 does not match eco/hortensia_ibt_flight_a1.digest (COMPONENTS: 1 of 256 buckets differ)
    make: *** [Makefile:124: check-digests] Error 1

The stop inside a level's rule was shown with a scratch makefile that includes the Makefile and has a
rule that expands the same check as A1's rule, then copies the DEF. On the copy with the moved via it
stopped with the same message and did not copy, and with ``LAYOUT_DIGEST_CHECK=0`` it printed
``layout digest: metal revision A1 is not checked (LAYOUT_DIGEST_CHECK=0)`` and copied.

Released folders
----------------

At release 1.1, ``make <flow target> BUILD_DIR=build/flight`` emptied the flight results, because the
flow's placement rule clears its results folder. The layout rules of the flow (placement, clock tree,
routing, the final files and their parasitics) now refuse an ECO level's folder, or any folder inside
one, whether it is named relative to the checkout or through ``/var/cache``. For example,
``make -n place BUILD_DIR=build/flight`` stops with::

    tools/flow.mk:40: *** BUILD_DIR=build/flight is the folder of a released ECO level, and the layout rules would empty it; make eco1, flight or flight_a1 builds that level.  Stop.

Synthesis and equivalence in such a folder run only in the ECO rules' own second make, which sets
``ECO_STAGE_RULES=1``. Otherwise ``make -n synth BUILD_DIR=build/flight`` stops with a message of the
same kind. Reading rules such as ``make check-scan-shift BUILD_DIR=build/flight`` work as before.
``RELEASED_DIRS`` in the Makefile lists the four folders, and a derivative's rules call
``$(call refuse_released,FOLDER,WHAT)`` on each folder that they write. Tried on ``build/flow``,
``build/flight/compact`` and ``/var/cache/hortensia/build/eco1``, it stopped make, and on
``build/compact`` it let make go on.

``make -n`` of ``final``, ``eco1``, ``flight``, ``flight_a1``, ``equivalence``, ``equivalence-eco1``,
``equivalence-flight``, ``equivalence-flight_a1``, ``place``, ``synth`` and ``signoff`` was saved before
and after the change. Before the change, every one of them already planned a full rebuild from
synthesis, because the checked-out sources are newer than ``build/``. After it, the plans are the same
line for line, except for the added digest checks, ``ECO_STAGE_RULES=1`` on the ECO rules' second make,
and the ``check-digests`` step of ``signoff``.

Not run
-------

No level was rebuilt. The digest check inside the level rules was therefore seen only in ``make -n``
plans and in the scratch makefile, not at the end of a real ``make final``, ``eco1``, ``flight`` or
``flight_a1``. Whether a rebuild from a clean clone reproduces the digests, thread counts included, will
be shown by the next ``make signoff``.

Release 1.3: the compact derivative joins
-----------------------------------------

The compact derivative became a released level at release 1.3. Its digest,
``eco/hortensia_ibt_compact.digest``, was written by ``scripts/layout_digest.py`` from the DEF of release
1.2's clean clone. A fresh ``make compact`` in a new checkout matched it (362,932 components, 36,482
nets, 2 special nets), and a scratch copy of that DEF with one cell moved by one site failed the check
(``COMPONENTS: 1 of 256 buckets differ``). The derivative's own final rule now checks its DEF before
copying it out, ``make check-digests`` compares five digests, and ``build/compact`` joined
``RELEASED_DIRS``, so that only the compact derivative's own rules may write there; the low-power
derivative's rules call ``refuse_released`` on ``build/low_power`` and ``build/low_power_nogate``. The
release 1.3 run from a clean clone (``runs/release_1.3.rst``) gives the five comparisons.

The low-power derivative joins
------------------------------

The low-power derivative was released with release 1.3 (commit 7525c37), so it joins the layout digests
and the guarded folders from then on. Its digest, ``eco/hortensia_ibt_low_power.digest``, was written by
``scripts/layout_digest.py`` from the DEF of release 1.3's clean clone (MD5
``30df3f87c3adc9cc22397207d2273967``, checked before the digest was written). It holds 520,245
components, 37,313 nets and 2 special nets, and ``NETS`` hashes to ``e28d6a8cf32bfb6d``. The
derivative's final rule in ``tools/low_power.mk`` now checks the DEF in ``build/low_power`` before copying
it out, as the compact derivative's rule does, and ``make check-digests`` compares six digests. With each
level's folder pointed at the clean clone's, all six matched::

    layout digest: the engineering model matches eco/hortensia_ibt.digest (528934 components, 36750 nets, 2 special nets)
    layout digest: ECO 1 matches eco/hortensia_ibt_eco1.digest (528330 components, 37143 nets, 2 special nets)
    layout digest: the flight database matches eco/hortensia_ibt_flight.digest (527529 components, 37265 nets, 2 special nets)
    layout digest: metal revision A1 matches eco/hortensia_ibt_flight_a1.digest (527529 components, 37276 nets, 2 special nets)
    layout digest: the compact derivative matches eco/hortensia_ibt_compact.digest (362932 components, 36482 nets, 2 special nets)
    layout digest: the low-power derivative matches eco/hortensia_ibt_low_power.digest (520245 components, 37313 nets, 2 special nets)

The repository's ``build/low_power/final.def`` is the same file byte for byte, so its match says again
that the build is the released one, not that a rebuild reproduces it.

A scratch copy of that DEF outside the checkout had the cell ``u_regs.config_core_ack$_DFFE_PP0P_``
moved one site east (x 846720 to 847200). The check that the derivative's rule expands, run on it from a
scratch rule that would copy the DEF after it, stopped before the copy::

      COMPONENTS: 520245 statements in the digest, 520245 in the database
        bucket 117: 2132 records in the digest, 2132 in the database, holds FILLER_0_1125, FILLER_0_1733, FILLER_0_2550 and others
    layout digest: the low-power derivative does not match eco/hortensia_ibt_low_power.digest (COMPONENTS: 1 of 256 buckets differ)

``make check-digests LOW_POWER_DIR=<scratch folder>`` failed on the same bucket, and with
``LAYOUT_DIGEST_CHECK=0`` the scratch rule printed that the derivative is not checked.

``build/low_power`` and ``build/low_power_nogate`` are now in ``RELEASED_DIRS``, and both stand in
``RELEASED_LAYOUTS`` with ``flow/low_power.mk``, the only settings that may run the flow there. The
derivative's rules pass each folder as their own to ``refuse_released``, each only its own, so
``LOW_POWER_DIR=build/low_power_nogate`` stops make, as do ``make -n place BUILD_DIR=build/low_power``
(the released settings) and ``COMPACT_DIR=build/low_power/x``. The plans of ``make -n`` for
``low-power``, ``low-power-nogate``, ``low-power-ci``, ``equivalence-low-power`` and ``signoff-low-power``
are the same line for line as before, except for the added digest check. The build without the access
gating has no digest, because it serves the power table only. As before, the check inside the rule was
not seen at the end of a real ``make low-power``, which was not rebuilt.

Flight revision B joins
-----------------------

Flight revision B was released with release 1.4 (commit ed9111f), so it joins the layout digests and the
guarded folders. Its digest, ``eco/hortensia_ibt_flight_b.digest``, was written by
``scripts/layout_digest.py`` from the DEF of release 1.4's clean clone (MD5
``05f8b97471b4dae2ba291c0e6d850526``, the DEF that release 1.4's records judged and the same file as the
repository's ``build/flight_b/final.def``). It holds 522,860 components, 37,676 nets and 2 special nets.
Revision B's final rule in ``tools/flight_b.mk`` now checks the DEF in ``build/flight_b`` before copying it
out, and ``make check-digests`` compares seven digests. With each level's folder pointed at release 1.4's
clean clone, all seven matched::

    layout digest: the low-power derivative matches eco/hortensia_ibt_low_power.digest (520245 components, 37313 nets, 2 special nets)
    layout digest: flight revision B matches eco/hortensia_ibt_flight_b.digest (522860 components, 37676 nets, 2 special nets)

A scratch copy of that DEF outside the checkout had the cell ``ANTENNA_1`` moved one site east (x 150720
to 151200). The check stopped on it with exit status 1::

      COMPONENTS: 522860 statements in the digest, 522860 in the database
        bucket 146: 1934 records in the digest, 1934 in the database, holds ANTENNA_1, FILLER_0_2652, FILLER_0_2940 and others
    layout digest: flight revision B does not match eco/hortensia_ibt_flight_b.digest (COMPONENTS: 1 of 256 buckets differ)

``build/flight_b`` is now in ``RELEASED_DIRS`` and stands in ``RELEASED_LAYOUTS`` with
``flow/flight_b.mk``, the only settings that may run the flow there. ``make -n place
BUILD_DIR=build/flight_b`` (the engineering model's settings) and ``LOW_POWER_DIR=build/flight_b/x`` stop
make, while the plans of ``flight-b-ci``, ``equivalence-flight_b``, ``flight-b-test-power`` and
``signoff-flight-b`` still expand. The check inside revision B's rule was not seen at the end of a real
``make flight-b``, which was not rebuilt.

The single-port derivative's flow changed scripts that released levels run (``tools/synth.tcl``,
``flow/pins.tcl``, ``eco/spares.tcl``, ``tools/flow.mk``), each behind a setting whose default is the
released behaviour. To see that, revision B was rebuilt from synthesis to GDS by ``make flight-b
FLIGHT_B_DIR=build/fb_check`` with the scripts of commit 2a0c876 (unchanged since), in a scratch folder outside the guarded list, in 4
minutes. Its DEF has the released MD5, ``05f8b97471b4dae2ba291c0e6d850526``, and matches the digest::

    layout digest: flight revision B (rebuilt in a scratch folder) matches eco/hortensia_ibt_flight_b.digest (522860 components, 37676 nets, 2 special nets)

The engineering model (``make final BUILD_DIR=build/base_check``), the compact derivative (``make compact
COMPACT_DIR=build/compact_check``) and the low-power derivative (``make low-power
LOW_POWER_DIR=build/lp_check``) were rebuilt the same way, in 157, 184 and 204 s, and each matched its
digest; the low-power DEF has its released MD5 ``30df3f87...``::

    layout digest: base rebuilt in a scratch folder matches eco/hortensia_ibt.digest (528934 components, 36750 nets, 2 special nets)
    layout digest: compact rebuilt in a scratch folder matches eco/hortensia_ibt_compact.digest (362932 components, 36482 nets, 2 special nets)
    layout digest: low_power rebuilt in a scratch folder matches eco/hortensia_ibt_low_power.digest (520245 components, 37313 nets, 2 special nets)

ECO 1, the flight database and A1, which are stages on the engineering model's routed database, were not
rebuilt before the release run.

New layouts with the held thresholds
------------------------------------

The compact and low-power derivatives and revision B were laid out again with the held thresholds and the
delay cells behind ``scan_en`` and the raw resets (``runs/latency_and_test_timing.rst``). Their digests
were written from the layouts built in the checkout (``scripts/layout_digest.py write``, commit 86324db),
and the clean clone of commit 0066564, built with ``LAYOUT_DIGEST_CHECK=0``, matched all seven digests in
``make check-digests``::

    layout digest: the compact derivative matches eco/hortensia_ibt_compact.digest (361160 components, 37380 nets, 2 special nets)
    layout digest: the low-power derivative matches eco/hortensia_ibt_low_power.digest (518948 components, 37756 nets, 2 special nets)
    layout digest: flight revision B matches eco/hortensia_ibt_flight_b.digest (521817 components, 37884 nets, 2 special nets)

The single-port derivative still has no digest: the script stops on its DEF's ``GROUPS`` section, which
holds the region groups of its lanes.
