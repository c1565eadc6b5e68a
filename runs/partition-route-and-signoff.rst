Partition routing and sign-off
==============================

The lane and the execution partition were taken from placement through the new stages
(clock tree, global and detailed route, final) and signed off whole, both modes, one run at
a time. Four findings changed the flow.

Macros back to back
-------------------

The lane's first detailed route ended with 9 markers, all metal spacing on M1 to M3 between
two macros' obstructions, at x = 34.01 um and 66.95 um. The floorplan put the two pairs of
register-file columns, and the payload after them, back to back, and snapping to sites left
them 10 nm apart.

::

    route drc_violations 9
    violation type: Metal Spacing
        srcs: inst:u_regfile.u_copy_r0_w3.u_macro inst:u_regfile.u_copy_r1_w2.u_macro
        bbox = (34.0100, 2.1600) - (34.0200, 35.7600) on Layer M1

The floorplan now leaves ``regfile_pair_gap`` (0.27 um, five sites) between the pairs and
before the payload. The next route ended with no marker.

Wells and drop in the lane
--------------------------

The lane's first whole sign-off failed lvs and ir. Fill had skipped the keep-out strips in
front of the macro pins, so 220 n-wells there reached no tap. The final stage now lifts the
keep-outs before it fills the rows. The drop was 1.59% on VDD, at the rows along the top
edge, and 2.43% on VSS at the payload, which one M6 strap of VSS crosses and two M5 straps
of 0.12 um fed. The core's M5 straps went from 10.8 to 5.4 um, and the macros' M5 straps
to 0.216 um every 1.08 um.

::

    fail wells: 220 n-wells reach no tap (fill every row): 50.76,42.93 um, ...
    fail drop/VDD: 1.5897 % (at most 1), 11.1 mV at macro_clock_buffer_7 (11.124, 72.63)
    fail drop/VSS: 2.4289 % (at most 1), 17 mV at u_payload.u_macro (70.54, 46.656)

The second run passed both, with a drop of 0.70% (4.9 mV).

Drop in the execution partition
-------------------------------

Its first whole sign-off failed ir on VDD, 1.12% (7.84 mV) at a hold buffer by the south
edge, where the port and hold buffers of the result and load pins crowd. Its M5 straps went
from 10.8 to 5.4 um as in the lane. The pins keep off the M6 straps only, so they did not
move.

Figures
-------

Flow figures are the final stage's own reports on extracted wires; sign-off's are its whole
runs. Slack is at SS for setup and at FF for hold, in the functional mode. The lane's third
run and the execution partition's second wrote their rows of ``runs/signoff.csv`` with
``--record``. The flow then moved the tree's limits into the router's hooks and took
parasitics through SPEF files, and the RTL gained checks that wait for the first reset. The
rebuilt netlists, DEF files and abstracts of both partitions came out byte for byte as
before, so every run from the lane's second and the execution partition's second read one
layout.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - figure
     - lane, run 1
     - lane, runs 2 to 6
     - exec, run 1
     - exec, runs 2 to 4
   * - stage reached
     - final, GDS
     - final, GDS
     - final, GDS
     - final, GDS
   * - setup WNS (sign-off)
     - +34.5 ps
     - +33.8 ps
     - +37.0 ps
     - +38.0 ps
   * - setup TNS
     - 0
     - 0
     - 0
     - 0
   * - hold WNS (sign-off)
     - +8.2 ps
     - +8.0 ps
     - +8.0 ps
     - +6.9 ps
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - cell area
     - 1,760.9 um2
     - 1,756.4 um2
     - 2,656.7 um2
     - 2,667.3 um2
   * - utilization
     - 60.5%
     - 60.4%
     - 61.0%
     - 61.2%
   * - drop (limit 1%)
     - 2.43%
     - 0.70%
     - 1.12%
     - 0.71%
   * - verdict of the last run
     - FAIL: lvs, ir, gatesim, mutants, record
     - PASS (run 6)
     - FAIL: ir, gatesim, record
     - PASS (run 4)

::

    PASS  ir           2 of 2 items passed, 585 s
    PASS  gatesim      24 of 24 items passed, 648 s
    SIGNOFF PASS issue_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  ir           2 of 2 items passed, 695 s
    PASS  gatesim      24 of 24 items passed, 612 s
    SIGNOFF PASS exec_unit: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Between these runs gatesim failed at both levels on the slice bench from random and
all-ones starts, on the synthesized netlist as on the final one, and the lane's mutants
check caught 8 of 30 mutants. The bench then grew to twelve runs and judged its outputs
and the RTL's checks only after reset, and both checks passed on the same layouts. The
lane's run 5 failed only on its own pending rows, which nothing failed under any more, and
run 6 passed without them.

Also run: ``make place LEVEL=issue_slice`` in a scratch copy, on the partitions' routed
views, which reached placement with +106.6 ps at SS and no overflow. Not run: the equivalence checker
through ``make equiv`` on the final netlists, beyond sign-off's own equiv and rtl checks.
