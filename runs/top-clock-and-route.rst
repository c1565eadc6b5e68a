Top clock trees and first route
===============================

The top was laid out again from its floorplan on the partitions' routed views, then taken
through its clock trees, global and detailed routing, fill, the final DEF and netlist, the
GDS merge with the partitions' layouts and the layout picture. Each stage ran on its own
(``flow/STAGE.tcl`` with ``LEVEL=issue_slice``), since make would also have rebuilt the
partitions, whose stamps had changed with the shared stage scripts. The partitions were
rebuilt three times meanwhile, so the top was laid out again from its floorplan on each new
abstract. Runs T1 to T5 are clock tree runs and R1 to R5 detailed routes. T5 and R5 are the
final ones, on the partitions' last views, and S1 to S3 the top's whole sign-off runs.

Clock trees
-----------

``core_clk`` runs from its west pin through three repeaters along the lane channel to a
split at the channel's east end. From there one branch feeds the exec's pin, and buffers
north and south of the exec feed the lanes' pins and the roots of the top's register
groups. The partitions' registers sit 130 to 190 ps behind their clock pins by their slow
timing views, which is more than the top's register trees take, so the group roots are
delayed until the top's registers come level with the latest partition, and the early
partition branches are padded up to the top.

In T1 the nets behind the 18 clock gates were grown together with the group roots. Each
gated branch then came about 100 ps behind the registers beside its gate, and the top's
registers spread over 120 ps, which took 2,097 hold buffers. In T2 the gated nets were grown
first and the group roots after them, against the time behind the gates, and the spread fell
to 31 ps. T3 repeated the balancing pass three times, which only chased each pad's step of
about 20 ps upward and added 50 ps of latency. T4 balances in one pass and takes back a pad
that would overshoot by more than the gap it closes. T4 still brought ``axi_clk`` level with
the mean of all the top's core registers, 19 ps after the 263 core registers that exchange
data with it, and T5 balances it to those alone.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (slow corner, estimated wires)
     - T1
     - T2
     - T3
     - T4
   * - top registers, ps
     - 342 to 462
     - 400 to 431
     - 452 to 482
     - 388 to 430
   * - top register mean, ps
     - 403
     - 419
     - 470
     - 416
   * - partitions' registers against the top's mean, ps
     - +2 to +15
     - -7 to +14
     - -7 to +14
     - -12 to +1
   * - hold buffers after the tree
     - 2,097
     - 1,903
     - not kept
     - 3,240

T5's report (``reports/cts.clock.rpt``), with the same trunk and branches as T4::

    core_arrival_ps 388.2 to 430.4
    core_mean_ps 416.1
    axi_arrival_ps 399.0 to 401.3
    u_lane2_flat_ps 404.4
    u_lane0_flat_ps 411.4
    u_exec_flat_ps 417.5

``axi_clk`` has its own root in the AXI block. In T5 its registers arrive at 399.3 ps on
average, 7 ps before the crossing core registers' 406.4 ps, against 19 ps after them in T4.
``scan_en`` is buffered by repair once its case analysis is lifted: 170 buffers for 2,318
loads.

Hold margin
-----------

Flat timing counts the top's input budgets from the mean clock arrival of every register,
the partitions' too, which at the fast corner lies earlier than the top's own mean. With
8 ps of hold in hand, as in the partitions, ``disp_uop[71]`` into the dispatch buffer missed
hold by 5.6 ps in flat timing (R3). With 15 ps (R4) the worst flat hold path lies inside the
execution partition, and the tree and route stages put in 4,490 hold buffers against 3,277.

Detailed route
--------------

Global routing ended with no overflow, but detailed routing stopped with 9,813 markers in
R1 and 9,500 in R5. In R5, 9,367 lie within 1.5 um of the lanes' pin edges, most in the
bands that face the exec, 110 in the channels beside them and 23 elsewhere. They are
V6 cut spacing and shorts, and M6 and M7 spacing and shorts::

    Violations left: 1738 Lef58EolKeepOut on M7, 1519 Lef58EolKeepOut on M6,
    1366 Short on M6, 1363 Cut Spacing on V6, 688 Metal Spacing on M6, ...

The lanes' M6 pins stand on every M6 track of the lane, 64 nm apart, but off the top's M6
tracks: by 16 nm in the upright lanes and by 8 to 24 nm in the flipped ones, while the exec's
facing pins stand on the top's tracks. M6 takes only on-track rectangles in this kit, so no
M6 wire can leave such a pin, and the router drops a V6 cut onto each pin instead, 64 nm
from its neighbour's. No place of the lanes puts their M6 pins and their M4 pins on the
top's tracks in both orientations, so the top cannot mend this alone. R2 let wires slide off
the tracks (9,657 markers), and a route without the 3,044 buffers that repair put into the
channels at global route left 9,659, so neither the router's options nor the top's buffers
are the cause. In a trial route of T4's placement with a copy of the lane's abstract whose
M6 signal pins were moved 16 nm down, which puts them on the top's tracks in the upright
lanes only, the markers at the pin edges fell to 22 at lane 0 and 27 at lane 2, and stayed at
2,711 at lane 1 and 3,009 at lane 3. The lanes' pins that face the exec and the top need to
lie on M4 alone, or on M6 only where the top has a track in both orientations.

