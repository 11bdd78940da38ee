Hortensia-IBT interface
=======================

Hortensia-IBT sits between the front-end readout and the data-handling block. It takes detector events on
a valid/ready port, back-projects them into sky images, and at each interval boundary sends report words
on a second valid/ready port. Software configures it and reads its status through a daisy-chained register
ring. This page gives everything that is visible at the ports and in the registers, for both databases:
the engineering model (``hortensia_ibt``) and the flight database (``hortensia_ibt_flight``, with both
functional ECOs). Where they differ, the tables say so in their flight column, and everything else is the
same in both. The flight database's metal revision A1 (``hortensia_ibt_flight_a1``) differs from the
flight database only in the value of ``ID``. The compact derivative (``hortensia_ibt_compact``) is the
flight function in a smaller layout and reads ``ID`` as 0x49425410, and the low-power derivative
(``hortensia_ibt_low_power``) reads ``ID`` as 0x49425420. Flight revision B (``hortensia_ibt_flight_b``) is
the flight function with a memory test and its two registers (see Memory test), and the single-port
derivative (``hortensia_ibt_single_port``) is revision B on single-port bank macros with one more test
register (see Single-port derivative). On these four a scan never waits for the thresholds after a
configuration transfer (see Outcomes where requests meet). The intermediate database with the first ECO alone
(``hortensia_ibt_eco1``) behaves as the flight database in the pixels, ``peak``, ``flagged`` and
``full_scale``, and as the engineering model in the rate triggers and ``ID``. The specification gives the
internal organization and the arithmetic.

Ports
-----

Every port except the ring ports and ``ring_clk`` is synchronous to ``clk``. Inputs are sampled on the
rising edge and outputs change only after a rising edge, with a register next to each port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset, active low, synchronized inside
   * - ``evt_valid``
     - in
     - 1
     - west
     - Event word offered
   * - ``evt_data``
     - in
     - 32
     - west
     - Event word
   * - ``evt_ready``
     - out
     - 1
     - west
     - Event word accepted at this edge when ``evt_valid`` is high
   * - ``rpt_valid``
     - out
     - 1
     - east
     - Report word offered
   * - ``rpt_data``
     - out
     - 64
     - east
     - Report word
   * - ``rpt_ready``
     - in
     - 1
     - east
     - Report word taken at this edge when ``rpt_valid`` is high
   * - ``bnd_tick``
     - in
     - 1
     - east
     - One-cycle pulse at every 64 ms boundary
   * - ``bnd_long``
     - in
     - 1
     - east
     - High with ``bnd_tick`` at every 512 ms boundary
   * - ``ring_clk``
     - in
     - 1
     - north
     - Ring clock, 12.5 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - Ring reset, active low, synchronized inside
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - Ring word present
   * - ``ring_in_start``
     - in
     - 1
     - north
     - First word of a frame
   * - ``ring_in_data``
     - in
     - 16
     - north
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - Ring word present, one ring cycle after input
   * - ``ring_out_start``
     - out
     - 1
     - north
     - First word of a frame
   * - ``ring_out_data``
     - out
     - 16
     - north
     - Ring word
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode: bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - Scan chain outputs (low until the chains are stitched in layout)

``scan_en`` and ``test_mode`` must be low in functional operation. In test, the tester runs ``clk`` and
``ring_clk`` at the shift rate of 25 MHz (40 ns) with their rising edges aligned at the pins, and it drives
``scan_en``, and in shift mode (``test_mode`` high) ``rst_n`` and ``ring_rst_n`` too, as below. Sign-off's
shift mode times all three from the clock pins on these figures.

.. list-table:: Test-mode timing at the pins
   :header-rows: 1

   * - Port
     - Changes
     - Timed as
   * - ``scan_en``
     - 0 to 10 ns after a common rising edge of ``clk`` and ``ring_clk``
     - Setup with 30 ns to the next edge, hold from a 0 ns change, on both clocks
   * - ``rst_n`` with ``test_mode`` high
     - 0 to 10 ns after a rising edge of ``clk``
     - Recovery and removal at the registers, from the ``clk`` pin
   * - ``ring_rst_n`` with ``test_mode`` high
     - 0 to 10 ns after a rising edge of ``ring_clk``
     - Recovery and removal at the registers, from the ``ring_clk`` pin

