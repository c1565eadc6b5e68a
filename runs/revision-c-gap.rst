Revision C gap: revision B's release 1.2 layouts at 1.15 ns
============================================================

Revision C runs ``core_clk`` at 1.15 ns (869.6 MHz) and ``axi_clk`` at 2.30 ns, and will be
made by timing ECO rounds on revision B's release 1.2 routed databases (``doc/plan.rst``,
Revision C). No round has run yet. This record times those databases, unchanged, under
revision C's constraints (``eco/constraints_870``), sorts the failing paths and plans the
rounds.

The layouts were built by ``make latest`` from an empty build folder at commit ``cefa9c3``,
and ``make release-digests`` found all 18 DEFs of releases 1.0 to 1.2 equal to
``runs/release-1.2.digests``. The figures come from these runs, with the constraints and
scripts of commit ``002834e``, and ``make gap`` gave the same figures again at
``9ccc99b``::

    signoff run signoff/issue_lane_870_gap.toml --only timing --out build/signoff/issue_lane_870_gap
    signoff run signoff/exec_unit_870_gap.toml --only timing --out build/signoff/exec_unit_870_gap
    signoff run signoff/issue_slice_870_gap.toml --only timing --out build/signoff/issue_slice_870_gap
    make gap gap-pictures

``make gap`` times each level alone, in one session a corner, and the flat hierarchy
(``make flat-timing`` at 1150 ps), on sign-off's own extraction from the three runs above.
It writes each failing endpoint's worst path and every near miss up to +50 ps, and
``scripts/gap_classes.py`` sorts them into classes (``build/checks/gap_870_gap``). These
are measurements, not sign-off figures, and ``runs/signoff.csv`` does not list them.

Slack at 1.15 ns
----------------

Sign-off's figures with revision C's constraints, and in the flat row the project's flat
timing on sign-off's extraction. Endpoints are those that miss, out of those timed for
setup.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 18 14 14

   * - level
     - setup WNS at SS
     - setup TNS
     - failing endpoints
     - hold at SS
     - hold at FF
   * - lane
     - -6.6 ps, outputs -12.3 ps
     - -28.2 ps, -38.9 ps
     - 10 of 4,494, outputs 6 of 209
     - +20.9 ps
     - +8.2 ps
   * - exec
     - -25.9 ps
     - -453.9 ps
     - 43 of 3,376
     - +27.3 ps
     - +7.9 ps
   * - top
     - -11.1 ps
     - -49.1 ps
     - 7 of 7,138
     - +34.8 ps
     - +12.1 ps
   * - flat
     - -29.0 ps
     - -643.4 ps
     - 51
     - +26.2 ps
     - +8.2 ps

The top's run also fails the execution partition's minimum period in its timing view
(``min_period/func/SS``, -43.8 ps). That view was written from the flow's own extraction,
which reads the exec's worst path at -43.8 ps where sign-off's extraction reads it at
-25.9 ps. The flat row comes from ``make gap-flat`` (scripts/flat_timing.tcl), which finds
no hold miss at either corner. With the flow's extraction in place of sign-off's (``make
gap-flat GAP_SPEF=flow``), flat timing gives -43.8 ps, TNS -1,795.0 ps and 132 failing
endpoints, and the wakeup loops lane 1 to lane 2 at -11.6 ps and lane 0 to lane 3 at
-7.7 ps, where sign-off's extraction gives +0.5 and +1.2 ps. The rounds must therefore be judged on sign-off's extraction.

``make gap`` reads the same wires in its own sessions. It comes within 3 ps of sign-off's
worst slacks on register paths (exec -29.0, top -11.2 ps, lane inputs -6.9 ps), and reads
the lane's output paths up to 16 ps worse (-28.6 ps), because it derates the clock path
of the port budgets' reference register, which sign-off takes at its mean arrival. It
finds 20, 51 and 7 failing endpoints. The classes below use its paths, and the slack
figures are sign-off's.

The lane's figures are at revision C's wakeup output budget of 52%. At revision B's 50%
the same layout met its output budget and missed only at the inputs, but revision B's
budgets no longer add up to the period once the top's share is measured
(``doc/plan.rst``, Revision C).

Classes
-------

