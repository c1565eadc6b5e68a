Release 1.2
===========

The release run built and signed off release 1.2 from a fresh clone, with ``build/`` linked
to an empty folder, on a machine of 15 cores and 47 GB::

    make -k -j4 signoff SIGNOFF_FLAGS=--record
    make -j4 handoff

The clone was made at commit ``010624c``. Make built release 1.0 of every level and
revision from the sources that ``make release-source`` takes back from the committed ones,
then release 1.1 by ``flow/release_eco.tcl`` and release 1.2 by ``flow/metal_eco.tcl``,
and ran the six release 1.2 sign-off configurations and every own check. That first pass
took 5,374 s, while a CI run and DRC draws of the same code shared the machine, and every
partition run failed: each partition's release 1.2 configuration compared its layout with
release 1.1's by ``[frozen]``, but the layout is release 1.1's file, copied, and sign-off
refuses a start that is the final layout itself (``error run: frozen.start is the final
layout itself``), so the goal on its figures could not be read either and the tops did not
run. Every other check of the four partition runs passed. Commit ``64fc899`` took the
``[frozen]`` tables and that goal out of the partitions' configurations, and the same
command ran again in the same clone at that commit: make rebuilt nothing, since no input of
a layout had changed, and ran every sign-off configuration and own check again. That pass
took 10,305 s (2 h 52 min), the four partition runs side by side and then the two tops one
after the other, and the hand-off 4 s. The figures went into ``runs/signoff.csv``
and the excerpts into ``signoff/reports`` (``make excerpts``). The clone had the locked
limits beside it, and the lock check passed in all six runs.

Rebuilt releases
----------------

The release 1.0 and 1.1 DEFs that the run built from the committed files have the same
digests as the project's checkout build of release 1.1's commit, whose DEFs equal those
of release 1.0's and 1.1's own release runs (``runs/release-1.1.rst``). The release 1.2
DEFs have the same digests as the checkout build where ``runs/release-1.2-eco.rst`` was
made.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - release 1.0, A and B
     - release 1.1, A and B
     - release 1.2, A and B
   * - lane
     - ``941fdfc3``, ``d76f208e``
     - ``fad83158``, ``26b66e22``
     - the same as release 1.1
   * - exec
     - ``f0de2e62``, ``df4bc59e``
     - ``2dd76d38``, ``e848a555``
     - the same as release 1.1
   * - top
     - ``db3e17cf``, ``88b3a6e6``
     - ``7710b4b8``, ``8c2fbc78``
     - ``aab37fb1``, ``5da0850b``

Digests are the first eight hex digits of each ``6_final.def``'s SHA-256, listed in full by
``make release-digests``. ``make release-digests`` also found every partition file of
release 1.2 equal to release 1.1's and each top's 1.2 abstract equal to its 1.1 abstract,
in both revisions.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 14 11 11

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - hold at SS
     - drop VDD, VSS
     - power
     - nets rerouted
   * - lane A
     - PASS
     - +27.4 ps
     - +8.0 ps
     - +20.8 ps
     - 0.32%, 0.70%
     - 55.1 mW
     - 0
   * - exec A
     - PASS
     - +50.1 ps
     - +7.9 ps
     - +27.3 ps
     - 0.64%, 0.43%
     - 9.78 mW
     - 0
   * - top A
     - OPEN (drc)
     - +89.3 ps
     - +12.1 ps
     - +34.8 ps
     - 0.47%, 0.62%
     - 237.8 mW
     - 24
   * - lane B
     - PASS
     - +13.4 ps
     - +8.2 ps
     - +20.9 ps
     - 0.34%, 0.73%
     - 56.9 mW
     - 0
   * - exec B
     - PASS
     - +24.1 ps
     - +7.9 ps
     - +27.3 ps
     - 0.66%, 0.45%
     - 10.2 mW
     - 0
   * - top B
     - OPEN (drc)
     - +38.9 ps
     - +12.1 ps
     - +34.8 ps
     - 0.48%, 0.64%
     - 245.8 mW
     - 111

Setup is at 1.25 ns in revision A and 1.20 ns in revision B. The drop limits are the
partitions' 1% and the top's 2%. Nets rerouted is sign-off's count against release 1.1's
database of the same revision, made by the tops' ``[frozen]`` checks; the partitions' files
are release 1.1's, so they have none. Every figure of the partitions equals release 1.1's
release run. Each top's frozen check passed against release 1.1's DEF of the same revision
with the base layers (every cell, its place and orientation, the fill), ports, pins, pin
order, outline, clock tree and the layers V0, V7, M8, V8, M9, V9 and Pad kept. It counted 0
cells removed, resized or moved and 2 added, the two spare tie cells that the change
connects, which sign-off's netlist leaves out while their outputs are open. ``equiv`` proved
each top equal to the netlist resynthesized from its revision's RTL and ``rtl`` to that RTL.
Each top's ``levels`` check found its partitions' runs PASS, every level met its outline
goal, and router markers were 0 at every level.

Each top's only open item is DRC rule M4.W.3 on the supply pins of the register-file
macros inside the lanes, which the top's deck reads as empty cells: 3,031 markers in
revision A and 3,031 in revision B, in the 96 of 480 windows that each run drew, as in
release 1.1's release run. It was tried again with sign-off 1.6d and stays in
``signoff/pending`` as a ``tool:`` row, and ``make macro-pin-markers`` placed every marker on
a macro supply pin in both revisions. No marker of any other judged rule was found.

Own checks
----------

