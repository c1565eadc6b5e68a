Release 1.2, metal-only change of the top
=========================================

Release 1.2 is built by one stage, ``flow/metal_eco.tcl``, on each revision's routed release
1.1 top: build/issue_slice_r12 from build/issue_slice_r11 (``BLOCK_ID`` 0x5351_A102) and
build/issue_slice_833_r12 from build/issue_slice_833_r11 (0x5351_B102). The partitions do not
change. The figures below come from ``make latest`` in the project's checkout at the code of
the release commit, read from each stage's ``reports/metal.touched.rpt``,
``metal.moves.rpt`` and ``metal.rerouted.rpt``, and from ``signoff run ... --only
frozen,equiv,rtl`` on the results. Setup is at SS and hold at FF on the flow's own extracted
wires, before the stage on release 1.1's wires and after it on the new extraction.
Sign-off's figures are in ``runs/release-1.2.rst``.

Spares and nets
---------------

The stage finds the 16 release bits by their tie cells and moves the loads of each bit whose
value changes. The bits that take one value share the nearest free spare tie cell of that
value, which is in cluster 8 in both revisions, 1.9 to 6.8 um from the loads.

.. list-table::
   :header-rows: 1
   :widths: 10 24 26 20 20

   * - bit
     - old tie cell
     - new driver
     - net
     - load
   * - 0
     - ``u_minor_0`` (TIEHI)
     - ``spare_8_tielo_0`` (``TIELOx1_ASAP7_75t_L``)
     - ``release_tielo``
     - ``patch_14666/A1``
   * - 1
     - ``u_minor_1`` (TIELO)
     - ``spare_8_tiehi_0`` (``TIEHIx1_ASAP7_75t_L``)
     - ``release_tiehi``
     - ``patch_14688/B1``
   * - 12 (B only)
     - ``u_major_4`` (TIELO)
     - ``spare_8_tiehi_0``
     - ``release_tiehi``
     - ``patch_14761/A``
   * - 13
     - ``u_major_5`` (TIELO)
     - ``spare_8_tiehi_0``
     - ``release_tiehi``
     - ``patch_14767/A``
   * - 15
     - ``u_major_7`` (TIELO)
     - ``spare_8_tiehi_0``
     - ``release_tiehi``
     - ``patch_14779/A``

A first trial gave each bit a spare of its own. A cluster holds one spare of each value, so
bits 12, 13 and 15 then took the TIEHI of clusters 9 to 11, 39 to 92 um from their loads, and the
stage now shares one spare among the bits of a value.

Routing
-------

Only the touched nets lose their wires: the old nets of the moved bits and the two new nets.
The router's repair then routes neighbours again where the new wires leave markers. In
revision A its first pass left 12 markers and 5 repair passes cleared them; in revision B the
first pass left 14 and the repair rose to 45 before it cleared them in 5 passes, so many more
neighbours moved. In revision A, holding the other nets with dont_touch, routing the new nets
first, and a global route held to M6 or M4 each gave the same result. A detailed route with M6 as its top layer
routes again every net with wire above M6 (1,246 nets in revision A), so the stage keeps the
full range and checks the layers of every changed wire instead.

The neighbours include the tap nets of release 1.1's patch, which reach M7, and in revision A
the clock net ``clknet_leaf_2_clock_north_group_1_out`` and in revision B
``clknet_0__04609_`` and ``clknet_leaf_2_clock_axi_root_out``, whose wires moved on the
lower layers. Their cells and sinks did not change.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 10 12 12 22

   * - level
     - setup before, after
     - hold before, after
     - cells added, removed, resized, moved
     - nets with new wires (stage)
     - nets rerouted (sign-off)
     - layers changed
   * - top A
     - +88.4, +88.4 ps
     - +11.6, +11.6 ps
     - 0, 0, 0, 0
     - 19 (6 touched, 13 neighbours)
     - 24
     - M1 to M7, V1 to V6
   * - top B
     - +38.0, +38.0 ps
     - +10.0, +10.2 ps
     - 0, 0, 0, 0
     - 87 (7 touched, 80 neighbours)
     - 111
     - M1 to M7, V1 to V6
   * - lane, exec, A and B
     - unchanged
     - unchanged
     - 0, 0, 0, 0
     - 0
     - 0
     - none (copies of release 1.1's files, equal by digest)

TNS is 0 before and after in both revisions, the router's own check finds no marker and
``check_antennas`` no violation. Sign-off's ``frozen`` check of each top passes 13 of 13
items against release 1.1's DEF of the same revision, with the base layers, ports, pins, pin
order, outline, clock tree and the layers V0, V7, M8, V8, M9, V9 and Pad kept; its
``equiv`` and ``rtl`` checks pass against the netlist resynthesized from that revision's
RTL and against that RTL. Sign-off counts 2 cells added, the two spare tie cells, since its
netlist leaves out a tie cell whose output is open; the base layers show that no cell was
added, and the configuration's goal allows those 2 alone.

``make spare-check REVISION=_r12`` and ``REVISION=_833_r12`` pass: at the top 23 TIEHI and
23 TIELO are left free, ``spare_8_tiehi_0`` drives 3 loads in revision A and 4 in revision
B and ``spare_8_tielo_0`` drives 1, and every other spare is free. ``make release-digests``
finds every partition file of release 1.2 (DEF, database, GDS, netlist, SPEF, abstract,
three timing views) equal to release 1.1's, and each top's 1.2 abstract equal to its 1.1
abstract.

Not done
--------

The repair of the neighbours could not be held off, so release 1.2 changes wires of 13 and
80 nets that the change itself does not touch, and its mask set reaches M7 and V6. A later
metal-only change should expect the same: the masks M1 to M7 and V1 to V6, with the power
mesh and base layers kept.
