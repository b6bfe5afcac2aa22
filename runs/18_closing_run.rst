=========================================================================
Run 18: closing run of release 1.3, fill at the edges and the fill margin
=========================================================================

A fresh clone of commit 75a2287, with an empty ``build/`` on a new machine, ran ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=5 NUM_CORES=10`` in one make process. It started at 03:13
and ended at 06:11 (UTC, 2026-12-24), about 178 minutes. Sign-off passed at both levels with
the kit's extra rules and density, and the make target ended with ``signoff: some part
failed`` for two own checks: the partition's half of the fill timing bound, a listed miss, and
the budget check at ``u_bank_lane3`` (below).

Since run 17 (commit 5e3bf27) the flow changed in two places:

- Fill keeps 10 um from a block's outline (commit c41b82e). In run 17's merged top GDS the
  partitions' fill met the top's own wires where they reach the partition pins, which the
  top's sign-off drc does not see inside the partition's checked black box.
- The closing ECO's first repair of each round, which only sizes cells, asks for the fill's
  setup bound beyond the level's target (``flow/eco/fill_margin.mk``: 0.41 ns partition, 0.39
  ns top, from run 17's bound). The ECO's check keeps the target.

Stage correlation
-----------------

``scripts/stage_table.py`` on this build, setup at the slow corner and hold at the fast corner
(ns). Both levels repeat run 17 up to the routed design before the ECO: the partition reads
-0.059 ns there in both runs.

.. list-table:: Worst slack at each stage, run 17 against run 18
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Level and stage
     - Setup, 17
     - Setup, 18
     - Hold, 17
     - Hold, 18
   * - partition, placed
     - +0.416
     - +0.416
     - -0.002
     - -0.002
   * - partition, clock tree
     - +0.266
     - +0.266
     - +0.045
     - +0.045
   * - partition, global route
     - +0.249
     - +0.249
     - +0.043
     - +0.043
   * - partition, routed before the ECO
     - -0.059
     - -0.059
     - -0.031
     - -0.031
   * - partition, ECO round 1
     - +0.084
     - +0.103
     - +0.058
     - +0.058
   * - top, placed
     - -0.975
     - -0.996
     - +0.054
     - +0.054
   * - top, clock tree
     - +0.010
     - +0.099
     - +0.051
     - +0.054
   * - top, global route
     - +0.054
     - +0.022
     - +0.055
     - +0.052
   * - top, routed before the ECO
     - -0.026
     - -0.028
     - +0.053
     - +0.067
   * - top, ECO round 1
     - +0.136
     - +0.447
     - +0.085
     - +0.104

The top's figures move from placement on, since its partition views come from a partition
whose ECO resized two more cells.

Fill margin in the ECO
----------------------

The top's ECO reached +0.447 ns in one round (43 cells, 85 nets, 7 diodes), against +0.136 ns
in run 17, and its fill timing bound now passes. The partition's gained 0.019 ns. Its log shows
why::

  setup target 0.000 ns, repair margin 0.030 ns, sizing margin with the fill bound 0.440 ns
     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
            | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            |            | Endpts | St/EnPt
  ------------------------------------------------------------------------------------------------------------------------------
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.059 |       -0.1 |       -0.1 |      9 | u_lane/config_word\[0\].u_config_gate/u_cell/SCE
        13* |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.444 |        0.0 |        0.0 |      9 | lane_out_valid
      final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.444 |        0.0 |        0.0 |      0 | lane_out_valid
  after round 1, corner slow: setup WNS 0.103 TNS 0.000 ns, hold WNS 0.247 TNS 0.000 ns

The sizing pass resized 4 cells and read the ask met. It times a resized cell's nets on
placement estimates, which read the clock gates' test-enable tree (``reset_stage`` to every
gate's ``SCE``) far too early (run record 11), so it stopped while the extraction still read
+0.103 ns. The round met the ECO's own target, so no second round ran. A round that goes on
while the ask is unmet, on a fresh extraction each time, was not tried.

Sign-off
--------

The partition's ECO met every check in one round (458 cells added or resized, 832 nets
rerouted), the top's in one round (43 cells, 85 nets, 7 diodes). Sign-off::

  SIGNOFF PASS mlc_bank_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup_slack_ns=0.10263 hold_slack_ns=0.070067 cell_area_um2=8.5465e+05 power_mw=43.753
  PASS  drc          3 of 3 items passed, 2116 s

  SIGNOFF PASS mlc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup_slack_ns=0.4441 hold_slack_ns=0.1042 cell_area_um2=3.5472e+05 power_mw=202.27
  PASS  drc          3 of 3 items passed, 2231 s

