Hand-off constraints and views, runs H1 and H2
==============================================

Run H1 built every level of both revisions from the committed layout scripts (``make final
eco THREADS=8``), gathered the hand-off with ``make handoff`` and compared the hand-off
constraints with the committed ones by ``make sdc-slack`` and ``make sdc-slack
REVISION=_833``. The lane's power grid is being changed at the same time, so the figures
below are those of this build, and the targets are meant to be run again on the final
databases.

Cause
-----

The hand-off used to copy ``constraints/LEVEL.MODE.sdc``, which do not stand alone. They
source ``constraints/common.sdc`` and the level's ports file by paths from the project's
root, and the ports file sources the sign-off command's SDC helper, which places each port
budget against the register nearest the mean clock arrival of the layout at hand. The top
also had no abstract and no timing views, and no level handed off its database or DEF.

Fix
---

``flow/handoff_sdc.tcl`` reads a level's final database and extracted wires with the slow
and fast corners loaded, reads the committed constraints of one mode and writes them out
again. Every budget then stands as a number in ps, and every port delay names the register
clock pin that the helper chose. The top's abstract and its slow, typical and fast timing
views are written by ``flow/views.tcl`` as the partitions' are, one corner a session and
without port drivers, and the top's sessions read the partitions' views of the same
revision.

Two hazards showed on the way:

- Read before the wires, the helper chose another register on the lane (``al_uop[37]`` in
  place of ``u_queue.g_entry[3].entry_dest_tag[1]``), and the lane's setup slack at SS moved
  from +28.9 to +26.6 ps. The script reads the wires first, and once more after the
  constraints, since a load set after the wires is timed wrongly until they are read again.
- The port drivers came out with the slow library's name. A trial session with only the
  fast corner loaded then stopped at the first of them, since no library of that name was
  read. The script drops the library name from every ``set_driving_cell``, and the cell
  is then found in whichever corner is loaded (405 drivers in the lane's constraints, 936
  in the exec's and 523 in the top's).

Comparison
----------

For each level, revision and mode, ``make sdc-slack`` times the committed and the written
constraints on the same database with both corners loaded, as the written ones were made,
and the written ones again with one corner a session. All 96 figures agreed to the
femtosecond in both revisions::

    sdc_slack: PASS issue_lane: 16 of 16 figures the same
    sdc_slack: PASS exec_unit: 16 of 16 figures the same
    sdc_slack: PASS issue_slice: 16 of 16 figures the same
    sdc_slack: PASS issue_lane_833: 16 of 16 figures the same
    sdc_slack: PASS exec_unit_833: 16 of 16 figures the same
    sdc_slack: PASS issue_slice_833: 16 of 16 figures the same

The worst slack in ps, the same from the committed and the written constraints, is:

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - level
     - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - lane
     - func
     - +28.929
     - +7.497
     - +133.141
     - +2.015
   * - lane
     - shift
     - +1800.223
     - +7.497
     - +1883.142
     - +2.015
   * - exec
     - func
     - +35.733
     - +26.600
     - +141.596
     - +8.503
   * - exec
     - shift
     - +2223.233
     - +26.600
     - +2329.095
     - +8.503
   * - top
     - func
     - +68.561
     - +9.263
     - +315.401
     - +2.551
   * - top
     - shift
     - +4058.124
     - +9.263
     - +4252.901
     - +2.551
   * - lane, revision B
     - func
     - +8.916
     - +16.194
     - +123.148
     - +7.030
   * - lane, revision B
     - shift
     - +1800.169
     - +16.194
     - +1883.147
     - +7.030
   * - exec, revision B
     - func
     - +5.366
     - +26.668
     - +129.188
     - +9.068
   * - exec, revision B
     - shift
     - +2214.009
     - +26.668
     - +2329.188
     - +9.068
   * - top, revision B
     - func
     - +18.560
     - +37.195
     - +292.905
     - +12.997
   * - top, revision B
     - shift
     - +4058.175
     - +37.195
     - +4252.904
     - +12.997

These figures rest on the flow's own extraction in ``6_final.spef``, while sign-off extracts
afresh, so they are not the sign-off figures (lane sign-off 8 gives +32.1 ps of setup and
+3.1 ps of hold). The lane's and the top's rest on the register files' typical-only Liberty
with its 10% derate, and are estimates at every corner.

One corner a session
--------------------

Sign-off reads the committed constraints with one corner loaded, and the helper then
chooses the register nearest that corner's mean. A written file names one register for
both corners, so it can differ from sign-off's reading. The check shows that difference
and does not judge it. It was at most 0.13 ps everywhere but in revision A's exec, where
the register nearest the mean at both corners is clocked 9.1 ps later at SS than the one
nearest the slow corner's own mean:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - level, mode, figure
     - corner
     - committed, one corner
     - written
   * - exec, func, setup
     - slow
     - +26.590
     - +35.733
   * - exec, shift, setup
     - slow
     - +2214.090
     - +2223.233
   * - exec, func, setup
     - fast
     - +141.723
     - +141.596
   * - lane, func, hold
     - fast
     - +1.981
     - +2.015

