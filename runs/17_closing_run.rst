===============================================================================
Run 17: closing run of release 1.2, fill and the kit's whole deck at both levels
===============================================================================

A fresh clone of commit 5e3bf27, with an empty ``build/``, ran ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=5 NUM_CORES=10`` in one make process: both levels from
synthesis to filled GDS, views and hand-off, the sign-off command whole at each level (the
partition's beside the top's build), the layout checks beside the top's sign-off run, then the
timing checks. It started at 21:23 and ended at 00:08 (UTC, 2026-12-23 to 24), about 165 minutes. Sign-off
passed at both levels with the kit's extra rules and density, flat timing passed, and the make
target ended with ``signoff: some part failed`` for two own checks: the fill timing bound, a
listed miss, and the partition's IR drop, which stopped on a fault of its own script (below).

Since run 16 (commit 31c1db9) the flow changed in six places, each found by reading run 16's
results as an integrator would:

- Layer RC. The platform's correlation gives Metal5 0.086 fF/um, while the extraction rules and
  run 16's routed partition give 0.182. The global-route estimate read the partition 1.0 ns
  optimistic (+0.228 against -0.768 ns extracted), and the ECO then recovered 1.07 ns with 540
  cells. With Metal5 at 0.182 fF/um in every stage and the ECO, the same database re-estimated
  reads -0.753 ns. Global-route repair now sees that, and the routed partition reads -0.059 ns
  before the ECO, against +0.249 ns at global route.
- Abstract antenna data. Both abstracts carry each pin's gate, diffusion, partial metal and
  partial cut areas, written from the final database and read back before the LEF is put in
  place.
- Port budgets. Flat timing of run 16 put the partition registers 0.062 to 0.094 ns before the
  top's at slow and 0.015 to 0.042 ns after at fast, not 0.26 ns after as the tree step's
  placement estimate had said. It also showed that the top's paths need up to 2.15 ns before a
  partition input and 6.90 ns after an output, against the plan's 1.35 and 2.2 ns. Each port
  group's maximum is now the top's worst need plus 0.2 ns.
- Timing views. Reading them back against the netlists found the SDC's output load counted
  twice, no derates on the check arcs, and the top's clock tree paths ending at the partition
  pins. The view step corrects all three.
- Fill. Both levels are filled after streaming, and sign-off runs the kit's extra rules and its
  density deck. The top's TopMetal2 straps moved from a 75.6 to a 78.48 um pitch, so that they
  cross every partition in one band that the partition's own TopMetal2 fill keeps clear of.
- Sign-off order. The partition's sign-off run goes beside the top's build, and the layout
  checks beside the top's sign-off run.

Stage correlation
-----------------

``scripts/stage_table.py`` on each build, setup at the slow corner and hold at the fast corner
(ns). Placement is timed with ideal clocks on placement estimates, the clock tree and global
route on the flow's estimates, and the routed design and each ECO round on parasitics extracted
as sign-off extracts them.

.. list-table:: Worst slack at each stage, run 16 against run 17
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Level and stage
     - Setup, 16
     - Setup, 17
     - Hold, 16
     - Hold, 17
   * - partition, placed
     - +1.181
     - +0.416
     - -0.002
     - -0.002
   * - partition, clock tree
     - +0.266
     - +0.266
     - +0.045
     - +0.045
   * - partition, global route
     - +0.228
     - +0.249
     - +0.047
     - +0.043
   * - partition, routed before the ECO
     - -0.768
     - -0.059
     - -0.029
     - -0.031
   * - partition, ECO round 1
     - -0.142
     - +0.084
     - +0.064
     - +0.058
   * - partition, ECO round 2
     - +0.302
     -
     - +0.071
     -
   * - top, placed
     - -0.946
     - -0.975
     - +0.054
     - +0.054
   * - top, clock tree
     - +0.100
     - +0.010
     - +0.054
     - +0.051
   * - top, global route
     - +0.088
     - +0.054
     - +0.053
     - +0.055
   * - top, routed before the ECO
     - -0.147
     - -0.026
     - +0.064
     - +0.053
   * - top, ECO round 1
     - +0.055
     - +0.136
     - +0.095
     - +0.085
   * - top, ECO round 2
     - +0.336
     -
     - +0.095
     -

