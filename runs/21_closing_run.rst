=============================================================
Run 21: the closing ECO on an extraction that holds the fill
=============================================================

A fresh clone of commit 7ef167d ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=5
NUM_CORES=10`` on a copy of run 20's build, from 15:22 to 18:34 (UTC, 2026-12-24). The stages
rerun on changed content: the partition ran again from its final stage (the closing ECO, the
stream and fill, the views), and the top from placement, since the partition's views changed;
then both sign-off runs and every own check. Sign-off passed at both levels with the
kit's extra rules and density, and the make target ended with ``signoff: some part failed``
for one own check, the strict antenna deck on the top's GDS (below).

Since run 20 the flow changed in one place (commit 7ef167d): the closing ECO repairs and checks
on an extraction that holds the fill. Each check streams the database as the final stage does,
fills the stream with ``flow/fill/fill.py``, adds the fill to a copy of the database as grounded
``VSS`` shapes and extracts both corners (``flow/eco/fill_parasitics.sh``), beside the
extraction without fill. Each round's first repair sizes cells on the extraction with the fill
and takes no placement estimate, so that resized nets keep the fill's load. A miss with the
fill takes another round but does not fail the stage. The fill margin of runs 18 to 20
(``flow/eco/fill_margin.mk``) is gone.

The cause, read on run 20's partition
-------------------------------------

Run 20's partition read -0.307 ns with grounded fill, at the clock gates' ``SCE`` pins, on the
tree from ``reset_stage`` (a ``nand2_1``, then ten buffers, ``buf_1`` among them driving 0.2
pF at slews of 1.2 ns). Only 9 endpoints lay below zero with fill, and the next paths were
+0.349 ns (``u_x_take_gate``) and +0.392 ns (``lane_out_valid``). In a scratch session on run
20's routed partition with the grounded-fill extraction loaded and no estimate, the ECO's
sizing pass resized one cell, ``fanout7309`` from ``buf_1`` to ``buf_2``, and read +0.254 ns
with fill. Runs 18 to 20 ran that pass after ``estimate_parasitics -placement``, so the
resized nets took placement estimates without the fill's load, and the pass read its ask met
after four cells. On run 20's top the same session took the bound from -0.145 to +0.129 ns with
two cells; the fill margin's ask on the extraction without fill (0.52 ns) read -0.078 ns with
fill after 68.

Closing ECO
-----------

Worst slack at each of the ECO's checks, from ``eco/eco.log`` (ns, setup at slow, hold at
fast):

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 14 16 16

   * - Level
     - Check
     - Setup
     - Hold
     - Setup, fill
     - Hold, fill
   * - ``mlc_bank_lane``
     - routed, before the ECO
     - -0.059
     - -0.031
     - -0.453
     - -0.025
   * - ``mlc_bank_lane``
     - round 1 (457 cells)
     - +0.175
     - +0.058
     - -0.222
     - +0.066
   * - ``mlc_bank_lane``
     - round 2 (61 cells)
     - +0.230
     - +0.071
     - +0.172
     - +0.069
   * - ``mlc_top``
     - routed, before the ECO
     - -0.250
     - -0.014
     - -0.598
     - -0.017
   * - ``mlc_top``
     - round 1 (370 cells, 26 diodes)
     - -0.198
     - +0.036
     - -0.411
     - +0.039
   * - ``mlc_top``
     - round 2 (38 cells)
     - +0.147
     - +0.037
     - +0.071
     - +0.039

In round 1 of the partition, the sizing pass read +0.075 ns with fill after two cells, and the
design repair and hold repair after it (267 buffers for slew, fanout and wires over 800 um, 133
hold buffers) left the reset tree at -0.222 ns with fill; round 2's sizing resized
``fanout7309`` and closed it. The top's first round missed setup without fill as well: its
setup repair read +0.136 ns on placement estimates for the 14 buffers that it added, and the
extraction read -0.198 ns. The top's ECO added 67 hold buffers (run 20: 210).

Stage correlation
-----------------

``scripts/stage_table.py --threads 2`` on this build (ns):

