Hortensia-IBT specification
===========================

Hortensia-IBT is the burst trigger of the hard X-ray camera. Each detector event is back-projected through
the coded mask into a sky image of its energy band, once for a 64 ms image and once for a 512 ms image. At
each interval boundary the block scans the images for pixels that stand k standard deviations above the
expected level, reports the peak, and runs a trimmed-mean rate trigger on the interval's event count.

The block is one flat level, ``hortensia_ibt``, in IHP SG13G2 at 120 MHz, with eight two-port 512x32
SRAM banks and one single-port 64x64 mask SRAM. It is delivered as two databases: the engineering model,
built from the RTL, and the flight database, which carries two functional ECOs on top of it and a first
metal revision, A1 (see Design levels). The ports, report word and register map are in the interface document. This page covers the
function, the pipeline, the arithmetic, clocks and resets, test, the floorplan and the budgets.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - ``ibt_event_queue``
     - Input register and a 32-entry queue of ``{column, row, energy}``
   * - ``ibt_band_split``
     - Energy window and band decision at the queue's output
   * - ``ibt_sweep_ctrl``
     - Takes events, runs the 256-step sweeps, the boundary scans and the bank clear after reset
   * - ``ibt_mask_unit``, ``ibt_mask_ram``
     - Fetches and rotates mask rows, broadcasts 8 mask bits a cycle, carries out mask accesses
   * - ``ibt_update_lane`` (8), ``ibt_bank_ram`` (8)
     - Read capture at the bank pins, two 16-bit increments, write-back, clear
   * - ``ibt_threshold``
     - Event counts and the four thresholds T
   * - ``ibt_image_scan``
     - Compares 16 pixels a cycle with T, counts flagged pixels, finds the peaks
   * - ``ibt_rate_trigger`` (4)
     - Window of the last ``WINDOW`` bin counts, trimmed sum, scale, compare
   * - ``ibt_report``
     - Report queue and output register
   * - ``ibt_ring_node``, ``ibt_regs``
     - Ring frames, registers, and the transfers between the clock domains
   * - ``ibt_clock_gate``, ``ibt_sync``, ``ibt_reset_sync``
     - Clock gate with test enable, two-stage synchronizer, reset synchronizer

Image organization
------------------

Each band has a 64 x 32 pixel image for each interval. A pixel holds a 16-bit count. Bank k (0 to 3) of an
interval holds the pixel pair ``x = 8g + 2k`` (bits 15:0) and ``x = 8g + 2k + 1`` (bits 31:16) at word
address ``256*band + 8*y + g``, for group g 0 to 7 and sky row y 0 to 31. The short banks are S0 to S3 and
the long banks L0 to L3. Port A of each bank reads and port B writes.

The mask SRAM holds band 0's decoding pattern in words 0 to 31 and band 1's in words 32 to 63. Bit x of word
``32*band + j`` is the mask element at column x of mask row j. A one is an open element.

Sweep
-----

For an event of band b at column c and row r, the sweep runs 256 steps, one a cycle. Step s covers sky row
``y = s / 8`` and group ``g = s % 8``. The mask unit fetches word ``32*b + (y + r) mod 32`` and rotates it so
that bit x of the result is bit ``(x + c) mod 64`` of the word. In step s it sends bits ``8g`` to ``8g + 7``.
Bits ``2k`` and ``2k + 1`` go to lane k of both intervals, and each lane adds them to its low and high
pixel. So after the sweep every pixel (x, y) of both images of band b has grown by
``mask[32*b + (y + r) mod 32][(x + c) mod 64]``.

Step s reads word ``256*b + s`` on port A of all eight banks. The data is captured in the next cycle, the
two sums are registered in the cycle after, and port B writes them back three cycles after the read. A
word is read again at the earliest 256 cycles later, so no read can miss a pending write-back.

The sequencer takes the next event from the queue before the last step of a sweep and prefetches its first
mask row, so the next sweep starts in the cycle after the last step. A sweep that starts from idle waits
three cycles for its first row, and a boundary that arrives in those cycles is scanned first. On the two-port
levels an event transferred in cycle t to an idle block with an empty queue is swept from cycle t + 7, and a
tick registered in cycle t + 6 or earlier is scanned before it. Between boundaries the block takes one
event every 256 cycles. The event counts of band b, one for each interval, increase by one when the sweep
starts.

An increment of a pixel that holds 65,535 is an increment at full scale. The lane flags it to the image
scan, and the ``full_scale`` bit of that image's next report is set. What happens to the pixel depends on
the level: the engineering model wraps it to 0, and the first ECO and the flight database hold it at
65,535 (see Design levels). An increment from 65,534 to 65,535 is not at full scale and sets no flag.

Imaging enable
--------------

While the core's copy of ``CONTROL.IMAGING`` is set, the sequencer takes events, drops those outside the
energy window (``DISCARDED``) and sweeps the others. While it is clear, the sequencer takes events and drops
them all (``IDLE_DROPPED``), so the readout is never stalled by a paused trigger. An event that was taken
for a sweep before the enable cleared is always swept, so imaging stops after the sweep in flight or, if
the next event was already taken, after that event's sweep.

Boundary scan
-------------

A tick is registered at the port. The boundary is then pending until the sweep in flight and its
write-back have ended and the clear after reset is done. The scan then starts. On the two-port levels a
pending boundary's first scan command comes four cycles after the last command of the sweep, scan or clear
before it (five on the low-power derivative). In the first scan cycle the scan takes the four held
thresholds (see Threshold), the event counts of the ending intervals are latched for the reports and
cleared, and the rate triggers of the ending intervals close their bins.

The scan reads word a (0 to 511) of every short bank in scan cycle a, and at a long boundary of every long
bank too, so that eight or sixteen pixels a cycle reach the compare stage. Each word read is written back
as zero three cycles later through port B. No sweep runs during the 512 cycles of a scan. Words 0 to 255 are
band 0 and 256 to 511 band 1, so band 0's results are known after the first half and band 1's at the end.

For each image the scan counts the pixels with ``pixel > T`` and keeps the largest pixel and its index
``64*y + x``, the lowest index winning a tie. The peak is reported also when the threshold overflows. The comparison is done at full width (see Threshold). One
report for each ending image goes to the report unit when its band's half of the scan has ended.

Threshold
---------

For band b and an interval with event count N, the threshold is

    T = p N + k sqrt(N p (1 - p)),

with ``p = P / 65536`` from ``OPEN_FRACTION`` and ``k = K / 16`` from ``SIGMA``. It is computed exactly
as follows, with all quantities unsigned integers:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - M
     - N * P
     - 34 bits
   * - V
     - M * (65536 - P)
     - 51 bits
   * - S
     - floor(sqrt(V))
     - 26 bits
   * - T16
     - M + floor(K * S / 16)
     - 35 bits, never truncated

T16 is T in units of 2^-16. A pixel is flagged when ``pixel * 65536 > T16``, which equals
``pixel > floor(T16 / 65536)``. When ``floor(T16 / 65536) >= 65535`` no 16-bit pixel can pass, so no pixel
is flagged and the report sets ``overflow``. The results are valid while T stays below 65,535. With
p = 0.5 and k = 5 that holds up to about N = 129,200 events in one band and interval, or about 252,000
events/s in the long interval.

The threshold unit restarts the computation of all four thresholds whenever a count changes, whenever a
configuration transfer lands (any transfer, whatever it changes) and at the start of each scan. It computes
them side by side with a square root of one bit a cycle. After a change in cycle c the computation runs in
cycles c + 1 to c + 44, and at the end of cycle c + 44, unless a change in cycles c + 1 to c + 43 has
restarted it, the integer parts of the four results (``floor(T16 / 65536)``, 19 bits each) replace the held
thresholds. A scan takes the held thresholds in its first cycle and never waits for a computation. The
counts change only when a sweep starts, at least 256 cycles before any scan, so a scan always compares with
the counts of its interval. Revision B and the single-port derivative also restart the computation when a
memory test starts and clears the counts, and a scan during the test compares nothing.

Transfers land at least six ring cycles apart, and no scan or sweep starts within 44 cycles before a later
scan. A configuration transfer that lands in cycle t therefore sets the thresholds of every scan whose first
cycle is t + 45 or later. A scan whose first cycle comes earlier compares with the ``OPEN_FRACTION`` and
``SIGMA`` in effect before the transfer, while the rest of the new set applies to it from cycle t.

Rate triggers
-------------

Trigger i watches band ``i % 2`` in the short (i = 0, 1) or long (i = 2, 3) interval. Its bin is one
interval, and the bin count is that interval's event count N (18 bits, saturating). A bin is complete when
the core's imaging enable was set in every cycle from the start of the bin to its end. Bins end and start
when the scan of their boundary starts. The first bin after a core reset starts at the reset, and is
incomplete because the core's enable is clear until the first configuration transfer. The trigger's own
enable is taken at the bin end.

When a bin ends while the trigger is enabled and the bin is complete:

1. If the trigger is armed, the bin is compared. It exceeds the limit when ``count > (sum * SCALE) >> 12``,
   where sum is the total of the window's sorted entries without the lowest 2 and the highest 4. In the
   engineering model the trigger fires on every compared bin that exceeds the limit. In the flight
   database it fires only when the compared bin before it exceeded the limit too (see Design levels).
2. The count is inserted into the window. When the window already holds ``WINDOW`` entries, the oldest is
   dropped.

The trigger is armed once it has inserted ``WINDOW`` complete bins since it was enabled. An incomplete bin is
neither compared nor inserted. Clearing the trigger's enable empties its window. The result goes into the
``fired`` bit of the report of that band and interval at the same boundary.

This is the trimmed-mean detector of the reference document on TM-CFAR processors (sections 2 and 3),
applied to a time series of bins in place of range cells. The window is kept in arrival order, so the
oldest entry is simply shifted out. After each insertion one pass over the entries finds the two lowest
and four highest and sums the rest, which gives the same sum as a sorted window. The result is ready 18
cycles after the bin end, long before the report needs it.

Counter range
-------------

Pixels are 16-bit counters. At p = 0.5 a long image passes 65,535 in an average pixel above about 256,000
events/s in one band, and a single bright source can reach full scale in its own pixel at lower rates. The
report's ``full_scale`` bit marks every image in which an increment at full scale happened. In the
engineering model such a pixel has wrapped and is not detected. In the flight database it stays at 65,535,
so it is still flagged and still the peak, but its count is low by the increments that were lost. The
overflow bit marks thresholds above the 16-bit range.

Throughput and latency
----------------------

Between boundaries the block sweeps one event every 256 cycles, 120,000,000 / 256 = 468,750 events/s. With
the event queue full, each 64 ms boundary holds the sweeps for 519 cycles on the engineering model, the
flight levels, the compact derivative and revision B, and for 520 on the low-power and single-port
derivatives. The scan's first command waits for the last sweep step's write-back, and the next sweep needs
its first mask row after the scan. An interval of 7,680,000 cycles therefore has room for
(7,680,000 - 519) / 256 = 29,997 events, about 468,703 events/s sustained.

From the cycle in which the tick is registered, with no sweep in flight: one cycle to start the scan, 512
cycles of reads, two of read latency, at most four of compare and peak, and at most three to format, queue
and register the report. The last short-interval report is therefore offered at most 522 cycles after the
tick, which leaves 18 cycles of margin under the requirement's 540. The scan never waits for the thresholds
(see Threshold), so each level's bound holds whenever a configuration transfer lands, except on the four
frozen levels (see Design levels).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode ``func``
     - Shift mode ``shift``
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
   * - ``ring_clk``
     - 80 ns (12.5 MHz), asynchronous to ``clk``
     - 40 ns, on its own chain

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes, with 5% derates early and late.
There are no generated clocks.

Sign-off times each mode on its own. Functional mode holds ``scan_en`` and ``test_mode`` low by case
analysis. Shift mode holds ``test_mode`` high and leaves ``scan_en`` free, so it times the shift paths, the
capture paths at 40 ns, and ``scan_en`` itself into every scan enable, clock-gate test enable and the gates
ahead of the SRAM enables. The tester changes ``scan_en`` against both clock pins, so shift mode gives it a
10 ns setup budget and a 0 ns hold change on ``clk`` and ``ring_clk``. In shift mode ``test_mode`` passes
``rst_n`` and ``ring_rst_n`` straight to the register resets, and the tester drives them against the clock
pins too, so they get the same budget and hold change there and are checked for recovery and removal.
Functional mode bounds them at 8 ns, as inputs that change at any time, with no hold check.

The layout flow has one set of constraints for both modes, because it builds one layout: it times setup as
functional mode does, with ``scan_en`` and ``test_mode`` left free so that the shift paths along the chains
are timed and repaired too, and it adds the two hold views of shift mode that are stricter than the
functional ones. These are ``scan_in`` timed from the clock pins, and the ring outputs timed from the mean
ring register clock. The flow has no multicycle path. The compact, low-power and single-port derivatives and
revision B (``SCAN_ENABLE_TIMING=pins``) also time ``scan_en`` and the raw resets as shift mode does, with
``scan_en`` bounded at 40 ns, and put three delay cells between each of the three ports and its loads.
Timed from the pins, the engineering model's layout misses hold from ``scan_en`` by up to 0.89 ns at the
slow corner and 0.47 ns at the fast one, and removal from the raw resets by 0.61 and 0.28 ns, and the three
cells add about 1.7 and 0.8 ns. Sign-off's shift mode judges the result on each level. The frozen levels'
flow instead cuts ``scan_en`` from ``clk`` to ``ring_clk`` registers, a path that shift mode
times at 40 ns, and takes hold from ``scan_en`` from the mean register clock. Their layouts miss the shift
mode's hold on ``scan_en`` and removal on the raw resets (see Design levels).

Core clock ceiling. The released design cannot run much faster than 120 MHz, so it has no faster speed
grade. Two limits meet near 131 MHz. The bank read from the clock pin to ``A_DOUT`` takes 6.9 to 7.2 ns at
the slow corner with the derate. With 0.25 ns of uncertainty, about 0.35 ns of setup and the bank clock
pins 0.2 ns early, it needs a period of about 7.6 ns. No mapping, placement or sizing step shortens a
macro's clock-to-output delay, and the banks are read in every cycle, so no pipeline stage can take part of
it. More lead on the 17 SRAM clock pins is bounded by the 0.6 ns skew limit, which the released trees
already come close to, not by the insertion delay. The 18-bit event and bin counts hold a 512 ms interval
only up to about 131 MHz, where the interval has room for 262,143 sweeps of 256 cycles and eight boundary
holds of 519. Every path of A1 has at least +0.740 ns of setup slack at 8.333 ns (run record of metal
revision A1), so A1 as routed meets any period down to about 7.6 ns at the slow corner. A faster part
needs wider counts, a wider report field and a different bank read, which makes it a new design, not a
speed grade.

Resets
------

Each domain has an active-low reset, synchronized on assertion and on release by a two-stage synchronizer
in its own domain. The synchronized reset drives the registers, so every register, port and SRAM input
changes only at a clock edge. Only ``test_mode`` bypasses a synchronizer.

The core reset needs ``clk`` running. Its internal reset asserts at the second ``clk`` edge after ``rst_n``
falls. The ring domain must see the core in reset to withdraw its requests, which takes up to three
``ring_clk`` edges (240 ns) through a two-stage synchronizer. The minimum low time is therefore two
``clk`` cycles plus 240 ns, 31 cycles, which the interface document rounds up to 40 ``clk`` cycles. The
ring reset likewise needs two ``ring_clk`` edges to assert and the core needs three ``clk`` edges to see it,
so its minimum is three ring cycles, rounded up to four.

Either reset alone leaves the other domain working. A core reset keeps the ring registers, and the core
reloads its configuration from them by a transfer after release. A ring reset returns the ring registers to
their reset values, and the core adopts them by the transfer that follows. After a core reset the sequencer
writes zeros into all eight banks (512 cycles), because the SRAMs power up with random contents, and
``evt_ready`` stays low until the clear is done.

Transfers between the clocks
----------------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Configuration, ring to core
     - Qualified, four-phase request and acknowledge through two-stage synchronizers
   * - Mask access request and its data, ring to core
     - Qualified, as above
   * - Status, mask read data and done, core to ring
     - Qualified, as above
   * - ``rst_n``, ``ring_rst_n``
     - Reset synchronizer in each domain
   * - Reset state of each domain, seen by the other
     - Two-stage synchronizer

A qualified transfer works on levels. The sender loads its holding register, then raises the request. The
receiver acts on a rising synchronized request, copies the data and raises the acknowledge. The sender
drops the request when it sees the acknowledge, and the receiver drops the acknowledge when it sees the
request low. The data stays unchanged from the request's rise to the acknowledge's fall, so the receiver
samples it at least one synchronizer delay after it settled.

The receiver's copy of the previous request level resets to one, so a request that was high through the
receiver's reset does not count as a rise until it has been seen low. While a domain sees the other in
reset, it drops its requests to it and cancels what it received from it and has not finished. A reset of
either side can therefore withdraw a transfer but never create one.

Data buses of a qualified crossing are bounded by ``set_max_delay 8.0 -ignore_clock_latency`` with
``set_false_path -hold``. No other path crosses between ``clk`` and ``ring_clk``.

Test
----

Full scan runs in eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the ``ring_clk``
flip-flops and chains 0 to 6 the ``clk`` flip-flops, so no chain mixes clocks. The scan ports are declared
in the RTL with the outputs tied low, and the flow stitches the chains by location after global placement.
No chain ends on the first stage of a synchronizer.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``ibt_clock_gate``, with the test enable on ``scan_en``.
They gate the update lanes, the rate-trigger windows, the core's configuration registers, the queue entries
and the scan unit. A lane's clock runs during sweep steps and the three-cycle write-back after them, during
boundary scans and during the clear after reset, and its enable rises one cycle ahead. Every SRAM is
disabled while ``scan_en`` is high, and ``test_mode`` bypasses the reset synchronizers.

