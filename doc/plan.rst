Staysail-IQ design plan
=======================

Staysail-IQ is the integer issue and register-read slice of a mobile application
processor's big core. It issues four integer micro-ops a cycle from four identical lanes,
reads their operands from a 128 x 64 register file built from 1R1W macros, executes them in
four 64-bit ALUs and writes every result back to all 32 register-file copies. It is built in
ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C) as revision A, and at 833 MHz (1.20 ns) as
revision B by timing ECO on revision A's routed databases. Each of the chip's two big cores
holds one slice.

What the ports and registers show is specified in the interface document
(``doc/interface.rst``). This plan describes how the slice is built: its levels, its
pipeline inside the partitions, its clocks and resets, the budgets at the partition
boundaries, and the floorplan.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - level
     - instances
     - content
   * - ``issue_lane``
     - ``u_lane0`` to ``u_lane3``
     - 28-entry wakeup/select queue with an age matrix in flops, a 32x46 payload SRAM,
       eight 128x64 register-file copies with a live value table, the lane's two read ports
   * - ``exec_unit``
     - ``u_exec``
     - four 64-bit ALUs, the bypass network, result register R0 and history registers H1
       and H2
   * - ``issue_slice``
     - top
     - dispatch input and buffer, ready table, steering, lane credits, tag hub, load
       reservation, write-back fan-out, result-bus register, AXI4-Lite registers, event
       counters, reset synchronizers

The lane is hardened once and placed four times, so its design and views are shared by the
four instances. Each level has its own constraints, layout and sign-off configuration.

The requirements estimate 18,000 cells for a lane, 24,000 for the execution partition and
10,000 for the top's own logic, 52,000 unique and about 106,000 in all, with 36 macros.
``QUEUE_ENTRIES`` of ``issue_lane`` (planned 24, accepted 16 to 28) moves the lane's size
most. It is set once from the first synthesis and never overridden at instantiation. The
first synthesis gave 7,970 cells for a lane at 24 entries and 9,165 at 28, both well below
the estimate, so the queue is built with 28 entries, the size nearest it. The counts and the
choice are recorded in ``runs/``.

The planned sizes are now the measured ones below, from the release run's build
(``runs/release-1.0.rst``). Synthesized counts are the netlist's cells without macros and
partitions, as sign-off counts them. Final counts are the routed layout's standard cells
without fill and tap cells, so they include the clock trees and the repair buffers. The
top's own count doubles in layout, since 9,693 of its final cells are buffers, for its
clock trees and for the long wires between the partitions, the pins and its own logic
regions.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - requirements' estimate
     - synthesized
     - final layout
   * - lane (28 entries)
     - 18,000
     - 9,258
     - 12,650
   * - execution partition
     - 24,000
     - 17,549
     - 21,523
   * - top's own logic
     - 10,000
     - 10,692
     - 20,397
   * - unique
     - 52,000
     - 37,499
     - 54,570
   * - in all, four lanes
     - 106,000
     - 65,273
     - 92,520
   * - SRAMs placed
     - 36
     - 36
     - 36

Release 1.1 adds its spare cells and the top's patch to these layouts. Its final layouts
hold 12,890 cells in a lane (240 spares), 21,843 in the execution partition (320 spares)
and 21,087 of the top's own (384 spares, the patch's 229 cells and 227 taps, 152 cells
fewer), as sign-off counts them in release 1.1's release run (``runs/release-1.1.rst``).
The top's resynthesized netlist holds 10,703 cells.

Lane
----

Inputs from the top are registered at the lane's edge: the steered micro-op, the load
reservation, the select policy and the four write ports. The four broadcasts of the
previous cycle are also registered, because a micro-op in flight from the buffer to the
lane missed them.

Allocation (AL). The steered micro-op takes the lowest-numbered free entry. Its source
ready bits are the bits it arrived with, a match with the previous cycle's broadcasts, or
a match with this cycle's broadcasts. Its payload (op, immediate and ROB index) is written
into the payload SRAM row of the same index, and its age-matrix row marks every valid entry
as older.

Issue (IS). An entry requests when it is valid, not yet granted and both sources are
ready. The select grants the oldest requester, or under the priority policy the oldest
requester with prio set if there is one. The granted dest tag leaves on ``wake_tag`` and
returns through the top to every lane's comparators, which set ready bits at the end of
the cycle. A reservation from the top replaces the grant for one cycle and broadcasts the
load's tag. ``crd_valid`` pulses with each grant. After reset the lane returns one credit
for each entry, one a cycle.

Register read (RA, RD). The granted entry's source tags address the four copies of each
read port and the live value table (LVT), and its index addresses the payload SRAM. The
entry rejoins the free list only at the end of RA, so that its payload row is never
rewritten while it is read (DR-2). In RD the LVT entry registered in RA selects one of the
four copies' outputs.

Register file. Read ports 2i and 2i+1 belong to lane i. Each read port has one copy per
write port, and write port w writes its copy of every read port, so each lane holds eight
macros and receives all four write ports. The LVT (128 x 2 bits in flops) records which
write port last wrote each tag, is written by all four write ports in WB2 and read by both
read ports in RA. After reset the LVT points every tag at write port 0 and the contents of
the macros are undefined.