::

  level          stage                      setup slow  hold fast  hold slow  source
  mlc_bank_lane  placed                          0.416     -0.002     -0.123  3_place.odb, placement estimate, ideal clocks; ORFS metric setup 0.416 hold -0.123 (worst corner)
  mlc_bank_lane  clock tree, before repair                                    4_cts_final.rpt, 2 decimals; setup -1.93 (slow), hold -2.08 (slow)
  mlc_bank_lane  clock tree                      0.266      0.045      0.122  4_1_cts.log after post_cts.tcl
  mlc_bank_lane  global route                    0.249      0.043      0.168  5_1_grt.odb, global-route estimate; ORFS metric setup 0.249 hold 0.043 (worst corner)
  mlc_bank_lane  routed, before the ECO         -0.059     -0.031      0.060  eco/eco.log, extracted; slew 36 cap 1 fanout 9
  mlc_bank_lane  ECO round 1                     0.175      0.058      0.250  eco/eco.log, extracted; slew 0 cap 0 fanout 1
  mlc_bank_lane  ECO round 2                     0.230      0.071      0.249  eco/eco.log, extracted; slew 0 cap 0 fanout 0
  mlc_top        placed                         -0.999      0.054      0.211  3_place.odb, placement estimate, ideal clocks; ORFS metric setup 0.439 hold 0.054 (worst corner)
  mlc_top        clock tree, before repair                                    4_cts_final.rpt, 2 decimals; setup -1.62 (slow), hold -3.47 (slow)
  mlc_top        clock tree                      0.010      0.058      0.298  4_1_cts.log after post_cts.tcl
  mlc_top        global route                    0.078      0.057      0.263  5_1_grt.odb, global-route estimate; ORFS metric setup -0.059 hold 0.057 (worst corner)
  mlc_top        routed, before the ECO         -0.250     -0.014     -0.071  eco/eco.log, extracted; slew 3 cap 0 fanout 0
  mlc_top        ECO round 1                    -0.198      0.036      0.043  eco/eco.log, extracted; slew 2 cap 0 fanout 0
  mlc_top        ECO round 2                     0.147      0.037      0.044  eco/eco.log, extracted; slew 0 cap 0 fanout 0

Sign-off
--------

::

  SIGNOFF PASS mlc_bank_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup_slack_ns=0.29066 hold_slack_ns=0.071216 cell_area_um2=8.5608e+05 power_mw=43.757
  SIGNOFF PASS mlc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup_slack_ns=0.55632 hold_slack_ns=0.10263 cell_area_um2=3.6129e+05 power_mw=202.44

Own checks
----------

- Fill timing bound (PASS at both levels; ``signoff/pending`` row removed)::

    mlc_bank_lane worst setup 0.231 ns without fill, 0.172 ns with fill (-0.058)
    mlc_bank_lane worst hold 0.071 ns without fill, 0.069 ns with fill (-0.003)
    PASS: mlc_bank_lane slack with fill is not negative
    mlc_top worst setup 0.147 ns without fill, 0.071 ns with fill (-0.075)
    mlc_top worst hold 0.037 ns without fill, 0.039 ns with fill (+0.002)
    PASS: mlc_top slack with fill is not negative

  The fill boxes of the partition's final GDS (599,599) equal those of the ECO's last check,
  box for box. The check's ``--fault delay`` still fails after its box reader and database
  insertion moved to ``flow/fill`` (run on this build's partition, exit 1).
- Strict antenna deck on the top's merged GDS (FAIL, listed in ``signoff/pending``)::

    ANTENNA FAIL: 20 violations in 31 rules

  Ant.b on Metal3, Metal4, Metal5, TopMetal1 and TopMetal2 at four gate fingers of
  ``u_crossbar/hold4252`` and ``u_crossbar/hold4258`` (``dlygate4sd3_1``), hold buffers of the
  top's ECO whose inputs are ``rd_data[151]`` and ``rd_data[212]``, partition outputs. After the
  run, ``flow/mlc_top/eco_diodes.tcl`` (commit 4cbcdf0) on a copy of this build's ECO database
  found 253 top gates on partition output nets without a diode within 5 um, added a diode
  beside each, and routed them with 0 antenna nets and 0 routing violations in about 5
  minutes; the strict deck on that database's stream (unfilled) read 0 items.
- Budget check: passed at every port group and position. Least margins by position:

  .. list-table::
     :header-rows: 1

     * - Position
       - Input max, slow
       - Output max, slow
       - Input min, fast
       - Output min, fast
     * - ``u_bank_lane0``
       - 0.339 ``wr_data[*]``
       - 0.229 ``rd_data[*]``
       - 0.068 ``lane_in_data[*]``
       - 0.165 ``rd_data[*]``
     * - ``u_bank_lane1``
       - 0.301 ``wr_data[*]``
       - 0.150 ``rd_valid``
       - 0.082 ``lane_in_valid``
       - 0.154 ``rd_data[*]``
     * - ``u_bank_lane2``
       - 0.293 ``cfg_addr[*]``
       - 0.049 ``rd_data[*]``
       - 0.096 ``lane_in_valid``
       - 0.118 ``rd_data[*]``
     * - ``u_bank_lane3``
       - 0.302 ``cfg_addr[*]``
       - 0.057 ``rd_data[*]``
       - 0.075 ``lane_in_valid``
       - 0.155 ``rd_data[*]``

- View check: every figure of both levels at all three corners within 20 ps (largest
  clock-to-output -0.0073 ns, partition fast), the top's early views included (-0.0043 ns at
  fast), and every port slack within its bound. The top's hold at its ports agrees within 0.140
  ns at slow and 0.050 ns at fast. In the ``shift`` mode the top's setup at ``rst_n`` lies
  +2.830 ns apart against a bound of 2.836 ns at slow, and +1.286 against 1.297 ns at fast.
