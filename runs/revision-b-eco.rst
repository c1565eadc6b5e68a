Revision B, ECO round 1
=======================

Revision B runs ``core_clk`` at 1.20 ns (833 MHz) and ``axi_clk`` at 2.40 ns on revision
A's RTL, outlines, pins, macros, power grid, clock trees and scan chains. Each level takes
one round of ``flow/eco.tcl`` on its routed revision A database: it is timed at
1.20 ns on its own extracted wires, setup is repaired by sizing, threshold swaps, buffers
and cell moves with a margin of 5 ps, hold where it misses by the last 2 ps, and the nets
of every new, resized or moved cell are routed again. The round stops when more than 5% of
the cells were touched. The top's round reads the partitions' revision B timing views.

Release layout
--------------

The round on the release run's databases (lane grid with M6 every 5.4 um, commit 367e48e,
``runs/release-1.0.rst``) gave the figures below. Setup and TNS are at SS and 1.20 ns on the
flow's own extracted wires, before the round (``eco_start.slack.rpt``) and after it
(``eco.slack.rpt``). Hold is at FF after the round. Touched cells and the SLVT share come
from ``eco.touched.rpt``, ``final.slvt.rpt`` (revision A) and ``eco.slvt.rpt`` (revision B).
One round was enough at every level, so there is no second round.

.. list-table::
   :header-rows: 1
   :widths: 12 13 13 9 11 14 14 14

   * - level
     - setup before
     - setup after
     - TNS after
     - hold at FF after
     - added, resized, moved
     - touched
     - SLVT A, B
   * - lane
     - +3.7 ps
     - +9.0 ps
     - 0
     - +8.5 ps
     - 11, 2, 0
     - 0.10%
     - 3.4%, 3.4%
   * - exec
     - +4.3 ps
     - +6.4 ps
     - 0
     - +9.4 ps
     - 1, 1, 0
     - 0.01%
     - 7.4%, 7.4%
   * - top
     - +38.1 ps
     - +38.1 ps
     - 0
     - +11.6 ps
     - 44, 9, 0
     - 0.26%
     - 3.8%, 3.8%

TNS before the round was 0 at every level too, so the round repaired margin (5 ps) and hold
only.

Flat timing of revision B on the release databases (``make flat-timing REVISION=_833``)
passes at 1.20 ns: setup +6.4 ps at SS, hold +26.6 ps at SS and +8.5 ps at FF, the wakeup
loops lane 1 to lane 2 +38.5 ps and lane 0 to lane 3 +42.3 ps, the load returns to R0
+124.7 and +125.9 ps, and no ``axi_clk`` path into a partition. Revision A's flat timing at
1.25 ns gives setup +54.3 ps, hold +22.6 ps at SS and +8.3 ps at FF.

S11 layout
----------

The first round ran on the S11 layout, with the lane's M6 straps every 10.8 um.

A first round held hold to revision A's margins (8 ps in the partitions, 15 ps in the top).
The top then got 1,082 hold buffers and 438 resized cells on paths that already met hold,
7.17% of its cells, and the round stopped. Hold is now mended only where it misses.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 10 10 10 12

   * - level
     - setup before
     - setup after
     - hold at FF after
     - added
     - resized
     - moved
     - touched
   * - lane
     - +6.6 ps
     - +6.6 ps
     - +8.5 ps
     - 22
     - 3
     - 0
     - 0.20%
   * - exec
     - -3.6 ps
     - +5.4 ps
     - +9.1 ps
     - 136
     - 41
     - 2
     - 0.83%
   * - top
     - +18.6 ps
     - +18.6 ps
     - +13.0 ps
     - 31
     - 5
     - 0
     - 0.17%

Setup is the worst slack at SS and 1.20 ns by the flow's own report on extracted wires
(``build/LEVEL_833/reports/eco.slack.rpt``), TNS was 0 after the round at every level, and
the touched counts come from ``eco.touched.rpt``. The lane's setup paths at 1.20 ns are its
port budgets, which shrink with the period, so it needed no setup repair. The exec's worst
path before the round ran from an operand-select register to R0.

Flat timing of revision B (``make flat-timing REVISION=_833``) passes at 1.20 ns: setup
+5.4 ps at SS, hold +8.5 ps at FF, the wakeup loops lane 1 to lane 2 +29.7 ps and lane 0 to lane 3 +32.9 ps,
the load return to R0 +87.4 ps, and no ``axi_clk`` path into a partition. Revision A's
netlists timed flat at 1.20 ns missed by 3.6 ps in the exec.

Sign-off of revision B on the S11 layout: the exec passes whole (setup +17.8 ps at 1.20 ns,
hold +8.6 ps, drop 0.91%, 0.83% of cells touched, frozen items unchanged). The lane passes
all but its VSS drop (1.17% against 1%, as in revision A), with setup +12.1 ps and hold
+8.0 ps. The top passes timing (setup +19.8 ps, hold +12.7 ps), drop (0.80%), LVS,
routing, the frozen comparison and its goals (period 1.20 ns, 0.17% of cells touched), and
is held open by the lane's run and the DRC item of revision A.

