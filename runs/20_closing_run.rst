===============================================================
Run 20: the top rebuilt with the partition minima after routing
===============================================================

A fresh clone of commit b91a8fd ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=5
NUM_CORES=10`` on a copy of run 19's build, taken once run 19's top was final and while its
timing checks still ran, from 11:08 to 12:58 (UTC, 2026-12-24), about 111
minutes. The stages rerun on changed content: the partition's inputs were unchanged, so none
of its stages ran again and its figures are run 19's (which repeat run 18's); the top ran from
synthesis, then both sign-off runs and every own check. Sign-off passed at both levels with the
kit's extra rules and density, and the make target ended with ``signoff: some part failed``
for one own check, the fill timing bound (below).

Since run 19 the flow changed in one place (commit b91a8fd): the top's flow gives the partition
budgets' minima only to the routed design, in the ECO, and keeps the maxima from the tree on
(run record 19, the cause).

Stage correlation, top
----------------------

``scripts/stage_table.py`` on this build (ns, setup at slow, hold at fast):

.. list-table:: The top's worst slack at each stage, runs 18 to 20
   :header-rows: 1
   :widths: 30 12 12 12 12 12 12

   * - Stage
     - Setup 18
     - Setup 19
     - Setup 20
     - Hold 18
     - Hold 19
     - Hold 20
   * - placed
     - -0.996
     - -0.996
     - -0.996
     - +0.054
     - +0.054
     - +0.054
   * - clock tree
     - +0.099
     - +0.009
     - +0.013
     - +0.054
     - +0.054
     - +0.054
   * - global route
     - +0.022
     - +0.067
     - +0.025
     - +0.052
     - +0.060
     - +0.051
   * - routed before the ECO
     - -0.028
     - -0.242
     - -0.418
     - +0.067
     - +0.029
     - +0.013
   * - ECO round 1
     - +0.447
     - +0.164
     - +0.129
     - +0.104
     - +0.049
     - +0.069

From the tree on, the figures of runs 19 and 20 time the partitions by their budgets. The ECO
met every check in one round: 463 cells added or resized, of which 210 hold buffers, since the
minima now enter at the ECO, whose repair works on global-route estimates. The top holds 217
hold delay cells (run 18: 7, run 19: 390).

Sign-off
--------

::

  SIGNOFF PASS mlc_bank_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup_slack_ns=0.10263 hold_slack_ns=0.070067 cell_area_um2=8.5465e+05 power_mw=43.753
  SIGNOFF PASS mlc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup_slack_ns=0.47111 hold_slack_ns=0.10008 cell_area_um2=3.6215e+05 power_mw=202.43

Own checks
----------

- Budget check: passed at every port group and position. Least margins by position:

  .. list-table::
     :header-rows: 1

     * - Position
       - Input max, slow
       - Output max, slow
       - Input min, fast
       - Output min, fast
     * - ``u_bank_lane0``
       - 0.313 ``wr_data[*]``
       - 0.504 ``lane_need``
       - 0.034 ``lane_in_data[*]``
       - 0.180 ``rd_data[*]``
     * - ``u_bank_lane1``
       - 0.278 ``wr_data[*]``
       - 0.527 ``rd_valid``
       - 0.036 ``lane_in_data[*]``
       - 0.195 ``rd_data[*]``
     * - ``u_bank_lane2``
       - 0.409 ``cfg_addr[*]``
       - 0.541 ``lane_out_i[*]``
       - 0.030 ``lane_in_data[*]``
       - 0.190 ``rd_data[*]``
     * - ``u_bank_lane3``
       - 0.417 ``cfg_addr[*]``
       - 0.119 ``lane_out_i[*]``
       - 0.025 ``lane_in_data[*]``
       - 0.196 ``rd_data[*]``

- View check: every figure of both levels at all three corners within 20 ps, the top's early
  views included (earliest clock-to-output, largest -0.0043 ns at fast), and every port slack
  within its bound. The top's hold at its ports agrees within 0.145 ns at slow and 0.053 ns at
  fast (run 18: 5.789 and 2.074 ns apart at ``hrdata[7]``).
- Flat timing: func slow setup +0.105 ns, hold +0.247 ns slow and +0.061 ns fast; shift slow
  setup +7.132 ns.
- Clock offset, partition mean less top mean: -0.013 to +0.017 ns at slow, +0.080 to +0.096 ns
  at fast.
- Static IR: partition 0.317%, top 0.941% VDD and 0.910% VSS against 1.0% (run 19: 1.368% VDD).
  The worst top point is the hold buffer ``hold4062``, beside a partition edge.
- Top floorplan check passed (0 cells other than repeaters in the channels), strict antenna
  deck 0 items, fill at the partition edges 0 items, bank paths 7 stages in all 16 banks,
  scan shift, latency probe, four-state run, abstract antenna data.
- Fill timing bound (FAIL, listed in ``signoff/pending``)::

    mlc_bank_lane worst setup 0.103 ns without fill, -0.307 ns with fill (-0.410)
    FAIL: mlc_bank_lane slack with fill is negative
    mlc_top worst setup 0.129 ns without fill, -0.145 ns with fill (-0.274)
    FAIL: mlc_top slack with fill is negative

  The top is timed here as its ECO times it, with the partitions by their budgets. Its ECO
  reached +0.129 ns of the 0.52 ns that its sizing asks for with the fill margin.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Run 18
     - Run 20
   * - top sign-off
     - PASS, setup +0.444 ns, hold +0.104 ns
     - PASS, setup +0.471 ns, hold +0.100 ns
   * - budget check
     - FAIL, -0.614 ns (``lane_out_i``, ``u_bank_lane3``)
     - PASS, least margin +0.025 ns (input minimum), +0.119 ns (output maximum)
   * - view check, top hold at the AHB outputs
     - 5.789 ns (slow) and 2.074 ns (fast) apart, FAIL
     - within 0.145 and 0.053 ns
   * - fill timing bound, top
     - PASS, +0.447 to +0.026 ns (partitions by their views)
     - FAIL, +0.129 to -0.145 ns (partitions by their budgets)
   * - static IR, top
     - 0.908%
     - 0.941%
   * - top cell area
     - 354,720 um2
     - 362,150 um2

Not run: ``signoff run --release`` on this build; the layout pictures in ``runs/`` are still
run 18's.
