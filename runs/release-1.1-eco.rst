Release 1.1, functional ECO and spare cells
===========================================

Release 1.1 is built by one stage, ``flow/release_eco.tcl``, on each level's routed release
1.0 database of the same revision: build/LEVEL_r11 from build/LEVEL and build/LEVEL_833_r11
from build/LEVEL_833. At the top the stage applies the functional patch for ``BLOCK_ID``
(``doc/plan.rst``, Release 1.1), and at every level it adds the spare cells. The figures
below come from ``make release`` at commit ``a4aeb14``, read from each stage's
``reports/release.touched.rpt`` and ``release.removed.rpt``. Setup is at SS and hold at FF
on the flow's own extracted wires, before the stage on release 1.0's wires and after it on
the new extraction. Sign-off's figures are in ``runs/release-1.1.rst``.

Patch
-----

Synthesis of the patched top gives 10,703 cells against release 1.0's 10,697. The
equivalence check of the two netlists, register by register with the partitions as boxes,
finds 12 registers whose next state differs (exit 1, 12 differences, none truncated):
``aw_mapped``, ``write_error``, ``read_error`` and ``r_data`` bits 0, 8, 16, 20, 22, 24, 25,
28 and 30, the ones of 0x5351_0101. Bits 1 to 7 and 9 to 15 of ``r_data`` read the release
fields' tie cells in the new netlist and take their new logic as well, so the patch holds
the fan-in cones of 26 registers: 229 cells, 16 of them the tie cells of ``release_id``,
with 227 boundary signals. Each boundary signal gets a tap buffer beside its driver.

The first trial connected the new cones straight to the old nets. The core reset
synchronizer's output then took a new branch across the west channel, its slew rose to 241
ps, and an unchanged path into ``r_data[31]`` fell from +88.5 to +15.1 ps at 1.25 ns. With
the taps the worst setup of revision A stays at +88.4 ps. The same trial let the repair
replace 12 of the release fields' tie cells by a neighbour's, so the stage now holds every
cell that keeps its name from the new netlist as dont_touch. In revision A the router first
stopped with 6 markers in the west channel, where the taps meet the AXI logic; the stage
routes the 7 nets of those markers again, which leaves none.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 10 9 9 9 11 12

   * - level
     - setup before, after
     - hold before, after
     - added
     - removed
     - resized
     - moved
     - nets rerouted
     - SLVT after
   * - lane A
     - +23.7, +23.7 ps
     - +8.3, +8.3 ps
     - 240
     - 0
     - 0
     - 0
     - 15
     - 3.37%
   * - exec A
     - +28.8, +28.8 ps
     - +9.4, +9.4 ps
     - 320
     - 0
     - 0
     - 0
     - 20
     - 7.27%
   * - top A
     - +88.4, +88.4 ps
     - +11.6, +11.6 ps
     - 842
     - 152
     - 0
     - 0
     - 716
     - 3.70%
   * - lane B
     - +9.0, +9.0 ps
     - +8.5, +8.5 ps
     - 240
     - 0
     - 0
     - 0
     - 15
     - 3.37%
   * - exec B
     - +6.4, +6.2 ps
     - +9.4, +9.4 ps
     - 320
     - 0
     - 0
     - 0
     - 20
     - 7.28%
   * - top B
     - +38.0, +38.0 ps
     - +11.6, +10.0 ps
     - 841
     - 155
     - 0
     - 0
     - 708
     - 3.70%

TNS is 0 before and after at every level, for setup and for hold. The partitions add only
their spares (lane 240 in 15 clusters, exec 320 in 20). The top adds 229 patch cells, 227
taps and 384 spares, and one buffer (revision B) or two (revision A) from the repair of the
new logic. The removed cells are the old cones of the patched registers, listed in
``signoff/issue_slice_r11.frozen.toml`` and ``issue_slice_833_r11.frozen.toml``. No release
1.0 cell was resized or moved at any level, and every stage ends with 0 routing markers and
0 antenna violations.

Trial of the frozen comparison
------------------------------

``signoff run ... --only logic,timing`` on the layouts of this record passed frozen, equiv,
rtl, structure, crossings and every timing check for the lane, the exec and the top in
revision A, and frozen, equiv and structure in revision B (the remaining revision B checks
were left to the release run). Before the list of removed cells existed, the top's
frozen check failed on placement, with 152 removed cells, and on two exception patterns
(``patch_*`` and the tie cells) that matched no change, since added cells are not changes
of placement.
