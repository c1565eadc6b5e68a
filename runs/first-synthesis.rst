First synthesis and queue size
==============================

Each level was synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT
cells, all flops in LVT, and registers kept as written. The lane was synthesized twice,
with 24 and with 28 queue entries, to set ``QUEUE_ENTRIES``.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 14

   * - level
     - cells
     - plan
     - registers
     - SLVT
     - slack (synthesis)
   * - ``issue_lane``, 24 entries
     - 7,970
     - 18,000
     - 1,668
     - 11%
     - +1 ps (estimate)
   * - ``issue_lane``, 28 entries
     - 9,165
     - 18,000
     - 1,882
     - 14.3%
     - -27.8 ps
   * - ``exec_unit``
     - 15,737
     - 24,000
     - 1,686
     - 7.3%
     - -134.3 ps
   * - ``issue_slice`` (own logic)
     - 14,016
     - 10,000
     - 2,308
     - 0.9%
     - -18.5 ps

Synthesis slack assumes ideal clocks and no wires, and counts the partitions' port
budgets of the first split.

Decision
--------

Both lane sizes lie far below the plan's 18,000 cells, so ``QUEUE_ENTRIES`` is set to 28,
the accepted size nearest the plan. Nothing was padded or cut to move the counts. The
larger queue costs about 30 ps on the wakeup loop in synthesis, which placement recovered
(see the first placement record). The whole slice comes to about 66,000 cells against the
plan's 106,000, and every level stays within the sign-off allowance of 1.5 times its
planned size.

The execution partition's worst synthesis path ran from an ``rd_`` source tag to an
operand register. The tags leave the lanes from RD registers, so the first split's 60%
input delay was pessimistic for them. The budgets were split into a data row and a tag
row (see the plan), which the next placement uses.