Execution partition
-------------------

Lane k's micro-op runs in ALU k and writes through write port k. A load on channel 0 takes
slot 2 and one on channel 1 takes slot 3, in place of a micro-op that the reservation held
back.

RD. Each of the eight operands takes, by priority, the youngest matching result among the
four R0 slots, the four H1 slots and the four H2 slots, else the register-file value from
the lane. The selects are computed from tags, which arrive early, so only a 2:1 mux lies
between the late register-file data and the operand register. A second select, also
registered in RD, compares the sources with the dest tags of the micro-ops now in EX.

EX. The registered select takes an R0 slot in place of the operand register, which closes
the single-cycle loop from R0 through the ALU back to R0. The ALU's adder, logic unit,
shifter and compare run in parallel, and the result is written into R0. For a load slot
R0 takes the tag and data of ``ld_data`` straight from the top's pins.

WB1. R0 drives the four write ports to every lane and the result words to the top's
output register. H1 takes R0 and H2 takes H1 in every cycle. The register file is written
at the end of t+5, and the design never uses what a macro returns for a read of the row
written in that edge. A consumer granted from t+1 to t+4 therefore takes its value from the
execution partition.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - consumer granted at
     - source of the value
   * - t+1
     - R0, selected in EX
   * - t+2
     - R0, selected in RD
   * - t+3
     - H1
   * - t+4
     - H2
   * - t+5 and later
     - the register file

Top
---

Dispatch. ``disp_uop`` is registered (DI). In DB the valid slots are written in slot order
into a 16-entry circular buffer, their ready bits merged with the ready table and this
cycle's broadcasts. Slots with dest valid clear their tag in the ready table, which also
hides the tag from younger slots of the same bundle (DR-1). Buffered micro-ops compare
their sources with the broadcasts in every cycle.

