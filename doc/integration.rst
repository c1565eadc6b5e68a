Integration notes
=================

Staysail-IQ is the integer issue and register-read slice of the big core. It takes four
renamed micro-ops a cycle from the dispatcher and returns four result words a cycle to the
reorder buffer. These notes are for the core team that connects it and for the chip team
that places it. The interface document (``doc/interface.rst``) specifies every port and
register, and the plan (``doc/plan.rst``) explains how the slice is built.

These notes describe release 1.2 and revision C of release 1.3. Release 1.1 added the
register ``BLOCK_ID`` and spare cells to release 1.0 by an ECO that moves no release 1.0
cell and changes no pin, outline, macro, power grid, clock tree or scan chain. Release 1.2
is a metal-only change of the top that makes ``BLOCK_ID`` tell revision A's layout from
revision B's. It keeps every cell and the fill of release 1.1 in place and changes only
wires on M1 to M7 and vias V1 to V6, so a floorplan or a timing budget made for release 1.0
holds for release 1.2, and the partitions are release 1.1's. Figures below name the run
that gave them. Runs are recorded in ``runs/``, and the sign-off figures of the release
runs (``runs/release-1.0.rst``, commit ``367e48e``, ``runs/release-1.1.rst`` and
``runs/release-1.2.rst``) stand in ``runs/signoff.csv`` and ``signoff/reports/``. Both
partitions are signed off in both revisions of every release. The top is not, since its DRC
stays open on a fault of the sign-off command, and ``signoff/pending`` lists it. Where a
figure below is release 1.0's, later releases differ by the amounts in
``runs/release-1.1.rst`` and ``runs/release-1.2.rst``. Revision C, the 870 MHz bin of
release 1.3, is made by timing ECO on revision B's release 1.2 layouts, and its own section
below gives what differs. Its figures come from its sign-off runs, not yet from a release
run of release 1.3.

Instantiation
-------------

The slice is the module ``issue_slice``, with no parameters, placed once in each big core.
It is delivered as a hardened block. The top's netlist instantiates the lane partition
``issue_lane`` four times (``u_lane0`` to ``u_lane3``) and the execution partition
``exec_unit`` once (``u_exec``), and each lane's netlist holds eight
``fakeregfile_128x64`` register-file macros and one ``fakeregfile_32x46`` payload macro.
A flat netlist of the slice is therefore the three netlists of one revision together, with
the macros as black boxes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 299.16 x 159.03 um, ``CLASS BLOCK``, the same in both revisions
   * - signal layers
     - M1 to M7 inside the slice
   * - supply layers
     - a mesh on M8 and M9, with the supply pins on M9
   * - routing over the slice
     - none, since the abstract blocks M1 to M9 over the whole outline
   * - ``core_clk`` period
     - 1.25 ns in revision A, 1.20 ns in revision B, 1.15 ns in revision C
   * - supply
     - one ``VDD`` and one ``VSS``, timed at 0.63 V (SS) and 0.77 V (FF)

The slice's tracks start at fixed offsets from its lower left corner, as its DEF states.
Place it so that they fall on your tracks of the same layers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - layer
     - direction
     - first track
     - pitch
   * - M4
     - horizontal
     - 12 nm
     - 48 nm
   * - M5
     - vertical
     - 12 nm
     - 48 nm
   * - M6
     - horizontal
     - 76 nm
     - 64 nm
   * - M7
     - vertical
     - 16 nm
     - 64 nm

Pins
----

Pins lie on three edges, as the top's floorplan script places them. The spans below are
read from the top's abstract in the release run, in um from the slice's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 14 20

   * - edge
     - ports
     - pins
     - layers
     - span
   * - west
     - ``s_axi_*``, ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 125
     - M4, M6
     - y 75.7 to 83.3
   * - north
     - ``disp_uop``, ``disp_credit``
     - 291
     - M5, M7
     - x 120.1 to 168.8
   * - south
     - ``res_bus``, ``ld_wake``, ``ld_data``
     - 486
     - M5, M7
     - x 111.4 to 190.4

