Lane power grid at the payload macro
====================================

Lane sign-off runs 7 and 8 failed the drop analysis on VSS, 1.13% (7.9 mV) at
``u_payload.u_macro`` against the partition's 1% share, where run 6 had passed with 0.70%.
Revision B's lane failed the same way with 1.17%. The three runs below were made to find
the cause, each with ``signoff run signoff/issue_lane.toml --only power,ir`` on a lane
built from scratch at 8 threads in a build folder of its own.

- G0 rebuilds the layout of run 8 (commit 2a5f3e1) and repeats its figures exactly.
- G1 rebuilds the layout of run 6 (commit f84dd97). Its grid settings are those of run 8,
  and the payload stands at the same place, but the supply pins are the whole M6 straps.
- G2 is G0 with the M6 straps every 5.4 um instead of every 10.8 um.

Cause
-----

The payload is 6.08 x 16.8 um and its grid reaches M6 over 15.5 um of its height. With M6
straps every 10.8 um for each supply, only one VSS strap crosses it (y = 46.98 um) and two
VDD straps do. The analysis puts the macro's whole current, 7.1 mA from its Liberty power and
the specification's 0.5 mW, on one node next to that strap, and the current.csv of G0 shows
all of it rising through the five V5 stacks under the one VSS strap (1.1 to 1.7 mA each).

In run 6 the whole strap was a pin, so the analysis held every point of it at the supply,
and the current stopped at the top of the via stacks. Since the pins-on-tracks change the
partitions' pins are 1.08 um pieces every 5.4 um under the top's M7 straps, which is where
the top really feeds them. The current then runs up to 2.7 um along the 0.288 um strap to the
nearest piece, at 1.3 ohm/um (M6 at 0.38 ohm a square in the sign-off rules), and the
payload's drop rose from 4.8 to 7.9 mV. The via arrays are the same in G0 and G1. The
earlier note in the pending list that whole pins gave 1.13% on run 8's database is not
repeated by G1.

Fix
---

``flow/issue_lane.tcl`` now lays M6 every 5.4 um for each supply, so that the grid over any
macro 15.5 um or more in height has at least two straps of each supply wherever the macro
stands. The payload gets three VSS straps and fifteen V5 stacks. The pins, the top's
M7 straps and the pin cutting in ``flow/pdn.tcl`` are unchanged, and the lane's signal pins
keep off the new strap rows by the same query as before.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - run
     - VDD drop
     - VSS drop
     - payload VSS
     - V5 stacks under payload VSS
     - largest V5 stack current
     - worst VSS point
   * - G1, run 6 rebuilt (whole straps as pins)
     - 0.46%
     - 0.70%
     - 4.83 mV
     - 5
     - 2.09 mA
     - clock buffer at the north edge
   * - G0, run 8 rebuilt (pieces, M6 every 10.8 um)
     - 0.45%
     - 1.13%
     - 7.90 mV
     - 5
     - 1.68 mA
     - payload macro
   * - G2, M6 every 5.4 um
     - 0.38%
     - 0.70%
     - 3.30 mV
     - 15
     - 0.61 mA
     - clock buffer at the north edge

The lane's power was 55.0 to 55.1 mW in all three. G2 routed with no router marker, and its
worst setup slack after routing fell from +26.6 to +23.7 ps in the flow's own report. The
whole sign-off runs of the new layout, both revisions, are in the release run (``index.rst``).