The gap between the global-route estimate and the routed, extracted partition fell from 1.00 to
0.31 ns. On run 16's worst path (``reset_stage`` through nine fan-out buffers to a clock gate's
``SCE``) 0.98 ns of the 1.00 ns came from Metal5: the net ``u_lane/net7297`` ran 548 of its
844 um there, with 0.0985 pF estimated against 0.1786 pF extracted. Routed wires came out 7 to
15% shorter than their global routes, so detours play no part. The extracted clock tree reads
the mean insertion 0.115 ns earlier than the estimate at both corners and the same skew, worth
0.015 ns on that path. The partition's placement figure is lower than run 16's because the
placement estimate is now timed against the new output budgets (``lane_out_valid``). The
remaining 0.31 ns comes with 36 slew, 1 capacitance and 9 fan-out misses before the ECO. The
fan-out misses are antenna diodes, which the global route's repair places after its own
electrical repair, and the slew misses lie on long Metal4 and Metal5 nets with more coupling
than the layer average. A slew margin at global route was not tried.

Sign-off
--------

The partition's ECO met every check in one round (456 cells added or resized, 825 nets
rerouted), and the top's in one round (52 cells, 102 nets, 11 diodes). Sign-off::

  SIGNOFF PASS mlc_bank_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup_slack_ns=0.084145 hold_slack_ns=0.069206 cell_area_um2=8.5464e+05 power_mw=43.748
  PASS  drc          3 of 3 items passed, 2177 s   (ran 862 KLayout rules, density)

  SIGNOFF PASS mlc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup_slack_ns=0.13575 hold_slack_ns=0.085308 cell_area_um2=3.5511e+05 power_mw=202.34
  PASS  drc          3 of 3 items passed, 1920 s   (ran 862 KLayout rules, density)

The drc items no longer note that the extra rules or density were left out. The top's antenna
item (0 nets) has no note: it now reads the partitions' inputs through their LEF's gate areas.
The mutants item passed with the same survivors as run 16.

The partition's setup margin is smaller than run 16's (+0.302 ns), since its output budgets
now carry the top's real paths (``lane_out_valid`` 7.10 ns after the edge, against 2.20) and
its ECO asks for 0 ns. The top's is smaller too (+0.328 ns in run 16), and flat timing puts the
whole design at +0.086 ns.

Own checks
----------

- Latency probe 7 of 7, four-state run 1 of 1 (2,782 control samples, 0 unknown), top
  floorplan check passed.
- Scan shift: partition 4 chains (1,724, 1,724, 1,724, 1,721), top 18 chains, 0 failures.
- Flat timing: func slow setup +0.086 ns and hold +0.245 ns, func fast hold +0.061 ns, shift
  slow setup +7.370 ns. Against the timing views, flat setup reads 0.050 ns less than the top's
  sign-off (0.136 ns).
- Bank paths: 7 register stages, 7 cycles, in all 16 banks; least read setup 1.851 ns (stage
  3), least read hold 0.190 ns (stage 5).
- Static IR: the top passed (0.908% VSS of 1%). The partition's run stopped with ``ERROR
  ir_drop: flow/mlc_top/pdn.tcl sets no strap_pitch``: the script read the strap pitch from
  ``pdn.tcl``, which now takes it from ``flow/mlc_top/straps.mk``. Commit 3061b17 reads it
  there, and the script then passed on this run's build (0.317% VDD of 2%), with every crossing
  on a strap of its net in the top's database.
- Strict antenna deck on the top's merged GDS: 0 violations in 31 rules.
- Abstract antenna data: 290 partition pins with partial metal and cut areas, 187 with gate
  area, 112 with diffusion area; 0 inputs without a gate. The bad-input test caught all three
  bad LEFs and passed the good one.