Design levels
-------------

The block is built at three levels from one RTL, and the flight level has one metal revision. A compact
derivative carries the flight function in a smaller outline, a low-power derivative carries it with
fewer bank accesses, flight revision B adds a test of the SRAM arrays, and a single-port derivative carries
revision B's function on single-port bank macros (see Floorplan). Each ECO
is a scripted change of the routed database of the level before, with its RTL change kept as a patch, as
the ECO page (Functional ECOs) describes. Everything not listed here is the same at every level.

.. list-table::
   :header-rows: 1
   :widths: 20 24 20 24 12

   * - Level
     - Design name
     - Increment at full scale
     - Rate trigger fires on
     - ``ID``
   * - Engineering model
     - ``hortensia_ibt``
     - Wraps the pixel to 0
     - Every compared bin over the limit
     - 0x49425401
   * - First ECO
     - ``hortensia_ibt_eco1``
     - Holds the pixel at 65,535
     - Every compared bin over the limit
     - 0x49425401
   * - Flight
     - ``hortensia_ibt_flight``
     - Holds the pixel at 65,535
     - The second of two consecutive compared bins over the limit
     - 0x49425401
   * - Flight, metal revision A1
     - ``hortensia_ibt_flight_a1``
     - Holds the pixel at 65,535
     - The second of two consecutive compared bins over the limit
     - 0x49425402
   * - Compact derivative
     - ``hortensia_ibt_compact``
     - Holds the pixel at 65,535
     - The second of two consecutive compared bins over the limit
     - 0x49425410
   * - Low-power derivative
     - ``hortensia_ibt_low_power``
     - Holds the pixel at 65,535 (a long pixel once per boundary)
     - The second of two consecutive compared bins over the limit
     - 0x49425420
   * - Flight revision B, with the memory test
     - ``hortensia_ibt_flight_b``
     - Holds the pixel at 65,535
     - The second of two consecutive compared bins over the limit
     - 0x49425403
   * - Single-port derivative, with the memory test
     - ``hortensia_ibt_single_port``
     - Holds the pixel at 65,535
     - The second of two consecutive compared bins over the limit
     - 0x49425430

Saturating pixels. At the first ECO and in the flight database, each of the two 16-bit increments in every
update lane stops at 65,535. A pixel at 65,535 whose mask bit is set keeps 65,535, and the other pixel of
the word is incremented as usual. The lost increment is flagged exactly as a wrap is in the engineering
model, so ``full_scale`` keeps its place in the report and now means that an increment was lost. The flag
of each image is collected from the lanes during the interval, taken by the image's scan when it starts,
and cleared there, so it never carries into the next interval.

Two consecutive bins. In the flight database each rate trigger keeps one more flip-flop, which holds
whether the last compared bin exceeded the limit. At the decision of a compared bin the trigger fires when
the bin exceeds the limit and the flip-flop is set, and the flip-flop then takes whether this bin exceeded.
The flip-flop is cleared at every bin end that is not compared (an incomplete bin, a disabled trigger or a
trigger that is not armed) and in every cycle in which the trigger is not armed. So two compared bins with
a skipped bin between them never count as consecutive, and a trigger that was disabled needs two new
compared bins over the limit after it is armed again. The window, the arming and the limit are those of the
engineering model. The flip-flop is clocked by the ungated ``clk``, since it must run at every bin end.

Note that the trigger's own enable is taken at the bin end, but the flip-flop also clears when the enable
falls within the 17 cycles between a bin end and the trigger's decision. In the flight database that bin
then does not fire, while the engineering model still decides it with the enable that it had at the bin
end.

Thresholds at a scan. The compact, low-power and single-port derivatives and revision B take the held
thresholds as the Threshold section describes. The engineering model, the first ECO, the flight database and
A1 keep the frozen threshold unit, which holds no complete set apart from the computation. There a scan
starts only when no computation runs and no transfer lands in that cycle, so a tick registered 0 to 44 cycles
after a transfer lands waits up to 45 cycles more, and its last short-interval report is offered up to 567
cycles after the tick by the budget (556 in the testbench's latency test). Their base layers are frozen, and
the flight database's spare clusters hold no flip-flop, so a change of wiring alone cannot add the 76
flip-flops of the held thresholds, and these levels keep the wait. For the same reason their layouts keep ``scan_en`` and the raw resets without delay, and
shift mode shows them missing hold from ``scan_en`` by up to 0.89 ns and removal from the raw resets by up
to 0.61 ns at the slow corner (engineering model).

Metal revision A1. Once the flight database is signed off, its base layers are taken as taped out, so a
later change to it may change only the wiring. A1 is the first such revision. It changes the value that
``ID`` reads and nothing else, so that software can tell the flight part from the engineering model. The
ports, reports, timing, resets and every other register of A1 are those of the flight database. From A1
on, the flight database that is handed over is ``hortensia_ibt_flight_a1``.

Floorplan
---------

The core is a landscape rectangle of about 1.4 to 1, sized so that cells and macros take 46% of it at the
floorplan, before scan, clock tree and repair. The first synthesis at ``WINDOW`` 32 gives 1,810,000 um2 of
cells and macros, of which 1,255,690 um2 are the nine macros, so the core is about 2,325 by 1,667 um. The
outline is frozen at RTL freeze, and the runs record gives the frozen figures.

The banks block Metal1 to Metal4 over their whole area, and all their pins lie on one long edge. They stand
in two columns of four, short banks S0 to S3 on the west and long banks L0 to L3 on the east, in R0 and MX
only. Banks 0 and 2 face down and banks 1 and 3 face up, so that channel A (between banks 0 and 1) and
channel B (between banks 2 and 3) each collect four pin edges. Banks 1 and 2 stand back to back with only
their keep-out between them. Each lane is placed along its bank's pin edge.

The channel width comes from its track count. A half-channel carries about 100 horizontal wires to the spine
(64 scan bits, 18 address bits, 4 mask bits and about 10 controls). Half go on Metal5 and half on Metal3,
where the lane rows use about half of the tracks, so the wires need about 100 Metal3 tracks (42 um). The
cells need more: two lanes (about 200 flip-flops and 600 gates), the tie cells of both banks' unused inputs
(about 250 a bank), their hold delay cells (about 90 a bank) and part of the scan compare come to about
28,000 um2. At 60% density over the bank's 685 um that is 68 um, or 18 rows (162 Metal3 tracks). A 5 um
keep-out at each pin edge makes the channel 78 um between pin edges.

A vertical spine 250 um wide runs between the columns. It holds the sweep sequencer, the threshold unit and
the image scan, and carries the clock trunk. The mask macro stands 100 um above the top of the bank columns
at the north end of the spine, R0 with its pins facing down, and the mask unit sits in that gap. The west
region holds the event queue and the band split beside the ``evt_*`` pins, the east region the report unit
beside the ``rpt_*`` and ``bnd_*`` pins, and the north band the ring node and registers beside the
``ring_*`` pins and the rate triggers. ``clk`` and ``rst_n`` enter on the south edge at the foot of the
spine, with the scan ports beside them.

Signals use Metal2 to Metal5. The power grid uses Metal5 and TopMetal1 only, the banks' Metal4 supply pins
are joined by Metal5 straps, and nothing is drawn on TopMetal2.

Compact derivative
~~~~~~~~~~~~~~~~~~

The derivative ``hortensia_ibt_compact`` is laid out from the synthesized flight RTL in at most 3,425,000
um2 of die, 85% of the released 4,030,000 um2. Its floorplan keeps every rule above. Only the outline and
the height of the bank group above the core's bottom edge change.

The bank group does not shrink. Two columns of 685.49 um banks and the 250 um spine are 1,620.98 um wide,
and the stack of four 219.77 um banks with two 78.04 um channels and the 5 um keep-out between banks 1 and 2
is 1,040.1 um high. The 100 um mask unit gap and the 64.36 um mask macro bring the group to 1,204.5 um.

The outline is found from the die-area ceiling, the cell grid (0.48 um sites, 3.78 um rows) and the same
die margins of 10.08 and 11.34 um. At 1.4:1, 409 rows (1,546.02 um) and 4,506 sites (2,162.88 um) give a die
of 2,183.04 x 1,568.70 um, or 3,424,535 um2. The synthesized flight netlist's 559,096 um2 of cells and the
macros' 1,255,690 um2 then fill 54.3% of the core at the floorplan, which is the derivative's own starting
utilization. The regions around the group lose 30% of their area: the west and east regions are 270.95 um
wide instead of 364.07 um, and the north and south bands share 341.5 um of height instead of 473.8 um.

The regions' cell areas come from the engineering model's placement. The north band (ring node, registers,
mask unit and most of the rate triggers) holds about 340,000 um2, the south band about 118,000 um2, the
west region 67,000 um2 and the east region 20,000 um2. With the group centred, the band above the mask
macro is only 167 um high, against 231 um in the released floorplan, and the horizontal wires between the
ring registers in the north-west and the triggers in the north-east crowd the mask unit gap at the mask
macro's west end. The group is therefore set 40 um below the centre, which the row grid makes 37.8 um. That makes the band
above the mask macro 204 um high and the south band 129 um, and the placement then gives the north band 36 to 40%,
the south band 34% and the east region, into which the rate triggers spill, 35%. A taller core at 1.3:1
was also tried and overflowed more. The runs record (compact derivative) gives the figures of each trial,
and the outline was frozen at the first global route without overflow.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Released
     - Compact, centred
     - Compact, 40 um south
   * - Die (um)
     - 2,369.28 x 1,701.00
     - 2,183.04 x 1,568.70
     - 2,183.04 x 1,568.70
   * - Core (um)
     - 2,349.12 x 1,678.32
     - 2,162.88 x 1,546.02
     - 2,162.88 x 1,546.02
   * - South band height (um)
     - 235.2
     - 167.1
     - 129.3
   * - Band above the mask macro (um)
     - 230.8
     - 166.5
     - 204.3
   * - Utilization at the floorplan
     - 46.0%
     - 54.3%
     - 54.3%

Low-power derivative
~~~~~~~~~~~~~~~~~~~~

The derivative ``hortensia_ibt_low_power`` carries the flight function in the flight part's outline (die
2,369.28 x 1,701.00 um) with every pin at its released place, and it accesses the banks far less often, so
that the block fits the 45 mW that the next chip gives it. ``ID`` reads 0x49425420. Its RTL is the flight
RTL with two patches of its own, applied to a copy. The first builds the long images from the short ones,
and the second skips the short-bank steps that change nothing. The sweep sequencer, the lanes, the bank
wrapper and the image scan change. The ports, registers and report words behave as in the flight database.