Steering (ST). The oldest micro-ops go in order to the eligible lanes in ascending lane
number, one to a lane. A lane's credit count starts at 0, grows with its ``crd_valid``
pulses (registered at the top's input) and falls with each micro-op steered to it.
``disp_credit`` returns one credit for each micro-op steered in the previous cycle.

Tag hub. Each lane's ``wake_`` output reaches all four lanes' ``wake_in_`` inputs through
buffers only, and feeds the ready table and the dispatch buffer.

Loads. The registered announcement of channel 0 reserves lane 2 in the next cycle (channel
1, lane 3). ``ld_data`` passes from the pins to the execution partition unregistered.

Configuration and counters. The AXI4-Lite registers live in ``axi_clk``. Lane disables and
the select policy are registered again in ``core_clk`` before steering or a lane uses them,
so the two clocks meet only inside the top (DR-4). Counter writes cross as a one-cycle
strobe whose rising edge the core domain detects, and counter reads capture the core
register at the AXI edge. Both crossings are synchronous and timed by STA.

Clocks
------

``core_clk`` (1.25 ns) clocks every level. ``axi_clk`` (2.50 ns) clocks only the AXI block of
the top, and rises on every second ``core_clk`` rising edge. Both enter on the west. The
``core_clk`` trunk runs along the west channel to the centre and splits to the five
partition clock pins, which sit on the edges facing the centre, and to the top's register
groups. The top's tree is balanced against the partitions' insertion delay taken from their
timing views. ``axi_clk`` has its own small tree, balanced to ``core_clk`` at the crossing
registers. In each lane the macros are clocked about 50 ps before the flops, which gives
their 50 ps hold requirement room at the cost of setup on the short RA and WB2 paths.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``. In the ``shift`` mode every clock runs at 10 ns.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous inputs. Each is sampled by a two-flop
synchronizer in its own clock domain for assertion and release alike, because the ASAP7
scan flops have no asynchronous clear (DR-5). A pulse shorter than 4 cycles of its clock, or
one given while the clock is stopped, may be missed. The synchronized core reset is the
synchronous reset of the top's core domain and drives every partition's ``rst_n``, so all
core-domain logic leaves reset at edge 2. The ports open two cycles later, in C4 (DR-3).
This gives a dispatcher or load-store unit whose own synchronizer releases up to two cycles
after the slice's a margin. The integration notes require both neighbours to take credits
and to drive ``disp_uop`` and ``ld_wake`` only from C4.

Partition port budgets
----------------------

The boundary shares below are derated delays including the capturing register's setup,
in percent of the period. The remainder holds the 35 ps uncertainty, clock OCV and CRPR and
is at least 15% on every row, so the split also holds at 1.20 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - path
     - shares
   * - wakeup loop: lane flop to ``wake_tag``, top wire, ``wake_in`` to ready flop
     - 50%, 10%, 25%, remainder 15%
   * - RD data: macro clock to ``rd_``, exec ``rd_`` to operand register
     - 45%, 40%, remainder 15%
   * - RD tags and valids: lane RD register to ``rd_``, channel, exec select to operand
       register
     - 20%, 5%, 60%, remainder 15%
   * - WB1: R0 to ``wb_``, channel, lane input register
     - 25%, 10%, 15%, remainder 50%
   * - ``ld_data``: outside, pin to exec edge, exec edge to R0
     - 55%, 15%, 15%, remainder 15%

The RD tags and valids leave the lane from registers, so they get their own row: the
bypass compares them in the execution partition long before the register-file data
arrive. The write ports leave the execution partition once for each lane, from pins that
face that lane's write-port pins across the channel, so the top's share of WB1 is a
channel crossing and the first plan's 45% for top wires and repeaters is not needed.

The wakeup loop's remainder must hold 35 ps of uncertainty, a 5% late derate on about
1,060 ps of path (53 ps), about 20 ps of clock OCV on the branches that are not shared, and
the ready flop's setup of 25 to 36 ps, or at most 144 ps. 15% is 188 ps at 1.25 ns and
180 ps at 1.20 ns (DR-8). The load path's remainder of 15% holds the same items against the
period that 55% plus 30% leaves (DR-7).

Each partition is timed alone with the boundary shares as port delays, counted from the
mean clock arrival at its registers:

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - level
     - ports
     - delay
     - left inside
   * - lane
     - ``disp_*``, ``ld_resv_*``, ``cfg_policy``, ``rst_n`` in
     - 60%
     - 40% to the input register
   * - lane
     - ``wake_in_*`` in
     - 60%
     - 40% (25% and the remainder)
   * - lane
     - ``wb_*`` in
     - 35%
     - 65% (15% and the remainder)
   * - lane
     - ``wake_*``, ``crd_valid``, ``evt_issue`` out
     - 50%
     - 50%
   * - lane
     - ``rd_src*_data``, ``rd_payload`` out
     - 55%
     - 45%
   * - lane
     - other ``rd_*`` out
     - 80%
     - 20%
   * - exec
     - ``rd_src*_data``, ``rd_payload`` in
     - 60%
     - 40%
   * - exec
     - other ``rd_*`` in
     - 25%
     - 75% (60% and the remainder)
   * - exec
     - ``ld_data`` in
     - 70%
     - 30% (15% and the remainder)
   * - exec
     - ``rst_n`` in
     - 60%
     - 40%
   * - exec
     - ``wb_*``, ``res_word`` out
     - 75%
     - 25%

The top's own pins keep the specification's budgets: dispatch in and credits out 45%,
result bus out 50%, load announcement and return in 55%, AXI4-Lite 40% of ``axi_clk``.

Floorplan
---------

The top is about twice as wide as tall. Lanes 0
and 1 stand on the west and lanes 2 and 3 on the east, each pair stacked, and every lane's
pin edge faces the centre column (lane 0 R0, lane 1 MX, lane 2 MY, lane 3 R180). The centre
column holds the execution partition in its middle, the top's dispatch buffer, steering,
ready table and tag hub north of it under the dispatch pins, and the result-bus and load
registers south of it over the result and load pins. A horizontal channel between lanes 0
and 1 carries the west pins (AXI4-Lite, clocks, resets, scan) to the centre. Where two
partitions face each other (lane to lane, lane to exec) the channel is at most 10 um wide.
The regions north and south of the execution partition are the top's own logic regions,
not channels (DR-9). M7 is the top's only signal layer over the partitions, so it crosses
them north to south alone.

The outlines are fixed from the first synthesis's areas at 56% utilization for the lane
and 54% for the execution partition. The lane's height is set by its two rows of 33.6 um
macros, so a lane is 97.20 x 74.52 um and the height of the top follows from two lanes and
the 7.66 um channel between them. The execution partition is made wide and short (83.16 x
56.43 um) so that the top reaches 299.16 x 159.03 um, an aspect ratio of 1.88. A taller
execution partition of the same area (46 x 98 um) gave 252 x 161 um (1.56) and left each
lane facing it over only part of its edge. Rotated lane macros would give lanes of about
140 x 52 um and a top of 3.3:1, and would lengthen the read-data wires. The regions north
and south of the execution partition are 102.6 x 50.3 um each. The lane-to-exec channels
are 9.72 um.

Every level lays its M4 and M6 tracks 12 nm from its die's edge, at pitches of 48 and 64
nm, so that a partition's pins on both layers fall on the top's tracks in either
orientation. This holds when the partition's lower edge stands on a multiple of 192 nm, the
common multiple of the two pitches. The lane's height of 74,520 nm is 24 nm past a multiple
of 48 nm and of 64 nm alike, so a lane flipped north to south keeps its pins' 12 nm phase.
The platform's own M6 tracks start 16 nm from the edge, which leaves no position for a
flipped lane, so the floorplan lays M6 again. The partitions therefore stand off the top's
rows: the south lanes at 1.152 um, the north lanes at 83.328 um and the execution partition
at 51.264 um.

Every execution-partition pin that connects to a lane is placed across the channel from
that lane's pin of the same signal, found from the lane's abstract and the lane's place and
orientation in the top. This is why the execution partition drives one copy of the write
ports to each lane. The lane's write-port and read-port pins lie in the first 23 um of its
pin edge from the centre line of the top, which faces the execution partition. Its
``wake_`` pins sit just past the execution partition's corner, and its dispatch and control
pins face the top's north or south region.

Inside a lane the eight register-file macros (8.36 x 33.6 um) stand in two rows along the
outer edge. The four copies of each read port face one shared channel, two macros on each
side with their pins inward, and that port's LVT select sits in the channel. The queue,
select and wakeup logic sit along the pin edge next to the ``wake_`` pins, so that the
cross-lane loop stays short. The payload macro sits between the queue and the macro rows.
The execution partition places ALU 0 and 1 towards the west lanes, ALU 2 and 3 towards the
east lanes, and R0 with the history between them.

Power
-----

Partitions use M1 to M6 for signals and power, with M5 and M6 straps and power pins on M6.
The top routes on M1 to M7 and carries a mesh on M8 and M9, connected down to the
partitions' M6 pins. The 3% static drop is shared as 1% inside each partition and 2% in the
top, because the drops of the levels add. Macro power is taken as 1.2 mW for each 128x64
macro and 0.5 mW for each 32x46 macro.

With those macros a lane draws about 55 mW, so the slice draws about 245 mW, some 5 W/mm2
over its die, or three times the density at which single feed points 50 um apart on such a
mesh dropped 2.7%. The drop grows with the density and the square of the feed pitch, so the
top's 2% allows a pitch of at most 24 um, and each supply is fed on every one of its M9 straps,
21.6 um apart, at points 21.6 um apart along them. The lanes' 55 mW includes the clock energy
of the SRAM views (1.345 pJ an edge on each clock), so the analysis carries about five times
the assumed macro power.

The drop analysis takes a partition's current in equal shares at the middle of each of its
supply pin shapes. A partition's supply pins are therefore pieces of its M6 straps, 1.08 um
long, one under each of the top's M7 straps, and not the whole straps, which would send each
strap's share through the one via nearest its middle. Each supply has an M7 strap every
5.4 um with VDD at 1.08 um past a multiple of 5.4 um from the top's origin, and an M8 strap
every 5.4 um, so that no M7 run to M8 is longer than 2.7 um. The lanes stand 199.8 um (37
pitches) apart and place their pieces symmetrically about their middle, so the pieces meet
the straps in every orientation. With whole straps as pins and M7 and M8 every 10.8 um, the
lanes dropped 8.9% (run S2); with pieces and the grid above, the top's sign-off gives 0.47%
on VDD and 0.62% on VSS in the release run (``runs/top-power-grid.rst``,
``runs/release-1.0.rst``). The lane's short M6 straps between its macro rows stay whole
pins.

Inside a partition the pieces feed each M6 strap every 5.4 um, and a macro's grid reaches
M6 only where the core grid's M6 straps cross it. The lane lays its M6 straps every 5.4 um
for each supply, so that every macro has at least two straps of each supply over it
wherever it stands. With one VSS strap over the payload macro at a pitch of 10.8 um, its
7.1 mA crossed five via stacks and up to 2.7 um of strap, and the lane dropped 1.13%. With
the denser straps it drops 0.70% (``runs/lane-power-grid.rst``).

Scan
----

Every flip-flop is a scan flip-flop, with synchronous resets throughout. Chains are stitched
by location within each partition and within the top, one clock domain to a chain, and
brought out through the top's ``scan_`` ports (seven chains). No chain ends on the first
stage of a synchronizer.

Revision B
----------

Revision B runs ``core_clk`` at 1.20 ns and ``axi_clk`` at 2.40 ns. It keeps revision A's
RTL, outlines, pins, macros, power grid, clock-tree topology and scan chains, and reaches the
period by a timing ECO on each level's routed revision A database (``flow/eco.tcl``, run
by ``make eco``). A round may size cells, swap thresholds, add buffers and move cells, and
may touch at most 5% of a level's cells. It rebuilds no logic, copies no register and
leaves the clock trees alone. The partitions go first, and the top's round reads their
revision B views. The port budgets above are percentages of the period, so they shrink
with it, and the constraints for 1.20 ns are in ``eco/constraints``. Each revision B level
has a sign-off configuration of its own (``signoff/LEVEL_833.toml``), with revision A's
limits, a frozen comparison against revision A's layout and goals on the period and the
share of cells touched.

