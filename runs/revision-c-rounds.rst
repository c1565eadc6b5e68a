Revision C, timing ECO rounds
=============================

Revision C runs ``core_clk`` at 1.15 ns (870 MHz) on revision B's release 1.2 layouts. Each
level's rounds run ``flow/eco_round.tcl`` with the settings of
``eco/rounds_870/LEVEL.N.tcl`` (``make rounds``): the level is timed at SS and FF on
sign-off's own extraction of the previous round (``flow/extract.tcl``), setup is repaired by
sizing, threshold swaps, buffers and cell moves with a margin of 10 ps, with no logic rebuilt
and no clock-tree buffer added, hold is repaired, and the nets of every new, resized or
moved cell are routed again. The round's DEF is then extracted the same way, and
``flow/round_report.tcl`` and ``scripts/cells_touched.py`` give its figures. The order is the
gap record's (``runs/revision-c-gap.rst``): the execution partition and the lane first, then
the top with their new views.

One round was enough at every level, so there is no second round. The figures below come from
the build at commit ``031bfb0`` (``make revision-c``), which ``runs/release-1.3.digests``
records. A fresh clone at commit ``afe877f`` built releases 1.0 to 1.2 and revision C from an
empty build folder with ``make -k -j3 latest revision-c`` in 659 s, and ``make
release-digests`` found all 21 DEFs equal to that list.

Round figures
-------------