The engineering model, ECO 1, the flight database and A1 miss the hold and removal checks of this table
(see the specification, Design levels), so test them with the three ports changed at least 1 ns after the
edge. ``WINDOW`` (16 to 32, default 32, chosen after trial synthesis) and
``RING_NODE`` (0 to 63, default 1) are parameters of ``hortensia_ibt``.

Event port
----------

An event is transferred at a rising edge of ``clk`` where ``evt_valid`` and ``evt_ready`` are both high.
The source can hold ``evt_valid`` high with new data on every cycle. ``evt_ready`` depends only on the
block's own state, never on ``evt_valid`` in the same cycle.

.. list-table:: Event word
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 31:26
     - column
     - Detector column c, 0 to 63
   * - 25:21
     - row
     - Detector row r, 0 to 31
   * - 20:9
     - energy
     - Energy, 12 bits unsigned
   * - 8:0
     - fine_time
     - Ignored and not queued

``evt_ready`` is low while the core is in reset, during the clear of the image banks after a core reset
(512 cycles), and while the event queue is full. The queue holds 32 events plus the input register, so an
event that was accepted is never lost. Events that fall outside the energy window, and events taken while
imaging is disabled, are dropped and counted (``DISCARDED`` and ``IDLE_DROPPED``).

Report port
-----------

A report word is transferred at a rising edge where ``rpt_valid`` and ``rpt_ready`` are both high. Once
``rpt_valid`` is high, it stays high and ``rpt_data`` stays unchanged until the transfer. ``rpt_valid`` is
low while the core is in reset.

Only kind ``01``, the image report, is sent. The codes ``00``, ``10`` and ``11`` are reserved and never sent,
so they define no other bits. Every bit of the image report is listed below.

.. list-table:: Image report word
   :header-rows: 1
   :widths: 8 11 45 36

   * - Bits
     - Field
     - Meaning
     - Flight database
   * - 63:62
     - kind
     - ``01``
     - Same
   * - 61
     - interval
     - 0: short interval (64 ms), 1: long interval (512 ms)
     - Same
   * - 60
     - band
     - Energy band, 0 or 1
     - Same
   * - 59
     - fired
     - The rate trigger of this band and interval compared the bin that just ended and found it over its
       limit
     - Set only when the compared bin before it was over the limit too (two consecutive compared bins)
   * - 58
     - overflow
     - The threshold T was 65,535 or more, so no pixel was flagged
     - Same
   * - 57:46
     - flagged
     - Number of pixels above the threshold, 0 to 2,048
     - Same rule. A pixel held at 65,535 stays flagged
   * - 45:30
     - peak
     - Largest pixel value of the image. A pixel that wrapped counts with its value after the wrap
     - A pixel held at full scale counts as 65,535
   * - 29:24
     - peak_x
     - Sky column of the peak, 0 to 63
     - Same
   * - 23:19
     - peak_y
     - Sky row of the peak, 0 to 31
     - Same
   * - 18
     - full_scale
     - An increment of this image found its pixel at 65,535 during the interval and wrapped it to 0
     - An increment of this image found its pixel at 65,535 during the interval and was lost
   * - 17:0
     - events
     - Events swept into this band's image during the interval, saturating at 262,143
     - Same

An increment that takes a pixel from 65,534 to 65,535 is not at full scale and does not set
``full_scale``. The bit is collected for each image from the start of its interval to the start of its
scan, and cleared there.

At a short boundary two reports are sent, for band 0 and then band 1. At a long boundary four are sent, in
the order (short, band 0), (long, band 0), (short, band 1), (long, band 1). When several pixels share the
largest value, the one with the lowest index ``64*y + x`` is reported. An image of zeros reports a peak of
0 at (0, 0).

The report queue holds eight words, plus the output register. A report that finds the queue full is
dropped whole and counted in ``REPORTS_DROPPED``. A full queue never delays a scan or a sweep.

Boundary inputs
---------------

``bnd_tick`` is sampled on every cycle. A high ``bnd_tick`` marks the end of the current short interval,
and, if ``bnd_long`` is high in the same cycle, also the end of the current long interval. ``bnd_long``
without ``bnd_tick`` is ignored.

