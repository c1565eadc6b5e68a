Staysail-IQ interface
=====================

The slice ``issue_slice`` takes up to four renamed integer micro-ops a cycle from the
dispatcher, issues them from four lanes, reads their operands, executes them and returns
their results on the result bus. Every port below is synchronous to ``core_clk`` unless its
table says otherwise. Bit 0 is the least significant bit of every field, and a field list
is given from the most significant bit down.

Clocks and cycles
-----------------

``core_clk`` runs at 1.25 ns (revision B: 1.20 ns, revision C: 1.15 ns). ``axi_clk`` runs
at half that rate and is synchronous: each rising edge of ``axi_clk`` coincides with every
second rising edge of ``core_clk``. In this document a *cycle* is a ``core_clk`` cycle, and
a signal is *sampled* at the rising edge that ends the cycle in which it is driven.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous to the pins (see Reset)
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, half of ``core_clk``, rising with it
   * - ``axi_rst_n``
     - in
     - 1
     - AXI-domain reset, active low, asynchronous to the pins
   * - ``disp_uop``
     - in
     - 288
     - four dispatch slots, slot k in ``[72k+71:72k]``, slot 0 oldest
   * - ``disp_credit``
     - out
     - 3
     - number of dispatch-buffer entries returned this cycle, 0 to 4
   * - ``res_bus``
     - out
     - 328
     - four result words, word k in ``[82k+81:82k]``, from ALU k
   * - ``ld_wake``
     - in
     - 16
     - two load announcements, channel c in ``[8c+7:8c]``
   * - ``ld_data``
     - in
     - 142
     - two load returns, channel c in ``[71c+70:71c]``
   * - ``s_axi_*``
     - both
     -
     - AXI4-Lite slave on ``axi_clk`` (see Registers)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 7
     - scan chain inputs (see Scan)
   * - ``scan_out``
     - out
     - 7
     - scan chain outputs

Dispatch slot
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - bits
     - field
     - meaning
   * - 71
     - valid
     - the slot holds a micro-op
   * - 70
     - prio
     - the micro-op is preferred by the priority select policy
   * - 69
     - dest valid
     - the micro-op writes ``dest tag``
   * - 68:62
     - dest tag
     - destination physical register, 0 to 127
   * - 61
     - src1 ready
     - source 1 is unused or known to be in the register file
   * - 60:54
     - src1 tag
     - source 1 physical register
   * - 53
     - src2 ready
     - as src1 ready, for source 2
   * - 52:46
     - src2 tag
     - source 2 physical register
   * - 45:28
     - op
     - ALU operation (see ALU operations)
   * - 27:8
     - imm
     - immediate, sign-extended to 64 bits where it is used
   * - 7:0
     - rob
     - reorder-buffer index, returned on the result bus

Bits 45:0 form the payload that a lane keeps in its payload SRAM. A source that the
operation ignores is sent ready: source 1 with zero a, source 2 with imm, source 1 of the
logic unit's function 3, and both sources of the compare unit's conditions 6 and 7. A slot
with valid 0 and dest valid 1 is a destination-only slot: it carries the destination tag of
a load renamed in the same bundle, clears that tag's ready bit (see Ready table) and takes
no credit and no buffer entry. A slot with valid 0 and dest valid 0 is empty, and the rest
of its bits are ignored.

A bundle may hold valid slots in any positions. Slot order is age order, slot 0 oldest, and
a bundle is younger than every bundle sent before it.

Credits
~~~~~~~

The dispatch buffer holds 16 micro-ops. The dispatcher starts with no credits, sends at
most as many valid slots as it holds credits, and gains ``disp_credit`` credits in every
cycle. Credits seen in cycle c may be spent from cycle c+1. After reset the slice returns
the 16 initial credits, four a cycle, in cycles C4 to C7 (see Reset). From then on it
returns one credit in the cycle after each micro-op leaves the buffer for a lane.
Destination-only slots need no credit.

After a core reset the dispatcher must send no slot, a destination-only slot included,
before the cycle after it first sees a credit. The first credit is the only sign that the
slice has left reset. A destination-only slot sent earlier can be ignored, which leaves its
tag ready, so that a consumer sent after it would be granted before the load returns and
read a stale register.