The partition's mutants item passed with survivors 94 and 104, as in run 17. The partition's
own testbench, which catches both, landed after this run (below).

Own checks
----------

- Latency probe 7 of 7, four-state run 1 of 1 (2,782 control samples, 0 unknown), top
  floorplan check 15 of 15 (channels 37.80 um).
- Scan shift: partition 4 chains (1,724, 1,724, 1,724, 1,721), top 18 chains, 0 failures.
- Flat timing: func slow setup +0.106 ns and hold +0.247 ns, func fast hold +0.061 ns, shift
  slow setup +7.274 ns. Against the timing views, flat setup reads 0.339 ns less than the top's
  sign-off (0.444 ns), since the worst flat path lies inside a partition (+0.103 ns there).
- Bank paths: 7 register stages, 7 cycles, in all 16 banks; least read setup 1.849 ns (stage
  3), least read hold 0.224 ns.
- Static IR: partition 0.317% VDD of 2%, top 0.908% VSS of 1%.
- Strict antenna deck on the top's merged GDS: 0 violations in 31 rules.
- Abstract antenna data: 290 partition pins with partial metal and cut areas, 187 with gate
  area, 112 with diffusion area; the bad-input test caught all three bad LEFs.
- Clock offset: partition mean less top mean -0.034 to -0.065 ns at slow, +0.034 to +0.069 ns
  at fast, within 0.174 ns.
- View check: every figure of both levels at all three corners within 20 ps; the largest is
  clock-to-output, -0.0074 ns (partition, fast).
- Budget check (FAIL, listed in ``signoff/pending``)::

    FAIL u_bank_lane3 output_max worst lane_out_i[*]      margin  -0.614 ns  budget  5.250 ns  top side  +2.571 ns from M  (lane_out_i[8] at u_bank_lane3/output6634/X)  99 ports
      short: lane_out_i[*] -0.614, lane_out_q[*] -0.399

  Every other port group and position passed; the input minima with 4 to 33 ps. The worst path
  runs from ``lane_out_i[8]`` into ``u_merge`` through ``u_merge/_4209_``, a ``nand3_1`` that
  drives 0.160 pF with a 2.16 ns slew (1.73 ns of delay). Flat timing of the path passes (0.887
  ns out of ``u_bank_lane3``), since the partition's output leaves early, but the top's flow
  times the partitions by their views and never sees the budget. Run 17's top took 5.205 ns
  after the same port, this one 5.864 ns. The top's placement differs from run 17's from the
  start, because the partition's views changed with its ECO.

Fill timing bound (``scripts/fill_timing.sh``), the partition's half a listed miss::

  mlc_bank_lane worst setup 0.103 ns without fill, -0.307 ns with fill (-0.410)
  mlc_bank_lane worst hold 0.058 ns without fill, 0.067 ns with fill (+0.009)
  FAIL: mlc_bank_lane slack with fill is negative
  mlc_top worst setup 0.447 ns without fill, 0.026 ns with fill (-0.420)
  mlc_top worst hold 0.104 ns without fill, 0.103 ns with fill (-0.001)
  PASS: mlc_top slack with fill is not negative

Fill at the edges (``scripts/fill_edges.py``) on the merged top GDS::

  Metal1: 4 top shapes inside the outlines, 0 overlap fill, 0 closer than 0.42 um
  Metal2: 23 top shapes inside the outlines, 0 overlap fill, 0 closer than 0.42 um
  Metal3: 22 top shapes inside the outlines, 0 overlap fill, 0 closer than 0.42 um
  Metal4: 4 top shapes inside the outlines, 0 overlap fill, 0 closer than 0.42 um
  Metal5: 2 top shapes inside the outlines, 0 overlap fill, 0 closer than 0.42 um
  FILL EDGES PASS: 0 items

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Run 17
     - Run 18
   * - partition sign-off
     - PASS, setup +0.084 ns, hold +0.069 ns
     - PASS, setup +0.103 ns, hold +0.070 ns
   * - top sign-off
     - PASS, setup +0.136 ns, hold +0.085 ns
     - PASS, setup +0.444 ns, hold +0.104 ns
   * - fill against the top's wires at the partition edges
     - 750 items (found after the run)
     - 0 items
   * - fill timing bound, partition
     - FAIL, +0.084 to -0.324 ns
     - FAIL, +0.103 to -0.307 ns
   * - fill timing bound, top
     - FAIL, +0.136 to -0.249 ns
     - PASS, +0.447 to +0.026 ns
   * - budget check
     - PASS, least margin +0.045 ns
     - FAIL, -0.614 ns (``lane_out_i``, ``u_bank_lane3``)
   * - offset, partition less top
     - -0.112 to -0.159 ns slow, -0.017 to +0.011 ns fast
     - -0.034 to -0.065 ns slow, +0.034 to +0.069 ns fast
   * - flat setup, slow
     - +0.086 ns
     - +0.106 ns
   * - flat hold, fast
     - +0.061 ns
     - +0.061 ns
   * - Metal2 and Metal3 density, partition
     - 40.92%, 40.01%
     - 39.61%, 38.71%