Release 1.1
-----------

Release 1.1 adds the read-only register ``BLOCK_ID`` and spare cells by a scripted ECO on
release 1.0's routed databases. It keeps release 1.0's outlines, pins, macros, power grid,
clock trees and scan chains, and every release 1.0 cell stays where it was. Release 1.0's
scripts stay as they are, so that make still builds its databases. Its RTL and bench
changes stand as the patches in ``eco/release-1.1``. Since release 1.2, ``rtl/`` and
``tb/`` hold the latest release, and make takes the later releases' patches off a copy of
them in reverse order to give ``build/release-1.1`` and ``build/release-1.0`` (see Release
1.2), from which each earlier release is built and signed off.

The RTL was frozen at commit ``65d49dc``. The changes since are:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - release
     - change
     - reason
   * - 1.0
     - an assertion in ``ready_table`` that no tag is cleared while its bit is 0 (``c891cee``)
     - checks the rule of tag reuse in simulation; its arming register has no load, so the
       netlist does not change
   * - 1.1
     - ``BLOCK_ID`` at 0x030 in ``axi_regs``, its release fields from ``release_id``
     - software must be able to tell which block and which release it talks to
   * - 1.2
     - ``BLOCK_ID`` gains ``REVISION`` in bits 15:12 and reads minor release 2; ``release_id``
       takes the revision from the define ``SLICE_REVISION``
     - software and production test must be able to tell revision A's layout from revision
       B's

