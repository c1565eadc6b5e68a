Revision C extraction: the flow's SPEF against sign-off's
=========================================================

The execution partition's timing views, its hand-off constraints and ``make gap
GAP_SPEF=flow`` read the flow's own SPEF, and revision C's gap record found them 15 to 18 ps
more pessimistic than sign-off on the exec's worst paths. This record compares the two
extractions of one layout, revision B's release 1.2 execution partition
(``exec_unit_833_r12``), and places the difference by layer, by shape and by path stage. Both
extractions read the kit's one rules file, ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``.

- Sign-off's extraction is OpenROAD's OpenRCX. The sign-off command runs it in openroad on a
  database that it reads from the layout's DEF, after giving the cut layers the kit's
  resistances (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6 and V7 8.2 ohm, V8 and V9 6.3 ohm),
  and it takes model 0 of the rules. Couplings under 0.1 fF are grounded. The design is
  judged by this extraction.
- The flow's extraction is the router's own. The route, final and ECO stages run it on the
  router's database, after reading the Liberty and the kit's ``setRC.tcl``, whose
  ``set_layer_rc -via`` values give the same cut resistances.

Neither extraction was compared with a field solver or with measurement, so this record does
not say which of the two is nearer to the silicon.

Both extractions were made again from the DEF by ``scripts/rcx_extract.tcl``. Sign-off's
came out as the same file apart from its date line, and the flow's with the same
capacitance on every net and the same resistance within 0.001 ohm, so the study below runs
the two extractors as the flow and sign-off run them.

Finding
-------

The router's extraction gives the exec 2.98 pF more than sign-off's, 43.42 against 40.44 pF
(+7.4%). The flow calls its extraction with the rules file alone, so no setting of the flow
is at fault. The difference comes from three things that the two extractors count
differently. The first two add capacitance in the router's extraction and the third takes
some away.

1. Cell metal. The router counts the standard cells' own metal under the routing as grounded
   metal, and sign-off's extraction leaves the cells out. Over a window of the exec's own
   cells, sign-off gives every layer's wire exactly the figure of the wire alone, and the
   router gives an M2 wire 0.033 fF/um more (+53%), M3 0.007, M4 0.006, M5 0.002 and M6
   almost nothing. Most of it is the cells' obstructions: M1 in every cell, and M2 and V1 in
   the flip-flops, latches and clock gates. With the obstructions taken out of the cell LEFs,
   sign-off writes the same SPEF as before, the router's wire over the cells reads at most
   5.8% more than sign-off's (M2 in the middle of the row, over the M1 pins), and the
   router's total for the whole exec falls by 0.52 pF.
2. Crossing wires. Over or under lines that cross on the next layer, the router gives a wire
   9 to 14% more capacitance per um than sign-off on M2 to M5 and 4% more on M6. The
   exception is the M6 comb: an M5 wire under it reads 14.5% less in the router, and an M7
   wire over it 11% less. In the exec, the other nets add 21.64 pF to the router's total and
   19.71 pF to sign-off's.
3. Rails. Along the M1 and M2 row rails, the router gives an M2 wire 9 to 12% less than
   sign-off, and the power grid takes 0.61 pF off the difference.

A wire alone, and a wire between two neighbours at the layer's pitch, read the same in both
on M2 to M5, so the ground, fringe and lateral coupling of a plain wire agree there. On M6
and M7 the router gives the middle wire of three 8% less coupling. Resistance per um of wire
is the same in both to 0.01%.

The cut resistances are the same, but the router gives a via inside a wire 0.5 to 0.7 ohm less
than sign-off (4 to 6%). The vias account for nearly all of the resistance difference, -0.16 of
-0.17 Mohm (-1.8%) in the fit by layer. A via alone between two ports reads 1.6 to 2.2 ohm more
in the router. Via capacitance differs little: a chain of ten vias reads 1.3 to 3.5% more in
the router.

The router keeps 13.19 pF as couplings and grounds the rest, where sign-off keeps 22.82 pF.
Sign-off's timing and the timing runs below count a coupling as grounded capacitance, so this
split does not move their figures.

Short nets gain most: nets under 0.5 fF read 17% more in the router, nets of 1 to 3 fF 9.5 to
10% more and nets over 20 fF 1% more. They run mostly on M2 and M3, near the cells' pins, and
nets whose longest layer is M2 read 15% more where those on M6 read 1% more.

Whole exec
----------