Long images from short images. A long interval is the run of short intervals between two long boundaries,
so a long pixel is the sum of its short pixels. The sweeps therefore update the four short banks only, and
the long banks are accessed only at boundaries and in the clear after reset. At every boundary the scan
reads and clears each short word as before. In the same scan cycle the long lane of that pair
(``ibt_accumulate_lane``) reads its long word, adds the two short pixels to it with each sum held at
65,535, and writes the sum back. At a long boundary it sends the sum to the image scan as the long pixel
pair and writes zero in its place.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Command
     - Short lane (S0 to S3)
     - Long lane (L0 to L3)
   * - Sweep step
     - Read, add the two mask bits, write back. Skipped when both mask bits are zero.
     - None
   * - Scan at a short boundary
     - Read, pass the word to the scan and the long lane, write zero
     - Read, add the short word, write the sum
   * - Scan at a long boundary
     - As at a short boundary
     - Read, add the short word, pass the sum to the scan, write zero
   * - Clear after reset
     - Write zero
     - Write zero

A long pixel is held at 65,535 once per boundary instead of at every increment. That gives the same pixel,
the smaller of the true count and 65,535, as long as no short pixel passes 65,535 within one short
interval. An event adds at most one to each pixel, and even at the sustained 468,703 events/s a pixel gains
at most 29,997 in 64 ms. A short pixel could
pass 65,535 only in a short interval longer than about 140 ms. The derivative's images equal the flight
database's for short intervals up to that length, which is the derivative's condition on the boundary
spacing. If you drive ``bnd_tick`` further apart, a long pixel and its ``full_scale`` bit can differ from
the flight database's.

A sum above 65,535 is flagged as an increment at full scale is. A sum held in a short boundary's scan sets
the long image's flag for its next report, and a sum held in a long boundary's own scan goes into that
boundary's long result, because it belongs to the interval that is ending. Within the condition the long
``full_scale`` bit therefore follows the true count. It is set when a pixel's count in the long interval
passed 65,535, as in the flight database.

Skipped steps. A sweep step whose two mask bits for a lane are both zero leaves the word unchanged, so the
short lane neither reads nor writes it. Scan and clear commands are never skipped. With a mask half open
and its bits independent, a quarter of the steps are skipped. Only the short lanes take mask bits.

Bank enables. The Liberty charges nothing for a clock edge with a port's ``MEN``, ``WEN`` and ``REN`` all
low, but 0.323 pJ with only ``REN`` high and 0.539 pJ with only ``WEN`` high. The flight wrapper ties
``A_REN`` and ``B_WEN`` high, which costs an idle bank about 0.1 mW at 120 MHz and matters for banks that
idle almost all the time. The derivative's wrapper drives ``A_MEN`` and ``A_REN`` from the read select
and ``B_MEN`` and ``B_WEN`` from the write select, with ``A_WEN`` and ``B_REN`` low, and both selects are
low while ``scan_en`` is high. In every idle cycle, in shift mode too, all three enables of both ports of
every bank are low.

Pipeline. The mask bits of a step reach the lanes in the cycle after the sequencer's step, too late to
gate a read in the step's own cycle. Every lane, short and long, therefore registers each command in a
request stage and reads its bank in the request cycle. Sweep steps, scan reads, clears and the clear after
reset are delayed alike, so the two lanes of a pair stay in step. The table counts from the sequencer's
command in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Short lane
     - Long lane
     - Image scan
   * - t + 1
     - Request. Port A read, unless the step is skipped.
     - Request. Port A read.
     -
   * - t + 2
     - Read data captured at the pins
     - Read data captured at the pins
     -
   * - t + 3
     - Increment, or zero for a scan or clear
     - Sum of the long and the short pixels
     - Short word held for a cycle
   * - t + 4
     - Port B write
     - Port B write, sum to the scan
     - Both images compared

The flight lanes read in cycle t and write in t + 3, and the flight scan compares in t + 2. A lane's clock
runs from the command to its write, so it covers the steps and a four-cycle tail. The sequencer counts a
third tail cycle after the last step of a sweep, a scan or the clear, so a scan's first command comes at
the earliest five cycles after that step, one cycle later than released. The scan then starts only once
the lanes have reached their last write-back, no bank port is taken twice, and the full-scale flag of the
last step reaches the ending image before the scan takes it. The image scan aligns the word, the band and its
thresholds four cycles after the scan command, two more than released.

The request stage and the sum stage add two cycles to the report latency, so the budget in Throughput and
latency becomes at most 524 cycles. The testbench's latency test measured 522 cycles on the derivative's
RTL, against 520 on the flight RTL, under the limit of 540. The third tail cycle delays only a scan that
waits for a sweep's write-back, which the latency figure excludes.

Floorplan. The bank sites and orientations are those of the released floorplan. Only which bank stands in
which slot changes (macro placement setting ``BANK_PAIRING=1``), so that short bank k faces long bank k
across one channel half.

.. list-table::
   :header-rows: 1

   * - Slot
     - West column
     - East column
   * - Above channel A, R0
     - S0
     - S2
   * - Below channel A, MX
     - L0
     - L2
   * - Above channel B, R0
     - S1
     - S3
   * - Below channel B, MX
     - L1
     - L3

The channels keep the width derived above: 18 rows (68.04 um) and a 5 um keep-out at each pin edge, 78 um
between pin edges, which gives 162 horizontal tracks at the 0.42 um pitch on each of Metal3 and Metal5
over the rows. MX keeps the order of the pins along the edge, and bit j of a bank's ``A_DOUT`` lies about
10 um along the edge from bit j of its ``B_DIN``, with 17.7 um between bits. Bit j of the short word,
captured beside the short bank's ``A_DOUT``, can therefore cross the channel on the vertical layers to the
long lane's adder and write register beside the long bank's ``B_DIN``, with only a short horizontal jog in
its own bit slice. The 32 sum wires of a pair stay within their half-channel and take no horizontal track
along it. The horizontal tracks carry the same traffic to the spine as released. Each half-channel sends
64 scan bits (the short word and the long sum of its pair) with the address and control bits, and it
takes two mask bits instead of four, because only the short lane needs them. As in the released sizing,
these wires need about 100 of the 162 Metal3 tracks. The long lane holds 32 flip-flops more than a
released lane, for the sum sent to the scan, and two 16-bit adders in place of the incrementers.

Power at the workload (estimate). The bank energies are read from the Liberty of the two-port bank at the
typical corner (1.20 V, 25 C). Each rising edge of ``A_CLK`` or ``B_CLK`` is priced by the enables of its
port, the falling edge costs nothing, and both ports have the same table.

.. list-table::
   :header-rows: 1

   * - Enables high at the rising clock edge
     - Energy (pJ)
   * - ``MEN`` and ``REN`` (read)
     - 36.01
   * - ``MEN`` and ``WEN`` (write)
     - 42.32
   * - ``MEN``, ``WEN`` and ``REN``
     - 47.61
   * - ``REN`` alone
     - 0.323
   * - ``WEN`` alone
     - 0.539
   * - ``WEN`` and ``REN`` without ``MEN``
     - 1.218
   * - ``MEN`` alone, or none
     - 0

