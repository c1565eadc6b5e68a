Runs
====

One row for each run that decided something. Slack is at SS for setup and at FF for hold,
in the functional mode at 1.25 ns. Overflow is the global router's, and markers are the
router's own check (sign-off's where the run was a sign-off run). Each record names the
reports that the figures come from.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 10 8 9 9 8 12

   * - run (record)
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - markers
     - area, utilization
   * - first synthesis (``first-synthesis.rst``)
     - lane, 28 entries
     - synthesis
     - -27.8 ps
     -
     -
     -
     -
     - 9,165 cells
   * - first synthesis
     - exec
     - synthesis
     - -134.3 ps
     -
     -
     -
     -
     - 15,737 cells
   * - first synthesis
     - top
     - synthesis
     - -18.5 ps
     -
     -
     -
     -
     - 14,016 cells
   * - first placement (``first-placement.rst``)
     - lane
     - placement
     - +56.8 ps
     - 0
     -
     - 0
     -
     - 92.07 x 74.52 um, 60.9%
   * - first placement
     - exec
     - placement
     - +4.9 ps
     - 0
     -
     - 0
     -
     - 46.06 x 98.28 um, 57.6%
   * - first placement
     - top
     - placement
     - +76.6 ps
     - 0
     -
     - 2,597
     -
     - 251.80 x 160.92 um, 87.7%
   * - second placement
     - lane
     - placement
     - +62.8 ps
     - 0
     -
     - 0
     -
     - 97.20 x 74.52 um, 57.5%
   * - second placement
     - exec
     - placement
     - +53.3 ps
     - 0
     -
     - 0
     -
     - 83.16 x 56.43 um, 57.3%
   * - second placement
     - top
     - placement
     - +75.7 ps
     - 0
     -
     - 0
     -
     - 299.16 x 159.84 um, 76.2%
   * - lane sign-off 1 (``partition-route-and-signoff.rst``)
     - lane
     - GDS
     - +34.5 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 60.5%, drop 2.43%
   * - lane sign-off 6
     - lane
     - GDS, SIGNOFF PASS
     - +33.8 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 60.4%, drop 0.70%
   * - exec sign-off 1
     - exec
     - GDS
     - +37.0 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 61.0%, drop 1.12%
   * - exec sign-off 4
     - exec
     - GDS, SIGNOFF PASS
     - +38.0 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 61.2%, drop 0.71%
   * - top sign-off 1 (``top-clock-and-route.rst``)
     - top
     - GDS, SIGNOFF FAIL
     - +72.3 ps
     - 0
     - +13.7 ps
     - 0
     - 11,019
     - 77.6%, drop 8.94%
   * - top S4, S5 (``top-power-grid.rst``)
     - top
     - GDS
     - +76.2 ps
     - 0
     - +7.5 ps
     - 0
     - 0
     - 78.0%, drop 0.80% (estimate)
   * - top S6, physical checks
     - top
     - GDS, sign-off without function, drop and levels
     - +69.8 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 299.16 x 159.03 um, 78.0%
   * - lane sign-off 7
     - lane
     - GDS, SIGNOFF FAIL
     - +32.1 ps
     - 0
     - +3.1 ps
     - 0
     - 0
     - 60.0%, drop 1.13% VSS
   * - exec sign-off 5
     - exec
     - GDS, SIGNOFF PASS
     - +40.3 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 61.2%, drop 0.87%
   * - revision B ECO round 1 (``revision-b-eco.rst``)
     - lane, exec, top
     - GDS at 1.20 ns
     - +6.6, +5.4, +18.6 ps
     - 0
     - +8.5, +9.1, +13.0 ps
     - 0
     - 0
     - 0.20%, 0.83%, 0.17% of cells touched
   * - lane sign-off 8 (S11 layout)
     - lane
     - GDS, SIGNOFF FAIL
     - +32.1 ps
     - 0
     - +3.1 ps
     - 0
     - 0
     - 60.0%, drop 1.13% VSS
   * - exec sign-off 6 (S11 layout)
     - exec
     - GDS, SIGNOFF PASS
     - +40.3 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 61.2%, drop 0.87%
   * - lane revision B sign-off 2
     - lane, 1.20 ns
     - GDS, SIGNOFF FAIL
     - +12.1 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 60.0%, drop 1.17% VSS, 0.20% touched
   * - exec revision B sign-off 2
     - exec, 1.20 ns
     - GDS, SIGNOFF PASS
     - +17.8 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 61.5%, drop 0.91%, 0.83% touched
   * - top sign-off S11
     - top
     - GDS, SIGNOFF FAIL
     - +69.8 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 78.0%, drop 0.77% VSS
   * - top revision B sign-off S11
     - top, 1.20 ns
     - GDS, SIGNOFF FAIL
     - +19.8 ps
     - 0
     - +12.7 ps
     - 0
     - 0
     - 78.1%, drop 0.80% VSS, 0.17% touched
   * - hand-off constraints H1 (``handoff-sdc.rst``)
     - lane, exec, top
     - hand-off, both revisions
     - +28.9, +35.7, +68.6 ps
     -
     - +2.0, +8.5, +2.6 ps
     -
     -
     - written and committed constraints equal in 96 of 96 figures
   * - lane drop G0, run 8 rebuilt (``lane-power-grid.rst``)
     - lane
     - GDS, drop only, FAIL
     - +26.6 ps (flow)
     -
     - +4.4 ps (flow)
     - 0
     - 0
     - 60.0%, drop 1.13% VSS
   * - lane drop G1, run 6 rebuilt
     - lane
     - GDS, drop only
     -
     -
     -
     - 0
     -
     - drop 0.70% VSS, whole straps as pins
   * - lane drop G2, M6 every 5.4 um
     - lane
     - GDS, drop only
     - +23.7 ps (flow)
     -
     - +8.3 ps (flow)
     - 0
     - 0
     - 60.2%, drop 0.70% VSS
   * - release 1.0, lane A (``release-1.0.rst``)
     - lane
     - GDS, SIGNOFF PASS
     - +27.5 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 60.2%, drop 0.70% VSS
   * - release 1.0, exec A
     - exec
     - GDS, SIGNOFF PASS
     - +49.7 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 60.9%, drop 0.64% VDD
   * - release 1.0, top A
     - top
     - GDS, SIGNOFF OPEN (DRC, ``tool:``)
     - +89.3 ps
     - 0
     - +12.1 ps
     - 0
     - 0 (3,413 DRC M4.W.3)
     - 78.0%, drop 0.62% VSS
   * - release 1.0, lane B
     - lane, 1.20 ns
     - GDS, SIGNOFF PASS
     - +13.4 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 60.2%, drop 0.73% VSS, 0.10% touched
   * - release 1.0, exec B
     - exec, 1.20 ns
     - GDS, SIGNOFF PASS
     - +24.2 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 60.9%, drop 0.66% VDD, 0.01% touched
   * - release 1.0, top B
     - top, 1.20 ns
     - GDS, SIGNOFF OPEN (DRC, ``tool:``)
     - +38.9 ps
     - 0
     - +12.1 ps
     - 0
     - 0 (3,413 DRC M4.W.3)
     - 78.0%, drop 0.64% VSS, 0.26% touched
   * - hand-off constraints H2, one file a corner (``handoff-sdc.rst``)
     - lane, exec, top
     - hand-off, both revisions
     -
     -
     -
     -
     -
     - written and committed constraints equal in 72 of 72 figures
   * - spare cell trial on the release databases (``spare-cells.rst``)
     - lane, exec, top
     - spares placed and routed, both revisions
     - +23.7, +28.8, +88.4 ps (A)
     - 0
     - +8.3, +9.4, +11.6 ps (A)
     -
     - 0
     - 240, 320, 384 spares, 1.90%, 1.49%, 1.88%
   * - bench B2, function checks after the release (``release-1.0.rst``)
     - lane, exec, top
     - function checks, both revisions
     -
     -
     -
     -
     -
     - mutants 96.7%, 96.7%, 100%
   * - hand-off constraints H3, reasons of the exceptions (``handoff-sdc.rst``)
     - lane, exec, top
     - hand-off, both revisions
     -
     -
     -
     -
     -
     - every exception carries its reason, 72 of 72 figures equal
   * - release 1.1 ECO, first trial of the top without taps (``release-1.1-eco.rst``)
     - top A
     - patch routed
     - +15.1 ps
     - 0
     - +11.7 ps
     -
     - 0
     - an unchanged path lost 73 ps, so the boundary signals get taps
   * - release 1.1 ECO, make release at ``a4aeb14`` (``release-1.1-eco.rst``)
     - lane, exec, top
     - release ECO, both revisions
     - +23.7, +28.8, +88.4 ps (A)
     - 0
     - +8.3, +9.4, +11.6 ps (A)
     -
     - 0
     - no release 1.0 cell moved or resized; top patch 229 cells, 227 taps, 152 removed
   * - release run 1.1, revision A (``release-1.1.rst``)
     - lane, exec, top
     - sign-off
     - +27.4, +50.1, +89.3 ps
     - 0
     - +8.0, +7.9, +12.1 ps
     -
     - 0
     - PASS, PASS, OPEN (M4.W.3, 3,031 on macro pins)
   * - release run 1.1, revision B at 1.20 ns (``release-1.1.rst``)
     - lane, exec, top
     - sign-off
     - +13.4, +24.1, +38.9 ps
     - 0
     - +8.2, +7.9, +12.1 ps
     -
     - 0
     - PASS, PASS, OPEN (M4.W.3, 3,031 on macro pins)
   * - DRC draw of seed 2, release 1.1 revision A (``release-1.1.rst``)
     - lane, exec, top
     - DRC
     -
     -
     -
     -
     - 0, 0, 3,917 (M4.W.3)
     - windows with the release draw: 50 of 80, 44 of 54, 136 of 480
   * - bench B3, function checks with the bench of ``c42a3da`` (``release-1.1.rst``)
     - top A, top B
     - function checks
     -
     -
     -
     -
     -
     - 5 of 5 checks pass; mutants 100%, control 100%
   * - release 1.2 metal-only stage, first trial (``release-1.2-eco.rst``)
     - top A, top B
     - metal-only change
     -
     -
     -
     -
     -
     - a spare tie cell a bit, 39 to 92 um away; the router's top layer at M6 routed 1,246
       nets anew, stopped
   * - release 1.2 metal-only stage, ``make latest`` at ``010624c`` (``release-1.2-eco.rst``)
     - top A, top B
     - metal-only change
     - +88.4, +38.0 ps
     - 0
     - +11.6, +10.2 ps
     -
     - 0
     - 0 cells changed; 4 and 5 bits moved to 2 spare ties; 19 and 87 nets with new wires, M1
       to M7 and V1 to V6
   * - DRC draws of seed 3, release 1.1 and 1.2 tops (``release-1.2.rst``)
     - top A, top B
     - DRC
     -
     -
     -
     -
     - 4,300 (M4.W.3) in each
     - markers that differ between 1.1 and 1.2 lie within 5 um of the changed nets, stock
       rules only
   * - release run 1.2, first pass at ``010624c`` (``release-1.2.rst``)
     - lane, exec, A and B
     - sign-off
     - +27.4, +50.1, +13.4, +24.1 ps
     - 0
     -
     -
     - 0
     - FAIL in ``frozen`` (start is the final layout itself) and the goal on its figures; the
       tops did not run
   * - release run 1.2, revision A (``release-1.2.rst``)
     - lane, exec, top
     - sign-off
     - +27.4, +50.1, +89.3 ps
     - 0
     - +8.0, +7.9, +12.1 ps
     -
     - 0
     - PASS, PASS, OPEN (M4.W.3, 3,031 on macro pins); top nets rerouted 24
   * - release run 1.2, revision B at 1.20 ns (``release-1.2.rst``)
     - lane, exec, top
     - sign-off
     - +13.4, +24.1, +38.9 ps
     - 0
     - +8.2, +7.9, +12.1 ps
     -
     - 0
     - PASS, PASS, OPEN (M4.W.3, 3,031 on macro pins); top nets rerouted 111

   * - revision C gap: revision B's release 1.2 layouts at 1.15 ns (``revision-c-gap.rst``)
     - lane, exec, top, flat
     - sign-off timing
     - -12.3, -25.9, -11.1, -29.0 ps
     - -67.1, -453.9, -49.1, -643.4 ps
     - +8.2, +7.9, +12.1, +8.2 ps
     -
     -
     - 16, 43, 7 and 51 failing endpoints; no round run; figures not in ``signoff.csv``
   * - revision C extraction: the flow's SPEF against sign-off's, revision B's exec at 1.15 ns
       (``revision-c-extraction.rst``)
     - exec
     - extraction and timing of two paths
     - -25.9 ps on sign-off's SPEF, -40.2 ps on the flow's
     -
     -
     -
     -
     - flow's +2.98 pF (+7.4%): cell metal, crossing wires, less along the rails; worst slack
       14.2 ps apart, two paths 13.5 and 14.4 ps; figures not in ``signoff.csv``
   * - revision C round 1 of each level at 1.15 ns (``revision-c-rounds.rst``)
     - lane, exec, top
     - ECO round, router's timer on sign-off's extraction
     - +1.7, +6.2, +15.4 ps
     - 0
     - +8.2, +9.0, +9.2 ps
     -
     - 0
     - 332, 182 and 0 cells touched (2.57%, 0.83%, 0%); from -30.0, -29.0 and +15.4 ps
   * - revision C sign-off at 1.15 ns, commit ``031bfb0``'s build (``revision-c-rounds.rst``)
     - lane, exec, top
     - sign-off
     - +0.7, +9.1, +16.0 ps
     - 0
     - +8.2, +7.9, +12.1 ps
     -
     - 0
     - PASS, PASS, OPEN (M4.W.3, 3,031 on macro pins); flat timing +8.3 ps, hold +8.2 ps at FF
   * - flat timing with the 10% macro derate, revisions A, B and C at 1.25, 1.20 and 1.15 ns
       (``flat-timing-macro-derate.rst``)
     - flat
     - flat timing
     - +54.0, +6.2, +8.3 ps
     - 0
     - +8.3, +8.5, +8.2 ps
     -
     -
     - unchanged by the derate; paths from the macros 10.9 ps less, worst +384.9 ps (C);
       figures not in ``signoff.csv``
   * - slack between ``core_clk`` and ``axi_clk`` at the top, A, B and C
       (``clock-crossing.rst``)
     - top
     - clock report on sign-off's extraction
     -
     -
     - +18.0, +31.1, +31.1 ps
     -
     -
     - skew window of ``axi_clk``: 18.0, 31.1, 31.1 ps late and 59.4, 58.5, 58.5 ps early