- Flat timing: func slow setup +0.650 ns, hold +0.249 ns slow and +0.062 ns fast; shift slow
  setup +8.008 ns.
- Clock offset, partition mean less top mean: -0.116 to -0.170 ns at slow, -0.025 to +0.008 ns
  at fast, within 0.174 ns (4 ps to spare at ``u_bank_lane2``). The partition pins' clock
  arrives at 1.10 to 1.14 ns at slow (run 20: 1.26 to 1.28 ns); the partition's own insertion
  is 1.94 to 1.96 ns in both runs.
- Static IR: partition 0.317% VDD and 0.273% VSS; top 0.839% VDD and 0.924% VSS against 1.0%.
- Top floorplan check passed (0 cells other than repeaters in the channels, 18 chains), fill at
  the partition edges 0 items, bank paths 7 stages in all 16 banks, scan shift (4 and 18
  chains, 0 failures), latency probe, four-state run, abstract antenna data and its bad inputs.
- ``signoff run signoff/NAME.toml --release`` on this build, from a checkout of 7ef167d with
  this run's ``runs/signoff.csv``: ``SIGNOFF PASS mlc_bank_lane`` (30 items), ``SIGNOFF PASS mlc_top`` (31 items).

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Run 20
     - Run 21
   * - partition sign-off
     - PASS, setup +0.103 ns, hold +0.070 ns
     - PASS, setup +0.291 ns, hold +0.071 ns
   * - top sign-off
     - PASS, setup +0.471 ns, hold +0.100 ns
     - PASS, setup +0.556 ns, hold +0.103 ns
   * - fill timing bound, partition
     - FAIL, +0.103 to -0.307 ns
     - PASS, +0.231 to +0.172 ns
   * - fill timing bound, top (partitions by their budgets)
     - FAIL, +0.129 to -0.145 ns
     - PASS, +0.147 to +0.071 ns
   * - strict antenna deck, top
     - PASS, 0 items
     - FAIL, 20 items (two hold buffers on partition outputs)
   * - budget check, least margins
     - +0.119 ns (output max), +0.025 ns (input min)
     - +0.049 ns (output max), +0.068 ns (input min)
   * - flat timing, func
     - setup +0.105 ns, hold +0.061 ns fast
     - setup +0.650 ns, hold +0.062 ns fast
   * - clock offset, slow
     - -0.013 to +0.017 ns
     - -0.170 to -0.116 ns
   * - static IR, top
     - 0.941% VDD, 0.910% VSS
     - 0.839% VDD, 0.924% VSS
   * - top hold buffers from the ECO
     - 210
     - 67
   * - cell area, partition and top
     - 854,650 and 362,150 um2
     - 856,080 and 361,290 um2

The routed layout pictures in ``runs/`` are drawn from this build's unfilled GDS after the run
(``scripts/layout_picture.py``); the placement pictures were not redrawn.