A toggle of an address or data pin costs at most about 0.12 pJ, and a bank leaks 0.32 uW, so both are left
out. A bank that is read and written in every cycle at 120 MHz takes (36.01 + 42.32) pJ x 120 MHz =
9.40 mW. In the testbench's workload run (event port saturated, a boundary every 16,384 cycles, a random
mask about half open) the banks are accessed in about 84% of the cycles, so a flight bank takes about
7.9 mW. Sign-off measured 80.95 mW for A1 at the typical corner on that workload, 63.60 mW of it in the
macros (run records of metal revision A1 and of the compact derivative).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Part (mW)
     - Flight A1
     - Long images alone
     - Both measures
   * - Short banks
     - about 31.5
     - about 31.5
     - about 24
   * - Long banks
     - about 31.5
     - about 1
     - about 1
   * - Mask macro
     - about 0.5
     - 0.5
     - 0.5
   * - Logic and clock tree
     - 17.35
     - 17.4 or less
     - 17.4 or less
   * - Total
     - 80.95 (measured)
     - about 50
     - about 42 to 43

Only A1's total and macro share are measured. Every other figure in the table is an estimate from the
Liberty and the workload's activity. The short banks lose a quarter of their sweep steps but none of
their scan and clear accesses, which leaves about 76% of the flight accesses. A long bank is read 512 times and written 512 times
at each boundary (40.1 nJ), which at the workload's 16,384 cycles between boundaries is 0.29 mW a bank.
At the real 64 ms spacing it would be about 0.6 uW. The mask macro reads one row (39.05 pJ in its own
typical Liberty) every eight cycles of a sweep, as released. The logic is the flight figure less the
macros. The derivative adds a request stage to every lane and a held short word to the scan, and stops the
long lanes' clocks between boundaries, so its logic is expected near or below the flight figure. With both
measures the block comes to about 42 to 43 mW against the 45 mW limit, and with the long images alone to
about 50 mW, so both measures are needed. The limit is checked by sign-off's power at the typical corner on
the testbench's workload.

Measured: sign-off's power on the layout signed off at release 1.3 gives 30.83 mW with both measures and
41.87 mW with the long images alone. Sign-off's engine prices a bank edge by the product of the enables' probabilities,
and the derivative drives ``MEN`` and ``REN`` (``WEN``) of a port from one select, so it prices the short
banks at about two thirds of their accesses; priced with the enables taken together, the totals are
40.37 mW and 47.80 mW. Both measures are therefore needed, as estimated, and the derivative stays under the
45 mW limit by either figure. The run record of the low-power derivative gives the table by group. The
layout with the held thresholds reads 30.83 mW and 40.36 mW with both measures.

Flight revision B
~~~~~~~~~~~~~~~~~

Revision B, ``hortensia_ibt_flight_b``, is a full-layer stepping of the flight part that adds a production
test of the nine SRAM arrays. Scan reaches the macro pins but not the arrays, and the macros' BIST inputs
stay tied inactive. Software starts the test over the register ring, and it runs at speed in functional
mode through the same ports and registers that the flight function uses. ``ID`` reads 0x49425403. The
outline, the bank arrangement (short banks west, long banks east), the pins, clocks, modes, budgets and
every other register and report are those of the flight database. The RTL is the flight RTL with B's
own patches, applied to a copy. The lanes, the sweep sequencer, the mask unit, the image scan, the
threshold unit's counts and the ring registers change, and the test sequencer ``ibt_memory_test`` is
new. For a new mask set, revision B is the flight database that is handed over. A1 stays as released for
the parts already made.

Access path. The test drives the banks through the lanes' own address, command, write-data and capture
registers, and the mask macro through the mask unit's. The tested paths are therefore those of the flight
function: the port A reads and port B writes of every bank, and the single port of the mask macro, with
their address decoders, arrays, sense amplifiers and write drivers. Port A's write circuits and port B's
read circuits of the banks are never used by the block and are not tested. Neither are the BIST inputs,
the byte masks (tied to all ones) nor the delay inputs.

Algorithm. The test runs March C- twice on the eight banks in parallel at word addresses 0 to 511, and on
the mask macro alongside at words 0 to 63. The first pass uses a checkerboard background, whose word ``a``
is 0x55555555 for even ``a`` and 0xAAAAAAAA for odd ``a`` (0x5555555555555555 and 0xAAAAAAAAAAAAAAAA in
the mask macro), so that neighbouring bits and the same bit of neighbouring words hold opposite values.
The second pass uses a solid background of zeros. In the table, 0 stands for the background word ``D(a)``
and 1 for its complement.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 16 16

   * - Element
     - Order
     - Operations on each word
     - Bank cycles a word
     - Cycles in a pass
   * - M0
     - Down
     - Write 0
     - 1
     - 512, then 3 idle
   * - M1
     - Up
     - Read 0, write 1
     - 4
     - 2,048
   * - M2
     - Up
     - Read 1, write 0
     - 4
     - 2,048
   * - M3
     - Down
     - Read 0, write 1
     - 4
     - 2,048
   * - M4
     - Down
     - Read 1, write 0
     - 4
     - 2,048
   * - M5
     - Up
     - Read 0
     - 1
     - 512

A lane command in cycle c reads its word on port A at the end of cycle c, captures the word at the end of
c + 1, compares it with the expected word at the end of c + 2, and writes port B at the end of c + 3. In
M1 to M4 each word therefore takes four cycles, so that every operation on a word ends before the next word
is read, as March C- requires. A word is never read before every earlier write to it has landed, across
element boundaries too. That is why three idle cycles follow M0, whose last write (word 0) lands at the end
of cycle 514 while M1 reads word 0 at the end of cycle 515. M4's last write lands one cycle before M5's first
read, and M5 writes nothing. Each port of a bank is used at most once a cycle: port A reads on every
command (the data of a write-only command in M0 is not compared), and port B writes three cycles later
except in M5.

The mask macro's word m is handled while the banks take words 8m to 8m + 7. With the bank command of the
first of these words in element order in cycle c, the mask macro is read at the end of cycle c + 1 (M1 to
M5), captured at the end of c + 2, compared at the end of c + 3, and written at the end of c + 3 (M1 to M4)
or at the end of c + 1 (M0). The single port is thus never used twice in a cycle, and every mask word is
read after its last write.

The first pass takes 9,219 cycles (commands in cycles 0 to 9,218 after the start), and the second pass
repeats the schedule in cycles 9,219 to 18,437. The last compare is collected at the end of cycle 18,440,
where the test ends. The test therefore takes 18,441 cycles from the clock edge that starts it to the edge
that ends it, or 153.7 us at 120 MHz, and ``MEMTEST_STATUS.CYCLES`` reports that count. It leaves every
word of the eight banks and the mask macro at zero on fault-free memories.

Faults. A read that returns a word other than the expected one sets the sticky fail flag of its macro.
March C- finds stuck-at bits, transition faults, address decoder faults (two addresses that reach one
word, or an address that reaches none) and coupling faults between words in either direction. The
checkerboard pass also finds bits that read wrongly only when a neighbouring bit holds the opposite value,
which a solid background never exercises. A write that disturbs a bit of the word below is found in the
down elements M3 and M4 at the latest, since they read each word right after writing the word above it. A
disturbance that sets a bit which the word below already holds in the up elements, such as a one written
into bit j setting bit j + 1 of the word below, is found by the down elements alone. Each fault sets the
fail flag of its own macro only.

Lane and mask unit. The test sequencer sends its commands over the sweep's address and enable wires,
through a multiplexer in the sweep sequencer: ``read_short`` and ``read_long`` are both high for a test
command, with the test's word address and the clear bit low. Four background bits go with each command to
every lane and to the mask unit: compare, write, checkerboard and value. A test command writes
``D(a)`` inverted when value XOR compare is one, and writes only when write is set. Every lane carries
these bits along its read pipeline beside the address, and its compare stands beside its capture register,
so the bank read path keeps one flip-flop and no logic between ``A_DOUT`` and its capture. The compare
register drives one fail wire back to the sequencer, which holds the nine sticky flags. The write-data
multiplexer adds one gate ahead of the ``B_DIN`` hold cells. A test command never flags an increment at
full scale. Outside test commands the compare's operands are held constant, so it does not toggle during
imaging, and the sequencer's clock is gated off outside a test.

Control. The test is requested by a ring write to ``MEMTEST_COMMAND``. The ring accepts it only with
``CONTROL.IMAGING`` clear, no mask access or test busy, no test running as the ring domain sees it, and the
core out of reset, and refuses it with the error bit otherwise. The request crosses to the core with the
mask access's qualified transfer. The core starts an accepted test in the first cycle in which its own copy
of ``CONTROL.IMAGING`` is clear and the sequencer is idle, that is, after the sweep in flight, the next
event's sweep and a pending boundary's scan. In the cycle that starts the test, the core clears the four
event counts and the four full-scale flags, as a core reset does, together with the nine fail flags and the
cycle count. The test erases the images, so the reports after a test cover only the events swept after it.
The core's test level, set from the start of the test until the status transfer that ends it has been
acknowledged, crosses to the ring domain through a two-stage synchronizer, and the ring refuses test and
mask commands while it is high. The ring therefore holds the result before it accepts another command,
also after a ring reset in mid-test. When the test ends, the core sends a status transfer with
the result, the fail flags and the cycle count. If the ring is in reset when the test ends, the transfer
waits and leaves once the ring is back.

