Top power grid and partition pins
=================================

Run S2 of the top dropped 8.94% on VDD and 6.61% on VSS against its 2% share, and routed
with about 9,500 markers along the lanes' pin edges. Both came from the partitions' pins.

Drop
----

The drop analysis sets each partition instance to the power of its own sign-off run (55.1
mW for each lane, 9.8 mW for the exec) and draws that current in equal shares at the middle
of each of the partition's supply pin shapes. The lanes' pins were their whole M6 straps,
six or seven of 95 um for each supply, plus three short pieces that the macro grids leave
between the two macro rows. In S2 the short pieces next to the lane's middle each took
12 to 14 mA through a single V6 array, and each whole strap took its share through the one
or two vias nearest its middle.

The analysis of S2 was repeated on copies of the S2 database with the partitions' pins and
the top's grid redrawn, to find the cause before the partitions were laid out again. The
exec kept its whole straps until the last row.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - partition pins, top grid
     - worst VDD drop
     - at
     - largest V6 current
   * - S2 as routed: whole straps and short pieces, M7 and M8 every 10.8 um
     - 8.95%
     - lane 0
     - 14.1 mA
   * - whole straps only, same grid
     - 12.45%
     - lane 1
     - 7.5 mA
   * - 1 um pieces every 5.4 um, M7 every 5.4 um, M8 every 10.8 um
     - 2.17%
     - lane 1
     - 1.7 mA
   * - as above, M7 0.576 um wide
     - 1.79%
     - lane 1
     - 1.8 mA
   * - pieces, M7 and M8 every 5.4 um
     - 1.04%
     - exec
     - 1.8 mA
   * - pieces in the exec too, cut pitch on the rail stacks
     - 0.47%
     - lane 1
     - 1.8 mA

Whole straps alone are worse than S2, since every share then runs along the strap from its
middle to the nearest M7 strap. Pieces under every M7 strap spread the current over 102 to
126 vias for each supply, and M8 every 5.4 um shortens the M7 runs to M8. The partitions'
supply pins are now 1.08 um pieces (``flow/pdn.tcl``), and the top lays M7 and M8 every
5.4 um for each supply (``flow/issue_slice.tcl``).

Pins on tracks
--------------

In S2 the lanes' M6 pins stood 8 to 24 nm off the top's M6 tracks in one of the two
orientations, since the platform lays M6 tracks 16 nm from the die's edge and M4 tracks
12 nm from it. Every level now lays M6 tracks at 12 nm too, and the partitions stand on
multiples of 192 nm, off the rows (``flow/floorplan.tcl``, ``flow/macros.tcl``). The
exec's floorplan now reads a pin abstract that the lane writes at its own floorplan, so the
two partitions are laid out side by side.

Run S4
------

The lanes, the exec and the top were laid out again from their floorplans at 8 threads.
The top routed with no router markers, setup +76.2 ps and hold +7.5 ps at FF by the flow's
own reports. The drop analysis of S2 repeated on the S4 database, with S2's instance
powers, gave 0.42% on VDD and 0.80% on VSS, at lane 0 and lane 2.

Runs S5 to S11
--------------

S5 rebuilt every level after repair had left the exec's ``rd_src2_tag[6]`` without a port
buffer of its own, and S6 repeated S5 at 8 threads with the same figures. Lane run 7 on S6
then dropped 1.13% on VSS at the payload macro against the lane's 1%, with the short straps
between the macro rows no longer pins. S7 cut those straps into pieces too, and lane
revision B run 1 on it still dropped 1.17%. S8 tried pieces of 4.32 um on every strap and
was stopped at 114 router markers in the lane, and S9 at a fault of the pin script. S10 and
S11 keep the short straps whole and the long ones in 1.08 um pieces, and S11 writes GDS
without time stamps. The layouts of S6 to S11 have the same timing by the flow's reports
(lane +26.6 ps, exec +33.4 ps, top +68.6 ps at SS; hold +4.4, +7.6 and +2.6 ps at FF).

On S11 the lane still drops 1.13% on VSS (lane run 8) and 1.17% in revision B. The drop
analysis repeated on that run's database gives 1.13% whatever the long straps' pins are,
whole or pieces of 1.08 to 3.24 um, so the loss sits in the payload macro's own feed, from
its M4 pins through the macro grid's M5 straps to the M6 strap above it, and not in the
pins. The V4 and V5 arrays there carry up to 1.7 mA each. The lane's power grid, rebuilt
from commit ``7438af3``, has the same via arrays as now, and lane run 6 dropped 0.70%
on it, so the cause of the difference is not yet found. The top's drop repeated on S7 was 0.34% on VDD and 0.76% on VSS.

The top's own sign-off runs on S11 (both revisions) pass routing with no marker, LVS, every
timing check and the drop: 0.40% on VDD and 0.77% on VSS in revision A, 0.42% and 0.80% in
revision B, at 237 mW. Their DRC breaks only M4.W.3, 2,859 times in 96 of 480 windows,
all on the register-file macros' supply pins inside the lanes (``make macro-pin-markers``),
which the pending list holds as a fault of the sign-off command.

