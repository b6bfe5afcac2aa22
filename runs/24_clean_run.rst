=====================================================================
Run 24: spares, the partition clock branch and a slew margin, stopped
=====================================================================

A fresh clone of commit 139dc19, with an empty ``build/``, ran ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=5 NUM_CORES=10`` from 23:15 (UTC, 2026-12-24). It was
stopped at 00:45 in the partition's closing ECO, in round 3, because the ECO's own check could
not pass: a fanout miss on a clock net that no round may change. No sign-off run, view or own
check ran on this build, and the top was not built.

Run 23 (commit 4963bd9, from 22:42) was stopped at 23:15 in the partition's ECO for another
reason. A routed trial of the top's new tree step on run 22's placement put the partition
registers 0.04 to 0.12 ns earlier than the step's estimate predicted, leaving 6 ps to the
offset tolerance at ``u_bank_lane2`` (below). The tree step was corrected in commit 139dc19 and
the build started again from empty as run 24.

Since run 22 (commit 4cbcdf0) the flow changed as follows:

- Spare cells at both levels, inserted after placement's setup repair and before
  legalization (integration notes, Spare cells).
- The partition's abstract obstructs TopMetal2 outside the top's strap bands.
- The partition's global route repairs slew and capacitance with a 25% margin.
- The top's tree step puts repeaters on the partition clock branch and fails where the offset
  to expect after routing leaves less than 0.05 ns to the tolerance.
- The diode stage checks the whole database, and new own checks measure utilization and bad
  spare placements.

Partition, as far as it ran
---------------------------

Placement put 42 spare modules over the logic band, 588 spare cells (1.37% of 43,041 cells) and
168 tie cells, at a pitch of 231.57 x 196.32 um, with every logic cell within 152.8 um of a
full module. The floorplan check passed (20 of 20), and so did ``signoff run --early`` on the
placed database (lock, exceptions, constrained, sdc). Sign-off's ``equiv`` and ``rtl`` had
passed on a netlist with the same spares written from a trial placement, so the spare flops
need no entry.

The slew margin did what it was for. After the tree, setup was +0.316 ns at slow (run 22:
+0.266 ns).

.. list-table:: Partition entering its closing ECO (extracted, slow setup and fast hold)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Run 22
     - Run 24
     - Change
   * - setup, slow
     - -0.059 ns
     - +0.229 ns
     - +0.288 ns
   * - hold, fast
     - -0.031 ns
     - -0.021 ns
     - +0.010 ns
   * - slew misses
     - 36
     - 1 (``u_sram1`` ``A_MEN``)
     - -35
   * - capacitance misses
     - 1
     - 0
     - -1
   * - fanout misses
     - 9
     - 11
     - +2
   * - cells added or resized, round 1
     - 457
     - 402
     -
   * - cells added or resized, round 2
     - 61
     - 62
     -

After round 2 the partition read setup +0.449 ns at slow (+0.202 ns with the fill) and hold
+0.070 ns at fast, with one miss left::

    after round 2: slew 0, capacitance 0, fanout 1, clock pins 0, antenna nets 0, routing violations 0
    clkbuf_4_5_0_clk_regs/X                   8     11     -3 (VIOLATED)

The net ``clknet_4_5_0_clk_regs`` drives six clock buffers after the tree, and the global
router's antenna repair added five diodes to it. The ECO's check counted the diodes as fanout,
and its repair does not touch clock nets, so rounds 3 and 4 could not clear it and the final
stage would have failed. Sign-off reads that net differently. ``signoff run --only electrical``
on run 24's routed partition passed the fanout item and noted that antenna diodes count as
capacitance, and not as fanout. The ECO's check now does the same: a pin over the limit only
through diodes is not a miss, and the check fails if it cannot read every violator in the
report. Run on run 24's routed partition, the corrected check found every one of the 11 fanout
misses before the ECO to be over the limit only through diodes (``clkbuf_4_5_0_clk_regs/X``: 6
loads and 5 diodes). Its first form stopped on that input, having read 8 of the 11 violator
lines, because the report leaves a slack of -1 blank; the pattern now allows it.

The tree step's routed trial
----------------------------

The cause of the offset shift between runs 20 and 21 is in the integration notes (Clocking at
the boundary). The first form of the fix set repeaters on the partition branch and one sized
buffer to balance the slow and fast offsets, predicted from the estimate plus run 20's routed
allowance. Routed on run 22's placement and timed flat with run 22's partition, it gave:

.. list-table:: Offsets after routing, trial of commit 4963bd9's tree step (ns)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Position
     - Slow
     - Margin
     - Fast
     - Margin
   * - ``u_bank_lane0``
     - -0.080
     - 0.094
     - +0.003
     - 0.171
   * - ``u_bank_lane1``
     - -0.107
     - 0.067
     - -0.018
     - 0.156
   * - ``u_bank_lane2``
     - -0.168
     - 0.006
     - -0.047
     - 0.127
   * - ``u_bank_lane3``
     - -0.154
     - 0.020
     - -0.036
     - 0.138

The repeaters let the router lay the branch on Metal3 to Metal5, which the estimate times as
Metal2, so the routed offsets came out 0.07 ns (slow) and 0.12 ns (fast) earlier than
predicted, and the balancing buffer ahead of the top registers' tree made it worse. Timed with
that buffer's delay set to zero, the same routes gave -0.029 to +0.059 ns at slow and +0.012 to
+0.061 ns at fast, 0.113 ns or more from the tolerance. Commit 139dc19 drops the buffer, takes
the trial's mean differences as the routed allowance (-0.073 ns slow, -0.119 ns fast) and fails
the tree step where the offset to expect leaves less than 0.05 ns. On run 22's placement the
step then expected +0.020 to +0.026 ns at slow and +0.037 to +0.042 ns at fast.

Not done in this run
--------------------

Everything after the partition's ECO: sign-off at both levels, the release runs, the hand-off,
the spares reports, the routed offset and budgets of the new tree, and every own check on the
final layouts. Release 1.4 stays the release, with its open item (README).
