Top clock trees and first route
===============================

The top was laid out again from its floorplan on the partitions' routed views, then taken
through its clock trees, global and detailed routing, fill, the final DEF and netlist, the
GDS merge with the partitions' layouts and the layout picture. Each stage ran on its own
(``flow/STAGE.tcl`` with ``LEVEL=issue_slice``), since make would also have rebuilt the
partitions, whose stamps had changed with the shared stage scripts. Runs T1 to T4 are clock
tree runs, R1 to R3 detailed routes. T4 and R3 are the final ones, on the execution
partition's abstract of its second routed build.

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
to 31 ps, though hold repair still put in 1,903 buffers, with the scan enable free. T3
repeated the balancing pass three times, which only chased each pad's step of about 20 ps
upward and added 50 ps of latency, so T4 keeps one pass.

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
     - 388 to 428
   * - top register mean, ps
     - 403
     - 419
     - 470
     - 413
   * - partitions' registers against the top's mean, ps
     - +2 to +15
     - -7 to +14
     - -7 to +14
     - -8 to +5
   * - hold buffers after the tree
     - 2,097
     - 1,903
     - not kept
     - 2,280

T4's report (``reports/cts.clock.rpt``)::

    core_arrival_ps 387.7 to 427.6
    core_mean_ps 412.7
    axi_arrival_ps 425.5 to 427.9
    u_lane2_flat_ps 404.7
    u_lane0_flat_ps 411.5
    u_exec_flat_ps 417.7

``axi_clk`` has its own root in the AXI block, padded to within 15 ps of ``core_clk``'s
registers. ``scan_en`` is buffered by repair once its case analysis is lifted: 172 buffers
for 2,318 loads.

Detailed route
--------------

Global routing ended with no overflow, but detailed routing stopped with 9,813 markers in
R1 and 9,709 in R3. Of R3's, 9,417 lie within 1.5 um of the lanes' pin edges, in the bands
that face the exec, and nearly all of the rest in the channels beside them. They are V6 cut
spacing and shorts, and M6 and M7 spacing and shorts::

    Violations left: 1780 Lef58EolKeepOut on M7, 1607 Lef58EolKeepOut on M6,
    1383 Cut Spacing on V6, 1362 Short on M6, 720 Metal Spacing on M6, ...
      226 at ( 98.21 93.70 ) - ( 98.50 95.05 ): more nets than tracks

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

Flat timing
-----------

``make flat-timing`` on T4 and R3, with each partition's parasitics extracted from its final
database. Clock trees are propagated, and the top's wires are those of R3, markers and all.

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
     - +332.1
     - +309.6
   * - worst hold, func and shift
     - +25.6
     - +25.6
     - +0.9
     - +0.9
   * - wakeup lane 1 to lane 2
     - +78.5
     - +28.5
     -
     -
   * - wakeup lane 0 to lane 3
     - +99.6
     - +49.6
     -
     -
   * - ``ld_data`` to R0, channel 0 and 1
     - +135.1, +137.8
     - +112.6, +115.3
     -
     -

The miss at 1.20 ns is inside the execution partition, from an operand select register to
R0, and is left to revision B's timing ECO. The flat script times the loops at the slow
corner only, and setup at the fast corner was read in a session of the same inputs.

Figures of R3
-------------

Setup +75.9 ps and total negative slack 0 at the slow corner, hold +25.6 ps at the slow
corner and +5.1 ps at the fast one, on extracted wires in the flow. Global route overflow 0,
9,709 router markers, no antenna rule in the kit. The top's own cells cover 2,471 um2 in
19,347 cells, 77.3% of the core with the partitions and taps.

Not run or not checked: the top's sign-off on a clean route, a route with the lanes' pins
moved, and the useful-skew options of the tree builder.
