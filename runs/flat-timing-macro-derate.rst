Flat timing with the macro derate
=================================

The register-file and payload macros have a typical Liberty view only, and the lanes'
constraints derate them by 10% (``constraints/macros.sdc``), as sign-off does for any
instance with only a typical view. The flat timing (``scripts/flat_timing.tcl``) read the
macros at both corners but constrained the hierarchy with the top's constraints alone,
which source ``constraints/common.sdc`` (5% on every cell and net) and not the macro file,
since the macros lie inside the lanes. Every flat run of every revision therefore timed the
36 macros at 1.05 late and 0.95 early. The read arc of ``fakeregfile_128x64`` is 218 ps,
so each macro arc was 10.9 ps too fast at SS and too slow at FF.

Fix
---

The flat run now sources ``constraints/macros.sdc`` after the mode's constraints, named in
its inputs by ``tools/checks.mk``, so the lanes and the flat run read one rule. It then
checks the derate on each macro: the clock-to-output stage of the macro's worst path must
be its arc delay times 1.10 at SS (late) and 0.90 at FF (early). It also times the paths
that start at the macros' read arcs, setup at SS and hold at both corners, which no other
part of the report singled out.

Fault case ``flat_timing_macro_derate`` (``tests/check_cases.sh``) runs the check with a
derate file that sets nothing, which is how every flat run read the macros before the fix.
Run so on each revision's layouts, the check fails at both corners, here revision C's::

    flat_timing: failure: 36 of 36 macro read arcs timed at 1.050 of their delay at slow (u_lane3/u_regfile.u_copy_r1_w2.u_macro), not 1.10
    flat_timing: failure: 36 of 36 macro read arcs timed at 0.950 of their delay at fast (u_lane0/u_regfile.u_copy_r0_w2.u_macro), not 0.90

With the fix::

    flat_timing: macro_derate_slow_max 1.100 worst of 36 macros
    flat_timing: macro_derate_fast_min 0.900 worst of 36 macros

Runs
----

The layouts were built by ``make -k -j3 latest revision-c`` from an empty build folder at
``a67a1e8``, and ``make release-digests`` passed. The flat runs are ``make flat-timing``
with ``REVISION=_r12`` (revision A, release 1.2, 1.25 ns), ``_833_r12`` (revision B,
release 1.2, 1.20 ns) and ``_870`` (revision C, 1.15 ns), with the scripts of commit
``01f00ee``. The before figures come from the same script with the empty derate file. A and
B read the router's extraction of their layouts and C sign-off's, as released.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure, before / after (ps)
     - A at 1.25 ns
     - B at 1.20 ns
     - C at 1.15 ns
   * - setup at SS
     - +54.0 / +54.0
     - +6.2 / +6.2
     - +8.3 / +8.3
   * - hold at SS
     - +22.6 / +22.6
     - +26.7 / +26.7
     - +25.9 / +25.9
   * - hold at FF
     - +8.3 / +8.3
     - +8.5 / +8.5
     - +8.2 / +8.2
   * - wakeup loops, lane 1 to 2 and lane 0 to 3
     - +88.8, +92.3 / same
     - +38.4, +42.3 / same
     - +26.6, +26.2 / same
   * - load returns, channel 0 and 1
     - +146.6, +147.8 / same
     - +124.2, +125.4 / same
     - +98.8, +103.9 / same
   * - paths from the macros, setup at SS
     - +490.6 / +479.7
     - +440.4 / +429.5
     - +395.8 / +384.9
   * - paths from the macros, hold at FF
     - +201.0 / +190.1
     - +201.0 / +190.1
     - +201.2 / +190.3

The derate moves the macro paths by 10.9 ps, as expected, and nothing else. The worst
setup path of every revision runs inside the execution partition, from an R0 register
through an ALU and the operand muxes back to R0, and the worst hold path at FF lies inside
lane 2's queue. Neither passes a macro. The worst path from a macro runs from a register-file
copy of lane 1 (``rdata_out[11]``) to the exec's operand register ``g_lane[1].value_a[11]``,
and keeps more than 380 ps at each revision's period. The shift mode at 10 ns passes in
each revision with the same hold figures. No revision misses, so no layout changes.

The partitions' timing models, which the top's flow, its sign-off and the hand-off read, were
checked the same way. Revision C's lane model at the slow corner was written three times in
the session of ``flow/views.tcl``: with the lane's constraints, without the macro file, and
without any derate. The three came out with the same output arcs (``rd_src1_data[0]``
382.47 ps, ``rd_payload[0]`` 346.34 ps and ``wake_tag[0]`` 269.49 ps at the first table
point in each), so the models carry no derate and the top's 5% on the lane stands in for
the macros' 10%. That is 10.9 ps short on the macros' share of the lane's read outputs,
against more than 380 ps of setup and 190 ps of hold on those paths above. The models are
left as they are, since every layout stage of the tops reads them, and DR-34 lists it.

Not checked here: the write side of the macros, whose setup and hold checks the derate on
cell delays does not move, and the typical view itself, which stays an estimate.