The shorts also stop the flow's extraction (RCX-0577, 680 faults), so the route and final
stages end before their timing reports. The figures below come from an extraction that
keeps the faulty nets, and are estimates for that reason.

Flat timing
-----------

``make flat-timing`` on T5 and R5, with each partition's parasitics extracted from its final
database and the top's from R5 as above. Clock trees are propagated. Setup at the fast corner
was read in a session of the same inputs, since the flat script times it at the slow corner
only.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - ps
     - 1.25 ns SS
     - 1.20 ns SS
     - 1.25 ns FF
     - 1.20 ns FF
   * - worst setup, func
     - +47.9
     - -2.1
     - +330.3
     - +307.8
   * - worst hold, func and shift
     - +25.9
     - +25.9
     - +4.6
     - +4.6
   * - wakeup lane 1 to lane 2
     - +71.2
     - +21.2
     -
     -
   * - wakeup lane 0 to lane 3
     - +92.4
     - +42.4
     -
     -
   * - ``ld_data`` to R0, channel 0 and 1
     - +135.6, +143.4
     - +113.1, +120.9
     -
     -

The miss at 1.20 ns is inside the execution partition, from an operand select register to
R0, and is left to revision B's timing ECO. Shift mode at 10 ns has +4,073 ps of setup and
the same hold as the functional mode.

Figures of R5
-------------

The top alone, on the extraction above: setup +70.3 ps and total negative slack 0 at the
slow corner, +316 ps at the fast one, hold +38.2 ps at the slow corner and +13.1 ps at the
fast one. At global route, after repair: setup +77.7 ps, hold +15.0 ps at the fast corner,
overflow 0. Detailed routing left 9,500 markers, and the kit has no antenna rules. The top's
own cells cover 2,598 um2 in 21,072 cells, 77.6% of the core with the partitions and taps.

Sign-off
--------

Two whole runs on R4's DEF and merged GDS, both modes, and a third (S3) on R5's. The first (S1) ran while a run of the
lane began, which emptied the lane's report, so power, ir and levels could not run; it also
failed structure on ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which the AXI slave holds at 0
since it answers only OKAY and SLVERR, and which are now listed under ``[[allow]]``. The
second (S2) ran after both partitions' whole runs had passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 8.9443 % (at most 2), 62.6 mV at u_lane0 (44.946, 120.738)
            fail drop/VSS: 6.6121 % (at most 2), 46.3 mV at u_lane3 (253.74, 40.098)
    PASS  levels       2 of 2 items passed
    SIGNOFF FAIL issue_slice (not signed off): 24 passed; failed: routing, ir, drc, lvs,
    parasitics, record

Routing, drc, lvs and parasitics fail on the lanes' pin edges as above, and drc also on 3,064
M4.W.3 markers on the M4 ends of the lanes' own via arrays, 96 nm tall, which the lane's run
did not meet in its windows. Sign-off puts the slice at 237.7 mW, against the 245 mW that
the feed pitch was derived for, but the drop comes from where the lanes' current enters,
not from the pitch: the largest currents run through the V6 arrays where the top's M7 straps
cross the lanes' short M6 pin segments in their middle, up to 13.6 mA in one. A trial grid
with M7 straps of 0.544 um every 5.4 um left 988 lane pins without an access point
(DRT-0073), since the off-track pins are reached only by V6 from M7, so the grid waits for
the lanes' pins too. Record fails since the top has no row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - S1
     - S2
   * - checks failed
     - 9
     - 6
   * - setup, func, SS
     - +72.3 ps
     - +72.3 ps
   * - hold, func, FF
     - +13.7 ps
     - +13.7 ps
   * - clock latency and skew
     - 392 ps, 49 ps
     - 392 ps, 49 ps
   * - drop, VDD and VSS
     - not run
     - 8.94%, 6.61%

S3 was still running when this was written. Its finished checks match S2's, with structure
now passing, lvs open on 180 shorts under its pending row and no open net left, so the
parasitics row came off the pending list. The excerpts in ``signoff/reports/issue_slice``
were S2's then, and now hold those of the S11 runs (``top-power-grid.rst``).

Not run or not checked: a route with the lanes' pins moved, the flow's own reports after
detailed routing, and the tree builder's useful-skew options.
