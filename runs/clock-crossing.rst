Skew allowed between the clock pins
===================================

``core_clk`` and ``axi_clk`` are timed as synchronous clocks that rise together at the
top's pins. The paths between them (the configuration copies, the counter write strobe,
index and data, the counter reads and the core's open state) lie between registers inside
the top, so the top's timing models hold no arc for them and a chip's timing cannot see a
skew between the pins that breaks them. Their worst slack is the skew that the pins can
take: an ``axi_clk`` that arrives later adds to the setup slack of paths from ``core_clk``
and takes from their hold slack, and the reverse for paths from ``axi_clk``.

``make clock-report`` now reports, for a level with two clocks, the worst setup and hold
slack in each direction and the window that they leave. It was run on the top of each
revision's latest layout with the committed functional constraints, one corner a session,
the partitions' views of the same revision and sign-off's own extraction from a sign-off
timing run of that top::

    signoff run signoff/issue_slice_r12.toml --only timing --out build/signoff/issue_slice_r12
    signoff run signoff/issue_slice_833_r12.toml --only timing --out build/signoff/issue_slice_833_r12
    signoff run signoff/issue_slice_870.toml --only timing --out build/signoff/timing_870
    make clock-report LEVEL=issue_slice REVISION=_r12 \
        SPEF_issue_slice_slow=build/signoff/issue_slice_r12/parasitics/SS.spef \
        SPEF_issue_slice_fast=build/signoff/issue_slice_r12/parasitics/FF.spef

and alike for ``_833_r12`` and ``_870``, with the scripts of commit ``01f00ee`` on the
layouts built at ``a67a1e8``. The three timing runs passed every timing item and gave the
top's recorded slacks again (setup +89.3, +38.9 and +16.0 ps, hold +12.1 ps).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - worst slack (ps)
     - A, SS
     - A, FF
     - B, SS
     - B, FF
     - C, SS
     - C, FF
   * - ``core_clk`` to ``axi_clk``, setup
     - +289.0
     - +754.8
     - +203.9
     - +687.0
     - +153.9
     - +637.0
   * - ``core_clk`` to ``axi_clk``, hold
     - +38.2
     - +18.0
     - +56.8
     - +31.1
     - +56.7
     - +31.1
   * - ``axi_clk`` to ``core_clk``, setup
     - +454.4
     - +846.1
     - +403.3
     - +795.5
     - +353.4
     - +745.5
   * - ``axi_clk`` to ``core_clk``, hold
     - +157.6
     - +59.4
     - +155.5
     - +58.5
     - +155.5
     - +58.5

The report's window::

    clock_report: issue_slice fast skew_window_ps axi_clk against core_clk late 18.0 early 59.4    (A)
    clock_report: issue_slice fast skew_window_ps axi_clk against core_clk late 31.1 early 58.5    (B)
    clock_report: issue_slice fast skew_window_ps axi_clk against core_clk late 31.1 early 58.5    (C)

Both limits are set at FF. A late ``axi_clk`` is limited by hold of the counter read data
into ``u_axi_regs.r_data``, and an early one by hold of the configuration copies into the
core's ``lane_disable`` registers. Revision A's late limit is the smallest, 18 ps. The
cause of its difference from revisions B and C was not traced. ``doc/integration.rst``
(Clocks) gives the window rounded down to whole ps.

Fault case ``clock_report_crossing`` cuts the paths from ``axi_clk`` to ``core_clk`` by a
false path and fails with ``no setup path from axi_clk to core_clk``.

While running these reports, the clock report of revisions A and B was found to stop at
once with 'Permission denied': since commit ``8907ce0`` the committed constraint path of
those revisions began with a space, so the shell ran the file. It is fixed in ``Makefile``
(``committed_sdc``).
