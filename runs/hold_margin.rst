Hold margin of the engineering model
====================================

At commit e97ae4f sign-off read +0.002 ns of hold slack at its worst endpoint, ``scan_in[7]`` into
``u_regs.config_hold[14]`` in shift mode at the fast corner, although the flow repaired hold to a margin of
0.15 ns and its own last timing read +0.063 ns there. The 20 worst hold endpoints of every mode and
corner, with the flow's and sign-off's slack on each, are listed below for that layout and for the rebuilt
one. ``make hold-compare`` (``scripts/hold_compare.py``) makes the list from a sign-off run's
``sta.tsv`` files and times the same endpoints in the flow's own constraints.

Causes
------

Four causes showed in the paths.

1. **Extraction corner.** The flow's last timing read one extraction at nominal capacitance for both
   corners, and its repairs used the platform's wire values at both. Sign-off scales one extraction's
   capacitance by 1.12 at the slow corner and by 0.88 at the fast one, with 20 ohm on each via. With
   sign-off's parasitics read into the flow's session, the fast-corner gap of about 30 ps on the
   ``config_set`` and ``tick`` endpoints closed to under 15 ps.
2. **A shift-mode view the flow did not see.** Shift mode times the ring outputs from the mean ring
   register clock, and the flow timed them from the clock pin as functional mode does. The flow read
   +0.546 ns at ``ring_out_data[7]`` where sign-off read +0.112 ns.
3. **The mean clock arrival.** The port budgets count from the register whose arrival is nearest the
   mean. In a session with both corners the flow picks one register for both, and sign-off, with one
   corner a session, picks one for each. That moved port paths by up to 40 ps.
4. **A long wire that the estimates misread.** Before routing, the estimates read the wire from
   ``scan_in[7]`` to its first flip-flop about 0.3 ns slower than extraction does, so repair after the
   tree and at global route saw +0.22 to +0.31 ns at the fast corner where the routed layout has
   -0.09 ns.

Fixes
-----

- The flow estimates wires at each corner as sign-off extracts them (``flow/corner_rc.tcl``, after the
  tree and before global routing), and its final extraction takes sign-off's via resistances
  (``flow/final_rc.tcl``). ``make final-timing`` scales that extraction by 1.12, 1 and 0.88 and times one
  corner a session, which also settles cause 3.
- The flow's constraints add shift mode's stricter hold views (``scan_in`` from the clock pins, ring
  outputs from the mean ring register clock), as the record of the flow's exceptions explains.
- Hold is repaired again after detailed routing on extracted wires, to 0.06 ns
  (``tools/route_repair.tcl``). The margin covers the fast corner's capacitance scale, which that one
  extraction leaves out. In the first build with it (commit fb5c047) it took ``scan_in[7]`` from -0.084
  to +0.129 ns.
- With the routed repair closing what the estimates miss, the margin before routing came down from 0.15
  to 0.08 ns, which took 468 hold buffers and 358 delay cells out of a trial build.
- The clock tree changed in the same round (see the clock tree record), which moved the SRAM clock pins
  later and so asked for more hold delay on the SRAM inputs.

Results
-------

Sign-off slack in ns, from the whole run of each layout. Hold cells are counted in the routed database by
name (``hold*``, which the repairs give them) and by master (``sg13g2_dlygate*``).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, e97ae4f
     - Hold, e97ae4f
     - Setup, 4b48987
     - Hold, 4b48987
   * - func, slow
     - +0.609
     - +0.155
     - +0.741
     - +0.183
   * - func, typical
     - +2.077
     - +0.133
     - +2.102
     - +0.148
   * - func, fast
     - +2.700
     - +0.085
     - +2.713
     - +0.105
   * - shift, slow
     - +2.600
     - +0.304
     - +1.989
     - +0.325
   * - shift, typical
     - +4.744
     - +0.120
     - +4.344
     - +0.194
   * - shift, fast
     - +5.922
     - +0.002
     - +5.626
     - +0.106

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold margin before routing (ns)
     - Cells named ``hold*``
     - Delay cells
     - Largest flow-to-sign-off gap on the 120 endpoints (ns)
   * - Commit e97ae4f
     - 0.15
     - 2,234
     - 956
     - 0.435
   * - Trial, corner estimates, skew bound 0.2 ns
     - 0.15
     - 2,482
     - 1,115
     - not run
   * - Trial, as above
     - 0.08
     - 2,014
     - 757
     - not run
   * - Commit f1dede1, with the scan enable tree
     - 0.08
     - 1,945
     - 865
     - 0.015
   * - Commit 4b48987, with the free sink kept by the trigger decision registers
     - 0.08
     - 1,932
     - 856
     - 0.016

The flow's last hold slack, from ``make final-timing`` on commit 4b48987, is +0.189 ns at the slow corner
and +0.092 ns at the fast one, against sign-off's +0.183 and +0.105 ns. On that layout the routed repair
found 4 endpoints under its margin of 0.06 ns (the worst at +0.051 ns) and added 416 hold buffers to reach
+0.104 ns; it pads every endpoint below the margin, not only those four, so part of that count buys
margin rather than a fix.

Endpoints, commit e97ae4f
-------------------------

The flow's figures here are its own last timing of that layout with the constraints of that commit:
one extraction for both corners in one session. No typical corner was timed by the flow.

.. include:: hold_endpoints_e97ae4f.rst

Endpoints, commit 4b48987
-------------------------

.. include:: hold_endpoints_4b48987.rst

Not checked: hold at the typical corner in the flow, which times only the slow and fast ones.
