Release 1.1
===========

The release run built and signed off commit ``e6c2987`` from a fresh clone, with ``build/``
linked to an empty folder, on a machine of 15 cores and 47 GB::

    make -k -j4 signoff SIGNOFF_FLAGS=--record
    make -j4 handoff

It built release 1.0 of every level and revision from the committed files, then release
1.1 from release 1.0's routed databases by ``flow/release_eco.tcl``, and ran the six
release 1.1 sign-off configurations, every own check and the hand-off. It took 10,979 s
(3 h 3 min), 14 s of it for the hand-off, while bench, DRC and CI runs of the same commit's
work shared the machine: about 10 minutes to the last release 1.1 layout, 72 minutes for
the four partition runs side by side, then 45 and 54 minutes for the two tops one after the
other. The figures went into ``runs/signoff.csv`` and the excerpts into ``signoff/reports``
(``make excerpts``). The six release 1.0 DEFs that the run built have the same digests as
release 1.0's own release run, and every DEF of the run has the same digest as the build
of the same commit in the project's checkout, where ``runs/release-1.1-eco.rst`` and the
extra DRC draws below were made. The run's own clone had the locked limits beside
it, and the lock check passed in all six runs.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 15 13 12 12 12 14 12 10

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - hold at SS
     - drop VDD, VSS
     - power
     - touched
   * - lane A
     - PASS
     - +27.4 ps
     - +8.0 ps
     - +20.8 ps
     - 0.32%, 0.70%
     - 55.1 mW
     - 1.6%
   * - exec A
     - PASS
     - +50.1 ps
     - +7.9 ps
     - +27.3 ps
     - 0.64%, 0.43%
     - 9.78 mW
     - 1.3%
   * - top A
     - OPEN (drc)
     - +89.3 ps
     - +12.1 ps
     - +34.8 ps
     - 0.47%, 0.62%
     - 237.8 mW
     - 4.5%
   * - lane B
     - PASS
     - +13.4 ps
     - +8.2 ps
     - +20.9 ps
     - 0.34%, 0.73%
     - 56.9 mW
     - 1.6%
   * - exec B
     - PASS
     - +24.1 ps
     - +7.9 ps
     - +27.3 ps
     - 0.66%, 0.45%
     - 10.2 mW
     - 1.3%
   * - top B
     - OPEN (drc)
     - +38.9 ps
     - +12.1 ps
     - +34.8 ps
     - 0.48%, 0.64%
     - 245.8 mW
     - 4.5%

Setup is at 1.25 ns in revision A and 1.20 ns in revision B. The drop limits are the
partitions' 1% and the top's 2%. Touched is sign-off's count of the cells that the release
ECO added or removed against release 1.0's database of the same revision, over the level's
cells: the spare cells in a partition (sign-off counts 210 of the lane's 240 and 280 of the
exec's 320), and at the top the spares, the patch, its taps and the 152 (A) or 155 (B)
removed cells, against the goal of 5%. Every partition's frozen check found no change to
ports, logic, clock tree, placement, pins, pin order or outline beyond its spares, and each
top's none beyond its listed removed cells and the spare flip-flops. ``equiv`` proved each
top equal to the resynthesized netlist and ``rtl`` to the patched RTL, 2,295 of 2,295
registers each. Each top's ``levels`` check found its partitions' runs PASS. Every level met
its outline goal, and router markers were 0 at every level.

Each top's only open item is DRC rule M4.W.3 on the supply pins of the register-file
macros inside the lanes, which the top's deck reads as empty cells: 3,031 markers in
each revision, in the 96 of 480 windows that each run drew. It
stays in ``signoff/pending`` as a ``tool:`` row, and ``make macro-pin-markers`` placed every
marker on a macro supply pin in both revisions. Release 1.0's runs found 3,413 in each
revision. The count changes with the windows drawn and the cells under them, and no marker
of any other judged rule was found.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - check
     - revision A
     - revision B
   * - scan shift
     - 9 chains in 3 levels, 0 bits wrong; 15, 20 and 24 spare flip-flops on no chain
     - the same
   * - four-state reset
     - every output known after both resets, patched RTL and netlist
     - every output known after both resets, netlist
   * - SLVT share
     - lane 3.4%, exec 7.3%, top 3.7%
     - lane 3.4%, exec 7.3%, top 3.7%
   * - flat timing
     - 1.25 ns: setup +54.0 ps, hold +22.6 ps SS, +8.3 ps FF
     - 1.20 ns: setup +6.2 ps, hold +26.7 ps SS, +8.5 ps FF
   * - clock report
     - pass at every level, slow and fast; spare flip-flops on no clock net
     - the same
   * - hand-off constraints
     - 12 of 12 figures the same at every level, every exception with its reason
     - the same
   * - spare cells
     - 240, 320 and 384 spares; farthest row point 16.75, 11.07 and 21.93 um from a cluster
       against 19, 13 and 24 um
     - the same counts; exec 11.25 um
   * - macro pin markers
     - 3,031 of 3,031 on macro supply pins
     - 3,031 of 3,031 on macro supply pins

Function
--------

The release run's function checks used the bench of ``e6c2987``, whose BLOCK_ID case did not
yet read the register under the workload. Commit ``c42a3da`` adds those reads to the bench
patch. Both benches pass with the same figures: 16 of 16 bench items, 4,000 micro-ops per 1,000
cycles, lines 98.97% and branches 98.77% at the top, and mutants 30 of 30 caught at the top
(control 20 of 20), 96.7% in the lane and the exec, where the survivors are those argued in
release 1.0 (lane mutant 6, exec mutant 1). The standard draw puts six mutants into
``axi_regs``, all caught, and none into ``release_id``, whose bits the directed run
``+test=block_id`` and three fault cases of the bench patch check one by one.

With the bench of ``c42a3da`` the top's function checks were run again on layouts with the
release run's DEF digests (run B3, ``signoff run signoff/issue_slice_r11.toml --only
design,bench,coverage,mutants,gatesim``, and the same for ``issue_slice_833_r11``).
Both revisions passed all five checks with the figures above.

DRC draws
---------

Sign-off's DRC checks a sample of each die's windows of about 10 um: 36 of the lane's 80,
36 of the exec's 54 and 96 of the top's 480. Besides the release run's draw, each level of
revision A was checked once more with ``signoff run signoff/LEVEL_r11.toml --only drc
--seed 2``, on the same layouts. ``scripts/drc_windows.py`` names the window of each clip
that a run checked.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - level
     - release draw
     - draw of seed 2
     - windows covered together
     - judged markers
   * - lane
     - 36 windows, pass
     - 36 windows, pass
     - 50 of 80 (22 in both)
     - none
   * - exec
     - 36 windows, pass
     - 36 windows, pass
     - 44 of 54 (28 in both)
     - none
   * - top
     - 96 windows, open
     - 96 windows, open
     - 136 of 480 (56 in both)
     - M4.W.3 only: 3,031 and 3,917, all on macro supply pins

Both draws found the same stock rules at every level, which stock blocks break too and
sign-off does not judge. The release 1.1 layouts add V1.S.4 to that list (9 markers in the
lane's release draw, 15 in the exec's and 17 in the top's). In the lane each of the 9 lies
within 0.25 um of a spare flip-flop or tie cell, where one tie net reaches neighbouring pins;
the other levels' markers were not traced. It is a stock rule and was not judged. The window lists are in the script's output
and are not committed. A clip holds whole shapes that cross its window, so the script names
the window by where most of the clip's shapes lie; it was seen to fail on a folder without
a DRC run.
