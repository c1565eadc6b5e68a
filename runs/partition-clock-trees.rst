Partition clock trees
=====================

The lane's register files and payload must sample about 50 ps ahead of its flops, since
each macro input needs 50 ps of hold at every corner. The tree builder would put the 18
macro clock pins on a tree of their own, balanced to nothing, so the clock tree stage takes
them off the clock, builds the register tree, and then hangs each macro from the tree through
a buffer of its own. The trials below ran the clock tree stage on the lane's first placement
and read slow-corner arrivals on placement estimates, with clock wires estimated on M5.

Trials
------

The register tree alone reached its 1,882 registers at a mean of 164 to 165 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - macro branch
     - tap
     - branch delay
     - lead
   * - trunk BUFx12f, a BUFx6f at each pin
     - root net
     - 116 ps
     - 10 ps
   * - a BUFx12f at each column of four pins
     - root net
     - 113 ps
     - 23 ps
   * - trunk BUFx24, a BUFx12f at each macro
     - root net
     - 116 ps
     - 15 ps
   * - trunk BUFx24, a BUFx12f at each macro
     - clock port
     - 153 ps
     - 35 ps
   * - a BUFx12f at each macro
     - clock port
     - 166 ps
     - 76 ps
   * - a BUFx12f at each macro
     - root net
     - not read
     - 58 ps
   * - a BUFx12f at each macro
     - first level
     - not read
     - 16 ps

A trunk BUFx24 beside the clock port, on the final placement, brought the macros 31 ps
behind the registers, since the port stands on the east edge and the macros on the west.
Each BUFx12f put ahead of the register tree's root delayed the registers by 16.6 ps, so the
lead would have cost five more levels of tree.

A column buffer drives four 25 fF pins over 36 um and left them a slew of 131 ps. A trunk
buffer costs 40 to 60 ps at SS, more than the lead allows from any tap below the port, and
from the port it slowed the port's net and every register behind it by 22 ps. Hung straight
on the port, the macro buffers delayed the registers by 77 ps.

Decision
--------

Each macro gets a BUFx12f at its clock pins, and all nine hang from the one tree net that
brings the lead nearest 50 ps. The stage tries the taps from the earliest on, measures the
lead on each and stops once it falls short, so the choice follows the tree that the
placement gives. On the final placement the root net won, with 37.0 ps at the tree stage;
after routing and repair the final database reads 45.5 ps at SS and 14.3 ps at FF
(``final.clock.rpt`` of the lane's final run).

The nine buffers load the root net unevenly. On the final placement the builder reported a
skew of 34 ps against its limit of 25 ps, the timer spread the registers over 36 ps before
the macros were hung and over 64 ps after, and sign-off reads a clock skew of 54 ps.
The router's own tree repair counted the macros into the skew, found 109 ps and undid its
round, so the spread stands. Sign-off's clocks check passed on it.

The execution partition has no macros, and its tree reaches 1,686 registers between 159.5
and 168.9 ps.

::

    Clock tree: tap core_clk, macros 64.5 ps ahead of the registers, registers 214.4 to 250.5 ps
    Clock tree: tap clknet_0_core_clk, macros 37.0 ps ahead of the registers, registers 158.0 to 222.5 ps
    Clock tree: macros hang from clknet_0_core_clk, 37.0 ps ahead of the registers
    final registers 1882
    register_arrival_ps 154.1 to 210.9
    macro_lead_slow_ps 45.5
    macro_lead_fast_ps 14.3

Not tried: a second tree built by the builder for the macros alone, and taps chosen per
macro among the first-level nets, which a first attempt put back on the root net for lack
of any other tap within the lead.