Setup, TNS and the failing endpoints are at SS on sign-off's extraction, timed by the router's
timer in the round's report (``round_start.slack.rpt`` before, ``round.figures.rpt`` after).
That timer reads the lane's wakeup outputs about 16 ps worse than sign-off (the gap record) and
the exec's ALU paths 3 ps worse, so the sign-off figures further down are the ones that count.
Hold is at SS and FF after the round (``round.hold.rpt``). Cells touched count added, removed,
resized and moved standard cells against revision B's release 1.2 DEF and against revision A's
release 1.0 DEF (``round.touched.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 9 10 12 15 12 8

   * - level, round
     - setup before
     - setup after
     - TNS after
     - failing after
     - hold SS, FF
     - touched, B 1.2
     - touched, A 1.0
     - SLVT
   * - exec, 1
     - -29.0 ps (TNS -642.9 ps)
     - +6.2 ps
     - 0
     - 0
     - +27.3, +9.0 ps
     - 182 (0.83%): 1 added, 181 resized
     - 504 (2.34%)
     - 7.6%
   * - lane, 1
     - -30.0 ps (TNS -199.5 ps)
     - +1.7 ps
     - 0
     - 0
     - +25.9, +8.2 ps
     - 332 (2.57%): 4 added, 328 resized
     - 585 (4.62%)
     - 4.6%
   * - top, 1
     - +15.4 ps
     - +15.4 ps
     - 0
     - 0
     - +34.8, +9.2 ps
     - 0 (0.00%)
     - 1,041 (5.10%)
     - 3.7%

The exec's round resized 180 cells, 162 of them to a faster threshold, and added one hold
buffer. The lane's resized 335, 279 of them to a faster threshold and 49 to a smaller size,
and added four hold buffers; those are pads that the router's hold repair puts on endpoints
that meet hold narrowly, at the default margin of 2 ps. No cell kept its size and moved.
Legalisation shifted 3 of the lane's resized cells and 6 of the exec's, which sign-off counts
as moved too, so its touched share is 2.60% and 0.86%.

The top met 1.15 ns before its round, with the partitions' revision C views, and its round
changed nothing: its DEF is the same file as revision B's release 1.2 top. The gap record's
-11.1 ps at the top and the exec view's -43.8 ps minimum period came from revision B's
partitions and from views written on the router's extraction. At the default hold margin
the round had added 33 buffers to pad 84 endpoints that meet hold narrowly, so the top's
round takes a hold margin just under 0 and repairs only endpoints that miss.

Against revision A's release 1.0 layouts the share is above the 5% cap at the top (5.10%),
because release 1.1's patch and spare cells already counted 1,041 cells there. The cap is
against revision B's release 1.2 layout, which the round does not touch.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - level
     - before (revision B's release 1.2 layout)
     - after round 1
   * - exec
     - ``r0_data[135]`` to ``r0_data[245]``, ALU plus bypass, -29.0 ps in the router's
       timer (sign-off: -25.9 ps from ``select_a[1]`` to ``r0_data[228]``)
     - ``r0_data[26]`` to ``wb_data[26]``, +6.2 ps (sign-off: +9.1 ps from
       ``g_lane[3].select_a[4]`` to ``r0_data[249]``)
   * - lane
     - ``u_queue.request[19]`` to ``wake_tag[2]``, -30.0 ps in the router's timer (sign-off:
       -12.3 ps at the outputs, -6.6 ps at the inputs)
     - ``wake_in_tag[15]`` to ``u_queue.request[19]``, +1.7 ps (sign-off: +0.7 ps on the same
       path, and +18.5 ps at the outputs)
   * - top
     - ``u_lane1`` ``wake_tag`` to ``u_lane2`` ``wake_in_tag``, -11.1 ps on revision B's views
     - ``u_event_counters.g_counter[6].value[0]`` to ``value[30]``, +16.0 ps by sign-off; the
       wakeup loops are at +26.6 and +26.2 ps in flat timing

Identification
--------------

``flow/metal_eco.tcl`` moves the loads of ``BLOCK_ID`` bits 0, 12, 13 and 14 on the top's
last round (``build/issue_slice_870_1``) and writes ``build/issue_slice_870``. It reads which
loads revision B's change had moved from that change's report
(``build/issue_slice_833_r12/reports/metal.moves.rpt``), and takes each bit's value from the
tie cell that drives them now.

.. code-block:: text

   metal: bit 0: spare_8_tielo_0 (TIELOx1_ASAP7_75t_L) -> u_axi_regs.u_release_id.u_minor_0 (TIEHIx1_ASAP7_75t_R), 2.5 um from the loads, net patch_net_29, loads patch_14666/A1
   metal: bit 12: spare_8_tiehi_0 (TIEHIx1_ASAP7_75t_L) -> u_axi_regs.u_release_id.u_major_4 (TIELOx1_ASAP7_75t_R), 0.8 um from the loads, net patch_net_136, loads patch_14761/A
   metal: bit 13: spare_8_tiehi_0 (TIEHIx1_ASAP7_75t_L) -> u_axi_regs.u_release_id.u_major_4 (TIELOx1_ASAP7_75t_R), 2.0 um from the loads, net patch_net_136, loads patch_14767/A
   metal: bit 14: u_axi_regs.u_release_id.u_major_6 (TIELOx1_ASAP7_75t_R) -> u_axi_regs.u_release_id.u_minor_0 (TIEHIx1_ASAP7_75t_R), 1.1 um from the loads, net patch_net_29, loads patch_14773/A
   metal: spare_8_tielo_0 drives no load now and is free again, net release_tielo removed

The first tries kept the router's defaults and chose the nearest cells of the spare clusters
(``spare_9_tiehi_0`` and ``spare_9_tielo_0``, 37 to 41 um from the loads). The router then
moved the wires of 266 neighbouring nets, and 342 when it routed without timing, because the
new wires cross crowded rows. Holding every other net under ``dont_touch`` changed nothing.
With the release bits' own tie cells, which revision B's change left with no load, and
routing without timing, the router moved 36 neighbours by its own report. Routing for timing
had moved 129 with the same cells, for their slack.

``make mask-diff`` compares the layouts shape by shape. Between the top's last round and its
final DEF, 50 signal nets changed (the change's 5 nets and 45 neighbours, nine of them missing
from the router's own list), on M1 to M7 and V1 to V6. No cell, fill, supply wire or pin
changed. Against revision B's release 1.2 top the layers are the same, since the top's round
changed nothing. Release 1.2's changes, compared the same way, changed 24 nets (revision A)
and 111 (revision B) on the same layers. The partitions' revision C layouts differ from
revision B's on the base layers and M1 to M6 and V1 to V5, since their rounds resize cells
and refill the rows.

Sign-off
--------

Each level's configuration (``signoff/LEVEL_870.toml``) ran whole on the layouts of
``031bfb0``'s build with ``--record``, the partitions side by side and then the top, and the
figures stand in ``runs/signoff.csv`` and ``signoff/reports``. The lane took 89 minutes, the
execution partition 90 and the top 75.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 12 12 12 12

   * - level
     - verdict
     - setup SS
     - hold FF
     - touched
     - IR drop
     - power
     - B's power
   * - lane
     - PASS
     - +0.7 ps
     - +8.2 ps
     - 2.60%
     - 0.76%
     - 58.9 mW
     - 56.9 mW
   * - exec
     - PASS
     - +9.1 ps
     - +7.9 ps
     - 0.86%
     - 0.69%
     - 10.6 mW
     - 10.2 mW
   * - top
     - OPEN, DRC only
     - +16.0 ps
     - +12.1 ps
     - 0.005%
     - 0.66%
     - 254.6 mW
     - 245.7 mW

The top is open on the listed ``tool:`` row alone: its DRC reads the register-file macros
inside the lanes as empty cells and finds the same 3,031 M4.W.3 markers as in revisions A and
B, and ``make macro-pin-markers REVISION=_870`` places every one on a macro supply pin. The
top's frozen comparison with revision B's release 1.2 top finds no change of ports, pins, pin
order, outline or clock tree, and its equivalence proves the layout equal to revision C's RTL,
so ``BLOCK_ID`` reads 0x5351_C103; the bench's gate-level runs pass on the final netlist. The
top counts one cell removed, ``spare_8_tielo_0``, whose output the change left open, since its
netlist leaves out a tie cell with no load.

The top's minimum-period item reads the execution partition's revision C view at +8.3 ps,
against +9.1 ps in the exec's own sign-off, so the view now agrees with its level within
1 ps. Revision B's view, on the router's extraction, read -43.8 ps where the exec's own
sign-off read -25.9 ps.

The project's own checks on revision C (``make ... REVISION=_870``) all passed: scan shift
through every chain, the four-state reset runs, SLVT (lane 4.6%, exec 7.6%, top 3.7%), clock
skew and insertion delay, the hand-off constraints' slack, the spare check, the cells touched,
the mask comparison, the macro-pin markers and the V1.S.4 marker trace. Flat timing at
1.15 ns on sign-off's extraction gives setup +8.3 ps, hold +25.9 ps at SS and +8.2 ps at FF.

What was not run
----------------

No second round ran, since every level met its targets after the first. The rounds' own
timer was not used for sign-off figures. The 5% cap against revision B is checked by each
round and by ``make cells-touched``, and sign-off's goal ``eco_touched_share`` checks it
again.
