Top clock trees and first route
===============================

The top was laid out again from its floorplan on the partitions' routed views, then taken
through its clock trees, global and detailed routing, fill, the final DEF and netlist, the
GDS merge with the partitions' layouts and the layout picture. Each stage ran on its own
(``flow/STAGE.tcl`` with ``LEVEL=issue_slice``), since make would also have rebuilt the
partitions, whose stamps had changed with the shared stage scripts. The partitions were
rebuilt three times meanwhile, so the top was laid out again from its floorplan on each new
abstract. Runs T1 to T4 are clock tree runs and R1 to R4 detailed routes. T4 and R4 are the
final ones, on the partitions' views of 01:25.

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
that would overshoot by more than the gap it closes.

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

T4's report (``reports/cts.clock.rpt``)::

    core_arrival_ps 388.2 to 430.4
    core_mean_ps 416.1
    axi_arrival_ps 424.8 to 427.1
    u_lane2_flat_ps 404.4
    u_lane0_flat_ps 411.4
    u_exec_flat_ps 417.5

``axi_clk`` has its own root in the AXI block, padded to within 10 ps of ``core_clk``'s
registers. ``scan_en`` is buffered by repair once its case analysis is lifted: 170 buffers
for 2,318 loads.

Hold margin
-----------

Flat timing counts the top's input budgets from the mean clock arrival of every register,
the partitions' too, which at the fast corner lies earlier than the top's own mean. With
8 ps of hold in hand, as in the partitions, ``disp_uop[71]`` into the dispatch buffer missed
hold by 5.6 ps in flat timing (R3). With 15 ps (R4) the worst flat hold path lies inside the
execution partition, and T4 and R4 put in 4,490 hold buffers against 3,277.

Detailed route
--------------

Global routing ended with no overflow, but detailed routing stopped with 9,813 markers in
R1 and 9,450 in R4. In R4, 9,313 lie within 1.5 um of the lanes' pin edges, most in the
bands that face the exec, 105 in the channels beside them and 32 elsewhere. They are
V6 cut spacing and shorts, and M6 and M7 spacing and shorts::

    Violations left: 1710 Lef58EolKeepOut on M7, 1541 Lef58EolKeepOut on M6,
    1346 Short on M6, 1334 Cut Spacing on V6, 674 Metal Spacing on M6, ...
      218 at ( 200.78 93.70 ) - ( 200.95 95.05 ): more nets than tracks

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

``make flat-timing`` on T4 and R4, with each partition's parasitics extracted from its final
database and the top's from R4 as above. Clock trees are propagated. Setup at the fast corner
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
     - +336.2
     - +313.7
   * - worst hold, func and shift
     - +25.9
     - +25.9
     - +4.7
     - +4.7
   * - wakeup lane 1 to lane 2
     - +95.4
     - +45.4
     -
     -
   * - wakeup lane 0 to lane 3
     - +85.9
     - +35.9
     -
     -
   * - ``ld_data`` to R0, channel 0 and 1
     - +147.8, +153.6
     - +125.3, +131.1
     -
     -

The miss at 1.20 ns is inside the execution partition, from an operand select register to
R0, and is left to revision B's timing ECO. Shift mode at 10 ns has +4,085 ps of setup and
the same hold as the functional mode.

Figures of R4
-------------

The top alone, on the extraction above: setup +72.2 ps and total negative slack 0 at the
slow corner, +322 ps at the fast one, hold +41.3 ps at the slow corner and +13.7 ps at the
fast one. At global route, after repair: setup +50.3 ps, hold +15.0 ps at the fast corner,
overflow 0. Detailed routing left 9,450 markers, and the kit has no antenna rules. The top's
own cells cover 2,588 um2 in 20,982 cells, 77.6% of the core with the partitions and taps.

Not run or not checked: a route with the lanes' pins moved, the flow's own reports after
detailed routing, and the tree builder's useful-skew options.
