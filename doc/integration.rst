Integration notes
=================

Hortensia-IBT is delivered as a hard block, ``hortensia_ibt``, for the camera ASIC's top level in IHP
SG13G2. This page tells you what the block expects from its surroundings. The ports, report word and
register map are in the interface description.

Views
-----

``make signoff`` rebuilds the routed layout from the repository, and ``make views`` then writes the
hand-off views from it into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``hortensia_ibt.gds``
   * - Abstract (LEF)
     - ``hortensia_ibt.lef``
   * - Netlist
     - ``hortensia_ibt.v`` (without fill cells)
   * - Parasitics
     - ``hortensia_ibt.spef``
   * - Timing (Liberty)
     - ``hortensia_ibt_slow.lib``, ``hortensia_ibt_typical.lib``, ``hortensia_ibt_fast.lib``
   * - Constraints
     - ``func.sdc`` (functional mode) and ``shift.sdc`` (scan shift), with the files they source in
       ``constraints/``

The abstract has every signal pin on its edge and the supply pins ``VDD`` and ``VSS`` on TopMetal1, and
blocks Metal1 to TopMetal1 over the whole block. The parasitics are extracted once with the PDK's
extraction rules, which hold a single model, so the same SPEF serves every corner.

Each Liberty view is written in a session with only its corner loaded, because with several corners
loaded the fast view gets the slow clock-to-output. The views are timed from ``constraints/views.sdc``,
which sets no driving cell on the ports, so your top level counts its own drivers exactly once. It also
leaves ``scan_en`` and ``test_mode`` free, so the views hold the arcs of the scan ports too. Time those in
shift mode at the top level, or cut them in functional mode. Note that the views leave out the path
exceptions that are given with ``-to`` or ``-through``, which can only make them pessimistic.

Placement and pins
------------------

The block is a landscape rectangle of about 2,370 by 1,700 um. The event port is on the west edge, the
report and boundary ports on the east edge, the ring on the north edge, and ``clk``, ``rst_n`` and the test
ports on the south edge at the middle. Pins are on Metal3 (east and west) and Metal4 (north and south).
Signals are routed on Metal2 to Metal5 only, and TopMetal2 is left free for the chip, so you can route the
top level's TopMetal2 over the whole block.

Power
-----

The block's grid uses Metal5 and TopMetal1. Its supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps,
which you join from TopMetal2. The requirement gives the whole static IR drop budget of 3% per rail to
this level. If your top level takes part of it, the block's share must shrink by the same amount, because
the drops add.

Clocks and timing
-----------------

``clk`` is the 120 MHz core clock, four times the front end's 30 MHz sample clock, and ``ring_clk`` the
12.5 MHz ring clock, asynchronous to it. The block's tree has at most 2.7 ns of insertion delay and 0.6 ns
of skew at every corner. The readout and data-handling blocks must build their trees to the same insertion,
because data is exchanged with both system-synchronously. The port budgets assume it:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
   * - ``evt_*``
     - 2.9 ns in and out
   * - ``rpt_*``, ``bnd_*``
     - 4.2 ns in and out
   * - ``ring_in_*``, ``ring_out_*``
     - 36 ns in and out, from the ``ring_clk`` pin
   * - ``scan_*``
     - 10 ns in and out in shift mode, from the clock pins

Each port has a register next to it inside the block. Drive each input with at least ``sg13g2_buf_2`` and
keep each output's load near 10 fF, as the budgets assume.

Resets
------

Both resets are synchronized inside the block, so you can drive them from any clock. They need their clocks
running, and their minimum low times are 40 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles for
``ring_rst_n``. After ``rst_n`` rises, ``evt_ready`` stays low for about 515 cycles while the image banks
are cleared.

Test
----

The block has eight scan chains (``scan_in[i]`` to ``scan_out[i]``). Chains 0 to 6 hold the ``clk``
flip-flops and chain 7 the ``ring_clk`` flip-flops. In shift mode hold ``test_mode`` and ``scan_en`` high
and run both clocks at 25 MHz. In functional operation both must be low. The SRAMs are disabled while
``scan_en`` is high, and their built-in self-test inputs are tied inactive.

Ring node
---------

The block answers ring frames addressed to node 1 (parameter ``RING_NODE``). Every word is forwarded one
ring cycle later, so each node on the ring adds one cycle of latency.