The west pins sit in the channel between lanes 0 and 1, and ``core_clk`` is on M6 at y
83.02 um and ``axi_clk`` on M6 at y 80.84 um. The north and south pins face the top's own
logic above and below the execution partition, so the dispatcher belongs to the north and
the reorder buffer and load-store unit to the south.

Clocks
------

``core_clk`` runs at 1.25 ns in revision A, 1.20 ns in revision B and 1.15 ns in revision
C. ``axi_clk`` runs at half that rate from the same source, and each of its rising edges
comes with every second rising edge of ``core_clk``. The two clocks are timed as
synchronous, rising together at the pins, and the slice has no synchronizer between them.
Deliver both from one source with matched delay to the pins, since any skew between the
pins comes out of the crossing paths' margin. The paths between the clocks lie inside the
top, so the slice's timing models hold no arc for them and the chip's timing cannot see a
skew that breaks them. The table gives the skew allowed at the pins, as the worst slack of
those paths at SS and FF in the top's timing on sign-off's extraction
(``runs/clock-crossing.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - revision
     - ``axi_clk`` later than ``core_clk``, at most
     - ``axi_clk`` earlier than ``core_clk``, at most
   * - A
     - 18 ps
     - 59 ps
   * - B
     - 31 ps
     - 58 ps
   * - C
     - 31 ps
     - 58 ps

The late limit comes from hold of the counter read data into ``axi_clk`` registers at FF,
and the early limit from hold of the configuration copies into ``core_clk`` registers at FF.
A free-running ``axi_clk`` from another source is not allowed. In the shift mode both clocks
run at 10 ns.

Resets and start-up
-------------------

``core_rst_n`` and ``axi_rst_n`` may be asserted and released at any time and in any order.
Each is sampled by a two-flop synchronizer in its own clock domain, so hold each low for at
least 4 cycles of its own clock with the clock running. Either can be given alone, and the
interface document states what each does to the other domain.

Let edge 0 be the first ``core_clk`` edge that samples ``core_rst_n`` high, and cycle Ck the
cycle that begins at edge k. The slice ignores ``disp_uop`` and ``ld_wake`` up to C3,
returns its 16 initial credits four a cycle in C4 to C7, and accepts both ports from C4. The
dispatcher must send no slot, a destination-only slot included, before the cycle after it
first sees a credit (DR-11). The first credit is the only sign that the slice has left
reset, and a destination-only slot sent earlier is ignored, which leaves its tag ready and
lets a consumer read a stale register. A dispatcher or load-store unit whose own reset
synchronizer releases up to two cycles after the slice's still meets C4.

Renamer and dispatcher
----------------------

The slice has no flush and trusts the renamer's tags. Every valid micro-op that it accepts
is granted once and gives one result word, squashed ones included.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - rule
     - what the renamer and dispatcher must do
   * - tag reuse
     - send a destination tag again, in a valid or a destination-only slot, only after its
       previous producer is done, which a micro-op is when its result word is on ``res_bus``
       and a load in the cycle after its return is sampled
   * - reorder-buffer reuse
     - send a reorder-buffer index again only after the result word that carries it
   * - loads
     - give a load's destination tag in a destination-only slot sent before the load's
       announcement, and follow every such slot with its announcement and return, also for
       a load that is squashed or faults
   * - never-written registers
     - expect an undefined value from a register that has not been written since reset.
       Its tag is ready at once, and the two sources of one micro-op may read different
       values of it, since each read port has register-file copies of its own (DR-13).
   * - zero idioms
     - resolve ``xor r5, r5, r5`` and the like in the renamer, for example by giving the
       destination a register that already holds 0, since the slice clears no register at
       reset
   * - credits
     - send at most as many valid slots as credits held, and unused sources as ready. Four
       micro-ops a cycle need a dispatcher that sends in the cycle after it sees a credit.

The testbench's port monitor fails a run on a slot sent before the first credit, on a tag
or reorder-buffer index reused too early and on a destination-only tag never announced.
``tests/check_cases.sh`` shows each of these failing on purpose.

Other neighbours
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - neighbour
     - what it must do
   * - load-store unit
     - announce a load on ``ld_wake`` channel c exactly five cycles before its data on
       ``ld_data`` channel c, with the same tag, and never announce one tag on both
       channels in one cycle. It reports loads itself, since their result-bus words are
       not valid.
   * - reorder buffer
     - take the result bus in every cycle, since it has no back-pressure
   * - configuration master
     - use AXI4-Lite on ``axi_clk``, and expect SLVERR from the event counters around a
       core reset. Read ``BLOCK_ID`` at 0x030 to find the block, its layout revision and
       its release: 0x5351_A102 is release 1.2 in revision A's layout (800 MHz) and
       0x5351_B102 in revision B's (833 MHz), and revision C's layout (870 MHz) reads
       0x5351_C103. Release 1.1 reads 0x5351_0101 in both
       revisions, and release 1.0 answers SLVERR there, so software that must run on
       every release takes SLVERR as release 1.0 and a ``REVISION`` of 0 as a release
       that does not state its layout. Take the speed bin from ``REVISION`` alone

Port timing
-----------

The slice's port budgets are the specification's, in percent of the period of the port's
clock, counted from the mean clock arrival at the slice's registers. The hand-off
constraints state them as numbers against a named register clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - ports
     - outside share
     - at 1.25 ns (revision A)
   * - ``disp_uop`` in, ``disp_credit`` out
     - 45%
     - 562.5 ps
   * - ``res_bus`` out
     - 50%
     - 625 ps
   * - ``ld_wake``, ``ld_data`` in
     - 55%
     - 687.5 ps
   * - ``s_axi_*``
     - 40% of ``axi_clk``
     - 1,000 ps
   * - ``scan_in``, ``scan_out``
     - 20%
     - 250 ps, 500 ps on chain 6

Every input is timed behind a ``BUFx4_ASAP7_75t_L`` and every output into 3 fF. Both
resets are bounded to one period of their own clock from pin to synchronizer and have no
hold check.

Power
-----

Feed ``VDD`` and ``VSS`` on M9 at the points that the top's sign-off configuration lists
(``signoff/issue_slice.common.toml``). Each supply has 98 points, seven on each of its 14 M9
straps, at y = 11.88 um + 21.6 um x j for j = 0 to 6. The ``VDD`` straps are centred at x =
17.28 um + 21.6 um x k and the ``VSS`` straps at x = 6.48 um + 21.6 um x k, for k = 0 to 13,
each 1.6 um wide.

The current per supply below is the sign-off power at the typical corner, 0.70 V, divided
by that voltage. ``VDD`` draws it and ``VSS`` returns it. The top's figure includes four
lanes and the execution partition at their own runs' power.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 14 34

   * - level
     - run
     - power
     - current
     - note
   * - lane
     - release, lane A
     - 55.1 mW
     - 78.7 mA
     - each of four instances
   * - exec
     - release, exec A
     - 9.77 mW
     - 14.0 mA
     -
   * - slice
     - release, top A
     - 237.7 mW
     - 340 mA
     - 3.5 mA a feed point on average
   * - lane, revision B
     - release, lane B
     - 56.9 mW
     - 81.3 mA
     - each of four instances
   * - exec, revision B
     - release, exec B
     - 10.2 mW
     - 14.5 mA
     -
   * - slice, revision B
     - release, top B
     - 245.7 mW
     - 351 mA
     - 3.6 mA a feed point on average

The static drop allowed for each rail inside the slice is 3%, shared as 1% inside each
partition and 2% in the top's grid, since the drops of the levels add. The drop analysis
feeds the slice at these points, so the drop from your bumps to them is not part of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - level
     - share
     - revision A
     - revision B
   * - lane
     - 1%
     - 0.70% on ``VSS`` (release, lane A)
     - 0.73% on ``VSS`` (release, lane B)
   * - exec
     - 1%
     - 0.64% on ``VDD`` (release, exec A)
     - 0.66% on ``VDD`` (release, exec B)
   * - top
     - 2%
     - 0.62% on ``VSS`` (release, top A)
     - 0.64% on ``VSS`` (release, top B)

Added to the top's, the worst partition's drop stays at 1.32% of the rail in revision A and
1.37% in revision B, under the 3%.

Scan
----

The slice has seven scan chains (``scan_in[6:0]``, ``scan_out[6:0]``, shift enable
``scan_en``), one clock domain to a chain. Chains 0 to 3 run through the lanes, chain 4
through the execution partition, chain 5 through the top's ``core_clk`` domain and chain
6 through its ``axi_clk`` domain. Hold ``scan_en`` at 0 in functional operation. Shift runs
at 10 ns with every clock running. The chains invert, since the library's scan flip-flop
has only an inverted output, and the scan shift test (``make scan-shift``) gives each
chain's length.

Spare cells
-----------

From release 1.1 every level holds clusters of spare cells for fixes in the metal layers
alone. Each cluster holds the same 16 cells, placed in free sites within 3 um of its
centre, and every point of a level's rows lies within the level's reach D of a cluster's
centre. The lane's clusters are inside the lane, so each of the four instances has them,
and a change to the lane is made once for all four. The plan (``doc/plan.rst``) gives the
mix and how the clusters are laid out.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - level
     - clusters
     - D
     - where
   * - lane
     - 15
     - 19 um
     - in the rows around the macro columns and in the logic by the pin edge
   * - exec
     - 20
     - 13 um
     - on a grid of 5 by 4 over the whole core
   * - top
     - 24
     - 24 um
     - in the centre column north and south of the exec, and in the lane and exec channels

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 12 12 22

   * - kind
     - cell
     - lane
     - exec
     - top
     - each cluster
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 30
     - 40
     - 48
     - 2
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 15
     - 20
     - 24
     - 1
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 30
     - 40
     - 48
     - 2
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 30
     - 40
     - 48
     - 2
   * - ``aoi21``, ``aoi22``, ``oai21``, ``oai22``
     - ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1`` (RVT)
     - 15 each
     - 20 each
     - 24 each
     - 1 each
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 15
     - 20
     - 24
     - 1
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 15
     - 20
     - 24
     - 1
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 15 each
     - 20 each
     - 24 each
     - 1 each
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 15
     - 20
     - 24
     - 1, drives the cluster's inputs
   * - all
     -
     - 240
     - 320
     - 384
     - 16

The counts are those of the trial on release 1.0's databases (``runs/spare-cells.rst``),
the same in both revisions. A spare is named ``spare_<cluster>_<kind>_<n>``, and the net
``spare_<cluster>_tie`` joins the cluster's tie cell ``spare_<cluster>_tie_0`` to every
input of its spares, the flop's clock and data included. Outputs are left open. Clusters
are numbered from 0 row by row from the south-west corner, so neighbouring numbers are
neighbours along x. Every spare and every tie net is dont_touch, so timing repair leaves
them alone. The flop is a plain ``DFFHQNx1`` with no scan pins, so it is on no scan chain,
and a metal-only change that uses it leaves a flop outside every chain. Such a change must
list that flop, and the faults that production test then misses around it, as a
full-scan exception. A spare scan flop could be stitched into a chain by metal alone, but
the spare mix has none before a base-layer release adds them. Every spare flop of a drawn
DRC window also gives one stock V1.S.4 marker from its own layout (``runs/release-1.2.rst``).

To make a fix with spares in a metal-only change, follow these steps:

#. Find the cluster nearest the fix by name (``spare_*_nand2_*``, for example) in the final
   DEF or database, and take spares that no earlier change has used.
#. Disconnect each input that the fix uses from ``spare_<cluster>_tie``. Inputs that the fix
   does not use stay on the tie net, and the tie cell stays.
#. Connect the inputs and the output to the nets of the fix.
#. Route only the changed nets, with the cells, their places and the fill left as they are,
   so that the base layers do not change.

The release bits of BLOCK_ID (bits 15:0) come from tie cells at the top, one for each bit:
``u_axi_regs.u_release_id.u_minor_N`` for bit N below 8 and ``u_major_(N-8)`` above, a
``TIEHIx1_ASAP7_75t_R`` for a 1 and a ``TIELOx1_ASAP7_75t_R`` for a 0, under the names that
release 1.1 gave them. A metal-only release changes a bit by moving its loads from its tie
cell to a spare ``tiehi`` or ``tielo`` of the top, which ``flow/metal_eco.tcl`` does by
query. Release 1.2 uses ``spare_8_tiehi_0`` and ``spare_8_tielo_0`` in each revision, on the
nets ``release_tiehi`` and ``release_tielo``, and leaves the old tie cells in place with
their outputs on nets without loads. Revision C's change, made on revision B's, moves bits
0 and 14 to ``u_minor_0`` (a tie-high that revision B's change left without load) and bits
12 and 13 to ``u_major_4`` (a tie-low left the same way), since the nearest free spares lie
about 40 um away, and ``spare_8_tielo_0``, whose only load moved away, is free again.
``make spare-check`` reads the list of spares in use after the change
(``reports/spares_used.rpt``) and checks the used spares against it and the free ones as
before.

Revision C
----------

Revision C is the 870 MHz speed bin: ``core_clk`` at 1.15 ns and ``axi_clk`` at 2.30 ns, with
the same pins, outlines, macros, power grid, clock trees and scan chains as revisions A and B.
Software tells it by ``BLOCK_ID``'s ``REVISION`` of 0xC alone. Its layouts are revision B's
release 1.2 layouts after one timing ECO round at each level (``runs/revision-c-rounds.rst``)
and the top's identification change, and every level gives SIGNOFF PASS
(the top stays open on the DRC row that
``signoff/pending`` lists for every revision).

For the chip's timing, note these differences from revision B:

- every port budget is the same share of the shorter period, so each budget in ps is 4%
  shorter, and the hand-off constraints of ``build/handoff/LEVEL_870`` give them as numbers;
- the lane's ``wake_valid`` and ``wake_tag`` outputs take 52% of the period inside the slice,
  against 50% in revisions A and B, which the slice's own wires use (``doc/plan.rst``);
- the views and the SPEF of revision C come from sign-off's extraction, where revisions A
  and B's come from the router's, which reads about 7% more capacitance. A revision C view
  is therefore not pessimistic against its own sign-off: the execution partition's view
  gives a minimum period of 1,141.7 ps, 8.3 ps inside 1.15 ns, and its own sign-off a
  worst setup slack of +9.1 ps;
- the slice draws more power at the shorter period, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - revision B, 1.20 ns
     - revision C, 1.15 ns
     - run
   * - lane, each of four
     - 56.9 mW
     - 58.9 mW (+3.5%)
     - sign-off of ``issue_lane_833_r12`` and ``issue_lane_870``
   * - exec
     - 10.2 mW
     - 10.6 mW (+4.5%)
     - sign-off of ``exec_unit_833_r12`` and ``exec_unit_870``
   * - slice
     - 245.7 mW
     - 254.6 mW (+3.6%)
     - sign-off of ``issue_slice_833_r12`` and ``issue_slice_870``

Each figure is sign-off's power at the typical corner from the workload at the revision's
period.

Hand-off
--------

``make handoff`` gathers the views of release 1.2 for every level in ``build/handoff``, one
folder for each level and revision: ``issue_lane``, ``exec_unit`` and ``issue_slice`` for
revision A, and the same names with ``_833`` for revision B. Revision C's views stand in the
folders with ``_870``, with the same files, whose SPEF and timing views come from sign-off's
extraction. Each folder holds the same 15
files, named after the level, from that revision's release 1.2 database. The partitions'
files are their release 1.1 files. Revision B differs from revision A by its timing ECO
and by the value of ``BLOCK_ID``'s ``REVISION``. In release 1.1's release run every
level's abstract was byte for byte the same in both revisions and the same as release
1.0's, and in release 1.2's it was the same as release 1.1's at every level
(``runs/release-1.2.rst``), so a top-level floorplan made with release 1.0's abstracts
takes release 1.2 unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - file
     - content
     - what it leaves out
   * - ``LEVEL.odb``
     - the final database, with technology, cells and placed, routed and filled layout
     - the partitions' insides at the top, which holds them as abstracts
   * - ``LEVEL.def``
     - the final layout as DEF, fill included
     - cell and macro layouts, which come from the kit's LEF and GDS
   * - ``LEVEL.gds``
     - the layout with the kit's cells merged in, and at the top the partitions' routed
       layouts
     - the register-file and payload macros, which are empty cells in the lane's and the
       top's GDS, since the kit ships no layout for them
   * - ``LEVEL.v``
     - the final netlist, scan chains and clock trees included
     - fill and supply connections, the partitions at the top, whose modules are in their
       own files, and the macros in the lane, which stay black boxes
   * - ``LEVEL.spef``
     - the flow's extraction of the level's own nets, the same rules at every corner
     - the partitions' nets at the top, which are in their own SPEF
   * - ``LEVEL.lef``
     - the abstract with outline, signal pins, supply pins (M6 pieces in the partitions,
       M9 straps at the top) and a blockage over the outline on every layer used
     - every wire inside, so nothing may be routed over the block
   * - ``LEVEL.slow.lib``, ``LEVEL.typical.lib``, ``LEVEL.fast.lib``
     - timing models at SS, TT and FF, each written with one corner loaded and without port
       drivers
     - power, and shift-mode timing, since they are written from the functional
       constraints with ``scan_en`` at 0
   * - ``LEVEL.MODE.CORNER.sdc`` (``func`` and ``shift``, at ``slow``, ``typical`` and
       ``fast``)
     - the committed constraints of each mode as read on this database with one corner
       loaded, every budget a number in ps against a named register clock pin, and
       revision B's functional files at 1.20 ns, with the reason of each timing exception
       in a comment above it
     - the other comments of the committed files, and any shared file

The register files and the payload SRAM have a typical Liberty view only, which every
corner uses with a 10% derate. Every view that rests on it is an estimate: the lane's and
the top's timing models at all three corners, and any timing of the lane or the top from
its netlist, SPEF and constraints. A flat timing of the slice from the hand-off files must add
the 10% derate on the ``fakeregfile_*`` instances, which the top's constraints do not carry.
The timing models are written without derates, so a timing that derates the lane by 5%
takes the macros' share of ``rd_payload``, ``rd_src1_data`` and ``rd_src2_data`` 10.9 ps
short of its 10%, late at SS and early at FF. Those paths keep more than 380 ps of setup
and 190 ps of hold in flat timing with the derate (``runs/flat-timing-macro-derate.rst``).
The execution partition holds no macro, and its views rest on the kit's corners alone.

The port budgets count from the register nearest the mean clock arrival, which each corner
picks for itself, so every corner has its own file. Read on the same database with the same
corner, the written constraints give exactly the worst setup and hold slack of the committed
ones, as ``make sdc-slack`` checks for every level, mode and corner of both revisions.

Every timing exception in a hand-off constraints file (the ``scan_en`` case analysis at every
level, and the bounds and hold false paths on ``core_rst_n`` and ``axi_rst_n`` at the top)
carries the reason from the committed constraints in a comment directly above it, and the
file's first line names the script that put the reasons in and the committed file. The
writer merges exceptions that differ only in their start points, so you will find two
reasons, one for each reset, above the top's single hold false path on both resets, and in
shift mode above its single bound on both. A file is not written if one of its exceptions cannot be traced
to a committed one, if a committed exception is missing from it or if a committed exception
has no reason.

If you place a partition on its own, note that its supply pins are 1.08 um pieces of its M6
straps, every 5.4 um, and that your M7 straps must stand over them (see the power section of
the plan). The lane also has three short M6 straps of each supply between its macro rows as
whole pins. The partitions' M4 and M6 pins lie on tracks laid 12 nm from their edges, so a
partition belongs on a multiple of 192 nm in y when your tracks start 12 nm from your die's
edge.