After the run
-------------

Work on this run's build after the run, at later commits:

- View constraints. ``scripts/view_check.sh`` now also times each view with its hand-off
  constraints against the netlist and SPEF with the netlist's constraints, port by port
  (``scripts/view_ports.tcl``). On this run's partition hand-off it failed at every corner:
  output delays had the mean clock arrival added where it must be taken off (at slow,
  ``lane_out_q[2]`` setup -2.222 ns on the view against +2.018 ns on the netlist). The mean
  also came from the netlist's mode, with a driver on the clock port that the view does not
  have (2.115 ns against 1.844 ns at slow). Commit 5a9a0e4 corrects both and derates the mean
  as the netlist's timing derates a reference pin. ``make handoff`` then rebuilt only the
  hand-off constraints at commit 5a9a0e4 on this build, and the check was run again:

  Port slacks (func), view with its constraints less netlist with its own, largest difference:

  .. list-table::
     :header-rows: 1

     * - Level and corner
       - Setup
       - Hold
       - Bound
     * - partition slow
       - +0.193 ns (``scan_in[0]``)
       - +0.172 ns (``lane_out_i[0]``)
       - 1.298 ns
     * - partition fast
       - -0.079 ns (``lane_out_q[3]``)
       - +0.072 ns (``lane_out_q[3]``)
       - 0.608 ns
     * - top slow
       - -1.542 ns (``rst_n``)
       - +5.789 ns (``hrdata[7]``), FAIL
       - 2.990 ns
     * - top fast
       - -0.302 ns (``rst_n``)
       - +2.074 ns (``hrdata[7]``), FAIL
       - 1.370 ns

  The check passed at the partition and failed at the top: 16 of the 32 ``hrdata`` bits,
  ``hresp`` and ``hreadyout`` read hold that much better on the top's view, while their setup
  agrees within 0.03 ns. The view's clock-to-output at these outputs is the latest path; the
  netlist's earliest path is far shorter, and the view check had held only the latest
  clock-to-output. This is listed in ``signoff/pending`` (``view_check``). The fault run
  ``--fault late-inputs`` (2.0 ns on every input delay of the view's constraints) failed at
  every corner of the partition.

- Partition testbench. ``tests/tb/mlc_bank_lane_tb.sv`` drives the partition's own ports (an
  extra bench of the partition's sign-off configuration): bank reads checked word by word with
  ``rd_data`` held between reads, and lane batches in pulse order and shuffled, compared cycle
  by cycle and against the arithmetic. ``signoff run signoff/mlc_bank_lane.toml --only
  design,bench,coverage,mutants`` at commit 6689192: 30 of 30 mutants caught over all modules
  and 20 of 20 in control logic, survivors 94 and 104 now caught by ``test=banks`` and
  ``test=lane_hold``. The release bars count only the design's own bench, which still leaves
  them.

Release
-------

``signoff run signoff/NAME.toml -j 5 --release --out build/signoff/release2_NAME`` on this run's
build, from a checkout of f23d2ae, which holds this run's ``runs/signoff.csv``::

  SIGNOFF PASS mlc_bank_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mlc_top: 31 passed; not applicable: frozen, rebuilt, faults

A first pair of release runs, from a checkout of 5a9a0e4, compared against run 17's
``runs/signoff.csv`` and so failed the top's record item (``setup_slack_ns: 0.4441, recorded as
0.13575``, and ``excepted_endpoints: 5756, recorded as 5774``); the partition's passed.

CI (``.ci/run``) from a fresh clone of f23d2ae with an empty HOME passed in 9.0 minutes.

Not run or not checked: a slew margin at global route; a view for early analysis; ECO rounds
that go on while the fill margin is unmet; holding the top's repair to the partition budgets.
