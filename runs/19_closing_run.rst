===================================================================
Run 19: partition budgets in the top's flow, and the early top view
===================================================================

A fresh clone of commit 6ae0c91, with an empty ``build/``, ran ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=5 NUM_CORES=10`` in one make process, from 08:38 to 11:44
(UTC, 2026-12-24), about 186 minutes. Sign-off passed at both levels with the kit's extra rules
and density; the make target ended with ``signoff: some part failed`` for five own-check
failures (below). Run 20 (run record 20) rebuilt the top on a copy of this build with the
cause of three of them corrected.

Since run 18 (commit 75a2287) the flow changed in two places:

- The top's flow keeps to the partition budgets (commit 74f1736, ``flow/mlc_top/budgets.tcl``).
  Once the tree is built, every clock-to-output arc and every setup and hold check of each
  partition instance takes the value that the partition's SDC budget allows, at the tree's
  repair, after global routing and in the ECO. Sign-off and the views still time the partitions
  by their views.
- The top gets an early timing view at each corner (commit 6ae0c91,
  ``flow/handoff/early_view.tcl``): the view with each output's clock-to-output tables moved
  down to the earliest path, the minimum library for a parent's hold analysis.
  ``scripts/view_check.sh`` compares it with the netlist's earliest clock-to-output and reads
  it as the minimum library in the port-slack comparison.

Before the run, both changes were tried on a copy of run 18's build, where only the top was
rebuilt (``make views-top`` at 74f1736, then the views at 6ae0c91): its ECO ended at the same
figures as this run's, and the budget check and view check passed on it.

Stage correlation
-----------------

``scripts/stage_table.py`` on this build, setup at the slow corner and hold at the fast corner
(ns). The partition repeats run 18 to the figure. From the tree on, the top's figures are timed
with the partitions by their budgets.

.. list-table:: Worst slack at each stage, run 18 against run 19
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Level and stage
     - Setup, 18
     - Setup, 19
     - Hold, 18
     - Hold, 19
   * - partition, placed
     - +0.416
     - +0.416
     - -0.002
     - -0.002
   * - partition, routed before the ECO
     - -0.059
     - -0.059
     - -0.031
     - -0.031
   * - partition, ECO round 1
     - +0.103
     - +0.103
     - +0.058
     - +0.058
   * - top, placed
     - -0.996
     - -0.996
     - +0.054
     - +0.054
   * - top, clock tree
     - +0.099
     - +0.009
     - +0.054
     - +0.054
   * - top, global route
     - +0.022
     - +0.067
     - +0.052
     - +0.060
   * - top, routed before the ECO
     - -0.028
     - -0.242
     - +0.067
     - +0.029
   * - top, ECO round 1
     - +0.447
     - +0.164
     - +0.104
     - +0.049

The tree stage's repair met the budgets' maxima in 21 passes (7 cells resized, 4 buffers), from
-1.317 ns, and the ECO met every check in one round (542 cells added or resized).

Sign-off
--------

::

  SIGNOFF PASS mlc_bank_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup_slack_ns=0.10263 hold_slack_ns=0.070067 cell_area_um2=8.5465e+05 power_mw=43.753
  SIGNOFF PASS mlc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup_slack_ns=0.52041 hold_slack_ns=0.098874 cell_area_um2=3.6584e+05 power_mw=202.47

Own checks
----------

Passed:

- Budget check: every port group and position, least margins +0.198 ns (output maximum,
  ``lane_out_q`` at ``u_bank_lane3``; run 18: -0.614 ns) and +0.088 ns (input minimum,
  ``cfg_data`` at ``u_bank_lane0``; run 18: +0.004 ns).
- View check: every figure within 20 ps, the early view's clock-to-output included (largest
  -0.0043 ns, fast), and every port slack within its bound. The top's hold at the AHB outputs
  now agrees within 0.141 ns at slow and 0.051 ns at fast (run 18: 5.789 and 2.074 ns apart).
- Flat timing: func slow setup +0.107 ns, func fast hold +0.061 ns; clock offset, partition
  mean less top mean, -0.066 to -0.086 ns at slow and +0.026 to +0.049 ns at fast.
- Bank paths, latency probe, four-state run, scan shift, abstract antenna data, fill at the
  partition edges (0 items), partition IR (0.317%).

Failed:

- Static IR, top: VDD 1.368% against 1.0%, at ``edge_diode355`` beside the west edge of
  ``u_bank_lane1``. The top held 390 hold delay cells (run 18: 7), 289 of them driving
  partition inputs: the tree stage's repair read 309 hold misses against the input minima on
  placement estimates, nearly all at partition inputs, and put delay cells in front of them,
  in clusters along the partition edges (29 in a 50 x 55 um area there).
- Top floorplan check: 1 cell other than a repeater in the channels.
- Strict antenna deck on the top's merged GDS: 4 gates near (1716, 680) in Ant.b at Metal3 to
  TopMetal2, 20 items.
- Fill timing bound, both levels: partition +0.103 to -0.307 ns (as in run 18), top +0.164 to
  -0.192 ns. The top is timed as its ECO times it, with the partitions by their budgets, and
  its ECO reached +0.164 ns of the 0.52 ns that its sizing asks for with the fill margin.

On run 18's routed top, which has no such delay cell, the input minima as the budgets give them
left no negative slack at any of the 744 partition inputs and 29 under the ECO's hold margin of
0.07 ns. Commit b91a8fd therefore gives the minima only to the routed design, in the ECO, and
keeps the maxima from the tree on. Run 20 rebuilt the top with it.

CI (``.ci/run``) from a fresh clone of 6ae0c91 with an empty HOME passed in 11.0 minutes (662 s).