.. list-table:: Boundary cases
   :header-rows: 1

   * - Case
     - Outcome
   * - Tick during a sweep
     - The sweep finishes, then the scan starts. Events keep queuing.
   * - Tick during a scan, or while a boundary is already pending
     - The tick is kept as one pending boundary, and its scan starts when the current scan ends. Further ticks
       before that start merge into it, with ``bnd_long`` ORed.
   * - Tick during the clear after a core reset
     - Kept pending. The scan starts once the clear is done.
   * - Tick while imaging is disabled
     - The scan runs and the reports are sent as usual.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. Every word that enters on ``ring_in_*`` leaves on
``ring_out_*`` exactly one ring cycle later, with ``valid`` and ``start`` copied, whether or not this node
changes it. A cycle with ``ring_in_valid`` low is a gap and is forwarded as a gap. A frame is four valid
words, the first marked by ``start``. Gaps may occur between the words of a frame.

.. list-table:: Frame
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0 (start)
     - 15:14
     - Command: ``00`` none, ``01`` read, ``10`` write, ``11`` reserved
   * -
     - 13:8
     - Node number
   * -
     - 7:0
     - Register address
   * - 1
     - 15:0
     - Data bits 31:16
   * - 2
     - 15:0
     - Data bits 15:0
   * - 3
     - 15
     - ack: the node executed the command
   * -
     - 14
     - error: the node refused the command
   * -
     - 13:0
     - Forwarded unchanged

A node acts on a frame whose node number equals its ``RING_NODE`` and whose command is read or write. Other
frames, and words after a frame's fourth, pass unchanged. A ``start`` word arriving inside a frame begins a
new frame, and the interrupted frame is passed on without action. A read cut after word 1 or 2 carries the
register's data in the words that passed, and no ack.

For a read, the node latches the whole 32-bit register when it decodes word 0, replaces words 1 and 2 with
it, and sets ack in word 3. A status update that lands during the frame therefore never tears a read.

For a write, the node takes the data from words 1 and 2, executes the write when word 2 passes, and sets
ack in word 3. A frame cut short by a new ``start`` after word 2 keeps its write but carries no ack. A write is refused (error set, ack clear, nothing changed) when it names a read-only or
undefined address, when it writes ``MASK_COMMAND`` and the mask access is refused, or when the core is in
reset as the ring domain sees it. A read of an undefined address returns zero with error set and ack clear. A reserved
command passes unchanged.

Register map
------------

Every register is 32 bits and is held in the ring domain. Bits not listed read as zero and ignore writes.
Reset values are those after a ring reset. A core reset leaves every register unchanged except the live
bits of ``STATUS``. Addresses 0x14 to 0xFF are undefined: a read returns zero with error set and ack clear, and a write
is refused. Flight revision B defines 0x14 and 0x15 for its memory test (see Memory test). The map and the access are the same in both databases, and so is every reset value except
that of ``ID``. The flight column marks the only values and effects that differ.

