Hand-off views check
====================

``make check-views`` compares the hand-off views that ``make views`` writes with the layout they come from
and with sign-off's timing of the same layout. These runs used a copy of the engineering-model database
that the whole sign-off passed on (``final.def`` sha256 ``c6ac1d7f...``, the layout of commit e97ae4f in
the sign-off record), with the views written and checked at commit 514031f::

  make views VIEW_RESULTS=build/views_dev VIEWS_DIR=build/views_dev/views
  make check-views VIEW_RESULTS=build/views_dev VIEWS_DIR=build/views_dev/views

What is compared
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Compared
     - Passes when
   * - ``lef``
     - The abstract's size and every pin (direction, use, each rectangle and its layer) against the DEF's
       die and ``PINS`` section
     - Equal to the database unit (1 nm)
   * - ``liberty``
     - Each corner's Liberty pins against the netlist's ports and the DEF's pins: names, direction, bus
       names and ranges, and the supply pins
     - Equal
   * - ``spef corners``
     - The ``*C_UNIT`` of each corner's SPEF, and the files apart from that line and the date
     - 1.12, 1 and 0.88 PF, bodies equal
   * - ``spef``
     - Every ``*D_NET`` against the netlist's nets, and every ``*CONN`` pin against the netlist's connection
       of that instance pin, and every netlist net with two or more connections against the SPEF
     - No net, pin or connection missing
   * - ``timing``
     - At the slow and fast corners, each output's clock-to-output in the Liberty view against an OpenROAD
       session like sign-off's, which reads the view netlist, that corner's view SPEF and the kit's
       libraries, with ``constraints/func.sdc`` on propagated clocks
     - Session slack within 1 ps of sign-off's ``sta.tsv`` at every output, and every Liberty arc within
       15 ps of the session

The ports are timed in a session of their own rather than read from sign-off's reports, because
``setup.rpt`` and ``hold.rpt`` hold only the worst paths and ``sta.tsv`` gives slack, not arrival. The
session is then held to sign-off by its slack: all 184 output slacks at each corner match
``build/signoff/hortensia_ibt/timing/func/*/sta.tsv`` to 0.00 ps.

Each Liberty arc is looked up at the session's clock-port slew (the ``sg13g2_buf_2`` driver that sign-off
gives ``clk`` and ``ring_clk``) and at the port's load of 10 fF plus the pin's own capacitance in the view,
which stands for the wire inside the block. The session's arrival is taken from the clock port's load pin,
so that the driver's delay, which the view leaves to the top level, is not counted. The views hold no OCV
derate, so the arcs are compared with the same session after ``unset_timing_derate``. With sign-off's 5%
derates the session's arrivals are exactly 1.050 and 0.950 times these.

The tolerance of 15 ps covers the interpolation of the views' tables between their index points and the
resistance of the output wires, which the view counts only as capacitance. Every arc came out later in the
Liberty view than in the session, so the view is pessimistic for setup and optimistic for hold by at most
10.7 ps. That is under 0.4% of the slow clock-to-output (2.8 to 3.2 ns at the report port). An arc of the
top level's own timing through the view was checked by hand on four outputs at the fast corner (a wrapper
netlist timed in OpenROAD): it gave the same figure within 0.3 ps as the check's lookup, with the pin
capacitance added to the load as above.

Parasitics
----------

Sign-off extracts once with OpenRCX and the PDK's ``rcx_patterns.rules`` after setting the cut resistances
(Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm), and scales the capacitance per corner in
``*C_UNIT``. The router's own extraction, with the same rules and cut resistances, gave 3.1% more wire
capacitance (336.23 against 325.97 pF, up to 13 fF on one net), so the views' extraction runs in OpenROAD
from the DEF. Its three SPEF files equal sign-off's ``parasitics/*.spef`` line for line apart from the
date.

Results
-------

.. list-table::
   :header-rows: 1

   * - Views
     - ``lef``
     - ``liberty``
     - ``spef``
     - ``timing`` slow
     - ``timing`` fast
   * - Written at commit 514031f
     - pass, 162 pins, 222 shapes
     - pass, 160 pins, 6 buses
     - pass, 36,612 nets
     - pass, 368 arcs within 10.7 ps
     - pass, 368 arcs within 9.0 ps
   * - One LEF pin moved 0.84 um (``rpt_data[13]``)
     - fail
     - pass
     - pass
     - pass
     - pass
   * - Slow Liberty without ``evt_ready``
     - pass
     - fail (slow)
     - pass
     - fail, 4 arcs missing
     - pass
   * - Slow and fast Liberty of commit f658e65 (router's extraction, one SPEF for all corners)
     - pass
     - pass
     - pass
     - fail, 368 arcs, up to 182 ps early
     - fail, 8 arcs, up to 18 ps late

The failing runs printed, for example::

  FAIL lef: 1 problems
    pin rpt_data[13] shapes differ: [('Metal3', 2368560, 254840, 2369280, 255040), ('Metal3', 2368560, 255680, 2369280, 255880)]

  FAIL liberty slow: 1 problems
    port evt_ready only in the netlist
  FAIL timing slow: 4 problems
    evt_ready: no max fall arc from clk in hortensia_ibt_slow.lib

  FAIL timing slow: 368 problems
    evt_ready max rise: Liberty 2.9820 ns, session 3.1635 ns from the clk pin (-181.5 ps)

and the passing run::

  PASS timing slow: 368 clock-to-output arcs within 10.7 ps of the session (tolerance 15.0 ps); 184 port
  slacks within 0.00 ps of sign-off's slow_1p08V_125C (tolerance 1.0 ps); sign-off's derates scale the arcs
  by 1.050 to 1.050 late and 0.950 to 0.950 early
  Views check passed

``make views`` took 1 min 22 s and ``make check-views`` 1 min 17 s, each at 2 threads, on a machine shared
with other runs. A second ``make views`` into a fresh folder took 1 min 57 s and wrote the same three
Liberty files byte for byte. Its ``make check-views`` stopped with ``FAIL missing input
build/signoff/hortensia_ibt/timing/func/slow_1p08V_125C/sta.tsv``, because a new sign-off run had emptied
that folder in the meantime. The check must therefore be rerun once sign-off has finished on the layout
that the views come from.

Metal revision A1
-----------------

At release 1.1, ``make views LEVEL=flight_a1`` wrote A1's views (1 min 38 s) on the layout that its
sign-off judged, and ``make check-views LEVEL=flight_a1`` passed after that sign-off had finished::

  PASS spef hortensia_ibt_slow.spef: 37011 nets and their connections found in the netlist, 324.074 pF
  before scaling; 265 netlist nets with one connection have no wire
  PASS timing slow: 368 clock-to-output arcs within 11.7 ps of the session (tolerance 15.0 ps); 184 port
  slacks within 0.00 ps of sign-off's slow_1p08V_125C (tolerance 1.0 ps)
  PASS timing fast: 368 clock-to-output arcs within 8.7 ps of the session (tolerance 15.0 ps); 184 port
  slacks within 0.00 ps of sign-off's fast_1p32V_m40C (tolerance 1.0 ps)
  Views check passed

The views of the flight database before A1 were not written again after the spare step.

Not checked
-----------

- Input setup and hold arcs, and the shift mode, are not compared with sign-off. Only clock-to-output at
  the slow and fast corners is.
- The typical Liberty and SPEF are checked for ports and nets only.
- The GDS view is a copy of the flow's GDS, which sign-off's DRC and LVS passed. It is not compared again.
- The LEF's obstructions are not compared with the layout.