The counts and slacks of this table are ``make gap``'s.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - level
     - class
     - failing
     - worst
     - TNS
   * - lane
     - wakeup-select loop (request flops to ``wake_tag``, ``wake_in_tag`` to request flops)
     - 20
     - -28.6 ps
     - -206.8 ps
   * - lane
     - register read outputs, credits
     - 0
     - +24.2, +27.5 ps
     - 0
   * - exec
     - ALU plus bypass (select, operand and R0 registers to R0)
     - 51
     - -29.0 ps
     - -642.9 ps
   * - exec
     - writeback outputs, result bus outputs, register read inputs, load return
     - 0
     - +8.5, +17.8, +38.2, +43.6 ps
     - 0
   * - top
     - wakeup-select loop (``wake_tag`` of lanes 1 and 0 to ``wake_in`` of lanes 2 and 3)
     - 7
     - -11.2 ps
     - -49.1 ps
   * - top
     - others (event counters)
     - 0
     - +15.4 ps
     - 0
   * - flat
     - ALU plus bypass
     - 51
     - -29.0 ps
     - -643.4 ps
   * - flat
     - wakeup-select loop across the top
     - 0
     - +0.5 ps
     - 0

No path of the writeback into the macros, the dispatch inputs, the load return, the
result bus, AXI4-Lite or the clock gates is within 50 ps of failing in flat timing, and
none fails at any level. The AXI4-Lite paths keep the margin of their 2.30 ns clock.

