Hold cells by endpoint group
============================

Every database level spends 1,932 cells named ``hold*`` on hold. The repair gives its cells that name
after the clock tree, at global routing and after detailed routing. This record shows which endpoints
those cells delay, why the largest groups need them, and how much of the count an order of the scan chains by
clock leaf takes away. That order is the compact derivative's measure for its target of at most half of the
released hold buffers.

Counting
--------

``scripts/hold_cells.py`` reads a DEF, with the kit's LEF views for pin directions and the fast standard
cell Liberty for the sequential cells. It counts a cell named ``hold`` and a number as a buffer or a delay
cell by its master, and every ``sg13g2_dlygate*`` cell under another name as a delay cell of a kind of
its own. Each cell is traced forward through buffers, delay cells, inverters and logic gates to the
pins of sequential cells and macros and to the output ports that it reaches. The endpoint pins set the group:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoint pins
   * - scan data
     - ``SCD`` of a scan flip-flop
   * - flip-flop data
     - ``D`` of a flip-flop or latch
   * - flip-flop set and reset
     - ``RESET_B``, ``SET_B``
   * - scan enable
     - ``SCE``
   * - SRAM input
     - any input of a macro
   * - output port
     - a top-level output
   * - several groups
     - endpoints in more than one of the groups above, counted once here
   * - other
     - any other pin, or no endpoint

The script stops with an error on a missing or incomplete file, a master without a LEF view, a
``hold*`` cell that is neither a buffer nor a delay cell, or a table whose total differs from the cells
found. Given a DEF cut off after 3 MB, it printed ``hold_cells: truncated.def: DEF lacks a complete NETS,
PINS section`` and returned 1. ``--since`` counts only the cells whose names an earlier stage's DEF does
not hold, which splits the count by repair, and ``--json`` prints the table as JSON.

Released counts
---------------

``python3 scripts/hold_cells.py build/flight_a1/final.def`` and the same on ``build/flow/final.def``
give the same table, cell for cell. The ECO stages' shift-mode hold repair added no cell on either ECO.

.. list-table:: A1 and the engineering model
   :header-rows: 1

   * - Group
     - Buffers (``hold*``)
     - Delay cells (``hold*``)
     - Delay cells (other names)
     - All
   * - scan data
     - 584
     - 113
     - 4
     - 701
   * - flip-flop data
     - 111
     - 93
     - 7
     - 211
   * - flip-flop set and reset, scan enable, other
     - 0
     - 0
     - 0
     - 0
   * - SRAM input
     - 271
     - 619
     - 13
     - 903
   * - output port
     - 133
     - 0
     - 5
     - 138
   * - several groups
     - 6
     - 2
     - 0
     - 8
   * - total
     - 1,105
     - 827
     - 29
     - 1,961

Of the several-groups cells, 4 reach scan data and flip-flop data, 3 reach SRAM inputs and scan data, and 1
reaches SRAM inputs and flip-flop data. 96 flip-flop data cells reach their pins through logic gates. The
stages' DEFs of the engineering model (``4_cts`` and ``5_1_grt`` written from their databases) split the
count by repair. Kinds are those of
each stage's database; 29 buffers became delay cells later.

.. list-table:: Engineering model, cells added by each repair
   :header-rows: 1

   * - Group
     - After the tree (margin 0.08 ns)
     - At global routing (0.08 ns)
     - After detailed routing (0.06 ns)
   * - scan data
     - 120
     - 345
     - 236
   * - flip-flop data
     - 94
     - 96
     - 21
   * - SRAM input
     - 781
     - 30
     - 92
   * - output port
     - 1
     - 72
     - 65
   * - several groups
     - 2
     - 4
     - 2
   * - buffers, delay cells, other delay cells
     - 288, 710, 0
     - 430, 88, 29
     - 416, 0, 0

Causes
------