- Fill timing bound (FAIL, listed in ``signoff/pending``)::

    mlc_bank_lane worst setup 0.084 ns without fill, -0.324 ns with fill (-0.408)
    mlc_bank_lane worst hold 0.058 ns without fill, 0.066 ns with fill (+0.007)
    mlc_top worst setup 0.136 ns without fill, -0.249 ns with fill (-0.385)
    mlc_top worst hold 0.085 ns without fill, 0.080 ns with fill (-0.006)

  The make target ran the top's half only after the partition's half had failed; it was run by
  hand on this build, and the target now runs both.
- Clock offset: partition mean less top mean -0.112 to -0.159 ns at slow, -0.017 to +0.011 ns
  at fast, within 0.174 ns.
- Budget check: passed at every port and position; least margin 0.045 ns (``lane_out_q``,
  ``u_bank_lane3``, output maximum).
- View check: every figure of both levels at all three corners within 20 ps; the largest is
  clock-to-output, -0.008 ns (partition, fast).

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Run 16
     - Run 17
   * - partition sign-off
     - PASS, setup +0.302 ns, hold +0.071 ns
     - PASS, setup +0.084 ns, hold +0.069 ns
   * - top sign-off
     - PASS, setup +0.328 ns, hold +0.095 ns
     - PASS, setup +0.136 ns, hold +0.085 ns
   * - kit's extra rules and density
     - not run
     - PASS at both levels (862 rules and the density deck)
   * - fill
     - none
     - both levels, Metal1 to Metal5 40 to 56%, TopMetal1 about 50%, TopMetal2 28.5% (partition)
       and 53.3% (top), Activ 35.9% and 35.4%
   * - top antenna item
     - note: partitions' inputs not checked
     - no note, 0 nets
   * - abstract antenna data
     - none
     - every signal pin of both LEFs
   * - offset, partition less top, routed
     - +0.26 ns (tree step's estimate); -0.062 to -0.094 slow, +0.015 to +0.042 fast measured
     - -0.112 to -0.159 ns slow, -0.017 to +0.011 ns fast
   * - budget check
     - fails (up to -4.70 ns, ``lane_out_valid``) against the plan's budgets
     - passes, least margin +0.045 ns
   * - view check, largest difference
     - 0.62 ns (setup arcs without derates)
     - 0.008 ns
   * - global route to routed, partition setup
     - +0.228 to -0.768 ns
     - +0.249 to -0.059 ns
   * - flat setup, slow
     - +0.304 ns
     - +0.086 ns
   * - flat hold, fast
     - +0.070 ns
     - +0.061 ns
   * - fill timing bound
     - not measured
     - FAIL, -0.324 ns partition, -0.249 ns top

Release
-------

``signoff run signoff/NAME.toml -j 5 --release --out build/signoff/release_NAME`` on this run's
build::

  SIGNOFF PASS mlc_bank_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mlc_top: 31 passed; not applicable: frozen, rebuilt, faults

Not run or not checked: the view constraints were not timed against the netlist's; a slew
margin at global route was not tried; the partition's single-bank path table in the integration
notes was not restated from this run.

After the run
-------------

Read after the run, the merged top GDS shows the partitions' fill meeting the top's own wires
where they reach the partition pins inside the outline. The top's sign-off drc passed because
it takes the partition as a black box that passed its own run, and the partition's run has no
top wires in it. ``scripts/fill_edges.py`` counts top-level metal inside each outline against
the partition's fill::

  Metal2: 24 top shapes inside the outlines, 18 overlap fill, 18 closer than 0.42 um
  Metal3: 25 top shapes inside the outlines, 533 overlap fill, 166 closer than 0.42 um
  FILL EDGES FAIL: 750 items

The top's wires reach at most 8 um into an outline. The partition's fill now keeps 10 um from
its outline. Run 17's partition GDS filled again with that fix, swapped into the top's unfilled
GDS and the top filled again, gives ``FILL EDGES PASS: 0 items``, and the partition's density
deck on it finds nothing (Metal2 39.64%, Metal3 38.68%, TopMetal2 27.64%). No clean ``make
signoff`` has built the fix yet, so both rows stand in ``signoff/pending``.