.. list-table::
   :header-rows: 1
   :widths: 7 15 12 6 10 32 18

   * - Addr
     - Name
     - Field
     - Access
     - Reset
     - Effect
     - Flight database
   * - 0x00
     - ``ID``
     - [31:0]
     - RO
     - 0x49425401
     - Block identifier and version
     - 0x49425402 from metal revision A1 on. The flight database before A1 reads 0x49425401, the
       compact derivative reads 0x49425410, the low-power derivative reads 0x49425420, flight revision B
       reads 0x49425403, and the single-port derivative reads 0x49425430
   * - 0x01
     - ``CONTROL``
     - [0] ``IMAGING``
     - RW
     - 0
     - Imaging enable. The core takes the events and sweeps them while its copy is set, and drops them
       while it is clear
     - Same
   * -
     -
     - [7:4] ``RATE_ENABLE``
     - RW
     - 0
     - Bit 4 + i enables trigger i. Clearing a bit empties that trigger's window, and it arms again after
       ``WINDOW`` complete bins
     - Clearing a bit also forgets the last compared bin, so the trigger fires again only on two new
       compared bins over the limit after it is armed
   * - 0x02
     - ``ENERGY_WINDOW``
     - [11:0] ``E_MIN``
     - RW
     - 0x000
     - An event is kept when ``E_MIN <= energy <= E_MAX``
     - Same
   * -
     -
     - [27:16] ``E_MAX``
     - RW
     - 0xFFF
     - See ``E_MIN``
     - Same
   * - 0x03
     - ``ENERGY_SPLIT``
     - [11:0] ``E_SPLIT``
     - RW
     - 0x800
     - A kept event is band 1 when ``energy >= E_SPLIT``, else band 0
     - Same
   * - 0x04
     - ``BAND0_SIGNIFICANCE``
     - [15:0] ``OPEN_FRACTION``
     - RW
     - 0x8000
     - P of band 0, p = P / 65536
     - Same
   * -
     -
     - [23:16] ``SIGMA``
     - RW
     - 0x50
     - K of band 0, k = K / 16
     - Same
   * - 0x05
     - ``BAND1_SIGNIFICANCE``
     - [15:0], [23:16]
     - RW
     - 0x8000, 0x50
     - As ``BAND0_SIGNIFICANCE``, for band 1
     - Same
   * - 0x06 to 0x09
     - ``RATE_SCALE0`` to ``RATE_SCALE3``
     - [15:0] ``SCALE``
     - RW
     - 0x1000
     - Scale of trigger i = address - 6. Its limit is ``(sum * SCALE) >> 12``, and it fires on a compared
       bin over the limit
     - Same limit. The trigger fires only on the second of two consecutive compared bins over it
   * - 0x0A
     - ``MASK_ROW``
     - [5:0]
     - RW
     - 0
     - Mask word address. Words 0 to 31 are band 0's rows, 32 to 63 band 1's
     - Same
   * - 0x0B
     - ``MASK_DATA_HIGH``
     - [31:0]
     - RW
     - 0
     - Mask word bits 63:32. Loaded with the read data when a mask read completes
     - Same
   * - 0x0C
     - ``MASK_DATA_LOW``
     - [31:0]
     - RW
     - 0
     - Mask word bits 31:0. Loaded with the read data when a mask read completes
     - Same
   * - 0x0D
     - ``MASK_COMMAND``
     - [1:0]
     - WO
     - 0
     - ``01`` reads the row, ``10`` writes it. Other values of [1:0] are refused, and bits [31:2] are ignored.
       Reads as zero
     - Same
   * - 0x0E
     - ``MASK_STATUS``
     - [0] ``BUSY``
     - RO
     - 0
     - An access was accepted and is not done
     - Same
   * -
     -
     - [1] ``DONE``
     - RO
     - 0
     - The last access completed
     - Same
   * -
     -
     - [2] ``ABORTED``
     - RO
     - 0
     - The last access was cancelled by a core reset
     - Same
   * - 0x0F
     - ``SNAPSHOT``
     - [31:0]
     - WO
     - 0
     - Any write requests a configuration transfer, which the core answers with a status transfer. Reads
       as zero
     - Same
   * - 0x10
     - ``STATUS``
     - [0] ``CORE_RESET``
     - RO
     - 1
     - The core is in reset as the ring domain sees it (live). Clears a few ring cycles after a ring reset
       when the core is running
     - Same
   * -
     -
     - [1] ``CONFIG_BUSY``
     - RO
     - 1
     - A configuration transfer is pending or in flight (live). The transfer that follows a ring reset
       clears it
     - Same
   * -
     -
     - [8] ``CLEARING``
     - RO
     - 0
     - The bank clear after a core reset is running
     - Same
   * -
     -
     - [9] ``IDLE``
     - RO
     - 0
     - No event taken, no sweep and no scan
     - Same
   * -
     -
     - [10] ``IMAGING``
     - RO
     - 0
     - The core's copy of ``CONTROL.IMAGING``
     - Same
   * -
     -
     - [31:16] ``BOUNDARIES``
     - RO
     - 0
     - Boundaries processed since the core reset, modulo 65,536
     - Same
   * - 0x11
     - ``DISCARDED``
     - [15:0]
     - RO
     - 0
     - Events outside the energy window since the core reset, saturating
     - Same
   * - 0x12
     - ``IDLE_DROPPED``
     - [15:0]
     - RO
     - 0
     - Events dropped while imaging was disabled, saturating
     - Same
   * - 0x13
     - ``REPORTS_DROPPED``
     - [15:0]
     - RO
     - 0
     - Reports dropped at a full report queue, saturating
     - Same

