Placement: lanes outside their channels
=======================================

The first placements of the full design put a placement blockage with a 60% density limit over each
half-channel, so that the lanes, their hold delay cells and the later ECO cells would find room. Placed
timing at the slow corner missed by 0.86 ns, then by 2.11 ns after the event and report pins were moved
beside the bank block.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cells in channel B, short column
   * - 60% blockage, pins anywhere on their edges
     - -0.862
     - -9.15
     - -0.714
     - not counted
   * - 60% blockage, pins beside the bank block
     - -2.107
     - -22.50
     - -0.704
     - 0
   * - No blockage
     - +0.566
     - 0.00
     - -0.690
     - 1,490 (49.6% of the channel's area)

Failing paths
-------------

Every failing path ran through an update lane: from the pixel pair to the wrap flags and the write-back
data (16-bit increment, about 20 gates) and into the image scan's pair compare. The worst ones::

  u_lane_s2.write_data[14]$_DFF_PP0_/D   7.50    9.61   -2.11 (VIOLATED)
  u_lane_s2.wrapped[0]$_DFF_PP0_/D       7.73    9.59   -1.86 (VIOLATED)
  u_lane_s0.wrapped[0]$_DFF_PP0_/D       7.72    8.91   -1.19 (VIOLATED)
  u_scan.pair_value[41]$_DFF_PP0_/D      7.67    8.35   -0.68 (VIOLATED)

In the first run the path from ``u_lane_s3.pixel_pair[2]`` to ``u_lane_s3.wrapped[1]`` started at x = 333 um
beside bank S3, went to an inverter at (665, 249) below the bank, back to (318, 518) and ended in the spine
at x = 1061 um. The flip-flop output carried 0.244 pF and the inverter 0.292 pF, over 1.2 ns of wire on a
path whose logic needs about 6 ns.

Diagnosis
---------

A count of the placed cells by location showed no cell at all in any channel, although the rows there are
whole. The placer took the partial blockage as a full one, so every lane stood beside or below its bank and
reached its pins across the bank's keep-out.

Fix
---

The channel blockages were removed. The placement density of 0.55 alone keeps the channels below 60%
(47% to 50% in the four half-channels), and the check of the floorplan targets now measures the density of
each half-channel and fails above 60%. With the lanes in their channels the worst setup path is the image
scan's 16-bit pixel compare (``u_scan.data_word[8]`` to ``u_scan.pair_flag[3]``, 21 gates), at +0.566 ns.

Not checked
-----------

Slack here rests on placement estimates and ideal clocks. Hold is repaired only after the clock tree, and
the SRAM input hold of about 1 ns at the slow corner is still open at this stage. The bank models are the
kit's Liberty views, not measured silicon.