Every own check passed on both revisions' release 1.2 databases in both passes.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - check
     - revision A
     - revision B
   * - scan shift
     - 9 chains in 3 levels, 0 bits wrong; spare flip-flops on no chain
     - the same
   * - four-state reset
     - every output known after both resets, RTL with ``SLICE_REVISION`` 10 and netlists
     - the same, RTL with ``SLICE_REVISION`` 11
   * - SLVT share
     - lane 3.4%, exec 7.3%, top 3.7%
     - the same
   * - flat timing
     - 1.25 ns: setup +54.0 ps, hold +22.6 ps SS, +8.3 ps FF
     - 1.20 ns: setup +6.2 ps, hold +26.7 ps SS, +8.5 ps FF
   * - clock report
     - pass at every level, slow and fast
     - the same
   * - hand-off constraints
     - 12 of 12 figures the same at every level
     - the same
   * - spare cells
     - top: 2 spares used (``spare_8_tiehi_0`` with 3 loads, ``spare_8_tielo_0`` with 1),
       23 TIEHI and 23 TIELO free; farthest row point 16.75, 11.07 and 21.93 um from a
       cluster against 19, 13 and 24 um
     - the same spares, ``spare_8_tiehi_0`` with 4 loads; exec 11.25 um
   * - macro pin markers
     - 3,031 of 3,031 on macro supply pins, and 4,300 of 4,300 in the draw of seed 3
     - the same

DRC draws and stock markers
---------------------------

Sign-off's DRC checks a sample of each die's windows of about 10 um: 36 of the lane's 80,
36 of the exec's 54 and 96 of the top's 480, the same windows as release 1.1's release
draw. Each revision's top was also drawn with ``signoff run signoff/issue_slice_r12.toml
--only drc --seed 3`` (and ``issue_slice_833_r12``), each with its own ``--out``, and, to
compare, release 1.1's top of the same revision with the same seed.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - level
     - release draw
     - draw of seed 3
     - judged markers
   * - lane A, B
     - pass, pass
     -
     - none
   * - exec A, B
     - pass, pass
     -
     - none
   * - top A
     - open
     - open
     - M4.W.3 only: 3,031 and 4,300, all on macro supply pins
   * - top B
     - open
     - open
     - M4.W.3 only: 3,031 and 4,300, all on macro supply pins

Both the release draw and the draw of seed 3 hold the changed nets, which run between x =
10.4 and 15.7 um and y = 79.0 and 83.1 um, in the top's west channel. The only judged
markers within 5 um of them in the release draw of revision A are 4 M4.W.3 markers at x =
10.10 um, y = 85.5 to 87.9 um, on the supply pins of a lane's register-file macro, as
``make macro-pin-markers`` places every such marker. Between release 1.1 and release 1.2
under the same seed, the M4.W.3 markers are the same, and the other markers differ only in
the box of the changed nets, and only in stock rules that sign-off does not judge:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - top
     - markers of release 1.2 only
     - markers of release 1.1 only
   * - A
     - 23 (V5.M6.AUX.2 11, M4.S.5 8, M5.S.5 4)
     - 19 (M4.S.5 10, V5.M6.AUX.2 9)
   * - B
     - 137 (V5.M6.AUX.2 57, M4.S.5 46, M5.S.5 34)
     - 104 (V5.M6.AUX.2 52, M5.S.5 26, M4.S.5 26)

Revision B's larger count follows from the 80 neighbours that the router's repair moved
there (``runs/release-1.2-eco.rst``).

Stock rule V1.S.4, which sign-off does not judge, was traced at every level by ``make
marker-cells`` on the release draws, and on the draws of seed 3 at the tops. Every marker
lies on a spare ``DFFHQNx1``, exactly one for each spare flop in a drawn window: lane 9 (A)
and 10 (B), exec 15 and 15, top 17 and 17, and 14 in each top's draw of seed 3. None lies on
a release bit's tie cell or on the spare tie cells that release 1.2 uses. The cause is in
the cell's own layout, not in its placement: its two V1 vias stand 26.9 nm apart, corner to
corner, and one of them has its M2 end exactly 5 nm past it, which the deck does not read
as an end cap, so it applies the 27 nm of uncapped vias. The same pair is in every size and
threshold of ``DFFHQNx1``, and the design's ``SDFHx1`` scan flops, whose nearest pair is 36 nm
apart, give no marker. Padding or moving the spare flops would not help; a later
base-layer release would make the spare flop an ``SDFHx1`` with SE and SI tied, which also
lets a metal-only change stitch it into a scan chain (``doc/plan.rst``, Spare cells).


Function
--------

The bench of release 1.2 passes on both revisions' RTL and netlists: 16 of 16 bench items
at every level, 4,000 micro-ops per 1,000 cycles, lines 98.97% and branches 98.77% at the
top, and mutants 30 of 30 caught at the top (control 20 of 20), 96.7% in the lane and the
exec, where the survivors are those argued in release 1.0 (lane mutant 6, exec mutant 1).
The directed run ``+test=block_id`` reads 0x5351_A102 on revision A's description and
0x5351_B102 on revision B's, which takes its expected revision from the bench's own define.
Each top's ``equiv`` check proved the layout equal to the netlist resynthesized from that
revision's RTL and ``rtl`` to that RTL. ``make check-cases`` found all 34 fault cases
failing as intended at the code of ``010624c``, among them the three new BLOCK_ID cases
(revision B's RTL giving revision A's value, MAJOR and MINOR swapped, MINOR left at 1) and
the four used-spare cases.