The figures below come from the engineering model's routed database timed by the flow, one corner a
session, on its extraction scaled to 1.12 (slow) and 0.88 (fast). Skew is the difference of nominal clock
arrivals. Derate is the 5% early and late derate on the parts of the two clock paths that are not shared.
Every hold cell's worst path was found through its output at both corners, and the fast corner binds on
all 1,961.

**Scan data.** Of the 8,004 hops from one flip-flop to the next, 3,308 stay on one clock leaf, 1,767 go to a
sibling leaf, 1,169 meet two or three levels up the tree and 1,760 four or more. 662 of the 701 cells sit on
hops of the last kind, 2 on the third, none on a shared or sibling leaf, and 37 on the eight hops from
``scan_in``. On the 479 hops with cells, nominal skew is +15 ps (median) and the derate adds 62 ps at fast
and 142 ps at slow. At fast the derate comes to 0.2 ps on a shared leaf and 8 ps on a sibling. The cause
is the chain order: the 40 um bands follow the placement, not the tree.

**Flip-flop data.** 121 cells (23 buffers, 98 delay cells) delay ``ring_in_data``, ``ring_in_start`` and
``ring_in_valid`` into ring-clock registers. Their minimum input delay of 0 counts from the ideal edge, and
the ring registers' clock arrives 0.50 ns later at fast. That is the port budget, which the derivative
keeps. 73 buffers sit on paths between registers whose clocks meet four or more levels up, 40 of them from
``u_regs.config_set`` to ``u_trigger_l0.product`` (15 endpoints, skew +85 ps, derate 74 ps at fast). 15
buffers now time as the own enable loop of a ring-clock register (``rate_scale``, ``energy_min`` and the
like), which most likely shares the gates of a ``ring_in`` path that they were added for, and 2 delay cells
as a sibling-leaf hop. No
synchronizer or counter group stands out.

**SRAM inputs.** 903 cells on 411 pins: 2.43 a pin on the 256 ``B_DIN`` pins, 1.89 on 71 ``B_ADDR``,
1.80 on the mask macro's 64 ``A_DIN``, 1.57 on 14 ``A_ADDR`` and 1.50 on 6 ``B_MEN``. The macros' fast
hold time is 0.31 to 0.40 ns on data and address and 0.15 to 0.18 ns on the enables, against 0.13 to
0.27 ns from the launching register's clock to output. One ``dlygate4sd3`` gives 0.23 to 0.32 ns. On 12
sampled data and address pins the cells add 0.18 to 0.55 ns and leave 0.13 to 0.32 ns of fast slack (median
0.151 ns over all SRAM cells), against the routed margin of 0.06 ns. The delay cells are needed, and the
buffers trim and pad.

**Output ports.** 138 cells: 114 on ``rpt_data``, 13 on the ring outputs, 7 on ``scan_out``, 2 each on
``rpt_valid`` and ``evt_ready``. The ``rpt_data`` registers sit at the mean clock arrival (0.762 to 0.772 ns
at fast against a mean of 0.766 ns). The hold check takes the launch clock early and the reference
register's clock late, sharing only the top of the tree. On ``rpt_data[5]`` its three buffers add 0.137 ns
and leave +0.254 ns, so the path met +0.115 ns without them. The cells came from the estimates before
routing (72) and from the routed repair (65).

**Padding of ends that meet the margin.** The routed repair found 4 endpoints under its margin and added
416 cells. By default it keeps slack in hand at ends that meet the margin narrowly, so most of those cells
buy margin. Limited to the ends that miss, the repair added 2 cells in the trial below.

Fix
---