Timed at SS one corner a session, as sign-off times it, revision A's exec therefore has
9.1 ps less setup slack than its hand-off constraints give, on its worst path, an output
to ``wb_data``. Output budgets gain and input budgets lose that much in the written file.
Revision B's exec differs by 0.09 ps.

Fault case
----------

``tests/cases/sdc_slack_bad/lane_port_delay.sed`` raises the lane's ``rst_n`` input budget
from 750 to 1187.5 ps in the written functional constraints. ``tests/check_cases.sh`` ran
all 11 fault cases, and each failed with its own message, this one with::

    sdc_slack: differs: func slow setup 28.929 against -296.351 ps (written against committed, both corners loaded)
    sdc_slack: differs: func fast setup 133.141 against -152.760 ps (written against committed, both corners loaded)
    sdc_slack: FAIL issue_lane: 2 of 16 figures differ, 0 sessions missing

Not checked
-----------

- The typical corner was not compared, and the sign-off command did not read the written
  constraints.
- The written constraints keep no comments, so the reasons above the top's reset
  exceptions are gone. Sign-off's ``exceptions`` check asks for one above each exception,
  and would fail on the written file.
- The top's abstract and timing views were written and read back by nothing but the
  written constraints' sessions, which read the partitions' views only. No run has yet
  timed the top from its own views.
- The one-corner difference in revision A's exec stays open. Writing the constraints one
  corner a session would remove it, at the cost of a file for each mode and corner.

Run H2, one file a corner
-------------------------

H1 left one gap. Read one corner a session, as sign-off reads them, the committed
constraints let each corner choose its own register for the port budgets, while a file
written with both corners loaded names one register for both. Revision A's exec then read
9.1 ps more setup slack at SS from the written file than from the committed one. The
hand-off now holds one file for each mode and corner (``LEVEL.MODE.CORNER.sdc``), each
written in a session with that corner alone loaded, and ``make sdc-slack`` times the
committed and the written constraints one corner a session and compares them.

Run H2 is the release run's own-check step (``release-1.0.rst``, commit 367e48e), on the
release databases. Every level, mode and corner gave the same worst setup and hold slack
from both files, 12 of 12 figures a level in each revision::

    sdc_slack: PASS issue_lane: 12 of 12 figures the same
    sdc_slack: PASS exec_unit: 12 of 12 figures the same
    sdc_slack: PASS issue_slice: 12 of 12 figures the same
    sdc_slack: PASS issue_lane_833: 12 of 12 figures the same
    sdc_slack: PASS exec_unit_833: 12 of 12 figures the same
    sdc_slack: PASS issue_slice_833: 12 of 12 figures the same

The functional mode's worst setup at SS and hold at FF, in ps, the same from both files:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - setup A
     - hold A
     - setup B
     - hold B
   * - lane
     - +22.281
     - +8.301
     - +7.621
     - +8.491
   * - exec
     - +27.587
     - +7.942
     - +6.425
     - +7.942
   * - top
     - +88.464
     - +11.606
     - +38.057
     - +11.606

These are timed on the flow's own extraction, so they differ from sign-off's figures. The altered lane file of ``tests/cases/sdc_slack_bad`` still
fails the check, now in the slow, typical and fast files (3 of 12 figures differ).

Run H3, reasons of the exceptions
---------------------------------

The written files lost the comments of the committed ones, so a reader of the hand-off saw
the top's bounds and hold false paths on ``core_rst_n`` and ``axi_rst_n``, and the ``scan_en``
case analysis of every level, without their reasons. H1 noted that sign-off's exceptions
check, which asks for a comment next to each exception, would fail on them.

``scripts/sdc_reasons.py`` now runs right after the session in the rule that writes each
``LEVEL.MODE.CORNER.sdc``. The session's own file (``LEVEL.MODE.CORNER.sdc.resolved``) is
removed when the script passes and kept when it fails. The script reads the mode's committed
file and every file that it sources from the project, and takes each exception's reason from
the comments directly above it or after it on its line. A label of at most five words at the
head of a block of several comment lines is left out. It pairs every exception of the written file with the committed
ones by command, flags, value and the objects of its ``-from``, ``-to`` and ``-through``
lists, matched against the committed patterns. The reasons are copied above the written
exception and one first line names the script and the committed file. Every other line is
left as written. The script fails, and no file is made, on a written exception that pairs
with nothing, on a committed exception without a reason and on a committed exception that
pairs with nothing. It takes ``set_false_path``, ``set_multicycle_path``, ``set_max_delay``,
``set_min_delay``, ``set_clock_groups``, ``set_disable_timing`` and ``set_case_analysis`` as
exceptions, and not the macros' ``set_timing_derate``.

