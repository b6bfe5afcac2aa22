===========================================
Run 22: the diode stage after the top's ECO
===========================================

A fresh clone of commit 4cbcdf0 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=5
NUM_CORES=8`` on a copy of run 21's build from 18:41 (UTC, 2026-12-24), beside run 21's top
release run and CI. The partition's inputs were unchanged, so only the top's final stage ran
again: the closing ECO, then the new diode stage (``flow/mlc_top/eco_diodes.tcl``), the stream
and fill, the views and the hand-off; then both sign-off runs and every own check. The make target
ended at 20:34 with ``signoff: every part passed``. The run is not a release.

Results:

- The top's ECO repeated run 21's to the figure (two rounds; after round 2 setup +0.147 ns,
  hold +0.037 ns, and +0.071 ns setup with the fill).
- The diode stage found 253 top gates on partition output nets without a diode within 5 um,
  added a diode beside each, and left 0 antenna nets and 0 routing violations.
- ``SIGNOFF PASS mlc_bank_lane`` (29 items), which repeats run 21's partition, and ``SIGNOFF
  PASS mlc_top`` (30 items)::

    setup_slack_ns=0.5562 hold_slack_ns=0.10263 cell_area_um2=3.6267e+05 power_mw=202.43

  (run 21's top: +0.556 ns, +0.103 ns, 361,290 um2).
- Strict antenna deck on the top's merged GDS: ``ANTENNA PASS: 0 violations in 31 rules``
  (run 21: 20 items).
- Fill timing bound: partition +0.231 to +0.172 ns, top +0.138 to +0.051 ns with grounded fill;
  the diodes' load cost the top 9 ps without fill and 20 ps with it.
- Fill at the partition edges: 0 items.

- Static IR: partition 0.317%, top 0.839% VDD and 0.924% VSS; top floorplan check (0 channel
  cells, 18 chains), scan shift (4 and 18 chains, 0 failures), latency probe, bank paths (7
  stages in all 16 banks), abstract antenna data and its bad inputs.

- Flat timing: func slow setup +0.650 ns, hold +0.249 ns slow and +0.062 ns fast; shift slow
  setup +8.001 ns.
- Clock offset, partition mean less top mean: -0.116 to -0.170 ns at slow, -0.025 to +0.007 ns
  at fast, within 0.174 ns.
- Budget check passed in every position; least margins +0.041 ns on the output maximum
  (``rd_data`` at ``u_bank_lane2``) and +0.069 ns on the input minimum (``lane_in_data`` at
  ``u_bank_lane0``).
- View check: every figure within its bound; the top's shift-mode setup at ``rst_n`` +2.830 ns
  against a bound of 2.836 ns at slow, as in run 21.

Not run: ``signoff run --release`` on this build. The run's ``runs/signoff.csv`` was not
committed; the committed one is run 21's.