Events and ticks during the test. From the start to the end of a test the core's imaging enable counts as
clear, even if a configuration transfer sets ``CONTROL.IMAGING`` meanwhile. Every event is taken and dropped
as ``IDLE_DROPPED``, so the readout is never stalled, and every rate-trigger bin that spans part of the test
is incomplete. A tick during the test is answered by a blank scan. The sequencer runs the scan with its
usual timing while the test keeps the bank ports, and the image scan takes zeros in place of the bank words
and clears nothing. A scan that starts while the test runs stays blank to its end, even if the test ends
meanwhile. Its reports go out with the latency of an ordinary scan (at most 522 cycles from a tick with no
sweep in flight), with ``flagged`` 0, ``peak`` 0 at (0, 0), ``overflow``, ``full_scale`` and ``fired`` 0,
and the events counted since the start, which is 0. A tick in the first cycles of a test is answered with
the same latency, since the scan takes the held thresholds and never waits for those of the cleared counts.

Resets and modes. A core reset ends the test at once. The ring domain sees the core in reset, clears
``BUSY`` and sets ``ABORTED``, and the clear after reset then writes zeros into the eight banks. A ring
reset returns the ring registers to their reset values and leaves the test running, and its result arrives
with the status transfer that ends the test. A request that the core has received but not yet started is
cancelled by a ring reset, as a waiting mask access is. In shift mode every macro enable stays low, as in
the flight database, and the test logic is scanned with the rest.

State after a test. The test writes every bank word and every mask word. After a passing test all of them
hold zero. After a failing test they hold zero except where a fault keeps another value. After an aborted
test the banks are cleared by the clear after reset, but the mask macro holds whatever the test left in it.
In every case the mask must be loaded again before imaging.

Floorplan. The test sequencer stands in the spine beside the sweep sequencer. Each half-channel gains the
four background bits and the fail wires of its two lanes, six horizontal wires in all, so its wires to the
spine need about 106 of the 162 Metal3 tracks over the channel's rows. The macro clock pins are those of
the flight part. The test adds about 160 core-clock flip-flops (42 in the sequencer, 72 in the lanes'
pipelines and fail registers, 12 in the mask unit and about 30 status bits) and about 30 ring-clock
flip-flops (the command and the status copy) to the tree, which is built anew with the low-power derivative's trunk sizing, and its insertion and skew are
measured on B. From the derivatives B takes its own design name, build and results folders and patched
RTL copy, the ``scan_en`` timing of the sign-off modes with the tree near its minimum at fanout 8, scan
chains ordered by clock leaf after the tree, and spare clusters of 13 cells with three tie cells.

Single-port derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative ``hortensia_ibt_single_port`` carries revision B's function, its memory test included, for a
chip that needs it in less area and power. Each two-port bank is replaced by two single-port
``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros, one for the even and one for the odd words of its lane, so the
block holds sixteen bank macros and the mask macro, 842,305 um2 of macros against 1,255,690 um2. It is a
full-layer layout in an outline of its own. ``ID`` reads 0x49425430. The RTL is revision B's RTL with the
derivative's own patches, applied to a copy. The bank wrapper, the lanes, the sweep sequencer, the test
sequencer and the ring registers change. Clocks, modes, port names, the edge and order of every port, port
budgets, the report word and every register of revision B are kept. Four things differ at the registers:
``ID``, the new register ``MEMTEST_FAIL`` at 0x16, the lane bits of ``MEMTEST_STATUS.FAIL``, which now
stand for two macros each, and the test's length of 18,443 cycles (see Memory test below).

Memory organization
^^^^^^^^^^^^^^^^^^^

The lanes keep the word addresses of Image organization. Lane word w (0 to 511) is word ``w / 2`` (bits 8:1
of w) of macro ``w mod 2``, so the even macro holds the lane's even words and the odd macro its odd words.
Band 0 takes words 0 to 127 of each macro and band 1 words 128 to 255. Each of the 16 bank macros stands for
one lane and one word parity, named S0 even to S3 odd and L0 even to L3 odd. Their instances are
``u_lane_<lane>/u_bank/u_sram_even`` and ``u_lane_<lane>/u_bank/u_sram_odd``, with lane ``s0`` to ``s3``
and ``l0`` to ``l3``.

The bank wrapper ``ibt_bank_ram`` keeps the lane's interface of a read port and a write port, each with a
9-bit address, and drives both macros. A read selects the macro given by bit 0 of its address, and a write
the macro given by bit 0 of its address. In the table, m is 0 for the even and 1 for the odd macro, a read
select is ``read_enable`` with ``read_address[0] == m`` and a write select is ``write_enable`` with
``write_address[0] == m``. Both selects are low while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Macro pin
     - Driven by
   * - ``A_CLK``
     - ``clk``, the same net as the other bank clock pins
   * - ``A_MEN``
     - Read select or write select of macro m
   * - ``A_REN``
     - Read select of macro m
   * - ``A_WEN``
     - Write select of macro m
   * - ``A_ADDR[7:0]``
     - ``write_address[8:1]`` while the write select of macro m is high, otherwise ``read_address[8:1]``
   * - ``A_DIN[31:0]``
     - ``write_data``, shared by both macros
   * - ``A_BM[31:0]``
     - All ones, because both pixels of a word are always written
   * - ``A_DLY``
     - 1, as the kit requires
   * - ``A_BIST_*``
     - 0, since the memory test uses the functional port

A macro that neither reads nor writes in a cycle therefore holds ``MEN``, ``WEN`` and ``REN`` low, in shift
mode too, which the Liberty prices at zero. ``A_DOUT`` of a single-port macro keeps the word of its last
read until the next read. A flip-flop in the wrapper takes ``read_address[0]`` at every ``clk`` edge, and in
the cycle after a read this registered bit selects the ``A_DOUT`` of the macro that was read. The 2:1
multiplexer is the only logic between the two ``A_DOUT`` buses and the lane's capture flip-flop. Clock to
``A_DOUT`` is 5.13 to 5.26 ns at the slow corner, 5.52 ns with the 5% derate, so after 0.25 ns of
uncertainty and about 0.35 ns of setup about 2.2 ns remain for the multiplexer, the wire and skew.

The wrapper refuses nothing. A read and a write that select one macro in the same cycle are a design error,
which the junction rule below excludes. Should one occur, the macro writes the write word at the write
address and the read returns that word. A check in the wrapper, compiled only for RTL simulation, stops the
testbench with an error in that cycle.

Junction rule
^^^^^^^^^^^^^

A lane command in cycle c reads its word at the end of cycle c and writes it back at the end of cycle
c + 3, in the same macro. Within a run of commands on consecutive words the read of cycle c + 3 is three
words away from the write-back, and so in the other macro. The table gives the distance in every run that
writes.

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - Run
     - Commands
     - Read in cycle c + 3
     - Macro of that read
   * - Sweep
     - One a cycle, word ``256*b + s`` up
     - Word w + 3
     - The other one
   * - Boundary scan, read and clear
     - One a cycle, words 0 to 511 up
     - Word w + 3
     - The other one
   * - Clear after reset
     - One a cycle, words 0 to 511 up
     - Word w + 3
     - The other one
   * - Memory test M0
     - One a cycle, words 511 to 0 down
     - Word w - 3
     - The other one
   * - Memory test M1 to M4
     - One every four cycles
     - None, the next read is in c + 4
     - No read
   * - Memory test M5
     - One a cycle, words 0 to 511 up
     - Word w + 3, with no write-back
     - No write

A read and a write can therefore meet only at a junction, where a new run starts within three cycles of the
old run's last read. The sequencer prevents it with a parity bit that toggles at every ``clk`` edge and is
reset to 0 by the core reset, so the bit is known in four-state simulation. The first cycle after the core's
reset ends, which is the cycle between the second and the third ``clk`` edge after ``rst_n`` rises, is cycle
0 and even. Every even-numbered cycle after it is even, and the bit is 1 in the odd ones.

