Clock tree: insertion delay over the limit
==========================================

The first clock trees of the full design had 2.5 to 2.9 ns of insertion delay on ``clk`` at the slow
corner, over the 2.7 ns limit, with 17 to 39 buffers between the ``clk`` pin and a register.

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Depth
     - Latency (ns)
     - Skew (ns)
     - Slew at registers (ps)
   * - Leaves of 8, 151 um between buffers (the tool's least), 0.4 ns skew bound
     - 32 to 39
     - 2.64 to 2.97
     - 0.34
     - 86
   * - Buffers 300 um apart, 0.2 ns slew aim, buffers up to sg13g2_buf_16
     - 17 to 21
     - 2.54 to 2.93
     - 0.40
     - 183
   * - Buffers 600 um apart, sg13g2_buf_16 at the root
     - 10 to 13
     - 1.81 to 2.23
     - 0.43
     - 188

Figures are the tree builder's own, at the slow corner, before routing.

Cause
-----

The trunk runs from the foot of the spine to the far corners of a 2.3 by 1.7 mm die, about 2.8 mm of wire.
With buffers every 150 to 300 um and a small root buffer (``sg13g2_buf_2`` drove the first 0.19 ns), the
path to bank S0 passed 15 trunk buffers of 0.11 to 0.24 ns each before its leaf.

Fix
---

The trunk buffers now stand up to 600 um apart and the root is an ``sg13g2_buf_16``. On the routed layout,
timed on the flow's extraction, the latest register clock arrives 2.18 ns after the ``clk`` pin at the slow
corner. Setup holds with 0.99 ns to spare at the slow corner, and hold with 0.17 ns (slow) and 0.04 ns
(fast). The router reported no violation, and global routing left 110 tracks of overflow.

The tree sets the bank clock pins 0.37 to 0.50 ns ahead of their capture flip-flops, which stand behind
the lane clock gates (for example 1.69 ns at ``u_lane_s0.u_bank.u_sram/A_CLK`` against 2.06 ns at
``u_lane_s0.pixel_pair``). That is more than the 0.2 ns that the plan asks for but within the 0.6 ns skew
limit, and the bank read still meets setup with about 1.1 ns to spare.

Not checked
-----------

Skew and latency were read from the flow's own reports, not from the sign-off command, which extracts the
layout again with maximum and minimum RC. Register skew counts clock gates out, as the plan does, so
``report_clock_skew`` reads more (1.58 ns), since it takes the gates' own clock pins as sinks.