Trigger i is (short, band 0) for i = 0, (short, band 1) for 1, (long, band 0) for 2 and (long, band 1) for
3. Fields 0x11 to 0x13 and bits [31:8] of ``STATUS`` are copies from the core, updated by status
transfers. A ring reset clears them until the next status transfer. ``ID`` differs between the
engineering model, metal revision A1 of the flight database and the compact derivative, so software can
tell them apart by it. The first ECO and the flight database before A1 read the engineering model's value.

Configuration and status transfers
----------------------------------

The configuration registers (``CONTROL``, ``ENERGY_*``, ``BAND*_SIGNIFICANCE`` and ``RATE_SCALE*``) are
copied into the core as one set by a qualified transfer. A transfer starts after every write to one of
them, after a write to ``SNAPSHOT``, when the ring leaves reset, and when the ring domain sees the core
leave reset. While a transfer is in flight, later writes are held in the ring registers and one more
transfer follows, so the last write always reaches the core. The core never sees a partly updated set.
``CONFIG_BUSY`` is high from the write until the transfer is acknowledged. A transfer takes up to about
six ring cycles, and transfers land at least six ring cycles apart. With no transfer in flight, one lands
in the core, which uses the whole new set from then on, in the ``clk`` cycle that begins with the third
``clk`` edge after the next ``ring_clk`` edge, 96.7 to 105.0 ns after the ``ring_clk`` edge that takes the
write's word 2 at 120 MHz and 12.5 MHz. ``OPEN_FRACTION`` and ``SIGMA`` reach the scans 45 cycles after
the landing (see Outcomes where requests meet).

The core answers every configuration transfer with a status transfer, and it also sends one at the end of
every boundary scan and when a mask access completes, and in revision B when a memory test ends. The end-of-scan transfer leaves with the scan's last
report, so a report dropped at that boundary is counted in ``REPORTS_DROPPED`` by the next transfer.

Mask access
-----------

The mask pattern is loaded and read back one 64-bit word at a time. Write ``MASK_ROW`` and, for a write,
``MASK_DATA_HIGH`` and ``MASK_DATA_LOW``, then write ``MASK_COMMAND``. The ack of that frame means that
the access was accepted. ``BUSY`` is set and ``DONE`` and ``ABORTED`` are cleared at once, and ``DONE``
is set and ``BUSY`` cleared when the core has carried it out. The access uses ``MASK_ROW`` and the mask
data as they stand when the ring passes the request to the core, so you must not change them while
``BUSY`` is set. For a read, the row is then in ``MASK_DATA_HIGH`` and ``MASK_DATA_LOW``.

A ``MASK_COMMAND`` write is refused with error when ``CONTROL.IMAGING`` is set, when ``BUSY`` is set, or
when the core is in reset. The core carries out an accepted access only when its own copy of the enable is
clear and the sequencer is idle: no event taken, no sweep, no write-back and no scan in progress. Clearing
the enable stops imaging after the sweep in flight and, where one was already taken, after the sweep of
the next event. So every accepted access completes once the current sweep, the next event's sweep and any
boundary scan have ended. A pending boundary is scanned before a waiting mask access.

With its copy of the enable clear, the core starts a waiting access in the first cycle in which the
sequencer is idle, ahead of any status transfer: a transfer that could leave in that cycle (the answer to a
configuration transfer, or the one that ends a boundary scan) waits for the access and carries its done. No
status transfer therefore reports the core idle while an accepted access waits in it with the enable
clear. Once ``STATUS`` counts the boundary that such an access waited for and shows ``IDLE``,
``MASK_STATUS`` shows that access done.