The writer merges exceptions that differ only in their start points. The top's two hold
false paths on the resets come out as one in both modes, and in shift mode, where both
periods are 10 ns, so do its two bounds. Each merged exception gets both reasons::

    # Bound axi_rst_n to one axi_clk period from pin to synchronizer, since it arrives in any phase
    # Bound core_rst_n to one core_clk period from pin to synchronizer, since it arrives in any phase
    set_max_delay -ignore_clock_latency\
        -from [list [get_ports {axi_rst_n}]\
               [get_ports {core_rst_n}]] 10000.0000

All the committed exceptions have a comment next to them. In the shift files the comment
above ``set_case_analysis 1`` reads "Hold scan shift on", which states the action and leaves
the reason to the file's title (shift mode). It was left as it stands.

The run used copies of release 1.0's final databases, extraction, partition views and stamps
in the worktree's build folder, with each copied file named to make by ``-o``, so that no
layout stage ran. With those options::

    make -j3 THREADS=4 build/LEVEL[_833]/LEVEL.MODE.CORNER.sdc   # all 36 files
    make -j3 THREADS=4 sdc-slack
    make -j3 THREADS=4 sdc-slack REVISION=_833

Every file was written. The count was the same at every corner and in both revisions:

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - level
     - mode
     - written exceptions
     - committed exceptions paired
   * - lane, exec
     - func, shift
     - 1
     - 1 of 1
   * - top
     - func
     - 4
     - 5 of 5
   * - top
     - shift
     - 3
     - 5 of 5

The lines that are not comments were identical to those of the release run's files in all
36 files, and ``make sdc-slack`` passed unchanged with the same figures as H2::

    sdc_slack: PASS issue_lane: 12 of 12 figures the same
    sdc_slack: PASS exec_unit: 12 of 12 figures the same
    sdc_slack: PASS issue_slice: 12 of 12 figures the same
    sdc_slack: PASS issue_lane_833: 12 of 12 figures the same
    sdc_slack: PASS exec_unit_833: 12 of 12 figures the same
    sdc_slack: PASS issue_slice_833: 12 of 12 figures the same

The altered lane file of ``tests/cases/sdc_slack_bad`` still failed the check with 3 of 12
figures differing.

Fault cases
~~~~~~~~~~~

``tests/cases/sdc_reasons_bad`` holds a cut-down written file of the top at SS
(``written.sdc``), which pairs with ``constraints/issue_slice.func.sdc``, three altered copies
of it, and a copy of the top's functional constraints whose port file lacks the reason of the
hold false path on ``core_rst_n``. ``tests/check_cases.sh`` runs each through ``make
sdc-reasons``, for example::

    make sdc-reasons REASONS_COMMITTED=constraints/issue_slice.func.sdc \
        REASONS_WRITTEN=tests/cases/sdc_reasons_bad/written_extra.sdc

Each case failed with its own line:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - result
   * - reason removed (``no_reason/``)
     - ``no_reason/issue_slice.ports.sdc:33: set_false_path has no reason in a comment
       above or after it``
   * - extra false path from ``ld_wake`` (``written_extra.sdc``)
     - ``written_extra.sdc:25: cannot pair set_false_path -from ld_wake with any committed
       exception``
   * - bound on ``axi_rst_n`` dropped (``written_missing.sdc``)
     - ``constraints/issue_slice.ports.sdc:38: set_max_delay -ignore_clock_latency -from
       axi_rst_n 2500.0 pairs with nothing``
   * - ``core_rst_n`` bounded to 2500 ps (``written_value.sdc``)
     - one written exception unpaired and one committed exception unpaired

A trial outside the project's constraints added a multicycle setup and hold path, clock
groups with a virtual clock, a minimum delay through a pin, a disabled arc, false paths from
a clock and from a pin pattern, and a reason after its command, to a scratch copy of the
lane's functional constraints. ``flow/handoff_sdc.tcl`` wrote them on the lane's database at
SS, and all 8 exceptions were paired. The scratch file was not kept.

Not checked
~~~~~~~~~~~

- The script checks that a comment stands next to each committed exception, not that it
  gives a reason. A bare group label directly above an exception passes as its reason.
- A written exception pairs when each of its objects matches a committed pattern. The script
  does not check that it holds every object that the pattern finds on the database, and
  ``make sdc-slack`` compares worst slack, not exceptions.
- A file sourced from outside the project (``/opt/signoff/sdc.tcl``) is not read, so an
  exception that it made would stand unpaired and fail the file. None was made in these runs.
- Generated clocks and clocks on inner pins, which sign-off also counts, are not paired, and
  a written file with one fails. The design has none.
- Sign-off did not read the hand-off files.