Every run starts only in an even cycle: a sweep, a boundary scan (a blank one too), the clear after reset
and each element of the memory test. In an up run that starts in an even cycle, the read of cycle t takes
the macro of t's parity and the write-back of cycle t the other one. Sweeps, scans and the clear are all up
runs that start on an even word, so two of them can follow each other at any distance without a collision.
The memory test starts only when the sequencer is idle, after every write-back has landed, and its
elements never overlap a write-back of another element (see Memory test below). A run that could start in
an odd cycle waits one cycle. The table gives every junction, where e is the cycle of the old run's last
command and the wait is counted against revision B.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Junction
     - First command of the new run
     - Wait
   * - Sweep to sweep, next event taken in time for the prefetch
     - e + 1
     - None
   * - Sweep to sweep after an idle gap of g cycles, in which the sequencer had no event to take
     - e + 5 + g for even g, e + 6 + g for odd g
     - 0 for g = 0 and 2, 1 cycle for g = 1 and 3
   * - Sweep to boundary scan
     - e + 5, after the last write-back (e + 3)
     - 1 cycle
   * - Boundary scan to sweep, short or long boundary
     - e + 5 at the earliest
     - None
   * - Boundary scan to the next boundary scan
     - e + 5
     - 1 cycle
   * - Idle to boundary scan, tick registered in cycle t
     - t + 1 when t is odd, t + 2 when t is even
     - 0 or 1 cycle
   * - Core reset to the clear after reset
     - Cycle 0
     - None
   * - Clear after reset to sweep or scan
     - e + 5 at the earliest
     - None for a sweep, 1 cycle for a scan that is already pending
   * - Idle to memory test
     - The test's start edge is the end of an odd cycle, so M0 starts in the even cycle after it
     - 0 or 1 cycle, before the start edge
   * - M0 to M1
     - After M0 and four idle cycles
     - 1 cycle
   * - M1 to M2, M2 to M3, M3 to M4, M4 to M5, M5 to the second pass's M0
     - In the cycle after the element's last cycle
     - None
   * - Memory test to sweep or scan
     - As from idle. M5 writes nothing.
     - As from idle

An idle gap counts the cycles between a sweep's last step and the cycle in which the sequencer takes up the
next event and requests its first mask row. That request is made only in an even cycle, and the sweep's first
step follows four cycles after it. A core reset clears the lanes' write-back registers at once, so no
write-back is pending when the clear starts.

Back-to-back sweeps take 256 cycles and lose nothing. A boundary loses at most one cycle, at the start of
its scan, and a sweep from idle at most one. A boundary holds the sweeps for 520 cycles, so the sustained
rate is (7,680,000 - 520) / 256 = 29,997 events an interval, about 468,703 events/s, and the last short-interval report of a tick with no sweep in flight
is offered at most 523 cycles after the tick, within the requirement's 540.

The even-cycle start of a sweep shows at the ports, and you can check it with the timing below. An
event is transferred in cycle t when ``evt_valid`` and ``evt_ready`` are both high in cycle t, so it is
taken at the ``clk`` edge that ends cycle t. It enters the queue in cycle t + 1, and the sequencer takes it
from the queue head in cycle t + 2 and requests its first mask row in the first even cycle from t + 3 on.
If the event is swept, found the queue empty and no boundary pending, and no sweep, scan or clear runs after
cycle t + 2, its sweep's first command is therefore in cycle t + 7 for odd t and t + 8 for even t.

The block holds 35 events: the running sweep's, the next sweep's, 32 in the queue and one in the input
register. ``evt_ready`` is registered, so it falls in the cycle after the transfer that fills the input
register. While sweeps follow each other, the queue gives its head to the sequencer in the first cycle of
each sweep, and ``evt_ready`` is high again in the cycle after it. That cycle is always odd.

The table gives the timing for a source that holds ``evt_valid`` high from cycle t on, where the first event
is transferred in cycle t to an idle block with an empty queue. Imaging is enabled, every event lies inside
the energy window, and no tick, mask access, configuration transfer or memory test comes during the
measurement.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - At the event port
     - Cycle
   * - Events transferred
     - 35, in cycles t to t + 34
   * - ``evt_ready`` low
     - From cycle t + 35
   * - ``evt_ready`` high again, for exactly one cycle
     - t + 264 for odd t, t + 265 for even t, and every 256 cycles after that while ``evt_valid`` stays high

A design that started a sweep in an odd cycle would raise ``evt_ready`` in even cycles, one cycle earlier
after an even t or one cycle later after an odd t.

The parity also shows in the timing of a boundary. Take a single event transferred in cycle t as above, and
a tick registered in a cycle from t + 11 to t + 262, while that sweep runs, with no other event waiting. The
scan then starts after the sweep's write-back, with its first command in cycle t + 267 for odd t and t + 268
for even t, 260 cycles after the sweep's first command. The boundary's reports follow the scan's first
command by the same number of cycles as after a tick from idle. Counted from the event's transfer, the
reports of such a boundary therefore come exactly one cycle later for even t than for odd t, for any tick in
that range.

After a core reset the clear writes lane word w in cycle w, so its first command is in cycle 0, between the
second and the third ``clk`` edge after ``rst_n`` rises, and its last in cycle 511. ``evt_ready`` is low up
to cycle 512 and high from cycle 513. An event that waited through the reset with ``evt_valid`` high is
therefore transferred at the 516th ``clk`` edge after ``rst_n`` rises, the edge that ends cycle 513.

Memory test
^^^^^^^^^^^

The test runs revision B's algorithm and order of operations on the sixteen bank macros through the lanes'
word addresses, and on the mask macro alongside, with two changes. The checkerboard background of lane word
w is 0x55555555 when bit 1 of w is 0 and 0xAAAAAAAA when it is 1. Bit 1 of w is bit 0 of the macro's own
word address, so neighbouring words of one macro hold opposite values, as neighbouring words of a two-port
bank did in revision B. The lanes form the expected word in the same way. The mask macro keeps revision B's
background, inverted on bit 0 of its own word address. The second change is the junction rule: the test
starts only when its first command falls in an even cycle, and M0 is followed by four idle cycles instead
of three, so that M1 starts in an even cycle. The other elements last an even number of cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 16 16

   * - Element
     - Order
     - Operations on each word
     - Bank cycles a word
     - Cycles in a pass
   * - M0
     - Down
     - Write 0
     - 1
     - 512, then 4 idle
   * - M1
     - Up
     - Read 0, write 1
     - 4
     - 2,048
   * - M2
     - Up
     - Read 1, write 0
     - 4
     - 2,048
   * - M3
     - Down
     - Read 0, write 1
     - 4
     - 2,048
   * - M4
     - Down
     - Read 1, write 0
     - 4
     - 2,048
   * - M5
     - Up
     - Read 0
     - 1
     - 512

A pass takes 9,220 cycles. Counting the cycle after the start edge as cycle 0, the first pass's commands are
in cycles 0 to 9,219 and the second pass's in cycles 9,220 to 18,439. The last compare is collected at the
end of cycle 18,442, where the test ends. The test therefore takes exactly 18,443 cycles from the clock edge
that starts it to the edge that ends it, 153.7 us at 120 MHz, and ``MEMTEST_STATUS.CYCLES`` reports 18,443.
It leaves every word of the sixteen bank macros and the mask macro at zero on fault-free memories.

Each macro has a single port, so the test now covers both the read and the write circuits of every bank
macro: address decoder, array, sense amplifiers, write drivers and the data and enable inputs. Only the
BIST inputs, the byte masks (tied to all ones) and ``A_DLY`` stay untested. The faults that revision B's
test finds are found in the same way, with "the word below" meaning the macro's own lower word, lane word
w - 2. The down elements read that word two commands after writing the word above it.

Each lane's compare takes bit 0 of the captured word address and drives one of two fail wires, one for each
macro of the lane. The test sequencer holds 17 sticky fail flags, which the status transfer that ends the
test carries to ``MEMTEST_FAIL``, one bit a macro. ``MEMTEST_STATUS.FAIL`` keeps revision B's nine bits, and
a lane's bit is set when either of its macros failed.

Software written for revision B runs unchanged on the derivative. It reads ``ID`` 0x49425430, finds a
failing lane in ``MEMTEST_STATUS.FAIL`` as before, and reads 18,443 in ``CYCLES``, so a program that
compares ``CYCLES`` with revision B's 18,441 must take the derivative's figure. Address 0x16 is defined,
where revision B refuses a read with error.

Power
^^^^^

A sweep step reads one macro of a lane and writes the other, where revision B read and wrote both ports of
one bank. The derivative must stay at or below 70 mW at the typical corner on the testbench's workload.
Sign-off's power engine prices each macro's ``MEN``, ``WEN`` and ``REN`` as independent signals, although the
wrapper drives ``MEN`` from the same selects as ``REN`` and ``WEN``, so it reads the banks low. The
project's own repricing of the bank edges, with the enables taken together, is judged against the same 70 mW.

Floorplan
^^^^^^^^^

The derivative keeps the released structure of two bank columns with a vertical spine between them,
but each of its 16 bank macros is a ``RM_IHPSG13_1P_256x32_c2_bm_bist`` of 416.64 by 118.78 um, two a
lane. The macro has every signal pin on one long edge, the bottom edge in R0. In each lane the even
macro stands above its channel in R0, so that its pins face down, and the odd macro stands below it in
MX, so that its pins face up. Both have the same x, so bit j of the two ``A_DOUT`` buses, and of the two
``A_DIN`` buses, lie across the channel from each other. Short lanes take the west column and long lanes
the east column. Lanes 0 and 1 share channel A and lanes 2 and 3 channel B, and in each half-channel the
even lane stands beside the spine and the odd lane beyond it. The odd macros of channel A stand back to
back with the even macros of channel B. The mask macro stands 130 um above the top of the bank block at
the north end of the spine, R0 with its pins facing down, and the mask unit sits in that gap.

