Integration notes
=================

These notes are for the team that places ``issue_slice`` in the core. What the ports and
registers do is specified in the interface document; the plan explains how the slice is
built.

Clocks
------

``core_clk`` must run at 1.25 ns (revision A) or 1.20 ns (revision B). ``axi_clk`` must be
derived from the same source at half the rate, with each rising edge aligned to every
second rising edge of ``core_clk``. The two clocks are timed together as synchronous
clocks; there is no synchronizer between them, so a free-running ``axi_clk`` from another
source is not allowed. Both clock pins are on the west edge.

Resets
------

``core_rst_n`` and ``axi_rst_n`` may be asserted and released at any time relative to their
clocks. Hold each low for at least 4 cycles of its own clock with the clock running. Either
can be applied alone: the interface document states what each does to the other domain and
to every port.

After ``core_rst_n`` rises, the slice returns its first credits in C4 and accepts
``disp_uop`` and ``ld_wake`` from C4 (cycles counted from the first ``core_clk`` edge that
samples the pin high). The dispatcher and the load-store unit must therefore be out of
reset, counting credits and able to send, by C4. A neighbour whose own two-flop
synchronizer releases up to two cycles after the slice's meets this.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - neighbour
     - what it must do
   * - dispatcher
     - send at most as many valid slots as it holds credits; send each load's
       destination-only slot before the load's announcement; send unused sources as ready.
       The slice sustains four micro-ops a cycle only if the dispatcher sends in the cycle
       after it sees a credit.
   * - load-store unit
     - announce a load on ``ld_wake`` channel c exactly five cycles before its data on
       ``ld_data`` channel c, with the same tag; never announce one tag on both channels
       in one cycle; report loads itself, since their result-bus words are not valid.
   * - reorder buffer
     - take the result bus in every cycle; it has no back-pressure.
   * - configuration master
     - use AXI4-Lite on ``axi_clk``; counters answer SLVERR around a core reset.

Port timing
-----------

The slice's port budgets are the specification's, in percent of the period of the port's
clock, counted from the mean clock arrival at the slice's port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget
     - meaning
   * - ``disp_uop`` in, ``disp_credit`` out
     - 45%
     - the outside takes up to 45% of 1.25 ns
   * - ``res_bus`` out
     - 50%
     - registered in the slice
   * - ``ld_wake``, ``ld_data`` in
     - 55%
     - the load-store unit lies across the core
   * - ``s_axi_*``
     - 40% of ``axi_clk``
     -

Pins lie as the floorplan places them: dispatch and credits on the north edge, result bus
and load ports on the south edge, AXI4-Lite, clocks, resets and scan on the west edge.

Power and layers
----------------

The slice uses M1 to M7 for signals, and carries its power mesh on M8 and M9. The core must
feed VDD and VSS on M9 at the points that the sign-off configuration lists. The static
drop allowed inside the slice is 3% in all, 2% in the top and 1% inside each partition.

If you place a partition on its own, note that its supply pins are 1.08 um pieces of its
long M6 straps, every 5.4 um, and that your M7 straps must stand over them (see the power
section of the plan). The lane also has three short M6 straps of each supply between its
macro rows as whole pins. Its M4 and M6 pins lie on tracks laid 12 nm from its edge, so it
belongs on a multiple of 192 nm in y when your tracks start 12 nm from your die's edge.

Scan
----

The slice has seven scan chains (``scan_in[6:0]``, ``scan_out[6:0]``, shift enable
``scan_en``), one clock domain to a chain. Chain 6 is clocked by ``axi_clk`` and the others
by ``core_clk``. Shift runs at 10 ns with every clock running. The chains invert, since
the library's scan flip-flop has only an inverted output; the scan shift test gives each
chain's length.