The buffer depth follows from the credit round trip. A micro-op steered out of the buffer
in cycle s returns its credit in s+1, the dispatcher sends a new micro-op in s+2, which is
sampled at the end of s+2, written into the buffer at the end of s+3 and can be steered in
s+4. An entry is therefore reused every four cycles, and four micro-ops a cycle need
4 x 4 = 16 entries. The figure assumes that the dispatcher sends in the cycle after the
one in which it sees a credit. A dispatcher that needs one more cycle sustains 16/5 = 3.2
micro-ops a cycle.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - bits
     - field
     - meaning
   * - 81
     - valid
     - ALU k completed a micro-op
   * - 80:73
     - rob
     - the micro-op's reorder-buffer index
   * - 72
     - dest valid
     - the micro-op's dest valid
   * - 71:65
     - dest tag
     - the micro-op's dest tag
   * - 64:1
     - data
     - the result
   * - 0
     - taken
     - a branch micro-op found its condition true

A word with valid 0 is all zeros. Load returns are written into the register file but give
no valid word, since the load-store unit reports loads itself.

Load announcement and return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ld_wake`` channel c is ``{valid, tag[6:0]}``. ``ld_data`` channel c is ``{tag[6:0],
data[63:0]}`` and has no valid bit: a return is present on channel c exactly five cycles
after a valid announcement on channel c (announcement sampled at the end of cycle A, data
sampled at the end of cycle A+5), with the same tag. In every other cycle ``ld_data`` is
ignored. Channel 0 writes through write port 2 (lane 2's slot) and channel 1 through write
port 3 (lane 3's slot).

A load's destination tag reaches the slice only through a destination-only slot, which the
dispatcher must send on ``disp_uop`` before the load's announcement. No valid micro-op
carries a load's destination tag. The two channels never announce the same tag in one
cycle.

Every destination-only slot must be followed by its load's announcement and return, also
for a load that is squashed or faults; the data of such a return may be any value. A tag
that is cleared and never announced stays not ready, so its consumers hold their queue
entries and lane credits until a core reset.

Squashed micro-ops and tag reuse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice has no flush. Every valid micro-op that it accepts is granted once and gives one
result word, and every announced load writes the register file once. Micro-ops on a
mispredicted path therefore execute like any other, and the reorder buffer drops their
words.

A destination tag must not be sent again, in a valid slot or a destination-only slot,
before its previous producer is done. A micro-op is done in the cycle in which its result
word is on ``res_bus`` (a word with dest valid 1 and that tag). A load is done in the cycle
after its return is sampled. A reorder-buffer index must likewise not be sent again before
the result word that carries it. The rule holds for squashed micro-ops too, since a
squashed producer still broadcasts its tag and would wake the consumers of a new producer
that had been given the same tag. A micro-op that reads a tag after it has been given to a
new producer may read the value of any producer of that tag granted before it.

Pipeline and timing at the ports
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - work
   * - d
     - DI
     - ``disp_uop`` driven and sampled at the end of d
   * - d+1
     - DB
     - written into the dispatch buffer; ready bits merged from the ready table
   * - d+2
     - ST
     - up to four oldest buffered micro-ops steered, one to each chosen lane
   * - d+3
     - AL
     - queue entry and payload row written in the lane
   * - t >= d+4
     - IS
     - the entry requests, the select grants it, its dest tag is broadcast
   * - t+1
     - RA
     - register file, live value table and payload SRAM addressed
   * - t+2
     - RD
     - operands read and passed to the execution partition
   * - t+3
     - EX
     - bypass and ALU; result register R0 written at the end of t+3
   * - t+4
     - WB1
     - R0 sent to every lane and to the result-bus register
   * - t+5
     - WB2
     - register file written at the end of t+5; ``res_bus`` carries the word

A micro-op with no wait is on ``res_bus`` in cycle d+9, its grant at t puts its word on
``res_bus`` in t+5, and a micro-op whose sources are all ready is granted no earlier than
d+4.

Steering
~~~~~~~~

In every cycle the steering takes the oldest buffered micro-ops in order and gives the n-th
of them to the n-th eligible lane in ascending lane number, until either runs out. A lane
is eligible when it is enabled and holds at least one lane credit. A lane's credit count
starts at 0 after reset, grows as the lane returns credits (initially one for each of its
queue entries, then one for each granted entry) and falls by one for each micro-op steered
to it. Steering can use a lane credit from the cycle after the lane returns it, so a grant
in cycle t makes its lane eligible again from t+1. Each lane's queue holds 28 entries
(``QUEUE_ENTRIES``). With all four lanes eligible, the four oldest micro-ops go to lanes 0,
1, 2 and 3 in age order.

Issue
~~~~~

A micro-op requests issue in every cycle from the one after its allocation in which both of
its sources are ready. Each lane grants at most one request a cycle. Under the oldest-first
policy the oldest requesting micro-op of the lane is granted. Under the priority policy the
oldest requesting micro-op with prio 1 is granted, or the oldest requesting micro-op when
none with prio 1 requests. Age within a lane is the order of allocation.

A granted micro-op's dest tag (when dest valid is 1) is broadcast at once. Its consumers in
any lane, in the dispatch buffer or in flight to a lane see the source ready by the end of
that cycle and may be granted in the next. A dependent single-cycle micro-op therefore
issues in the cycle after its producer, in any lane.

Load slot reservation
~~~~~~~~~~~~~~~~~~~~~

An announcement on channel 0 sampled at the end of cycle A reserves lane 2's issue slot in
cycle A+2 (channel 1: lane 3). That lane grants nothing in A+2 and broadcasts the load's
tag instead. The load's data, sampled at the end of A+5, take ALU 2's (or 3's) result
register in place of a micro-op, so the load behaves like a micro-op granted in A+2: its
consumers may be granted from A+3, and the register file copies are written at the end of
A+7. The reservation applies whether the lane is enabled or not.

Ready table
~~~~~~~~~~~

The slice keeps a ready bit for each of the 128 tags. All bits are 1 after reset, because a
tag with no producer in flight is ready. A broadcast sets the bit at the end of its cycle.
A sampled slot with dest valid 1 (a micro-op or a destination-only slot) clears its tag's
bit at the end of DB. In DB each valid slot's source is ready when its ready bit from the
dispatcher is 1, or a broadcast of its tag happens in DB, or the table bit is 1 and no older
slot of the same bundle has that tag as its destination. When a broadcast and a clear of
one tag meet in one cycle, the bit ends set.

A source whose tag has never had a producer since reset is therefore ready, even when the
dispatcher sends it not ready. A micro-op that reads a register never written since boot
(``xor r5, r5, r5``, or a save of such a register) is granted without waiting and reads an
undefined value. Each source reads a register-file copy of its own, so the two sources of
one micro-op may read different values of one never-written register, and
``xor r5, r5, r5`` gives 0 only once r5 has been written. The renamer must resolve such zero
idioms itself, for example by giving the destination a register that holds 0.

Register file and bypass
~~~~~~~~~~~~~~~~~~~~~~~~

The register file holds 128 x 64 bits. Its contents are undefined after reset until a
micro-op or load writes them; the live value table points every tag at write port 0. A
result written at the end of t+5 is read from the register file by a consumer granted at
t+5 or later. A consumer granted from t+1 to t+4 takes the value from the execution
partition's result and history registers. The effect seen at the ports is that every
consumer gets its producer's result, whichever lanes the two use and however close they
are; a consumer that reads a never-written tag gets an undefined value.

ALU operations
~~~~~~~~~~~~~~

Operand a is source 1. Operand b is source 2, or the immediate when op bit 13 is set.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - op bits
     - field
     - meaning
   * - 17:16
     - unit
     - 0 adder, 1 logic, 2 shifter, 3 compare
   * - 15
     - sub
     - adder: a - b in place of a + b
   * - 14
     - word
     - operate on the low 32 bits and sign-extend the 32-bit result (shifts: sra takes
       bit 31 as sign, rotate is 32-bit, shift amount is b[4:0]; compare: the low 32 bits
       are compared, with bit 31 as sign for the signed conditions)
   * - 13
     - imm
     - b is the immediate, sign-extended from 20 bits
   * - 12
     - upper
     - the immediate is shifted left by 12 before use
   * - 11
     - zero a
     - a is 0 (adder with imm gives a constant)
   * - 10:9
     - logic
     - 0 a and b, 1 a or b, 2 a xor b, 3 b
   * - 8
     - invert b
     - logic unit: b is inverted before the logic function
   * - 7:6
     - shift
     - 0 shift left, 1 shift right logical, 2 shift right arithmetic, 3 rotate right;
       the amount is b[5:0] (b[4:0] with word)
   * - 5:3
     - condition
     - 0 a == b, 1 a != b, 2 a < b signed, 3 a >= b signed, 4 a < b unsigned,
       5 a >= b unsigned, 6 true, 7 false
   * - 2
     - branch
     - compare unit: the condition also sets the taken bit
   * - 1:0
     - extend
     - applied last: 0 none, 1 zero-extend bits 7:0, 2 zero-extend bits 15:0,
       3 zero-extend bits 31:0

The compare unit's result is 1 when the condition holds and 0 otherwise. The taken bit is 1
only for the compare unit with branch set and the condition true. Zero a applies to every
unit. The result of a micro-op is: unit result, then word sign-extension, then extend.

Reset
-----

Each reset pin is sampled by a two-flop synchronizer in its own clock domain, for both
assertion and release, because the scan flip-flops of the library have no asynchronous
clear. An assertion must last at least 4 cycles of its own clock with the clock running; a
shorter pulse may be missed. A shorter pulse on ``core_rst_n`` that is not missed resets the
core domain in full, as described below, and never in part.

A core reset takes effect at the second ``core_clk`` edge after the edge that samples
``core_rst_n`` low: from the cycle that begins there, ``disp_credit`` and ``res_bus`` are 0
and the work in flight is dropped.

Let edge 0 be the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high,
and cycle Ck the cycle that begins at edge k.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - while ``core_rst_n`` is in effect, up to C3
     - from C4
   * - ``disp_credit`` is 0
     - the initial credits are returned, 4 in each of C4 to C7
   * - ``disp_uop`` and ``ld_wake`` are ignored
     - both are accepted when driven in C4 or later
   * - ``res_bus`` is 0
     - results as above

A core reset alone clears the dispatch buffer, the lanes' queues, the pipelines, the ready
table (to all ready), the live value tables and the event counters; in-flight micro-ops and
loads are dropped and no result of them appears. It leaves the AXI registers and the AXI
port alone. AXI accesses to the event counters complete with SLVERR (reads return 0, writes
are dropped) while the core domain is in reset: an access whose handshake falls between 4
cycles after ``core_rst_n`` is sampled low and edge 4, both included, gets SLVERR, and one
from edge 8 on completes normally. In the 4 cycles after the assertion and between edges 4
and 8 the outcome is free, but a counter write that completes with OKAY always takes
effect. Accesses to the configuration registers and to ``BLOCK_ID`` complete normally
throughout.

Let edge a0 be the first rising edge of ``axi_clk`` at which ``axi_rst_n`` is sampled high.
An AXI reset alone returns the configuration registers to their reset values at the second
``axi_clk`` edge after ``axi_rst_n`` is sampled low, and the core domain takes them up as
after a write at that edge (edge X in Registers), so every lane is enabled and the policy
is oldest-first. It leaves the core domain's micro-ops, loads and counters alone. The AXI
port asserts no ready and no valid while it is in reset, from the second ``axi_clk`` edge
after ``axi_rst_n`` is sampled low; a response already valid may stay valid up to that
edge. AWREADY, WREADY and ARREADY may first be 1 in the cycle that begins at edge a1, so
the first handshake can fall at edge a2.

Registers
---------

The AXI4-Lite slave has a 12-bit address, 32-bit data and byte strobes, and no PROT
signals. Registers are 32 bits wide at word addresses.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - meaning
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - byte address
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``
     - in
     - 1
     - request valid
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - out
     - 1
     - request taken
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - byte strobes, bit n for bits 8n+7:8n
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - out
     - 1
     - response valid
   * - ``s_axi_bready``, ``s_axi_rready``
     - in
     - 1
     - response taken
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``s_axi_rdata``
     - out
     - 32
     - read data

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``LANE_DISABLE``
     - RW
     - 0
     - bits 3:0 disable lanes 3 to 0; other bits read 0
   * - 0x004
     - ``SELECT_POLICY``
     - RW
     - 0
     - bit 0: 0 oldest first, 1 priority then oldest; other bits read 0
   * - 0x010 + 4i
     - ``ISSUE_COUNT[i]``
     - RW
     - 0
     - micro-ops granted by lane i, i = 0 to 3 (load reservations not counted)
   * - 0x020
     - ``STALL_COUNT``
     - RW
     - 0
     - cycles in which steering moves fewer micro-ops than min(4, buffer occupancy)
   * - 0x024 + 4c
     - ``LOAD_COUNT[c]``
     - RW
     - 0
     - load slot reservations made for channel c, c = 0 to 1
   * - 0x02C
     - ``CYCLE_COUNT``
     - RW
     - 0
     - cycles since the core domain left reset, from C2
   * - 0x030
     - ``BLOCK_ID``
     - RO
     - 0x5351_A102 (revision A), 0x5351_B102 (revision B), 0x5351_C103 (revision C)
     - block code, layout revision, major and minor release (tables below); from release 1.1 on

``BLOCK_ID`` tells software which block, which layout and which release it talks to.

.. list-table:: BLOCK_ID fields
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:16
     - block code
     - 0x5351
   * - 15:12
     - ``REVISION``
     - the layout revision (table below)
   * - 11:8
     - ``MAJOR``
     - 1
   * - 7:0
     - ``MINOR``
     - the release in which that layout was made (table below)

Each layout revision carries its own pair of ``REVISION`` and ``MINOR``. Revisions A and
B keep release 1.2's layouts in release 1.3, so they keep ``MINOR`` 2.

.. list-table:: Layout revisions
   :header-rows: 1

   * - layout
     - core clock at SS
     - ``REVISION``
     - ``MINOR``
     - ``BLOCK_ID``
   * - revision A
     - 800 MHz (1.25 ns)
     - 0xA
     - 2
     - 0x5351_A102
   * - revision B
     - 833 MHz (1.20 ns)
     - 0xB
     - 2
     - 0x5351_B102
   * - revision C
     - 870 MHz (1.15 ns)
     - 0xC
     - 3
     - 0x5351_C103

Its value is fixed in the layout: it holds the table's value whenever the AXI domain is
out of reset, and neither a reset nor a write changes it. A read of it completes with
OKAY and returns all 32 bits, also while the core domain is in reset. A write to it
completes with OKAY and changes nothing, whatever its data and byte strobes.

Software and production test may infer from ``REVISION`` which layout, and so which speed
bin, the part carries: 0xA is the 800 MHz layout, 0xB the 833 MHz layout and 0xC the
870 MHz layout. A value of 0 means a release before 1.2, which does not state the layout.
Any other value is not a layout of this block, and a test program should stop on it.
``MAJOR`` and ``MINOR`` name the release whose layout is read, so two parts of one revision
read the same value, and a later release that changes a revision's layout changes its
``MINOR``. They say nothing about the function beyond the register map of this document,
and no other field may be inferred from them. In particular a higher ``MINOR`` does not
mean a faster part: only ``REVISION`` gives the speed bin. Release 1.1 reads 0x5351_0101
in both revisions, with bits 15:8 as one major field. Release 1.0 has no register at
0x030, and an access to it there completes with SLVERR as below.

Any other address, and any address whose bits 1:0 are not zero, completes with SLVERR;
reads return 0 and writes change nothing. Byte strobes apply to every register: a byte
whose strobe is 0 keeps its value. Counters are 32 bits and wrap. Writing a counter loads
it with the written bytes, so writing 0 clears it.

A write takes effect at the ``axi_clk`` edge at which the later of its address and data
handshakes completes (edge X), and BVALID rises after that edge. A configuration register
holds its new value from edge X. Steering uses a lane disable from the cycle that begins at
edge X+1 (one ``core_clk`` cycle later), and the lanes' select uses the policy from the
cycle that begins at edge X+2. A counter write replaces the count at core edge X+1: an
event that would have been counted at that edge is lost, and counting resumes at X+2.

A read's data is captured at the ``axi_clk`` edge of its address handshake (edge Y) and
RVALID rises after it. It returns the configuration register as it was before Y, or the
counter value held just before Y. RDATA is 0 whenever RVALID is 0. Read and write channels
are independent: when a read's handshake and a write of the same register meet at one edge,
the read returns the old value. The slave holds one read and one write in flight at most;
the next address handshake on a channel waits until the previous response has been taken.

Events are counted as follows: a lane's grant in cycle t at the end of t+1, a stall cycle
at its own end plus one edge, an announcement sampled at the end of A at the end of A+1, and
the cycle count at every edge from edge 2 on.

Scan
----

Every flip-flop is a scan flip-flop. ``scan_en`` 1 shifts every chain one bit a cycle at
10 ns, with every clock running. The chains are:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - chain
     - clock
     - flip-flops
   * - 0 to 3
     - ``core_clk``
     - lane 0 to lane 3
   * - 4
     - ``core_clk``
     - execution partition
   * - 5
     - ``core_clk``
     - top, core domain
   * - 6
     - ``axi_clk``
     - top, AXI domain

The chains invert where the library's scan flip-flop has only an inverted output; the
scan shift test reads a chain's length and polarity from the netlist. Clock gates pass the
clock while ``scan_en`` is 1.

Partition ports
---------------

The top instantiates ``issue_lane`` four times (``u_lane0`` to ``u_lane3``) and
``exec_unit`` once (``u_exec``). Every partition port is on ``core_clk``. Budgets are in the
plan.

``issue_lane``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset from the top, active low
   * - ``scan_en``, ``scan_in``
     - in
     - 1
     - scan
   * - ``scan_out``
     - out
     - 1
     - scan
   * - ``cfg_policy``
     - in
     - 1
     - select policy, registered at the lane input
   * - ``disp_valid``
     - in
     - 1
     - a micro-op is steered to this lane, registered at the lane input
   * - ``disp_uop``
     - in
     - 71
     - the micro-op, dispatch slot bits 70:0 with its ready bits as held in the buffer
   * - ``crd_valid``
     - out
     - 1
     - one lane credit returned this cycle
   * - ``wake_valid``
     - out
     - 1
     - the lane broadcasts ``wake_tag`` this cycle
   * - ``wake_tag``
     - out
     - 7
     - the granted micro-op's dest tag, or the reserved load's tag
   * - ``wake_in_valid``
     - in
     - 4
     - every lane's ``wake_valid``, lane j in bit j
   * - ``wake_in_tag``
     - in
     - 28
     - every lane's ``wake_tag``, lane j in ``[7j+6:7j]``
   * - ``ld_resv_valid``
     - in
     - 1
     - the issue slot of the next cycle is reserved for a load, registered at the lane input
   * - ``ld_resv_tag``
     - in
     - 7
     - the load's tag
   * - ``rd_valid``
     - out
     - 1
     - a micro-op is in RD
   * - ``rd_load``
     - out
     - 1
     - a load reservation is in RD
   * - ``rd_dest_valid``
     - out
     - 1
     - dest valid of the micro-op (1 for a load)
   * - ``rd_dest_tag``
     - out
     - 7
     - dest tag of the micro-op or the load
   * - ``rd_src1_tag``, ``rd_src2_tag``
     - out
     - 7
     - source tags
   * - ``rd_payload``
     - out
     - 46
     - op, imm and rob from the payload SRAM
   * - ``rd_src1_data``, ``rd_src2_data``
     - out
     - 64
     - register-file values of the sources
   * - ``wb_valid``
     - in
     - 4
     - write port w valid in bit w, registered at the lane input
   * - ``wb_tag``
     - in
     - 28
     - write port w tag in ``[7w+6:7w]``
   * - ``wb_data``
     - in
     - 256
     - write port w data in ``[64w+63:64w]``
   * - ``evt_issue``
     - out
     - 1
     - registered: the lane granted a micro-op in the previous cycle

A lane returns one ``crd_valid`` pulse for each of its queue entries after reset (one a
cycle, from the cycle after reset ends), then one in each cycle in which it grants a
micro-op. The entry itself rejoins the free list at the end of the following cycle, after
its payload row has been read. The RD outputs other than the valid bits are undefined when
``rd_valid`` and ``rd_load`` are both 0.

The execution partition drives four equal copies of the write ports, one for each lane, so
that each copy can leave from the edge that faces its lane.

``exec_unit``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset from the top, active low
   * - ``scan_en``, ``scan_in``
     - in
     - 1
     - scan
   * - ``scan_out``
     - out
     - 1
     - scan
   * - ``rd_valid``
     - in
     - 4
     - lane k's ``rd_valid`` in bit k
   * - ``rd_load``
     - in
     - 2
     - lane 2's and lane 3's ``rd_load`` in bits 0 and 1
   * - ``rd_dest_valid``
     - in
     - 4
     - lane k in bit k
   * - ``rd_dest_tag``, ``rd_src1_tag``, ``rd_src2_tag``
     - in
     - 28
     - lane k in ``[7k+6:7k]``
   * - ``rd_payload``
     - in
     - 184
     - lane k in ``[46k+45:46k]``
   * - ``rd_src1_data``, ``rd_src2_data``
     - in
     - 256
     - lane k in ``[64k+63:64k]``
   * - ``ld_data``
     - in
     - 142
     - the top's ``ld_data`` pins, unregistered
   * - ``wb_valid``
     - out
     - 16
     - write port w for lane l in bit 4l+w: R0 slot w holds a result with dest valid 1,
       or a load
   * - ``wb_tag``
     - out
     - 112
     - write port w tag for lane l in ``[28l+7w+6:28l+7w]``
   * - ``wb_data``
     - out
     - 1024
     - write port w data for lane l in ``[256l+64w+63:256l+64w]``
   * - ``res_word``
     - out
     - 328
     - R0 as four result words, word k in ``[82k+81:82k]``, valid 0 for a load

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a register-file write of a tag (end of t+5) and a read of the same tag in that edge
     - the macro's read data is not used; the consumer (granted at t+4) takes the history
       register H2
   * - a destination-only slot and a consumer of its tag in one bundle
     - the consumer's source is not ready unless its own ready bit is 1 or the tag is
       broadcast in DB; it waits for the load's broadcast
   * - a destination-only slot and a consumer in an older slot of the bundle
     - the consumer reads the table bit as before the clear
   * - a broadcast and a clear of the same tag in one cycle
     - the ready bit ends set; a dispatcher that keeps the rule of tag reuse never causes this
   * - an entry granted at t and an allocation at t+1
     - the allocation never takes the granted entry before the end of t+1, so the payload
       row is not written while it is read
   * - two load announcements in one cycle
     - both are taken: channel 0 reserves lane 2, channel 1 lane 3
   * - a load reservation and a ready micro-op in lane 2 or 3
     - the reservation wins; the micro-op waits at least one cycle
   * - a write to ``LANE_DISABLE`` or ``SELECT_POLICY`` that takes effect at edge X, and
       steering or select around it
     - steering uses the old lane disable in the cycle that begins at X and the new one
       from X+1; the lanes' select uses the old policy in the cycles that begin at X and X+1
       and the new one from X+2 (see Registers)
   * - an AXI read and write of one register at one edge
     - the read returns the old value, the write takes effect
   * - an AXI read and write of ``BLOCK_ID`` at one edge
     - the read returns the register's value with OKAY, the write completes with OKAY and
       changes nothing
   * - a write to ``BLOCK_ID`` and a read of another register at one edge
     - the read returns that register's value as without the write
   * - a counter write and an increment at one core edge
     - the written value wins and the event is lost
   * - AW and W arriving in different cycles
     - the first is held until the other arrives; the write then takes effect