Outline
^^^^^^^

The outline is the largest landscape rectangle of about 1.4 to 1 within the specification's die area of
2,900,000 um2, on the cell grid (0.48 um sites, 3.78 um rows) and with the released die margins of 10.08
and 11.34 um. 375 rows and 4,153 sites give the core below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision B
     - Single-port derivative
   * - Die (um)
     - 2,369.28 x 1,701.00
     - 2,013.60 x 1,440.18
   * - Die area (um2)
     - 4,030,145
     - 2,899,946
   * - Core (um)
     - 2,349.12 x 1,678.32
     - 1,993.44 x 1,417.50
   * - Cells at the floorplan (um2)
     - 576,718 (27,253 cells)
     - 587,528 (28,253 cells)
   * - Macros (um2)
     - 1,255,690
     - 842,305
   * - Utilization at the floorplan
     - 46.5%
     - 50.6%

Across the core, the bank block takes 1,973.76 um: four macros of 416.64 um, two gaps of 33.6 um between
the paired macros of a column and a spine of 240 um. That leaves 10.08 um at the west edge and 9.60 um at
the east edge, too narrow for the released west and east regions. The input register, queue and
band split therefore stand at the west end of the south band, and the report unit at its east end.

Up the core, the heights add up as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part, bottom up
     - Height (um)
   * - South band, 56 rows
     - 211.68
   * - Strip without rows below the bank block
     - 8.52
   * - Bank block: four macro rows, two channels of 19 rows and their 5 um keep-outs
     - 644.46
   * - Mask unit gap
     - 130.00
   * - Mask macro
     - 64.36
   * - North band above the mask macro
     - 358.48
   * - Core
     - 1,417.50

The south band is sized from the cells that it holds. The queue and band split, the report unit and the
part of the spine logic that does not fit in the spine (about half of the image scan and of the threshold
unit) come to about 225,000 um2 in the routed layout, which is 53% of a band of 56 rows. The north band
holds the ring node and registers, the four rate triggers and the mask unit, about 411,000 um2 at 40%.
Moving the bank block further up would empty the north band further, and moving it down would crowd the
south band, whose wires to the spine are the closest the router comes to its limit (below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 15

   * - Region (routed layout)
     - Cell area (um2)
     - Density
   * - Queue end of the south band (760 um)
     - 76,600
     - 48%
   * - Middle of the south band
     - 83,900
     - 59%
   * - Report end of the south band (560 um)
     - 64,700
     - 55%
   * - Spine
     - 83,300
     - 59%
   * - North band
     - 410,700
     - 40%
   * - One half-channel
     - 31,300 to 32,600
     - 52 to 54%

Channel width
^^^^^^^^^^^^^

A half-channel now holds two lanes side by side and the pin edges of four macros, 833.28 um of rows. Its
wires to the spine are the lanes' ports:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Wires of one half-channel
     - Count
   * - Read words to the image scan, two lanes of 32 bits
     - 64
   * - Wrapped flags and memory-test fail wires, 4 a lane
     - 8
   * - Mask bits, 2 a lane
     - 4
   * - Read address, read enable, clear and the four test controls, shared by both lanes
     - 15
   * - Reset and scan chain links
     - about 4
   * - Total
     - about 95

Half of them run on Metal5 and half on Metal3, where the lanes' own wiring uses about half of the
tracks, so they need about 95 Metal3 tracks, or 40 um. The outer lane's wires pass the inner lane along
the whole 833 um of the channel. The write-data bus crosses the channel rather than running along it:
each of a lane's 32 write-data registers drives ``A_DIN[j]`` of both macros, one above and one below the
channel, so its wire is vertical and takes no Metal3 track.

The cells need more room than the wires. The lanes' registers and logic, the incrementers, the read
multiplexer and the address multiplexers of the two macros come to about 24,500 um2 a half-channel. The
tie cells of the macros' unused inputs (``A_BM``, ``A_DLY`` and the BIST inputs, 110 a macro) add 442
cells and 3,200 um2. The hold cells of the macros' inputs add 2,700 to 3,300 um2: at the slow corner
``A_DIN`` and ``A_ADDR`` need 0.85 to 0.92 ns of hold and ``A_MEN``, ``A_WEN`` and ``A_REN`` about 0.40 ns,
so each data and address input takes one ``sg13g2_dlygate4sd3_1`` with a buffer. Because both macros of a
lane take the same write-data net, its delay cell stands before the fork and serves both, while each
macro has its own eight address bits and three enables. The clock and ``scan_en`` buffers add about
1,300 um2. At the 60% density that leaves room for late changes, 32,600 um2 need 65 um, or 18 rows.

The channel has 19 rows (71.82 um, 81.82 um between pin edges). Each lane's registers stand in the
middle nine rows of its own span, between its two macros, and its logic, tie cells and hold cells in the
five rows along each pin edge. The routed half-channels hold 31,300 to 32,600 um2, 52 to 54% of their
rows.

Vertical passages
^^^^^^^^^^^^^^^^^

The bank rows block Metal1 to Metal4 and Metal5 runs horizontally, so every wire between the south band,
the channels and the north band climbs the bank block in one of five passages: the spine, the two gaps
between the paired macros of a column and the two strips beside the block. The gaps and strips hold no
cells over the whole height of the block, channels included, and neither do the keep-outs along the
spine or 60 um at each end of the mask macro, where the registers' wires to the mask unit turn down. The
router counts the Metal2 tracks of these cell-free boxes at 85%, as it counts Metal4, those of the spine's
rows at 50%, and keeps the released 35% elsewhere, where Metal2 serves cell pins. The detailed router used
29% of the spine's Metal2 on average and at most 64% over 36 um, pin access included.

The placement regions hold the registers of their units, found by instance path, in stripes of three rows
with two free rows between them for the units' logic, the clock tree and the repair buffers (three free
rows in the spine). The spine and the middle of the south band below it share one region for the image
scan, the threshold unit, the sweep sequencer and the memory test. The image scan's pair registers, which
capture the lanes' read words, have a region of their own in the spine at the height of the channels, so
that the read words do not run down past the lower macros to the south band. The threshold unit and the image scan
must stay mixed: in trials that placed them apart, their wires overfilled the foot of the spine by over a
thousand tracks.

Spare gates
^^^^^^^^^^^

The derivative has 40 spare clusters of 13 cells with three tie cells: 10 in the south band, 3 in the
spine, 3 in the mask-unit gap, 12 in the ring region and 12 in the rate-trigger region. The strips beside
the bank block have no room for one. The clusters are added after the clock tree, with every other cell
locked, and are routed with the rest of the block. Added to the routed database, as on the released levels,
clusters in the south band and the spine left the router 1,749 markers that it could not clear, because it
had to move finished Metal2 wires aside for the new pins in regions whose Metal2 was already 13 to 23% used.

Clock tree
----------

``clk`` enters at the foot of the spine, and the trunk runs up the spine with buffers about 600 um apart
and a large root buffer. Branches run along channels A and B to the bank clock pins near the middle of
each half-channel, and across the north and south bands to the regions. Leaves hold at most eight sinks,
the kit's fanout limit. The requirement allows 2.7 ns of insertion delay and 0.6 ns of skew at every corner,
and the neighbouring blocks build their trees to the same insertion, because data is exchanged
system-synchronously. Both figures include the 5% on-chip variation. Insertion delay is the arrival at the
latest sink with the late derate. Skew is the largest difference between any two sinks of one clock, the 17
SRAM clock pins among them, with the later arrival late-derated, the earlier one early-derated, and the
pessimism of their common path removed at the pin where the two paths part. The bank clock pins sit ahead of the lane clock gates, so they are clocked a few
hundred picoseconds before their capture flip-flops, which helps the binding bank read.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - Bank read, clock to ``A_DOUT``
     - 6.56 to 6.86 ns, 6.9 to 7.2 ns with the 5% derate. After 0.25 ns of uncertainty and about 0.35 ns
       of setup, 0.45 to 0.76 ns remain for wire and skew, so the capture flip-flop stands next to the pin
       with no logic between.
   * - SRAM input hold
     - About 0.99 ns at the slow corner and 0.39 ns at the fast one on ``B_DIN``, so every data input needs
       about two delay cells, and hold repair runs with both libraries loaded.
   * - Mask read, clock to ``A_DOUT``
     - 5.2 ns, captured like a bank read, about 2.2 ns to spare.
   * - ``evt_*`` inputs
     - 2.9 ns outside, 5.2 ns inside to the port register.
   * - ``rpt_*`` outputs
     - 4.2 ns outside, 3.9 ns inside from the port register.
   * - Ring ports
     - 36 ns on ``ring_clk``, from the ``ring_clk`` pin.