The release fields come from ``release_id``, a module of one tie cell a bit
(``u_major_N`` and ``u_minor_N``), which synthesis keeps as instantiated. The block code is a
constant of the RTL, and synthesis folds it into the read multiplexer. A later release made
by a metal-only change moves a field bit's net from its tie cell to a spare tie cell of the
other value (see Spare cells), so that the register always tells the release of the layout
that is read. A constant in RTL would leave no cell to find, and its value would be merged
into the logic.

The top is synthesized again from the patched RTL. An equivalence check of the new netlist
against release 1.0's, register by register with the partitions as boxes, finds the
registers whose next state changes: ``aw_mapped``, ``write_error``, ``read_error`` and the
nine ``r_data`` bits that are 1 in ``BLOCK_ID``. The other bits of ``r_data`` up to 15 read
the tie cells in the new netlist, so they take their new logic too, since a tie cell that
drove nothing could not serve a later change. ``scripts/eco_patch.py`` writes the fan-in
cones of those 26 registers, down to registers, ports and partition pins, as a patch of 229
cells. The release ECO stage (``flow/release_eco.tcl``) makes the cells and nets in the
routed database, moves each register's data pin to its new cone and removes every cell left
without a load (152 cells in revision A). Each boundary signal is taken through a buffer of
its own placed beside its driver, so that the new wires leave release 1.0's nets as they
were timed. The new cells are placed with every other cell locked, sized and buffered with
every release 1.0 cell and net held, and routed with the spare cells' tie nets. The top's
partitions change only by their spare cells, so their logic is compared unchanged.

Revision B of release 1.1 is revision B 1.0's routed database through the same stage, and
not revision A 1.1 through revision B's timing round. Revision B 1.0 is closed at 1.20 ns,
and the patch touches only the AXI read and write logic, so the same patch keeps that
closure and the frozen comparison against revision B 1.0 holds cell for cell. A new timing
round on revision A 1.1 would size and buffer again on a layout that the patch and the
spares have changed, so revision B 1.1 could differ from revision B 1.0 far beyond the
patch.

Spare cells
-----------

Release 1.1 puts spare cells into every level, so that a late fix can be made in the metal
layers alone. The release ECO stage sources ``flow/spares.tcl`` on each level's routed
database once the fill is taken out. The script places clusters of spares in free sites
with every other cell locked, ties their inputs, leaves their outputs open and marks them
dont_touch, and the stage then routes the tie nets and fills the rows again.

Every cluster holds the same cells. The mix covers what a late fix usually needs: a change
of polarity, a gate added to a condition, a mux, a register and a constant.

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 54

   * - kind
     - cell
     - count
     - use
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every input of the cluster low, not a spare
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - polarity, and the select of the mux below
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - a longer or heavier net
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - a term added to or taken from a condition
   * - ``aoi21``, ``aoi22``, ``oai21``, ``oai22``
     - ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1`` (RVT)
     - 1 each
     - a condition of two or three terms in one cell
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - a 2:1 mux with an ``inv`` on its select, since the kit has no mux cell
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - a register
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - a constant, such as a release field of BLOCK_ID

Each kind takes the threshold and size that the release 1.0 netlists use most for it. The
gates and buffers are RVT, the flip-flops and tie cells LVT. The one exception is the
AOI22, of which the three netlists hold 29, 15 LVT and 14 RVT, and which is RVT like the
other gates. No spare is SLVT, so the spares lower each level's SLVT share a little. The
spare flop is the plain ``DFFHQNx1`` and not the scan flip-flop ``SDFHx1`` that layout puts
in place of every register. Its clock pin is on the tie net, which keeps it off the clock
trees until it is used.

The spare flop has no scan pins, so a metal-only change that uses it leaves a flip-flop
outside every scan chain of a full-scan design. Such a change must list that flop as a
full-scan exception, with the faults in its fan-in and fan-out that production test then
misses. A metal-only change can stitch a spare scan flip-flop into a chain, since its SI
and SE and the next cell's SI are metal connections, so this is a weakness of release
1.1's spare mix. A later base-layer release would make the spare flop an ``SDFHx1`` with SE
and SI tied, which a metal-only change joins to a chain by breaking one link and wiring
SI, SE and the next flop's SI.

