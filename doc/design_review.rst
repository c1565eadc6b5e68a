Design review
=============

The plan was reviewed against the requirements before design work started. The reviewers
had no part in the plan and worked concrete cases through it: areas and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each fault below was shown with a failing case, and the plan was
fixed. The last column names the test or run that covers the fix. DR-10 to DR-12 came from a
second reading of the plan against the requirements, after the first layouts, DR-13 from
the gate-level runs of the test that covers DR-11, and DR-14 to DR-18 from a reading of
release 1.1 (release commit ``e6c2987``), its layout pictures and one run of ``make
signoff`` on it. DR-19 to DR-24 came from preparing revision C: making the bench and the
identification ready for a third layout, and timing revision B's release 1.2 layouts at
1.15 ns (``runs/revision-c-gap.rst``). DR-25 to DR-31 came from making revision C's layouts
(``runs/revision-c-rounds.rst``, ``runs/revision-c-extraction.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A tag last written by an ALU micro-op keeps its ready bit when it is renamed to a
       load, because loads do not pass through ``disp_uop``. A consumer dispatched before
       the announcement issues at once and reads the old value.
     - high
     - A destination-only slot (valid 0, dest valid 1) clears the tag's ready bit, and the
       clear also applies to younger slots of the same bundle.
     - Testbench run ``test=loads`` (tag reused from an ALU producer for a load, consumer
       dispatched before the announcement; the result must carry the load's data and no
       result may come earlier than a grant at A+3 allows).
   * - DR-2
     - An entry granted at t is freed at once, and an allocation at t+1 reuses it, writing
       its payload row in the edge at which the row is read.
     - medium
     - A granted entry rejoins the free list only at the end of t+1.
     - Lane assertion that the payload write and read rows differ whenever both are
       enabled; testbench run ``test=queue`` (lane 0 filled, each freed entry reused at
       once); the payload SRAM model returns X on a same-row collision.
   * - DR-3
     - The slice returns its first credits before the dispatcher leaves reset, and an
       ``ld_wake`` in the first cycle after reset is lost.
     - medium
     - The specification fixes C4 as the first cycle with credits and with ``disp_uop`` and
       ``ld_wake`` accepted, two cycles after the logic leaves reset; the integration notes
       bind the neighbours to it.
     - Testbench run ``test=core_reset`` (dispatcher leaving reset 0, 1 and 2 cycles late
       with the rate measured after, ``ld_wake`` and ``disp_uop`` in C3 and in C4).
   * - DR-4
     - The select policy register in ``axi_clk`` drove the lanes, which have only
       ``core_clk``.
     - medium
     - Every AXI-domain bit is registered again in ``core_clk`` inside the top.
     - Flat timing script (``make flat-timing``: no path from ``axi_clk`` to a pin under
       ``u_lane*`` or ``u_exec``), and the floorplan check on the placed top
       (``axi_paths``).
   * - DR-5
     - The scan flops of the library have no asynchronous clear, so a short reset pulse is
       never seen.
     - low
     - Both resets are sampled by two-flop synchronizers for assertion and release, and an
       assertion must last 4 cycles of its own clock.
     - CI floorplan check (no flop without scan); four-state reset simulation
       (``make xprop``) and testbench runs ``test=core_reset`` and ``test=axi_reset``, each
       reset held for exactly the minimum width.
   * - DR-6
     - A branch with dest valid 0 and a stale dest tag reached the execution partition,
       which had no dest-valid bit, and overwrote a live register.
     - low
     - ``rd_`` carries dest valid, and the execution partition pipes it with the tag.
     - Testbench run ``test=queue`` (a branch with dest valid 0 naming a register whose
       producer is in flight; result word with dest valid 0, the live value unchanged when
       read later).
   * - DR-7
     - The load-return path was budgeted at exactly one period.
     - medium
     - Pin to execution-partition edge 15%, edge to R0 15%, remainder 15%.
     - Flat timing script (``make flat-timing``) at SS, 1.25 and 1.20 ns, from ``ld_data``
       to R0 slots 2 and 3, and the loop report of the placed top.
   * - DR-8
     - The wakeup loop's remainder could not hold uncertainty, derate, clock OCV and setup.
     - medium
     - Shares of 50%, 10%, 25% and a remainder of 15%.
     - Flat timing script (``make flat-timing``) at SS, 1.25 and 1.20 ns, from a ready flop
       of ``u_lane1`` through ``wake_tag`` to one of ``u_lane2``, and lane 0 to lane 3, and
       the loop report of the placed top.
   * - DR-9
     - The regions north and south of the execution partition read as 75 um channels
       against the 10 um limit.
     - low
     - Those regions are the top's logic regions; the limit applies where partitions face
       each other.
     - Floorplan check: in CI on the flow's settings (channel widths), and on the placed
       top (gap between every pair of facing partition edges, area and cell area of each
       top region).
   * - DR-10
     - The slice has no flush. A squashed micro-op waiting for a load still issues later
       and broadcasts its tag, which the dispatcher may already have given to a new
       producer, so the new producer's consumers wake early. A squashed load that is never
       announced leaves its consumers in the queues for good, and repeated mispredictions
       fill them.
     - high
     - The specification states that every accepted micro-op gives one result word, that a
       tag or reorder-buffer index is sent again only after its previous producer is done,
       and that every destination-only slot is followed by an announcement and return, a
       squashed or faulting load included.
     - Testbench run ``test=reuse`` (a few hundred mispredictions with squashed micro-ops
       and cancelled loads, tags and indices reused as soon as the rule allows, then more
       micro-ops than all queues hold); the testbench's port monitor on every run; a
       ready-table assertion that fails when a tag is cleared while its bit is already 0.
   * - DR-11
     - With the ready bits reset to 0, a micro-op reading a never-written register waits
       forever. With them at 1, a dispatcher that leaves reset early sends a load's
       destination-only slot while the slice still ignores its port, so the tag stays
       ready and a later consumer reads a stale register.
     - medium
     - Every ready bit resets to 1, and the dispatcher sends no slot, a destination-only
       slot included, before the cycle after its first credit.
     - Testbench run ``test=boot`` (micro-ops reading never-written registers after the
       power-on reset and after a core reset in mid-traffic, a destination-only slot as the
       first slot after reset with its consumer sent before the announcement); the port
       monitor fails any slot sent before the first credit.
   * - DR-12
     - The top's drop analysis had no power for the partitions, whose SRAMs and cells draw
       most of the current, so a grid far too weak could pass the 2% share.
     - high
     - The top's analysis takes each partition instance at the power of that partition's
       own sign-off run, drawn at its M6 pins, and the top cannot pass while a partition's
       run is missing or open.
     - Sign-off checks ``power`` and ``ir`` of the top (run S2: each lane at 55.1 mW and the
       exec at 9.83 mW, 237.7 mW in all) and ``levels``. The partitions' power includes the
       SRAM views' clock energy on top of the assumed 1.2 mW and 0.5 mW per macro, so the
       top's analysis draws more current than the requirement assumes.
   * - DR-13
     - Each read port has register-file copies of its own, so the two sources of
       ``xor r5, r5, r5`` read two copies, which hold different values until r5 is written.
       Boot code that zeroes a register this way gets a value that is not 0.
     - medium
     - The specification states that the sources of a never-written register may differ,
       and that the renamer resolves zero idioms. The slice clears no register at reset.
     - Gate-level runs of ``test=boot`` from random start states (sign-off gatesim), which
       failed while the testbench expected 0; the reference model now gives the two
       sources different unknown values.
   * - DR-14
     - ``BLOCK_ID`` reads 0x5351_0101 in both revisions of release 1.1, yet revision B's
       timing ECO resized and added cells, so the two layouts differ in their base layers.
       Software and production test cannot tell which layout a part carries.
     - medium
     - Release 1.2 adds ``REVISION`` (bits 15:12), 0xA in revision A's layout and 0xB in
       revision B's, by a metal-only change that moves the release bits' loads to spare tie
       cells.
     - Testbench run ``test=block_id`` on each revision's RTL and sign-off ``equiv`` and
       ``rtl`` of each revision's 1.2 layout against its own RTL (``runs/release-1.2.rst``);
       fault cases ``block_id_revision_a`` (revision B's RTL giving revision A's value),
       ``block_id_major_minor_swap`` and ``block_id_minor_left_at_1``.
   * - DR-15
     - ``rtl/`` and ``tb/`` held release 1.0, and release 1.1's RTL and bench stood only as
       patches applied to a copy in ``build/``. A reader taking ``rtl/`` got a design
       without ``BLOCK_ID``, which is not the layout handed off, and every later release
       would stack one more patch.
     - medium
     - ``rtl/`` and ``tb/`` hold the latest release. Earlier releases' sources are made by
       taking the later patches in ``eco/`` off a copy, in reverse order.
     - ``make release-source`` and release run 1.2 from a fresh clone, whose release 1.0
       and 1.1 DEFs keep the digests of their own release runs (``runs/release-1.2.rst``).
   * - DR-16
     - ``flow/spares.tcl`` said that a metal-only change cannot add a spare flip-flop to a
       scan chain. It can stitch a spare scan flop (SI, SE and the next cell's SI are
       metal), but the spare ``DFFHQNx1`` has no scan pins, so a change that uses one
       leaves a flop outside every chain of a full-scan design.
     - low
     - The statement is corrected in ``flow/spares.tcl``, ``doc/plan.rst`` and
       ``doc/integration.rst``: such a change must list the flop as a full-scan exception,
       and a later base-layer release would use ``SDFHx1`` spares with SE and SI tied. No
       base-layer change in release 1.2.
     - Listed as a weakness of release 1.1's spare mix (``doc/plan.rst``, Spare cells).
   * - DR-17
     - The spares had never been used. ``make spare-check`` failed on any layout in which a
       spare is used, and no metal-only change had been scripted, laid out or judged with
       ``base_layers`` frozen.
     - medium
     - ``flow/metal_eco.tcl`` makes release 1.2 of each revision's top from release 1.1's
       routed database, and ``make spare-check`` lists used and free spares and checks a
       used spare's connections against the change's list.
     - Sign-off ``frozen`` of each top's 1.2 configuration (``base_layers`` and every mesh
       layer kept); ``make spare-check REVISION=_r12``; fault cases
       ``spare_used_output_open``, ``spare_used_unlisted``, ``spare_used_wrong_net`` and
       ``spare_used_no_list``.
   * - DR-18
     - Stock DRC rule V1.S.4 appeared in release 1.1's lane draws near spare flip-flops and
       tie cells and was not traced at the other levels.
     - low
     - Every V1.S.4 marker of the draws lies on a spare ``DFFHQNx1``, whose own layout holds
       a V1 pair 26.9 nm apart, corner to corner, where the rule wants 27 nm. A later
       base-layer release would use a spare flop without that pair (``SDFHx1``, as for
       DR-16).
     - ``make marker-cells`` on every level's sign-off DRC draws of release 1.2
       (``runs/release-1.2.rst``).
   * - DR-19
     - The model fixed ``MINOR`` at 2 and the bench accepted only revisions 0xA and 0xB, so
       no later layout could be identified without a bench change.
     - medium
     - ``release_id`` takes ``MINOR`` from the design description as it takes
       ``REVISION``. The model takes both from the bench's own defines, and the bench stops
       any run whose pair is not a row of the specification's table (A 0xA and 2, B 0xB and
       2, C 0xC and 3).
     - ``+test=block_id`` on revisions A, B and C (CI runs each revision's bench); fault
       cases ``block_id_revision_b``, ``block_id_minor_left_at_2`` and the define cases
       0xD with 3, 0xC with 2 and no ``MINOR``.
   * - DR-20
     - The wakeup loop's split gave the top's wire 10% of the period. The wires from lane 1
       to lane 2 and from lane 0 to lane 3 run round the execution partition and take
       161 ps, 14% of 1.15 ns. With the lane's 60% in and 50% out, each lane could meet its
       budgets while the loop missed, since the loop needs about 111.7% in all at 1.15 ns
       (111.3% at 1.20 ns). Revision B's loop passed on the lanes' own margins.
     - medium
     - Revision C gives the lane's wakeup outputs 52%, 112% in all (``doc/plan.rst``,
       Revision C). Revisions A and B keep their budgets, and their flat timing holds.
     - ``make gap`` and flat timing at 1.15 ns (``runs/revision-c-gap.rst``); the rounds of
       revision C must pass flat timing.
   * - DR-21
     - ``make release-digests`` left release 1.0's revision A DEFs out of its list (the
       suffix list began with an empty word, which make drops) and only printed the digests,
       which were compared with the records by hand.
     - low
     - The list names each level's revision A build, and the target compares all 18 DEFs
       with ``runs/release-1.2.digests`` and fails on any that differs or is missing.
     - Fault case ``release_digests_bad/lane_digit``; ``make release-digests`` after the
       ``MINOR`` change, 18 of 18 equal.
   * - DR-22
     - Release 1.2's partition files are copies of release 1.1's by a pattern rule, which
       lost to the final stage's rule for the DEF. A parallel ``make latest`` from an empty
       folder then stopped, since no stage writes release 1.2's DEF.
     - low
     - The copy rule names its files.
     - ``make -j2 latest`` from an empty build folder at commit ``cefa9c3``.
   * - DR-23
     - The RTL's and the bench's pairs come from the same design description, so a
       description wrong in both (revision C's file giving 0xB and 2 twice) passes the bench.
     - low
     - ``make revision-table`` holds each description's pairs to its core clock period.
     - CI; fault case ``revision_table_bad/c_as_b``.
   * - DR-24
     - Three weaknesses of the bench remain. It runs at 1.25 ns unless ``+period_ns`` is
       given, so the logs of revisions B and C print 1.25 ns. The fault case
       ``block_id_minor_bit0`` (bit 0 left on a tie-high cell) means nothing on revision C,
       whose ``MINOR`` of 3 has bit 0 set. Two ``make bench-run`` calls at once share
       ``build/checks/bench``.
     - low
     - None in this release. The RTL runs without delays, so the period does not change the
       function; ``block_id_revision_b`` and ``block_id_minor_left_at_2`` cover revision
       C's own bits.
     - None; listed here.
   * - DR-25
     - The partitions' timing views were written from the router's extraction, which reads
       7.4% more capacitance than sign-off's from the same rules (the cells' own metal and
       crossing wires), so the exec's view failed the top's minimum-period item by 43.8 ps
       at 1.15 ns where the exec's own sign-off read -25.9 ps.
     - high
     - Revision C's rounds, views, flat timing and hand-off SPEF take sign-off's extraction,
       which ``flow/extract.tcl`` runs in openroad. Revisions A and B keep theirs as
       released.
     - ``runs/revision-c-extraction.rst``; the top's sign-off ``min_period`` item on the
       exec's revision C view against the exec's own sign-off (``runs/revision-c-rounds.rst``).
   * - DR-26
     - The metal-only change took a bit's value from the bit's own tie cell, which is wrong
       once an earlier change has moved the bit's loads to a spare: on revision B's release
       1.2 top it read bits 0, 1, 12, 13 and 15 as release 1.1's values.
     - high
     - The change reads the earlier change's moves and takes the value from the cell that
       drives the loads now.
     - Sign-off ``equiv`` of revision C's top against revision C's RTL; bench
       ``test=block_id`` on revision C reading 5351c103.
   * - DR-27
     - The identification change's router moved the wires of 80 to 111 neighbouring nets in
       release 1.2 and 266 to 342 on revision C's top, where the nearest free spare tie
       cells stand 40 um away, since it routes for timing and moves neighbours for their
       slack. Nets under ``dont_touch`` were moved too.
     - medium
     - The change routes without timing and may take the release bits' own tie cells that an
       earlier change left with no load. 45 neighbours moved on revision C's top.
     - ``make mask-diff`` (M1 to M7 and V1 to V6 only, 50 nets in all).
   * - DR-28
     - The change's own list of rerouted nets left out 9 of the 50 nets whose wires changed
       on revision C's top.
     - low
     - The release record takes the nets and layers from ``make mask-diff``, which compares
       the DEFs shape by shape.
     - ``make mask-diff`` and its fault cases ``mask_diff_bad``.
   * - DR-29
     - The router's hold repair pads endpoints that meet hold narrowly. On revision C's top,
       where every endpoint met hold, it added 33 buffers for 84 endpoints.
     - low
     - The top's round takes a hold margin just under 0. The partitions' rounds keep the
       margin of 2 ps and added 1 and 4 such buffers.
     - ``eco/rounds_870/issue_slice.1.tcl``; hold at SS and FF in every round's report and in
       sign-off.
   * - DR-30
     - Each layout stage's stamp holds the thread count, so a make call with another
       ``THREADS`` than the build's builds the layouts again, with other results: a check run
       with ``THREADS=4`` started to rebuild revision A's lane from its floorplan.
     - medium
     - None in the flow. ``THREADS`` stays at its default of 8 for every build and check,
       which the README says. Built again at 8 threads, the lane's stages gave the same
       database and no DEF changed (``make release-digests``).
     - ``make release-digests``.
   * - DR-31
     - CI cannot end within 20 minutes: each sign-off build of the bench compiles one C++
       function of about 200,000 lines on one core for 31 to 38 minutes, and CI builds it
       five times (revision A's bench, coverage and mutants, and the benches of B and C),
       all side by side.
     - low
     - None while the bench is locked. CI starts the five builds first and runs the flow
       steps beside them.
     - CI's duration in the README.
   * - DR-32
     - Flat timing constrained the hierarchy with the top's constraints alone, which carry the
       5% cell derate but not the lanes' 10% on the macros' typical-only views, so each of the
       36 macro read arcs was timed 10.9 ps fast at SS and slow at FF in every revision.
     - medium
     - The flat run sources the lanes' own macro derate file and checks, on every macro, that
       its read stage is its arc times 1.10 at SS and 0.90 at FF. No flat figure moved, since
       the worst paths pass no macro. The hand-off notes tell a flat timing from the hand-off
       files to add the derate.
     - ``make flat-timing`` and fault case ``flat_timing_macro_derate``
       (``runs/flat-timing-macro-derate.rst``).
   * - DR-33
     - The paths between ``core_clk`` and ``axi_clk`` lie inside the top, so a skew between the
       two pins that breaks them cannot be seen in the chip's timing of the slice's views.
     - medium
     - The integration notes give the skew allowed at the pins for each revision, from the
       worst slack of those paths at SS and FF: ``axi_clk`` at most 18 ps later (31 ps in
       revisions B and C) and 58 ps earlier than ``core_clk``.
     - ``make clock-report`` on the top with sign-off's extraction, fault case
       ``clock_report_crossing`` (``runs/clock-crossing.rst``).
   * - DR-34
     - The partitions' timing models are written without derates: the lane's models came out
       the same with the 5% and 10% derates as with none. A top that derates the lane by 5%
       therefore times the macros' share of ``rd_payload``, ``rd_src1_data`` and
       ``rd_src2_data`` at 5%, 10.9 ps short of the macros' 10% at SS late and FF early.
     - low
     - None in the models, since the flow and every released top read them. The paths from
       the macros keep more than 380 ps of setup and 190 ps of hold in flat timing with the
       derate, and the integration notes state the shortfall.
     - ``make flat-timing`` (``runs/flat-timing-macro-derate.rst``).