If the core is reset while an access is accepted and not done, the access is cancelled, ``BUSY`` clears and
``ABORTED`` is set. If the ring is reset, the core cancels an access that it has received and not yet
carried out, and no done is reported for it. An access that the core carried out before it saw the ring
reset, but whose done had not reached the ring, reports no done either, although it took effect.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write to a configuration register while the core uses it
     - The core keeps the old set until the transfer lands, then takes the whole new set at one edge.
       ``OPEN_FRACTION`` and ``SIGMA`` reach the scans 45 cycles later, as the row on a configuration
       transfer before a tick gives.
   * - Two ring writes in quick succession
     - Both are stored in the ring registers. The core receives the last value, possibly without seeing
       the first.
   * - Ring read of a status register during a status transfer
     - The read returns the value latched at word 0, either before or after the update, never a mix.
   * - Mask access against a sweep
     - The access waits until the sequencer is idle with imaging disabled. It never meets a sweep's fetch.
   * - Mask access against a boundary scan
     - The scan runs first, then the access.
   * - Tick against a sweep, a scan or a pending boundary
     - See Boundary cases above.
   * - Full event queue
     - ``evt_ready`` is low. No event is lost.
   * - Full report queue
     - The new report is dropped whole and counted. Scans and sweeps go on.
   * - Configuration transfer shortly before a tick
     - The scan never waits. With no sweep, scan or write-back in flight, a tick sampled at the edge that
       ends cycle n starts a scan whose first cycle is n + 2 (n + 2 or n + 3 on the single-port
       derivative, which starts a scan only in an odd cycle). A transfer that lands in cycle t (any
       transfer, ``SNAPSHOT`` included) sets the thresholds of every scan whose first cycle is t + 45 or
       later. A scan whose first cycle comes earlier compares with the ``OPEN_FRACTION`` and ``SIGMA`` in
       effect before the transfer, while the rest of the new set, such as ``RATE_SCALE``, already applies
       to it. The engineering model, ECO 1, the flight database and A1 instead
       hold the scan until the new thresholds are computed, up to 45 cycles.

Memory test (flight revision B)
-------------------------------

Revision B (``hortensia_ibt_flight_b``) adds a production test of the nine SRAM arrays, which software
starts over the ring. It behaves as the flight database in everything else but the scan's held thresholds
(see Outcomes where requests meet), and ``ID`` reads 0x49425403.
The test runs March C- with a checkerboard and then a solid background on the eight banks and the mask
macro, takes exactly 18,441 ``clk`` cycles (153.7 us at 120 MHz), and leaves every bank word and every mask
word at zero when it passes. The specification gives the algorithm and its schedule. The test covers the
port A reads and port B writes of the banks and the port of the mask macro, which are the paths that
imaging uses. It does not cover port A writes and port B reads of the banks, which the block never uses.

.. list-table::
   :header-rows: 1
   :widths: 7 17 12 6 8 50

   * - Addr
     - Name
     - Field
     - Access
     - Reset
     - Effect
   * - 0x14
     - ``MEMTEST_COMMAND``
     - [1:0]
     - WO
     - 0
     - ``01`` starts the test. Other values of [1:0] are refused, and bits [31:2] are ignored. Reads as
       zero
   * - 0x15
     - ``MEMTEST_STATUS``
     - [0] ``BUSY``
     - RO
     - 0
     - A test was accepted and its end has not been reported
   * -
     -
     - [1] ``DONE``
     - RO
     - 0
     - The last test ended, and the fields below give its result
   * -
     -
     - [2] ``ABORTED``
     - RO
     - 0
     - The last test was ended by a core reset, or cancelled by one before it started
   * -
     -
     - [3] ``PASS``
     - RO
     - 0
     - The last test ended with every fail bit clear
   * -
     -
     - [4] ``RUNNING``
     - RO
     - 0
     - The core is running a test or has not yet reported its end, as the ring domain sees it through a
       two-stage synchronizer (live)
   * -
     -
     - [15:7] ``FAIL``
     - RO
     - 0
     - One bit for each macro that returned a wrong word: bits 7 to 10 for S0 to S3, bits 11 to 14 for L0
       to L3, bit 15 for the mask macro
   * -
     -
     - [31:16] ``CYCLES``
     - RO
     - 0
     - Core cycles from the edge that started the last test to the edge that ended it, 18,441 for a test
       that ran to its end

In revision B, addresses 0x16 to 0xFF are undefined. ``MEMTEST_COMMAND`` is refused (error set, ack
clear, nothing changed) when it writes a value other than ``01``, when ``CONTROL.IMAGING`` is set, when
``MASK_STATUS.BUSY`` is set, when ``BUSY`` or ``RUNNING`` is set, or when the core is in reset as the ring
domain sees it. A ``MASK_COMMAND`` write is also refused while ``BUSY`` or ``RUNNING`` is set. When a test
is accepted, ``BUSY`` is set and ``DONE``, ``ABORTED``, ``PASS``, ``FAIL`` and ``CYCLES`` are cleared at
once. The status transfer that ends the test clears ``BUSY`` and sets ``DONE``, ``PASS``, ``FAIL`` and
``CYCLES``. ``RUNNING`` follows the core with a delay of two to three ring cycles, so it may still be clear
just after a test is accepted. It clears only after the transfer that ends the test has arrived, so a new
command is never accepted before the ring holds the last result.