The spare flop also brings one marker of the stock DRC rule V1.S.4 into every DRC window
that holds it. The cell's own layout has two V1 vias 26.9 nm apart, corner to corner, one
of them with its M2 ending exactly 5 nm past it, which the deck does not take as an end
cap, so it applies the 27 nm spacing of uncapped vias. Sign-off does not judge the rule,
since stock blocks break it too, and ``make marker-cells`` places every V1.S.4 marker of
release 1.2's draws on a spare flop (``runs/release-1.2.rst``). An ``SDFHx1`` spare, as
above, has no such pair.

The clusters stand on a grid of squares over each level's core. A cluster stands in the
middle of the free rows of each square, so every row point of a whole square lies within
half the square's diagonal of it. The reach D adds 2 um for the shift of the cluster's
centre in legalizing and is rounded up to a whole um. Where macros or partitions take part
of a square, the cluster stands in the middle of what rows are left, and a square with
less than a quarter of its area in rows gets no cluster of its own. The script then adds a
cluster wherever a row point is still more than D minus 2 um from every cluster, in the
middle of that square's out-of-reach rows. This is how the lane's channels between macro
columns and the top's channels between partitions get theirs.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 14 8 18 14

   * - level
     - squares
     - square
     - half diagonal
     - D
     - clusters (squares, added)
     - spares
   * - lane
     - 4 x 3
     - 23.76 x 24.12 um
     - 16.93 um
     - 19 um
     - 15 (10, 5)
     - 240 (1.90%)
   * - exec
     - 5 x 4
     - 16.20 x 13.57 um
     - 10.57 um
     - 13 um
     - 20 (20, 0)
     - 320 (1.49%)
   * - top
     - 10 x 5
     - 29.70 x 31.37 um
     - 21.60 um
     - 24 um
     - 24 (18, 6)
     - 384 (1.88%)

The counts and shares come from the trial on release 1.0's databases
(``runs/spare-cells.rst``). A share is the spares, tie cells included, over the level's
final standard cells without fill and taps (lane 12,650, exec 21,523, top 20,397). The
squares in the exec get clusters alone, since it has no macro. A cluster's cells must stand
within 3 um of its centre.

A spare is named ``spare_<cluster>_<kind>_<n>``, with ``n`` from 0 for each kind in its
cluster, and cluster ``c``'s tie cell drives the net ``spare_<c>_tie``. Clusters are
numbered from 0 row by row: by squares from the south-west corner eastward and then one
row of squares north, and within a square by y and then x. The squares of the top count
the whole core, partitions included.

``make spare-check`` holds a layout to this plan: cluster count, mix, ties, open outputs of the spares that are free,
every spare in a row and clear of macros, partitions, halos and placement blockages, the
3 um spread, and D, measured from every point of the rows every 0.5 um to the nearest
cluster centre. It reads ``SPARE_DIR/LEVEL/6_final.def`` (``LEVEL_833`` with
``REVISION=_833``), and the plan's figures stand in the Makefile beside it.

Release 1.2
-----------

Release 1.2 is a metal-only change of each revision's top. ``BLOCK_ID`` gains the field
``REVISION`` (bits 15:12), which reads 0xA in revision A's layout and 0xB in revision B's,
and names minor release 2 (``doc/interface.rst``). Every cell, every cell's place and
orientation, the fill and the taps of release 1.1 stay as they are at every level, and
only wires and vias change. The partitions do not change at all, so their release 1.2
files are copies of their release 1.1 files.

Sources
~~~~~~~

``rtl/``, ``tb/`` and ``designs/`` hold release 1.2, with revision C's identification.
``release_id`` ties each of the 16 release bits with a cell of its own, and takes
``REVISION`` and ``MINOR`` from the defines ``SLICE_REVISION`` and ``SLICE_MINOR``, which
each revision's design description sets (10 and 2 in ``designs/issue_slice.json`` for
revision A, 11 and 2 in ``designs/issue_slice_833.json`` for revision B, 12 and 3 in
``designs/issue_slice_870.json`` for revision C). Each revision's top is synthesized from
its own description, and sign-off compares each revision's layout with that netlist and
that RTL. Taking ``MINOR`` from the description left revision A's and B's netlists of
release 1.2 unchanged. The bench takes the pair that it expects from defines of its own in
the same description (``EXPECTED_REVISION``, ``EXPECTED_MINOR``) and stops a run whose pair
is not a row of the table in ``doc/interface.rst``, so a description whose RTL gives
another revision's value fails the bench. ``make revision-table`` holds each description's
pairs to its core clock period, which catches a description that is wrong in both.

Release 1.2's changes stand as the patches in ``eco/release-1.2``. Make builds release
1.1's sources in ``build/release-1.1`` by taking those patches off a copy of the
committed files, and release 1.0's in ``build/release-1.0`` by taking off
``eco/release-1.1``'s as well. Release 1.0's top and release 1.1's top are synthesized
from those copies, so make rebuilds the databases of every release. ``make
release-digests`` compares the digest of every release's final DEF with
``runs/release-1.2.digests``, the digests of release 1.2's release run, and fails on any
that differs.