From ``build/study/made.totals.txt``, the two files as made (22,677 nets in both).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - flow's
     - sign-off's
     - difference
   * - total capacitance
     - 43.417 pF
     - 40.438 pF
     - +7.4%
   * - grounded capacitance
     - 30.228 pF
     - 17.624 pF
     - +71.5%
   * - coupling capacitance
     - 13.189 pF
     - 22.815 pF
     - -42.2%
   * - resistance
     - 9.506 Mohm
     - 9.680 Mohm
     - -1.8%

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - sign-off's net capacitance
     - nets
     - flow's mean
     - sign-off's mean
     - difference
   * - under 0.5 fF
     - 11,970
     - 0.222 fF
     - 0.190 fF
     - +17.2%
   * - 0.5 to 1 fF
     - 3,387
     - 0.792 fF
     - 0.709 fF
     - +11.6%
   * - 1 to 2 fF
     - 2,611
     - 1.550 fF
     - 1.410 fF
     - +10.0%
   * - 2 to 3 fF
     - 1,227
     - 2.686 fF
     - 2.453 fF
     - +9.5%
   * - 3 to 5 fF
     - 1,178
     - 4.244 fF
     - 3.909 fF
     - +8.6%
   * - 5 to 10 fF
     - 1,400
     - 7.615 fF
     - 7.112 fF
     - +7.1%
   * - 10 to 20 fF
     - 725
     - 13.966 fF
     - 13.269 fF
     - +5.3%
   * - 20 fF and more
     - 179
     - 27.625 fF
     - 27.336 fF
     - +1.1%

By pins, two-pin nets read 7.4% more and nets of nine pins and more 8.9% more, so the pin
count alone does not set the difference.

By surroundings
---------------

Each net was extracted again in a sparse copy of the exec that keeps one net in 20 with all
cells, so that every net is extracted nearly alone, and the 20 copies were joined. The copies
were made without the grid's shapes and without the cells' obstructions, then with the
obstructions, then with the grid as well. Sign-off's totals are the same in the first two,
since it leaves the cells out. The figures come from ``build/study/sweep.*.totals.txt`` and
``build/study/hollow.totals.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - surroundings
     - flow's
     - sign-off's
     - difference
     - step
   * - nets nearly alone, no grid, no obstructions
     - 18.468 pF
     - 17.735 pF
     - +0.733 pF
     - +0.733 pF
   * - and the cells' obstructions
     - 19.390 pF
     - 17.735 pF
     - +1.655 pF
     - +0.922 pF
   * - and the power grid
     - 21.780 pF
     - 20.733 pF
     - +1.047 pF
     - -0.608 pF
   * - and the other nets (the whole exec)
     - 43.417 pF
     - 40.438 pF
     - +2.979 pF
     - +1.932 pF
   * - whole exec without the obstructions
     - 42.892 pF
     - 40.438 pF
     - +2.454 pF
     -

The steps depend on their order. The obstructions add 0.92 pF to nets that are nearly alone
but 0.52 pF in the whole exec, where other wires stand between them and many of the nets. The
first row still holds the cells' pins and one net in 20 as neighbours.

By layer
--------

A least-squares fit of each net's capacitance to its wire per layer and its vias per cut
layer, from the DEF's routing (``build/study/made.layers.txt``), gives the difference per um
and its share of the 2.98 pF. The via and pin terms of the fit also take up the metal of the
pin accesses near the cells, and V1 and pins cannot be told apart, so only their sums are
given. The shares add up to 2.94 pF, with -0.03 pF on the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 16 16 16

   * - layer
     - wire in the exec
     - flow's
     - sign-off's
     - difference
     - share
   * - M2
     - 36,001 um
     - 0.2289 fF/um
     - 0.1999 fF/um
     - +0.0289 fF/um
     - +1.04 pF
   * - M3
     - 54,321 um
     - 0.1852 fF/um
     - 0.1779 fF/um
     - +0.0073 fF/um
     - +0.40 pF
   * - M4
     - 45,837 um
     - 0.1872 fF/um
     - 0.1765 fF/um
     - +0.0107 fF/um
     - +0.49 pF
   * - M5
     - 38,777 um
     - 0.1787 fF/um
     - 0.1720 fF/um
     - +0.0068 fF/um
     - +0.26 pF
   * - M6
     - 35,705 um
     - 0.2018 fF/um
     - 0.2091 fF/um
     - -0.0073 fF/um
     - -0.26 pF
   * - V2 to V5
     - 200,681 cuts
     -
     -
     -
     - +1.10 pF
   * - V1 and pins
     - 90,225 cuts
     -
     -
     -
     - -0.07 pF