The core starts an accepted test once its copy of ``CONTROL.IMAGING`` is clear and the sequencer is idle,
after the sweep in flight, the next event's sweep and any pending boundary's scan. In the cycle that starts
the test, the core clears the four event counts and the four ``full_scale`` flags, as a core reset does,
and the test then overwrites every bank word. The reports that follow a test therefore cover only the
events swept after it. ``DISCARDED``, ``IDLE_DROPPED``, ``REPORTS_DROPPED`` and ``BOUNDARIES`` are not
cleared, and the rate-trigger windows are kept.

Production test sequence
~~~~~~~~~~~~~~~~~~~~~~~~

1. Clear ``CONTROL.IMAGING`` and wait for ``STATUS.CONFIG_BUSY`` to clear.
2. Write ``01`` to ``MEMTEST_COMMAND``. An error on that frame means that the test was refused, so check
   ``MASK_STATUS.BUSY``, ``MEMTEST_STATUS`` and ``STATUS.CORE_RESET``.
3. Poll ``MEMTEST_STATUS`` until ``BUSY`` clears, which takes about 0.2 ms after the sweeps in flight.
4. The part passes when ``DONE`` and ``PASS`` are set and ``CYCLES`` reads 18,441. A set ``FAIL`` bit names
   the failing macro. ``ABORTED`` means that a core reset ended the test, which must then be run again.
5. Load the mask again (all 64 words), since the test overwrote it, and then set ``CONTROL.IMAGING``.

Outcomes during a test
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Request or event
     - Outcome
   * - Event on ``evt_*``
     - Taken and dropped, and counted in ``IDLE_DROPPED``, from the start to the end of the test, even if a
       transfer sets ``CONTROL.IMAGING`` meanwhile. Imaging resumes at the end of the test if the core's
       copy of the enable is set.
   * - Tick on ``bnd_tick``
     - Answered by a blank scan with the usual timing: the reports of the ending images have ``flagged``
       0, ``peak`` 0 at (0, 0), ``overflow``, ``full_scale`` and ``fired`` 0, and ``events`` 0. The test
       goes on. A scan that starts during the test stays blank even if the test ends before it does. A
       tick in the first cycles of the test is answered with the same latency as any other.
   * - Configuration transfer
     - Taken by the core and answered by a status transfer as usual. A set ``IMAGING`` takes effect at the
       end of the test.
   * - ``MASK_COMMAND`` or ``MEMTEST_COMMAND`` write
     - Refused with error.
   * - Core reset
     - Ends the test at once. The ring sees the core in reset, clears ``BUSY`` and sets ``ABORTED``. The
       clear after reset writes zeros into the banks, and the mask macro keeps what the test wrote.
   * - Ring reset
     - The ring registers return to their reset values and the test goes on. ``RUNNING`` reads set again
       by the fourth ring edge after the release, before the first frame can execute a write, so test and
       mask commands stay refused. The status
       transfer that ends the test sets ``DONE``, ``PASS``, ``FAIL`` and ``CYCLES``, while ``BUSY`` stays
       clear. A test that the core had received and not started is cancelled, and no result is reported.
   * - ``scan_en`` high
     - Every macro enable is low, as in functional operation of the flight database. The test logic is
       scanned with the rest, and its state after shift is undefined, so you must reset the core afterwards.
   * - Test after a test
     - Accepted once ``BUSY`` and ``RUNNING`` are clear. The second test clears the results of the first.

Single-port derivative
----------------------

The single-port derivative (``hortensia_ibt_single_port``) behaves as flight revision B at every port and
in every register, with the differences below. ``ID`` reads 0x49425430. Its banks are single-port macros,
two a lane, and its memory test names each of the seventeen macros in a register of its own.

.. list-table::
   :header-rows: 1
   :widths: 7 17 12 6 8 50

   * - Addr
     - Name
     - Field
     - Access
     - Reset
     - Effect
   * - 0x00
     - ``ID``
     - [31:0]
     - RO
     - 0x49425430
     - Block identifier of the single-port derivative
   * - 0x15
     - ``MEMTEST_STATUS``
     - [15:7] ``FAIL``
     - RO
     - 0
     - As in revision B, one bit a lane and one for the mask macro. A lane's bit is set when either of its
       two macros returned a wrong word.
   * -
     -
     - [31:16] ``CYCLES``
     - RO
     - 0
     - As in revision B, 18,443 for a test that ran to its end
   * - 0x16
     - ``MEMTEST_FAIL``
     - [16:0]
     - RO
     - 0
     - One bit for each macro that returned a wrong word in the last test, as listed below

