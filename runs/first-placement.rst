First placement of every level
==============================

All three levels were taken through floorplan, power grid, scan swap, global placement,
scan stitching, detailed placement and repair at the slow corner (SS), with scan flops,
clock gates, 5% derates, 10% on the macros and the limits' uncertainty, and ideal clocks.
The top reads the partitions as macros through their abstracts and timing views.

First run
---------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 14 14

   * - level
     - die (um)
     - utilization
     - worst setup
     - overflow
   * - ``issue_lane``
     - 92.07 x 74.52
     - 60.9%
     - +56.8 ps
     - 0
   * - ``exec_unit``
     - 46.06 x 98.28
     - 57.6%
     - +4.9 ps
     - 0
   * - ``issue_slice``
     - 251.80 x 160.92
     - 87.7%
     - +76.6 ps
     - 2,597 tracks

The top's global-route estimate overflowed at the execution partition's west edge, in the
write-port band (334% of capacity), and in the channels between the partitions. Each
write-port bit left the execution partition from one pin and had to reach all four lanes,
so half of them went round the partition to the far side, and lane pins and partition pins
were not aligned, so every bus needed vertical tracks in a channel of 9.7 um. The outline
was also 1.56:1 where the requirements ask for about 2:1. The lane had grown to 28 queue
entries after its outline was fixed, so it sat at 60.9% against 56%.

Fix
---

- The execution partition drives one copy of the write ports to each lane, and every one
  of its lane pins is placed across the channel from the lane pin of the same signal
  (1,942 nets, at most 0.048 um off straight).
- The execution partition became wide and short (83.16 x 56.43 um at 54%), which widens
  the top to 1.87:1.
- The lane core was widened from 89.91 to 95.04 um to return it to 56%.
- Outputs that also feed logic inside a partition get their own buffer: without it the
  exec's timing view gave clock-to-output arcs of 1.5 to 2.3 ns and the top failed by
  755 ps.
- A tie cell that drove 558 macro inputs was split, one tie cell for each load.

Second run
----------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 14 14

   * - level
     - die (um)
     - utilization
     - worst setup
     - overflow
   * - ``issue_lane``
     - 97.20 x 74.52
     - 57.5%
     - +62.8 ps
     - 0
   * - ``exec_unit``
     - 83.16 x 56.43
     - 57.3%
     - +53.3 ps
     - 0
   * - ``issue_slice``
     - 299.16 x 159.84
     - 76.2%
     - +75.7 ps
     - 0

Review paths
------------

The loop report (``flow/report_loops.tcl``) times the review's paths at the top through
the partitions' timing views, with ideal clocks, at 1.25 and 1.20 ns::

    lane1_to_lane2  slack_ps   90.5 launch_ps  514.5 top_ps  265.0 capture_ps  380.0
    lane0_to_lane3  slack_ps   87.4 launch_ps  530.0 top_ps  182.7 capture_ps  449.9
    ld_data_to_exec slack_ps  213.1 launch_ps  699.3 top_ps   67.9 capture_ps  269.8
    period_ps 1200
    lane1_to_lane2  slack_ps   40.5
    lane0_to_lane3  slack_ps   37.4
    ld_data_to_exec slack_ps  190.6

Both wakeup loops and the load-return path close at both periods. Against the plan's
split of the wakeup loop (50%, 10%, 25%), lane 1 to lane 2 measures 41%, 21% and 30%: the
lane launches early, but the top's wire across the diagonal, about 160 um from the
execution partition's south-west corner to its north-east corner, takes twice its share.
Its repeaters are only estimated before the clock tree and routing, so the split is
checked again on the routed top. On the load-return path the top takes 5% against its 15% share and the
execution partition 22% against 15%, which leaves 213 ps at 1.25 ns.

Not run here: clock trees, routing, hold, and flat timing on extracted parasitics.
