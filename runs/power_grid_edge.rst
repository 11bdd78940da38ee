Power grid edge
===============

On the layout of commit e97ae4f the TopMetal1 straps, which are the block's supply pins, stood at a fixed
pitch of 75.6 um (37.8 um from a VDD strap to the next VSS one) and an offset of 13.6 um from the west
core edge. The first strap centre lay at x = 23.68 um, 13.6 um inside the core, and the last at
2,329.48 um, 29.7 um short of the east core edge at 2,359.2 um. The rows between were fed through Metal1
alone, on the east side over twice the width of the west.

Fix
---

``flow/pdn.tcl`` now reads the core width from the database and spreads the straps over it. It keeps
the nominal spacing of 37.8 um to choose the number of gaps (rounded to an odd number, so that the
pattern starts with VDD and ends with VSS), then fits the pitch so that the first and last strap centres
stand 10 um inside the west and east core edges. The run prints what it chose::

    TopMetal1 straps: 62 straps, pitch 76.36 um, offset 10.07 um on a core of 2349.12 um

Result
------

Strap centres read from the DEF; drop from sign-off's ``ir`` check.

.. list-table::
   :header-rows: 1

   * - Layout
     - Straps
     - First centre (um)
     - Last centre (um)
     - Inside west and east edge (um)
     - Static drop
   * - Commit e97ae4f
     - 62, pitch 75.6 um
     - 23.68
     - 2,329.48
     - 13.6 and 29.7
     - 0.07%
   * - Commit 4b48987
     - 62, pitch 76.36 um
     - 20.15
     - 2,349.13
     - 10.07 and 10.07
     - 0.061% (0.73 mV)

The picture of the rebuilt layout in the README shows the straps at both core edges. The drop was small
before and stays small: sign-off feeds the grid over every strap with ideal supplies, so it shows little
of where the straps end. The supply pin shapes changed with the straps, before the outline and pins were
frozen for the ECOs.
