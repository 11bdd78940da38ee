Hortensia-IBT interface
=======================

Hortensia-IBT sits between the front-end readout and the data-handling block. It takes detector events on
a valid/ready port, back-projects them into sky images, and at each interval boundary sends report words
on a second valid/ready port. Software configures it and reads its status through a daisy-chained register
ring. This page gives everything that is visible at the ports and in the registers. The specification
gives the internal organization and the arithmetic.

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

``scan_en`` and ``test_mode`` must be low in functional operation. ``WINDOW`` (16 to 32, default 32, chosen after trial synthesis) and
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

.. list-table:: Report word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - ``01``: image report. Other codes are reserved and never sent.
   * - 61
     - interval
     - 0: short interval (64 ms), 1: long interval (512 ms)
   * - 60
     - band
     - Energy band, 0 or 1
   * - 59
     - fired
     - The rate trigger of this band and interval fired on the bin that just ended
   * - 58
     - overflow
     - The threshold T was 65,535 or more, so no pixel was flagged
   * - 57:46
     - flagged
     - Number of pixels above the threshold, 0 to 2,048
   * - 45:30
     - peak
     - Largest pixel value of the image
   * - 29:24
     - peak_x
     - Sky column of the peak, 0 to 63
   * - 23:19
     - peak_y
     - Sky row of the peak, 0 to 31
   * - 18
     - full_scale
     - A pixel increment of this image passed 65,535 during the interval
   * - 17:0
     - events
     - Events swept into this band's image during the interval, saturating at 262,143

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
new frame, and the interrupted frame is passed on without action.

For a read, the node latches the whole 32-bit register when it decodes word 0, replaces words 1 and 2 with
it, and sets ack in word 3. A status update that lands during the frame therefore never tears a read.

For a write, the node takes the data from words 1 and 2, executes the write when word 2 passes, and sets
ack in word 3. A frame cut short by a new ``start`` after word 2 keeps its write but carries no ack. A write is refused (error set, ack clear, nothing changed) when it names a read-only or
undefined address, when it writes ``MASK_COMMAND`` and the mask access is refused, or when the core is in
reset as the ring domain sees it. A read of an undefined address returns zero with error set. A reserved
command passes unchanged.

Register map
------------

Every register is 32 bits and is held in the ring domain. Bits not listed read as zero. Reset values are
those after a ring reset. A core reset leaves every register unchanged except the live bits of ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x49425401
     - Block identifier and version
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``IMAGING``: imaging enable. [7:4] ``RATE_ENABLE``: rate trigger enables, bit 4 + i for trigger i
   * - 0x02
     - ``ENERGY_WINDOW``
     - RW
     - 0x0FFF0000
     - [11:0] ``E_MIN``, [27:16] ``E_MAX``. An event is kept when ``E_MIN <= energy <= E_MAX``
   * - 0x03
     - ``ENERGY_SPLIT``
     - RW
     - 0x00000800
     - [11:0] ``E_SPLIT``. A kept event is band 1 when ``energy >= E_SPLIT``, else band 0
   * - 0x04
     - ``BAND0_SIGNIFICANCE``
     - RW
     - 0x00508000
     - [15:0] ``OPEN_FRACTION`` P, p = P / 65536. [23:16] ``SIGMA`` K, k = K / 16
   * - 0x05
     - ``BAND1_SIGNIFICANCE``
     - RW
     - 0x00508000
     - As ``BAND0_SIGNIFICANCE``, for band 1
   * - 0x06 to 0x09
     - ``RATE_SCALE0`` to ``RATE_SCALE3``
     - RW
     - 0x00001000
     - [15:0] ``SCALE`` of trigger i = address - 6
   * - 0x0A
     - ``MASK_ROW``
     - RW
     - 0
     - [5:0] Mask word address. Words 0 to 31 are band 0's rows, 32 to 63 band 1's
   * - 0x0B
     - ``MASK_DATA_HIGH``
     - RW
     - 0
     - Mask word bits 63:32. Loaded with the read data when a mask read completes
   * - 0x0C
     - ``MASK_DATA_LOW``
     - RW
     - 0
     - Mask word bits 31:0. Loaded with the read data when a mask read completes
   * - 0x0D
     - ``MASK_COMMAND``
     - WO
     - 
     - [1:0] ``01``: read the row, ``10``: write the row. Other values of [1:0] are refused, and bits
       [31:2] are ignored. Reads as zero
   * - 0x0E
     - ``MASK_STATUS``
     - RO
     - 0
     - [0] ``BUSY``: an access was accepted and is not done. [1] ``DONE``: the last access completed.
       [2] ``ABORTED``: the last access was cancelled by a core reset
   * - 0x0F
     - ``SNAPSHOT``
     - WO
     - 
     - Any write requests a configuration transfer, which the core answers with a status transfer. Reads
       as zero
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - [0] ``CORE_RESET``: the core is in reset (live). [1] ``CONFIG_BUSY``: a configuration transfer is
       pending (live). [8] ``CLEARING``: the bank clear after reset is running. [9] ``IDLE``: no event
       taken, no sweep or scan. [10] ``IMAGING``: the core's copy of the enable. [31:16]
       ``BOUNDARIES``: boundaries processed since the core reset, modulo 65,536
   * - 0x11
     - ``DISCARDED``
     - RO
     - 0
     - [15:0] Events outside the energy window since the core reset, saturating
   * - 0x12
     - ``IDLE_DROPPED``
     - RO
     - 0
     - [15:0] Events dropped while imaging was disabled, saturating
   * - 0x13
     - ``REPORTS_DROPPED``
     - RO
     - 0
     - [15:0] Reports dropped at a full report queue, saturating

Trigger i is (short, band 0) for i = 0, (short, band 1) for 1, (long, band 0) for 2 and (long, band 1) for
3. Fields 0x11 to 0x13 and bits [31:8] of ``STATUS`` are copies from the core, updated by status
transfers. A ring reset clears them until the next status transfer.

Configuration and status transfers
----------------------------------

The configuration registers (``CONTROL``, ``ENERGY_*``, ``BAND*_SIGNIFICANCE`` and ``RATE_SCALE*``) are
copied into the core as one set by a qualified transfer. A transfer starts after every write to one of
them, after a write to ``SNAPSHOT``, when the ring leaves reset, and when the ring domain sees the core
leave reset. While a transfer is in flight, later writes are held in the ring registers and one more
transfer follows, so the last write always reaches the core. The core never sees a partly updated set.
``CONFIG_BUSY`` is high from the write until the transfer is acknowledged. A transfer takes up to about
six ring cycles.

The core answers every configuration transfer with a status transfer, and it also sends one at the end of
every boundary scan and when a mask access completes. The end-of-scan transfer leaves with the scan's last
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

If the core is reset while an access is accepted and not done, the access is cancelled, ``BUSY`` clears and
``ABORTED`` is set. If the ring is reset, the core cancels an access that it has received and not yet
carried out, and no done is reported for it.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write to a configuration register while the core uses it
     - The core keeps the old set until the transfer lands, then takes the whole new set at one edge.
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
   * - Configuration transfer within 64 cycles before a tick
     - The scan waits until the thresholds for the new configuration are computed, at most 64 cycles.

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
release passes the same two-stage synchronizer. The first transfer on each port after that is accepted
normally: an event in the first cycle that ``evt_ready`` is high, and a ring frame whose first word arrives
at the third ``ring_clk`` edge after ``ring_rst_n`` rises. Ring words that arrive earlier are not forwarded.