.. list-table:: ``MEMTEST_FAIL`` bits
   :header-rows: 1

   * - Bit
     - Macro
     - Bit
     - Macro
   * - 0
     - S0 even
     - 8
     - L0 even
   * - 1
     - S0 odd
     - 9
     - L0 odd
   * - 2
     - S1 even
     - 10
     - L1 even
   * - 3
     - S1 odd
     - 11
     - L1 odd
   * - 4
     - S2 even
     - 12
     - L2 even
   * - 5
     - S2 odd
     - 13
     - L2 odd
   * - 6
     - S3 even
     - 14
     - L3 even
   * - 7
     - S3 odd
     - 15
     - L3 odd
   * - 16
     - Mask macro
     -
     -

Lane word w of a lane is in its even macro when w is even and in its odd macro when w is odd, so a set bit
names the failing half of the lane's words. ``MEMTEST_FAIL`` changes together with ``FAIL`` and ``CYCLES``:
a ring reset and the acceptance of a test clear it, it reads as zero until ``DONE`` is set, and the status
transfer that ends a test sets it. ``PASS`` is set when all 17 bits are clear. A write to 0x16 is refused
(error set, ack clear, nothing changed), as for every read-only register. Addresses 0x17 to 0xFF are
undefined.

The test takes exactly 18,443 ``clk`` cycles (153.7 us at 120 MHz) from the edge that starts it to the edge
that ends it, two more than in revision B, because each run on the banks starts in an even cycle (see the
specification). The core may also wait one cycle more before it starts an accepted test. It covers the read
and the write circuits of every bank macro, since each has one port. Step 4 of the production test sequence
reads: the part passes when ``DONE`` and ``PASS`` are set and ``CYCLES`` reads 18,443, and a set bit of
``MEMTEST_FAIL`` names the failing macro.

Software written for revision B runs unchanged. It sees the new ``ID``, finds a failing lane in
``MEMTEST_STATUS.FAIL`` as before, and reads 18,443 in ``CYCLES``, so a program that compares ``CYCLES``
with 18,441 must take the derivative's figure. A read of 0x16, which revision B answers with error and zero,
returns ``MEMTEST_FAIL``. Events, reports, ticks, ring frames, refusals, resets and the outcomes during a
test are those of revision B. A boundary's reports may come one cycle later than in revision B, and at most
523 cycles after a tick with no sweep in flight. While the event queue is full, ``evt_ready`` rises only in
odd cycles of the core's count, so it may rise one cycle later than in revision B. The specification
gives the exact cycles.

Resets
------

Each reset is synchronized on assertion and release in its own domain. ``test_mode`` bypasses both
synchronizers for scan test.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 40 ``clk`` cycles, with ``clk`` and ``ring_clk`` running
     - Clears the core: queue, images (cleared after release), thresholds, rate-trigger windows, report
       queue and counters. ``evt_ready`` and ``rpt_valid`` go low two edges after ``rst_n`` falls. The ring
       registers stay. When the core leaves reset it clears the banks and receives a configuration
       transfer.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with ``clk`` and ``ring_clk`` running
     - Returns the ring registers to their reset values. ``ring_out_valid`` is low from the second ring
       edge after ``ring_rst_n`` falls until the ring's reset ends. The core keeps running, cancels a mask access that it
       has not yet carried out, and adopts the reset values by the configuration transfer that follows the
       release.

A reset ends inside the block at the second edge of its clock after the reset input rises, because the
release passes the same two-stage synchronizer. Edges here are counted from the first edge at which the
change meets the synchronizer's setup. On the compact, low-power and single-port derivatives and revision B
each reset passes three delay cells (about 1.7 ns at the slow corner) on its way there. The first transfer on each port after that is accepted
normally: an event in the first cycle that ``evt_ready`` is high, and a ring frame whose first word arrives
at the third ``ring_clk`` edge after ``ring_rst_n`` rises. Ring words that arrive earlier are not forwarded.
