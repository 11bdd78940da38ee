Global routing: the corridor beside the mask macro
==================================================

The first global route of the full design, after the clock tree and its repair, overflowed by 770 tracks
on 417 gcell edges. Usage over the whole die was only 15%, so the overflow was local.

.. list-table::
   :header-rows: 1

   * - Mask unit gap
     - Overflow (tracks)
     - Edges over capacity
     - Tightest area
     - Setup WNS after repair (ns)
   * - 60 um
     - 770
     - 417
     - (1526, 1325) to (1555, 1354) um, 107%
     - +0.852
   * - 100 um
     - 108
     - 95
     - (1238, 562) to (1267, 590) um, 94%
     - +0.80

Cause
-----

The congestion report placed nearly every overflowing edge between x = 1400 and 1600 um and y = 1250 and
1450 um, in the gap between the back of bank L0 and the east end of the mask macro. The nets there were the
configuration hold register (``u_regs.config_hold``), clock branches and buffered lane controls, all
running between the north band and the spine. With 60 um between the top of the bank column and the mask
macro's pin edge, that corner had too few Metal3 and Metal5 tracks for them, since the mask macro blocks
Metal1 to Metal4 and its Metal5 straps take part of Metal5.

Fix
---

The gap under the mask macro, which also holds the mask unit, was raised to 100 um. The bank block is
centred in the core, so the north and south bands each gave up 20 um. The overflow fell to 108 tracks,
spread over the spine at bank 2's height, and placement timing and channel densities stayed within their
targets (placed setup WNS -0.005 ns at the slow corner, channels at 47% to 49%).

Not checked
-----------

The remaining 108 tracks are left to the detailed router. The clock tree has 2.54 to 2.93 ns of latency
on clk, over the 2.7 ns insertion limit, and the bank clock pins are not yet scheduled ahead of their
capture flip-flops.