The same fit gives equal resistance per um on every layer (29.7, 31.3, 18.0, 19.0 and
11.9 ohm from M2 to M6) and 0.3 to 0.7 ohm less a via in the router's extraction.

Test layouts
------------

``scripts/rcx_cases.py`` writes one DEF of test wires on the exec's tracks, each case in a
box of its own, with ports at the wire ends. The capacitance per um comes from a 20 um and a
10 um copy of each case, so the ends and ports drop out. Comb lines cross the wire on every
second track of the next layer. The cell cases run a wire over a 22 um window of the exec's
own placed cells, with and without M1 and M2 rails along the rows. The table gives sign-off's
figure for the wire alone and the router's difference from sign-off in each case
(``build/study/cases.txt``).

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 10 10 10 12 14 14

   * - layer
     - sign-off's, alone
     - alone
     - neighbours at pitch
     - comb below
     - comb above
     - over cells
     - over cells and rails
     - rails only
   * - M2
     - 0.0626 fF/um
     - 0.0%
     - 0.0%
     - +8.7%
     - +13.9%
     - +53.0%, +45.8%
     - +9.5%, +6.9%
     - -12.2%, -9.1%
   * - M3
     - 0.0640 fF/um
     - 0.0%
     - 0.0%
     - +13.8%
     - +12.7%
     - +10.5%
     - +6.5%
     - -0.5%
   * - M4
     - 0.0669 fF/um
     - 0.0%
     - 0.0%
     - +13.9%
     - +10.8%
     - +8.8%
     - +15.2%
     - +9.5%
   * - M5
     - 0.0668 fF/um
     - 0.0%
     - 0.0%
     - +10.6%
     - -14.5%
     - +3.5%
     - +2.1%
     - -0.3%
   * - M6
     - 0.0951 fF/um
     - 0.0%
     - -7.4%
     - +3.9%
     - +3.6%
     - +0.6%
     - +0.6%
     - 0.0%
   * - M7
     - 0.0833 fF/um
     - 0.0%
     - -7.5%
     - -11.1%
     -
     -
     -
     -

The two M2 figures are for a track in the middle of the row and one 45 nm from the rail. On
cell LEFs without obstructions (``build/study/cases_hollow.txt``), the wires over the cells
read +5.8% and 0.0% on M2, +1.9% on M3, 0.0% on M4, +0.9% on M5 and 0.0% on M6. With
neighbours at the pitch and combs on both sides at once, the router gives M2 25% more, M3 3%,
M4 5%, M5 2% and M6 2%. Sign-off's extraction is also the one that moves when a case leaves
the tracks. Moved by whole pitches, no case changes in either extraction. Moved 17 nm off the
tracks, the M5 wire under the M6 comb reads 26% less in sign-off's extraction and the M7 wire
over the M6 comb 18% less, and the router's figures do not change.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - cut
     - sign-off's, via alone
     - router's, via alone
     - sign-off's, in a wire
     - router's, in a wire
   * - V1
     - 17.20 ohm
     - 19.40 ohm
     -
     -
   * - V2
     - 17.20 ohm
     - 19.40 ohm
     - 17.80 ohm
     - 17.07 ohm
   * - V3
     - 17.20 ohm
     - 19.19 ohm
     - 17.75 ohm
     - 17.11 ohm
   * - V4
     - 11.80 ohm
     - 13.58 ohm
     - 12.29 ohm
     - 11.70 ohm
   * - V5
     - 11.80 ohm
     - 13.47 ohm
     - 12.26 ohm
     - 11.73 ohm
   * - V6
     - 8.20 ohm
     - 9.76 ohm
     - 8.63 ohm
     - 8.11 ohm

A via in a wire is a chain of ten vias along 1 um segments, less the segments' resistance per
um of the wire alone. An M2 wire of 5 um that starts on an inverter's input pin reads 0.3156
fF in the router and 0.3143 fF in sign-off, the same as the wire alone to 0.0003 fF, so the
net's own pin adds almost nothing.

The exec's worst paths
----------------------

``scripts/path_stages.tcl`` reads both SPEFs into one openroad session, one corner each, with
the Liberty files that sign-off's slow timing session of the gap run reads, in its order, the
database that sign-off made of the layout and revision C's constraints
(``eco/constraints_870/exec_unit.func.sdc``), with propagated clocks and on-chip variation.
The session gives sign-off's worst setup slack, -25.94 ps at ``r0_data[228]``, as sign-off's
report does. On the flow's SPEF the worst is -40.16 ps at ``r0_data[244]``, 14.2 ps worse.
Each path is found on sign-off's SPEF and timed through the same pins on the flow's. Delays
carry the late derate of 1.05.