``flow/scan_reorder.tcl`` runs after the tree is built, at the start of the repair after the tree, when the
derivative sets ``SCAN_REORDER`` to 1. It walks each clock's tree depth first from its port, through
buffers, inverters and clock gates. The flip-flops of a net form one group, and the child subtrees follow in
the order of their centroids along a Hilbert curve over the die. Within a group the flip-flops run from the
side of the previous group towards the next. The core order is cut into the seven core chains, which
differ by at most one flip-flop, and the ring-clock flip-flops form chain 7. Each chain keeps its
``scan_in`` and ``scan_out`` ports, with their port buffers, and is turned round where that shortens the
two port wires. As in the stitching, no chain ends on a synchronizer first stage. The script takes every
``SCD`` off its net and connects it to the previous output, moves the scan output's feed to the new last
flip-flop, and removes the buffers and inverters left without loads. It then walks each chain again and
stops on a lost link, a flip-flop in two chains or none, or a net without driver or load.

Result
------

The trial took the engineering model's placed database into a work folder outside the build and ran the
clock tree, routing and finish stages of the flow at 4 threads three times: as released, with the reorder,
and with the reorder and a routed repair that pads only the ends under its margin. The released run gave
a ``6_final.def`` byte for byte that of ``build/flow``. The reorder printed::

  Scan reorder: hops before 3308 same leaf, 1767 sibling, 2929 farther
  Scan reorder: hops after 6912 same leaf, 890 sibling, 202 farther, 22 buffers removed

Hold cells are counted by ``scripts/hold_cells.py`` in each run's ``6_final.def``. Timing is the flow's on
the routed layout, as ``make final-timing`` reads it.

.. list-table::
   :header-rows: 1

   * - 
     - Released
     - Reorder
     - Reorder, routed repair on missed ends only
   * - Hold buffers: scan data, flip-flop data, SRAM, ports, several
     - 584, 111, 271, 133, 6
     - 4, 83, 299, 98, 2
     - 2, 44, 203, 45, 0
   * - Hold buffers in all
     - 1,105
     - 486
     - 294
   * - Delay cells named ``hold*`` (of them on SRAM inputs)
     - 827 (619)
     - 732 (616)
     - 718 (604)
   * - Delay cells under other names
     - 29
     - 25
     - 25
   * - Cells named ``hold*`` added after the tree, at global routing, after routing
     - 998, 518, 416
     - 903, 107, 208
     - 903, 107, 2
   * - Setup WNS slow, fast (ns)
     - +0.653, +2.705
     - +0.769, +2.755
     - +0.769, +2.758
   * - Hold WNS slow, fast (ns)
     - +0.189, +0.092
     - +0.179, +0.102
     - +0.061, +0.059
   * - Cell area (um2)
     - 2,068,124
     - 2,062,548
     - 2,061,013
   * - Routed wire length (um)
     - 2,255,561
     - 2,351,444
     - 2,349,136

The reorder meets the target: 486 hold buffers against a ceiling of 552. Of the 30 scan data cells that
remain, 29 sit on the hops from ``scan_in``. The routed DRC count was 0 in each run. Both checks of the scan
chains passed on the reordered routed layout: ``scripts/check_targets.py`` (8 chains, 1,059 flip-flops on
each core chain and 599 on the ring chain) and ``scripts/scan_shift.py`` (96 bits out of each chain after
exactly its length in shifts). Each run took under three minutes.

The wire length grew by 4.3%. The chains are cut from one curve over the die, so their ends lie inside
the core, 0.4 to 2.0 mm (Manhattan) from the ports on the south edge, where the released chains start and
end beside their ports.

Not checked
-----------

- Sign-off, equivalence and the other checks of the project did not run on the trial layouts.
- With repair on missed ends only, the flow's hold slack falls to +0.059 ns at fast, which leaves less for
  the ECO reserve of +0.030 ns than the released +0.092 ns. That setting belongs to the repair after routing
  and was tried in the work folder only.
- The repair at global routing also pads ends that meet its margin. A margin just under 0 there was not
  tried.
- A tighter skew bound of the tree, which the 73 buffers on far functional paths and the port cells would
  feel, was not tried.
- The trial used the engineering model's outline and placement, not the derivative's.