Release bits in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the layouts of release 1.1 and 1.2 the tie cell of bit N of ``BLOCK_ID``'s low half is
``u_axi_regs.u_release_id.u_minor_N`` for N below 8 and ``u_major_(N-8)`` above, under the
names that release 1.1's RTL gave them. Bits 15:12, the old upper half of release 1.1's
major field, are now ``REVISION``. Release 1.2's RTL names them ``g_bit[N]`` instead, and
the comparison of layout and RTL goes by function, so the names need not match.

Bits that change, from release 1.1's 0x0101:

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 16 34

   * - bit
     - tie cell in release 1.1
     - revision A
     - revision B
     - change
   * - 0
     - ``u_minor_0`` (TIEHI)
     - 0
     - 0
     - loads to a spare TIELO
   * - 1
     - ``u_minor_1`` (TIELO)
     - 1
     - 1
     - loads to a spare TIEHI
   * - 12
     - ``u_major_4`` (TIELO)
     - 0
     - 1
     - revision B only: loads to a spare TIEHI
   * - 13
     - ``u_major_5`` (TIELO)
     - 1
     - 1
     - loads to a spare TIEHI
   * - 15
     - ``u_major_7`` (TIELO)
     - 1
     - 1
     - loads to a spare TIEHI

The metal-only stage
~~~~~~~~~~~~~~~~~~~~

``flow/metal_eco.tcl`` runs on each revision's release 1.1 routed top. It reads the value
that ``BLOCK_ID`` must have from the Makefile (``BLOCK_ID_r12`` and
``BLOCK_ID_833_r12``), finds each release bit's tie cell by name and its value by the
cell's master, and moves the loads of every bit whose value changes to a spare tie cell of
the new value. The bits that take one value share one spare, the free one (whose output is
on no net) nearest to the first of them, since a cluster holds one spare of each value and
the next cluster's would need wires of 40 to 90 um. The old net's wire is taken off, and
the old tie cell stays in place with its output on a net that has no load. Only the
touched nets lose their wires. The detailed router's repair then routes a few neighbours
again where a new wire leaves a marker, and the stage lists them. It fails if a cell is
added, removed, resized or moved, if a wire changes more than 30 um from the release
bits, if a changed wire lies on a layer outside those below, or if a router marker is
left. It writes ``reports/spares_used.rpt`` for ``make spare-check``,
``reports/metal.touched.rpt`` and ``reports/metal.rerouted.rpt`` (each changed net with
the layers on which its wire changed).

Masks that a metal-only change may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change of this block may change the signal layers M1 to M7 and the vias V1
to V6. Every base layer, V0, V7, M8, V8, M9 and V9 must stay, so the power mesh and its
feed are never remade. The release bits' nets of release 1.1 run on M2 to M6 (bit 0's
wire reaches M6), so taking them off changes those layers, and the tie cells' pins on M1
are reached through V1. The router's repair around the new wires moves neighbours whose
wires reach M7, such as the tap nets of release 1.1's patch. The router cannot be held
below M7 for a few nets alone: with M6 as its top layer it routes again every net that
has wire above it (over 1,200 nets at the top), so M7 and V6 are among the masks that a
change of this top's signals needs. Each top's 1.2 sign-off configuration holds this as
``[frozen]`` against release 1.1's database of the same revision, keeping
``base_layers``, ports, pins, pin order, outline and clock tree, with ``layers`` naming
every layer that must stay. The partitions' 1.2 configurations keep every layer and the
netlist against release 1.1.

Revision C
----------

Revision C is an 870 MHz speed bin: ``core_clk`` at 1.15 ns (869.6 MHz) at SS, 0.63 V,
100 C, and ``axi_clk`` at 2.30 ns, synchronous and at half rate. It is made by timing ECO
rounds on revision B's release 1.2 routed databases, and revisions A and B stay as they
are. Its layout reads ``BLOCK_ID`` 0x5351_C103 (``doc/interface.rst``).

Targets and rules
~~~~~~~~~~~~~~~~~

Revision C keeps revision B's rules, one bin faster:

- uncertainty of 35 ps for setup and 10 ps for hold, with hold checked at SS and FF;
- the specification's I/O delays in percent of the period: dispatch in and credits out
  45%, result bus out 50%, load return in 55%, AXI4-Lite 40% of ``axi_clk``;
- frozen against revision B's release 1.2 layout of the same level: the RTL (the
  ``REVISION`` and ``MINOR`` ties aside), outlines, pins, macros, power grid, clock-tree
  topology and scan chains;
- allowed: sizing, threshold swaps, buffering, cell moves and sizing of leaf clock
  buffers;
- at most 5% of a level's standard cells touched against revision B's release 1.2
  database, with the share against revision A's release 1.0 database stated as well;
- SLVT at most 35% of the cells of each level, and the static drop within each level's
  share of 3% (1% in each partition, 2% at the top);
- flat timing across the hierarchy at 1.15 ns, setup and hold;
- each round a script on the previous routed database, with WNS, TNS and the cells
  touched recorded per level and round.