The path that the gap record names, ``r0_data[135]`` to ``r0_data[245]``
(``build/study/path.r0.txt``), in ps and fF: the input slew, the load that the stage drives,
the cell delay and the wire delay up to the stage's input, each as the flow's and sign-off's
(s-o) SPEF give it::

       instance              cell       slew          load         cell          wire
                                     flow  s-o    flow   s-o    flow   s-o    flow  s-o
     0 r0_data[135]$_DFF_P_  SDFHx1_L   42.2  40.8   2.96  2.94   81.5  81.2    0.0  0.0
     1 _16422_               INVx4_L    44.9  44.8  23.77 23.44   41.8  40.6    0.2  0.2
     2 _31231_               BUFx2_R    86.7  86.1   8.90  8.46   75.6  74.1    6.9  7.0
     3 _24243_               AO32x1_R   73.8  70.6   0.56  0.54   49.2  48.4    0.2  0.2
     4 _24244_               AO221x1_R  21.5  21.1   1.57  1.49   39.0  38.4    0.0  0.0
     5 _24245_               INVx1_L    34.3  33.2   3.45  3.25   26.5  25.3    0.3  0.3
     6 _24246_               OA332x1_L  37.2  35.4   3.80  3.63   70.1  68.9    1.4  1.5
     7 _24526_               XOR2x2_R   48.2  46.7   3.63  3.57   72.5  71.9    0.8  0.8
     8 _24529_               AO32x1_L   36.6  36.2   1.76  1.71   38.1  37.7    0.3  0.3
     9 _24530_               OA33x2_L   31.8  31.0   1.24  1.15   35.9  35.4    0.1  0.1
    10 _24531_               OA331x1_L  17.1  16.5   1.74  1.73   42.4  42.2    0.1  0.1
    11 _24532_               INVx1_L    31.9  31.6   1.09  1.06   14.3  14.1    0.1  0.1
    12 _24552_               AO331x1_L  17.5  17.2   1.78  1.75   52.8  52.5    0.1  0.1
    13 _24571_               AND4x1_SL  27.0  26.6   1.41  1.37   21.7  21.5    0.1  0.1
    14 _24605_               OR3x1_SL   15.0  14.7   3.74  3.50   39.5  38.5    0.2  0.2
    15 _25377_               AND2x2_L   36.6  34.9   1.86  1.78   34.9  34.1    0.9  0.9
    16 _25457_               AO32x1_L   16.0  15.7   1.57  1.54   38.4  38.2    0.2  0.2
    17 _25492_               AO32x1_L   22.8  22.5   0.61  0.61   35.7  35.6    0.1  0.1
    18 _25493_               INVx1_L    16.0  15.9   1.50  1.48   16.1  16.0    0.0  0.0
    19 _25494_               FAx1_L     22.3  22.0   1.49  1.49   26.8  26.7    0.0  0.0
    20 _25505_               FAx1_R     49.7  48.9   1.81  1.77   58.1  57.3    0.1  0.1
    21 _25512_               FAx1_R     95.3  93.6   0.98  0.95   50.2  49.5    0.2  0.2
    22 remap2350             XOR2x2_R   54.1  53.3   0.63  0.61   61.4  61.1    0.1  0.1
    23 remap2351             AO21x1_L   15.2  15.1   1.80  1.72   28.5  28.0    0.0  0.0
    24 _25531_               XOR2x1_L   28.6  27.6   0.88  0.77   27.0  26.2    0.2  0.2
    25 r0_data[245]$_DFF_P_  SDFHx2_L   22.5  21.3                               0.1  0.1

