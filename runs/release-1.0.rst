Release 1.0
===========

The release run built and signed off commit ``367e48e`` from a fresh clone, with ``build/``
linked to an empty folder on a machine of 15 cores and 47 GB::

    make -k -j4 signoff SIGNOFF_FLAGS=--record
    make -j4 handoff

It took 6,523 s (1 h 49 min) for every level of both revisions to GDS, the ECO rounds, the
six sign-off runs and revision A's own checks, and 10 s more for the hand-off. The two
partitions of each revision ran side by side (about 45 minutes), then the two tops one
after the other (about 30 minutes each). The figures went into ``runs/signoff.csv`` and the
excerpts into ``signoff/reports`` (``make excerpts``).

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
     - +27.5 ps
     - +8.0 ps
     - +20.8 ps
     - 0.38%, 0.70%
     - 55.1 mW
     -
   * - exec A
     - PASS
     - +49.7 ps
     - +7.6 ps
     - +27.3 ps
     - 0.64%, 0.43%
     - 9.77 mW
     -
   * - top A
     - OPEN (drc)
     - +89.3 ps
     - +12.1 ps
     - +34.1 ps
     - 0.47%, 0.62%
     - 237.7 mW
     -
   * - lane B
     - PASS
     - +13.4 ps
     - +8.2 ps
     - +20.9 ps
     - 0.39%, 0.73%
     - 56.9 mW
     - 0.10%
   * - exec B
     - PASS
     - +24.2 ps
     - +7.6 ps
     - +27.3 ps
     - 0.66%, 0.45%
     - 10.2 mW
     - 0.01%
   * - top B
     - OPEN (drc)
     - +38.9 ps
     - +12.1 ps
     - +34.8 ps
     - 0.48%, 0.64%
     - 245.7 mW
     - 0.26%

Setup is at 1.25 ns in revision A and 1.20 ns in revision B. The drop limits are the
partitions' 1% and the top's 2%, and the touched share is the ECO's, against 5%. Each top's
``levels`` check found its partitions' runs PASS, and revision B's ``frozen`` check found no
change to ports, logic, clock tree, pins, pin order or outline. Every level met its outline
goal. Router markers were 0 at every level.

The tops' only open item is DRC rule M4.W.3, 3,413 markers in both revisions in the 96 of
480 windows that the deck ran, all on the supply pins of the register-file macros inside
the lanes. The top's deck reads those macros as empty cells, where the lanes' own runs take
them as black boxes and pass. It stays in ``signoff/pending`` as a ``tool:`` row, and
``make macro-pin-markers`` placed all 3,413 markers on macro supply pins in both revisions.
The row had 2,859 markers on the S11 layout; the lane's denser M6 grid adds via arrays over
the macros.

The lock check was not applicable in the release clone, which had no locked limits beside
it. Run from the project's checkout on the same commit's limits, ``--only lock`` passed for
all six configurations.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - check
     - revision A
     - revision B
   * - scan shift
     - 9 chains in 3 levels, 0 bits wrong
     - 9 chains in 3 levels, 0 bits wrong
   * - four-state reset
     - every output known after both resets, RTL and netlist
     - every output known after both resets, netlist
   * - SLVT share
     - lane 3.4%, exec 7.4%, top 3.8%
     - lane 3.4%, exec 7.4%, top 3.8%
   * - flat timing
     - 1.25 ns: setup +54.3 ps, hold +22.6 ps SS, +8.3 ps FF
     - 1.20 ns: setup +6.4 ps, hold +26.6 ps SS, +8.5 ps FF
   * - clock report
     - pass at every level, slow and fast
     - pass at every level, slow and fast (run after the release)
   * - hand-off constraints
     - 12 of 12 figures the same at every level
     - 12 of 12 figures the same at every level
   * - macro pin markers
     - 3,413 of 3,413 on macro supply pins
     - 3,413 of 3,413 on macro supply pins

At commit ``367e48e`` the recipe of ``make signoff`` ran the marker check in the same step as
revision A's own checks, before the top's DRC report existed. It failed there, as it must on
a missing report, and the step stopped before revision B's own checks. Revision B's own
checks (``make -k scan-shift xprop-netlist flat-timing slvt sdc-slack REVISION=_833``) and
both marker checks were then run from the same clone and build, and all passed. Commit
``3f0340a`` runs each revision's own checks on their own and the marker check after the
tops. The clock report of revision B was added after the release (commit ``8981718``) and
passed at every level on databases identical to the release run's (the same DEF digests).

Testbench after the release
---------------------------

After the release the bench gained a test for each mutant that had survived (lane mutant
101, slice mutant 96), the policy change in mid-traffic, and written arguments for the two
survivors that no legal stimulus can reach (lane mutant 6, exec mutant 1). Its function
checks were run again at commit ``357ab86`` on the release databases (run B2,
``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants,gatesim``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - configuration
     - result
     - mutants caught
     - coverage, lines and branches
   * - lane A
     - 5 of 5 checks pass
     - 96.7% (survivor 6), control 100%
     - 100%, 100%
   * - exec A
     - 5 of 5 checks pass
     - 96.7% (survivor 1)
     - 100%, 100%
   * - top A
     - 5 of 5 checks pass
     - 100%, control 100%
     - 99.0%, 98.8%
   * - lane B
     - 5 of 5 checks pass
     - 96.7% (survivor 6), control 100%
     - 100%, 100%
   * - exec B
     - 5 of 5 checks pass
     - 96.7% (survivor 1)
     - 100%, 100%
   * - top B
     - 5 of 5 checks pass
     - 100%, control 100%
     - 99.0%, 98.8%

Commit ``8368ea5`` adds only the comment with the exec survivor's argument to the bench.
The release's whole runs used the bench of ``367e48e``, in which lane mutant 101 and slice
mutant 96 survived without failing the mutant check.