ALU plus bypass, exec, -29.0 ps. ``r0_data[135]`` to ``r0_data[245]``: 25 stages,
1,087 ps in cells (81 ps of it the register's clock-to-output) and 14 ps in wires. The
path leaves an R0 register at the partition's east side, crosses to the adder at the
bottom edge, and ends at R0 slot 3 there
(``runs/pictures/gap_exec_unit_ALU_plus_bypass.png``). The capturing register is clocked
26.7 ps before the launching one, less 6.9 ps of common path.

::

    r0_data[135]  SDFHx1_L   81.2 ps   launch clock 166.9 ps
    _16422_       INVx4_L    40.6      _24571_  AND4x1_SL  21.5
    _31231_       BUFx2_R    74.0      _24605_  OR3x1_SL   38.5
    _24243_       AO32x1_R   56.2      _25377_  AND2x2_L   34.2
    _24244_       AO221x1_R  38.4      _25457_  AO32x1_L   38.2
    _24246_       OA332x1_L  74.8      _25494_  FAx1_L     26.0
    _24526_       XOR2x2_R   72.2      _25505_  FAx1_R     57.0
    _24530_       OA33x2_L   40.0      _25512_  FAx1_R     50.0
    _24552_       AO331x1_L  52.9      remap2350 XOR2x2_R  61.0
    (8 more stages of 14 to 42 ps)     capture clock 140.2 ps, setup 23.7 ps

Wakeup output, lane, -12.3 ps by sign-off. ``u_queue.request[7]`` and ``[19]`` to
``wake_tag[2]``: the request vector drives the select (OR, AO22, AO221 and OR4 in RVT and
LVT), whose grant selects the tag through an OA22, AND4, NAND2 and OA31 to the output
buffer at the east edge (``runs/pictures/gap_issue_lane_wakeup_select_loop.png``). 508 ps
in cells, 13 ps in wires, 14 stages.

Wakeup input, lane, -6.6 ps. ``wake_in_tag[25]`` to ``u_queue.request[25]``: the tag
enters at the east edge, three buffers carry it 25 um west to the comparators of entry
25, and an AO32, AO221, OR5 and AND5 tree in RVT and LVT sets the request flop. 367 ps
in cells, 11 ps in wires. The request flops are clocked 27.4 ps before the lane's mean
clock arrival, from which the port budget counts.

Wakeup wire, top, -11.2 ps. ``u_lane1/wake_tag[0]`` to ``u_lane2/wake_in_tag[7]``: six
BUFx6f_L repeaters and 16 ps of wire, 161 ps from lane 1's east edge at (98, 48) round the
south side of the execution partition to lane 2's west edge at (201, 107)
(``runs/pictures/gap_issue_slice_wakeup_select_loop.png``), then north along its east
side. Lane 1's registers are clocked about 12 ps after lane 2's, and the launch and
capture clocks of the loop differ by 35.7 ps at the top and 53.8 ps at the flops in flat
timing, with 13.7 ps of common path.

Cells and wires on the failing paths
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 32 18 16

   * - level
     - distinct cells
     - thresholds
     - drives
     - wire share of delay
   * - lane
     - 207
     - LVT 92, RVT 66, SLVT 49
     - x1 123, x2 48, larger 36
     - 2.7%
   * - exec
     - 535
     - LVT 273, RVT 164, SLVT 98
     - x1 387, x2 131, larger 17
     - 1.7%
   * - top
     - 37 and the lanes
     - LVT 16, SLVT 21
     - x6f 33, x12f 3, x3 1
     - 2.1%

Every failing path spends more than 97% of its delay in cells, so threshold swaps and
sizing act on nearly all of it. The top's wakeup repeaters are already BUFx6f, and 21 of
the 37 top cells on those paths are already SLVT.

Estimate of the rounds
----------------------

``scripts/gap_classes.py`` estimates the cells that swaps to SLVT alone would touch to
lift every endpoint to a margin, taking on each path first the cells whose swap gains
most (SLVT over LVT 0.83 of the delay, over RVT 0.65, from the kit's tables). It counts a
partition's cell once, whichever instance it was found in.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 20 16 18

   * - level
     - cells
     - touched, 5 ps margin
     - touched, 20 ps margin
     - SLVT now
     - SLVT after, 20 ps
   * - lane
     - 12,901
     - 28 (0.22%)
     - 46 (0.36%)
     - 3.4%
     - 3.7%
   * - exec
     - 21,844
     - 27 (0.12%)
     - 62 (0.28%)
     - 7.3%
     - 7.6%
   * - top
     - 21,127
     - 15 (0.07%)
     - 33 (0.16%)
     - 3.7%
     - 3.9%

Against the cap of 5% of each level's cells touched against revision B's release 1.2
database, the estimate leaves a wide margin, and the SLVT share stays far below 35%.
Against revision A's release 1.0 database, revision B's release 1.2 layouts have already
touched about 1.7% of the lane (release 1.1's spares and revision B's round), 1.3% of the
exec and 4.8% of the top (release 1.1's patch, taps, spares and removed cells, 4.5% by
sign-off's count, and revision B's round, 0.26%). A revision C round that touches more
than about 0.2% of the top takes it past 5% against revision A, though the cap is
against revision B. Hold repair is not in the estimate: hold at FF is +7.9 ps in the exec
and +8.2 ps in the lane and flat, and faster cells on shared paths can take some of it.

At the top alone, 4 endpoints from lane 0 to lane 3 cannot be lifted to 5 ps by the top's
own cells, since their repeaters are partly SLVT already. They need the faster lane views
that the lane's round gives.

Order of rounds
---------------

1. Execution partition. ALU plus bypass needs 25.9 ps by sign-off (29.0 ps by ``make
   gap``) and a margin. Swap the LVT and RVT
   cells of the adder and bypass chains (about 60 cells) and size the x1 cells that drive
   the long first wire, on sign-off's extraction. The worst path holds about 410 ps of
   RVT cells and 620 ps of LVT cells, which swaps could shorten by about 250 ps, so a
   few swaps on each failing path are expected to bring the exec to +20 ps.
   Clock skew is no help here: the loop runs from R0 to R0, so a later capture clock on
   one slot is an earlier launch for the next.
2. Lane. The wakeup outputs need 12.3 ps at 52% and the wakeup inputs 6.6 ps at 60%.
   Swap the select and grant trees (AO22, AO221, OR4, OA22 in RVT) and the comparator and
   request trees (AO32, AO221, OR5 in RVT), about 46 cells for a 20 ps margin. The gain on
   the lane's output side also shortens the top's part of the loop, through the new lane
   views.
3. Top, with the partitions' new views. Swap the six wakeup repeaters on the paths from
   lane 1 to lane 2 and lane 0 to lane 3 (about 25 ps), and check that the exec view's
   minimum period passes.
4. Flat timing at 1.15 ns, setup and hold at SS and FF, and hold repair where the swaps
   took hold margin. The identification (0x5351_C103) is a metal-only change of the top's
   release bits, made as in release 1.2 with the free spare tie cells.

Limits of the frozen set
------------------------

No class is judged out of reach. In the partitions and in flat timing every failing
endpoint can be lifted to 20 ps by swaps alone, and at the top alone every one but the 4
that need the lane's faster views can be lifted to 5 ps. Three items cannot change within
the frozen set, and the rounds must win their margin elsewhere:

- The wakeup wires between lanes 1 and 2 and between lanes 0 and 3 run round the
  execution partition, since the lanes' wakeup pins face it. They take 161 ps, 14% of
  the period, against the plan's 10%, and pins and outlines are frozen.
- The loop's launch and capture clocks differ by 53.8 ps in flat timing: late and early
  derates on about 350 ps of insertion whose common path ends at the top's root, and lanes
  0 and 1 clocked about 14 ps after lanes 2 and 3. The tree's topology is frozen, and
  sizing a lane's leaf buffers moves all four lanes alike.
- In flat timing the loop keeps +0.5 ps today. The lane's round has to show its gain in
  flat timing too, not only against the lane's budgets.

Not run
-------

No ECO round, no DRC, LVS, power or drop analysis, and no sign-off check other than the
timing group, since the layouts are revision B's and unchanged. The shift mode was timed
by the same runs and passes at every level.