Every load on the path is the same or up to 0.44 fF (14%) larger in the flow's SPEF, so every
cell is 0.1 to 1.5 ps slower and its output slew a little longer. The wires are 0.3 ps faster,
from the router's lower via resistance. Sign-off's worst path, from ``g_lane[3].select_a[1]``
to ``r0_data[228]`` (``build/study/path.select.txt``), loses 13.5 ps the same way over 21
stages.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - r0 path, flow's
     - r0 path, sign-off's
     - difference
     - select path, flow's
     - select path, sign-off's
     - difference
   * - data path cells
     - 1077.9 ps
     - 1063.3 ps
     - +14.6 ps
     - 1094.3 ps
     - 1080.7 ps
     - +13.6 ps
   * - data path wires
     - 12.9 ps
     - 13.2 ps
     - -0.3 ps
     - 19.0 ps
     - 19.4 ps
     - -0.4 ps
   * - sum of the stages' loads
     - 74.5 fF
     - 72.3 fF
     - +2.2 fF
     - 79.9 fF
     - 77.7 fF
     - +2.2 fF
   * - launch clock
     - 168.5 ps
     - 166.9 ps
     - +1.5 ps
     - 172.3 ps
     - 170.2 ps
     - +2.1 ps
   * - capture clock
     - 141.7 ps
     - 140.3 ps
     - +1.3 ps
     - 140.2 ps
     - 138.7 ps
     - +1.5 ps
   * - setup
     - 23.6 ps
     - 23.7 ps
     - -0.1 ps
     - 15.9 ps
     - 16.2 ps
     - -0.3 ps
   * - slack
     - -19.3 ps
     - -4.9 ps
     - -14.4 ps
     - -39.4 ps
     - -25.9 ps
     - -13.5 ps

The later capture clock gives back 1.3 to 1.5 ps of the 15.4 to 15.9 ps that the later
arrival costs.

Note that in openroad this path reads -4.9 ps on sign-off's SPEF, where the gap record gives
-29.0 ps from ``make gap``. ``make gap-exec_unit`` in this clone again gives -29.0 ps on the
same SPEF, with 1086.5 ps in cells where openroad has 1063.3 ps, and ``_24243_`` alone at
56.2 ps where openroad has 48.4 ps. ``make gap`` times the path in the router's own timer. The
worst path to ``r0_data[245]`` in sign-off's report is -24.0 ps, from
``g_lane[3].select_a[1]``. The difference between the two timers was not examined, and the
gap record's classes and swap estimates still rest on ``make gap``.

For the rounds, the partition views and the hand-off constraints that are written from the
flow's SPEF stay about 14 ps pessimistic on the exec's failing paths, so the rounds must be
judged on sign-off's extraction, as the gap record says. Writing the views from sign-off's
SPEF was not tried.

Commands
--------

Every figure above comes from one run of the scripts of commit ``d030ef2``, on the reference
build of releases 1.0 to 1.2 and its sign-off gap run of the exec, with three jobs::

    PNR=<router command> STUDY_LAYOUT=/var/cache/staysail-ref/build/exec_unit_833_r12 \
        STUDY_SIGNOFF=/var/cache/staysail-ref/build/signoff/exec_unit_870_gap \
        STUDY_SDC=eco/constraints_870/exec_unit.func.sdc STUDY_DIR=build/study \
        scripts/extraction_study.sh

Set ``PNR`` to the router command that ``tools/tools.mk`` names. The study takes about ten
minutes. It writes the test layouts, the cell LEFs without obstructions and the sparse copies,
runs both extractions of each with ``scripts/rcx_extract.tcl`` and both paths with
``scripts/path_stages.tcl``, checks that both extractions made again equal the files as made,
and writes each report named above with ``scripts/spef_compare.py`` and
``scripts/rcx_cases.py``. It stops on the first step that fails. The timer comparison ran as
``make gap-exec_unit LEVEL=exec_unit THREADS=3`` at commit ``4ebc609``, whose ``make gap`` is
the same, with ``build/exec_unit_833_r12`` and ``build/signoff/exec_unit_870_gap/parasitics``
linked to the reference build's files.

Note that the router takes the values of ``set_layer_rc`` in the units of the first Liberty
file. A session that sources ``setRC.tcl`` before any Liberty file leaves the vias almost
without resistance, so ``scripts/rcx_extract.tcl`` reads the slow Liberty first, as the flow's
stages do.

Not checked
-----------

- Which extraction is nearer to the silicon. No field solver, no measured structure.
- Any level but the exec, and any revision but B. The kit has one set of rules, so the
  extraction is the same at every corner. Only setup at SS was timed, on two paths and the
  worst slack.
- The router's extraction options. The earlier trials of its coupling, context and resistance
  options, and of cut resistances in the router's database, were not repeated.
- Why sign-off's figures for the M5 wire under the M6 comb and the M7 wire over it go the
  other way from the rest, and why they move off the tracks.
- The cause of the 23 ps between the router's timer and openroad on the r0 path.
- Crosstalk. No timing here, nor sign-off's timing group, takes it into account, and the
  couplings that each extraction keeps were not compared net by net.
- The new scripts have no fault case in ``tests/cases``. They stop on a SPEF or report line
  that they cannot read, on a missing file and on a failed step, and that was not shown on a
  bad input.

No sign-off run was made. The figures are measurements and ``runs/signoff.csv`` does not list
them.