The identification changes bits 0, 12, 13 and 14 of ``BLOCK_ID`` against revision B's
0x5351_B102. It is a metal-only change of the top as in release 1.2, on the top's last
timing round. Revision B's change left the bits' own tie cells of bits 0, 1, 12, 13 and
15 with no load, next to the read mux, and the change takes those as spare tie cells:
bits 0 and 14 move to ``u_minor_0`` (tie-high) and bits 12 and 13 to ``u_major_4``
(tie-low). The nearest free cells of the spare clusters lie about 40 um away across
crowded rows, where the router moved 266 to 342 neighbouring nets to reach them. The
change routes without timing, which keeps the router from rerouting neighbours for their
slack, and ``spare_8_tielo_0``, whose only load (bit 0) moves away, returns to the free
spares. ``make mask-diff`` holds the top to the masks of a metal-only change.

Constraints
~~~~~~~~~~~

The constraints for 1.15 ns stand in ``eco/constraints_870``, beside revision B's in
``eco/constraints``. Each level's functional mode sets the period and sources the same
shared constraints, port budgets and exceptions as revisions A and B, each with its
reason. The scan shift mode stays at 10 ns in ``constraints``. The design descriptions
are ``designs/LEVEL_870.json``.

Port budgets at 1.15 ns
~~~~~~~~~~~~~~~~~~~~~~~

The budgets of the partitions are derived from where revision B's release 1.2 boundary
paths arrive at 1.15 ns (``runs/revision-c-gap.rst``). The worst wakeup loop runs from
lane 1 to lane 2 (lane 0 to lane 3 is next), and flat timing on sign-off's extraction
splits it as below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part of the loop
     - measured
     - share of 1.15 ns
   * - lane 1: clock to ``wake_tag`` pin, from its request flop
     - 522 ps
     - 45.4%
   * - top: ``wake_tag`` to lane 2's ``wake_in_tag`` (six repeaters)
     - 161 ps
     - 14.0%
   * - lane 2: ``wake_in_tag`` pin to its request flop
     - 368 ps
     - 32.0%
   * - setup and uncertainty
     - 58 ps
     - 5.0%
   * - capture clock before launch clock, less common path
     - 40 ps
     - 3.5%

The top's share is 14%, not the 10% of the budget table above, because the wakeup pins
of lanes 1 and 2 (and 0 and 3) face each other across the execution partition and their
wires run round it (DR-20). Each lane alone is timed from its mean clock arrival with
35 ps of uncertainty on each side of the loop, and its request flops are clocked 27 ps
before that mean at capture and 4 ps after it at launch. If the lane meets an input
budget of *in* and an output budget of *out*, the loop therefore holds in flat timing
when

  *in* + *out* >= 100% + (161 + 40 - 35 - 31) ps / 1,150 ps = 111.7%.

Revision B's 60% and 50% add up to 110% and no longer hold the loop, so revision C gives
the lane's ``wake_valid`` and ``wake_tag`` outputs 52% and keeps its wakeup inputs at 60%,
112% in all. The two points go to the outputs because a faster lane output also shortens
the top's part of the loop, which the top's own repeaters cannot. On revision B's layout
the lane then misses its outputs by 12.3 ps and its inputs by 6.6 ps. The other
boundaries keep revision B's shares: every other boundary path keeps more than 50 ps in
flat timing at 1.15 ns, and each partition meets those budgets with at least 8 ps to
spare.

ALU plus bypass runs from R0 through the ALU and the operand muxes back to R0, inside the
execution partition, so its budget is the whole period there and the top takes no share
of it. The load return keeps 55% outside, 15% to the exec's edge and 30% inside the exec
(DR-7), with 99 ps of slack in flat timing at 1.15 ns.

Rounds
~~~~~~

``runs/revision-c-gap.rst`` records revision B's layouts at 1.15 ns and the order of the
rounds that follows: the execution partition first (ALU plus bypass, -25.9 ps by
sign-off), then the lane (its wakeup ports at the new budgets, -12.3 ps), then the top
with the partitions' new views, then flat timing and hold.

Each level's rounds stand in ``build/LEVEL_870_N``. Round 0 is revision B's release 1.2
database of the level, and round N is ``flow/eco_round.tcl`` on round N-1 with the
settings of ``eco/rounds_870/LEVEL.N.tcl``: setup repair by sizing, threshold swaps,
buffers and cell moves with a margin of 10 ps, no logic rebuilt and no clock-tree
buffer added, hold repair, and the touched nets routed again. ``runs/revision-c-rounds.rst``
records each round. A partition's last round is copied to ``build/LEVEL_870``, and the
top's last round takes the identification change there.

Extraction
~~~~~~~~~~

Revision C is timed on sign-off's own extraction everywhere: in the rounds, in the
partitions' timing views that the top and the hand-off read, in flat timing and in the
hand-off SPEF. ``flow/extract.tcl`` runs it in openroad on each round's DEF, with the
kit's rules and the kit's cut resistance, and gives sign-off's SPEF of a layout, identical
but for its header. The router's own extraction, which revisions A and B keep, reads about 7% more
capacitance from the same rules, most of it on short nets, and its views made the
execution partition look 18 ps slower at the top than in its own sign-off
(``runs/revision-c-extraction.rst``).
