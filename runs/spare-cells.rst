Spare cells on release 1.0's databases
======================================

This trial ran ``flow/spares.tcl`` of commit ``c2bb8fe`` on copies of every level's routed
database of both revisions (``build/LEVEL/6_final.odb`` and ``build/LEVEL_833/6_final.odb``
of the release run), in the worktree's build folder. The release ECO stage was not yet
written, so a scratch driver stood in for it. The driver set the session up as
``flow/eco.tcl`` does (the revision's constraints and partition views, both corners), read
the database, took out the fill, opened the incremental global route, sourced
``flow/spares.tcl``, closed the global route, routed in detail on the level's layers,
filled the rows again, ran ``check_placement`` and the router's DRC check, extracted the
wires, timed the level and wrote the database and DEF. It ran with the router at 4 threads
in the environment of the Makefile's layout stages. The driver is not committed.

Results
-------

The script's own figures are measured along the middle of each row every 1 um,
``make spare-check`` on both edges of each row every 0.5 um, so the check reads the farthest
point a little farther. Spread is the farthest cell centre from its cluster's centre. Time
is the driver's wall time, extraction and timing included.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 8 18 12 10 10

   * - level
     - clusters (squares, added)
     - spares
     - D
     - farthest point (script, check)
     - spread
     - markers
     - time
   * - lane A
     - 15 (10, 5)
     - 240, 1.90%
     - 19 um
     - 16.66, 16.75 um
     - 1.58 um
     - 0
     - 4.6 s
   * - lane B
     - 15 (10, 5)
     - 240, 1.90%
     - 19 um
     - 16.66, 16.75 um
     - 1.58 um
     - 0
     - 4.0 s
   * - exec A
     - 20 (20, 0)
     - 320, 1.49%
     - 13 um
     - 10.97, 11.07 um
     - 2.36 um
     - 0
     - 6.8 s
   * - exec B
     - 20 (20, 0)
     - 320, 1.49%
     - 13 um
     - 11.16, 11.25 um
     - 2.35 um
     - 0
     - 6.3 s
   * - top A
     - 24 (18, 6)
     - 384, 1.88%
     - 24 um
     - 21.67, 21.93 um
     - 2.22 um
     - 0
     - 5.7 s
   * - top B
     - 24 (18, 6)
     - 384, 1.88%
     - 24 um
     - 21.67, 21.93 um
     - 2.22 um
     - 0
     - 5.3 s

Every level gave 16 cells a cluster: 2 ``inv``, 2 ``nand2``, 2 ``nor2`` and one each of
``buf``, ``aoi21``, ``aoi22``, ``oai21``, ``oai22``, ``ao22``, ``dff``, ``tiehi``, ``tielo``
and ``tie``. ``check_placement`` passed at every level, the script found no other cell
moved, resized or removed, and no spare under a macro, a partition or a halo. The final
databases have no placement blockage. Every tie net was routed. The router's first pass
found shorts and spacing markers near the new cells (lane 34 in revision A and 35 in B,
exec 78, top 5), and its later passes cleared them all.

.. code-block:: text

   spares: issue_slice, 10 x 5 squares, distance 24 um
   spares: 24 clusters, 18 in squares and 6 added for reach
   spares: widest cluster spread 2.22 um, farthest row point 21.67 um from a cluster (distance 24 um)
   spares: 384 cells in 24 clusters, 1.88% of the 20397 standard cells before them
   [INFO DRT-9903] check_drc: 0 violations.

A probe placed one buffer on top of another cell before sourcing the script, as a stage
would that legalizes its own cells afterwards. The script found the placement not legal on
entry, skipped the whole-block ``check_placement``, checked the spares' own sites and
neighbours, and placed the same 15 clusters in the lane.

The spares connect to no existing net, and timing on the flow's own extraction barely
moved. The figures before are the release run's ``final.slack.rpt`` and ``final.hold.rpt``
(revision A) and ``eco.slack.rpt`` and ``eco.hold.rpt`` (revision B).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - setup at SS before
     - setup at SS after
     - hold at FF before
     - hold at FF after
   * - lane A, B
     - +23.7, +9.0 ps
     - +23.7, +9.0 ps
     - +8.3, +8.5 ps
     - +8.3, +8.5 ps
   * - exec A, B
     - +28.8, +6.4 ps
     - +28.8, +6.3 ps
     - +9.4, +9.4 ps
     - +9.4, +9.4 ps
   * - top A, B
     - +88.5, +38.1 ps
     - +88.4, +38.0 ps
     - +11.6, +11.6 ps
     - +11.6, +11.6 ps

The SLVT share fell from 3.4% to 3.37% in the lane and from 7.4% to 7.27% in the exec, and
the top's stayed at 3.8% (3.77%).

Each tie cell drives 31 inputs. The largest load on a tie net, from ``report_net`` on the
extracted wires, is 28.23 fF in the lane, 28.97 fF in the exec and 27.66 fF in the top,
under the 46.08 fF ``max_capacitance`` of ``TIELOx1_ASAP7_75t_L`` in the SS Liberty.
``report_check_types`` found no slew, capacitance or fanout violator at any level. It does
not look at tie nets, though: with a 10 fF limit set as a probe it listed 12,970 violators
in the lane and no tie net, so the loads above come from ``report_net`` alone.

Check
-----

``make -k spare-check SPARE_DIR=build/spares`` and the same with ``REVISION=_833`` passed at
every level. Each of the four fault cases in ``tests/cases/spare_check_bad`` fails the check
on a copy of the lane's revision A DEF:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - failure
   * - ``drop_cluster.sed``
     - 14 clusters, a gap in the numbers, and 70 row points farther than 19 um, the farthest
       (37.080, 36.450) 20.06 um
   * - ``swap_kind.sed``
     - ``spare_2_nand2_1 is a NAND2x2_ASAP7_75t_R, the plan a NAND2x1_ASAP7_75t_R``
   * - ``under_macro.sed``
     - ``spare_0_inv_0`` in no row and under ``u_regfile.u_copy_r0_w2.u_macro``, and cluster 0
       spread 11.55 um
   * - ``tie_open.sed``
     - ``spare_0_inv_0/A is on no net, not on the tie net spare_0_tie``

Run one as below. ``tests/check_cases.sh`` runs all four on the DEF in ``SPARE_DIR``.

.. code-block:: sh

   make spare-check LEVEL=issue_lane SPARE_DIR=build/spares \
       SPARE_EDIT=tests/cases/spare_check_bad/drop_cluster.sed

Not checked
-----------

- The spares did not run inside the release ECO stage, with the top's functional patch, and
  no layout with spares went through sign-off. The frozen comparison, equivalence, scan
  shift and the four-state check on netlists with spares are open.
- The driver ran no antenna check.
- No fault case covers a placement blockage, since no final database has one. That part of
  the check shares its code with the macro test that ``under_macro.sed`` fails.
- ``make spare-check`` expects every spare's inputs on its tie net, so it fails on a layout
  in which a metal-only change has used a spare.
- ``check_cases.sh`` was not run as a whole here. Its four spare cases were run through its
  own ``expect_failure`` with ``SPARE_DIR=build/spares``, and all four failed as expected.
  With ``SPARE_DIR`` left at ``build`` they fail for want of a layout with spares and count
  as misses.
- The script's own check of the spares' sites and neighbours was never seen to fail, since
  no probe made the legalizer put a spare off a site or on another cell.
- The pictures in ``doc/`` still show release 1.0. The rings round the clusters were drawn
  on this trial's DEFs only.
