=====================================================================
Run 16: closing run, SIGNOFF PASS at both levels, every own check passes
=====================================================================

A fresh clone of commit 31c1db9, with an empty ``build/``, ran ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=6 NUM_CORES=8`` in one make process: both levels from
synthesis to GDS, views and hand-off, the sign-off command whole at each level, then the own
checks. It started at 13:00 and ended at 15:12 (UTC, 2026-12-23), about 132 minutes. Sign-off
passed at both levels, flat timing passed, every own check passed, and the make target ended
with ``signoff: every part passed``.

Since run 15 (commit f125f31) only the top's ECO changed (commit 31c1db9), at its antenna
repair.

The cause and the fix
---------------------

Run 15 left one gate pin over the kit's strict antenna deck at the top: ``u_crossbar/_4252_/A2``
on ``u_crossbar/net1206``, cumulative ratio 200.23 against 200 from Metal4 up. The ECO's
``repair_antennas -ratio_margin 5`` had been meant for this net and placed no diode on it.
Read back on run 15's final database, ``check_antennas -verbose -net u_crossbar/net1206`` gives
for that pin::

    Layer: Metal4
      Partial area ratio:  192.63
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:  198.35
      Required ratio:  200.00 (Cumulative area)

and ``repair_antennas -ratio_margin 5`` on the same database reports ``Found 0 antenna
violations``. The tool's antenna checker applies the ratio margin to the partial ratios only
(its ``checkPAR``), and the kit's rules for the routing layers set only cumulative limits
(``ANTENNACUMAREARATIO 200``; the partial limit is 0 on Metal1 to TopMetal2), so the margin
never reached a routing layer. Commit 31c1db9 lowers each layer's cumulative limit by the
margin for the ECO's margin repair and sets the kit's values back before any check.

Tried first on run 15's routed top in a scratch session (same ECO inputs): round 1 placed 9
diodes on 6 nets, 4 of them on ``u_crossbar/net1206``; check_antennas read 0; the setup figure
after round 2 was +0.336 ns (run 15: +0.337 ns). The GDS streamed from that database passed the
strict deck with 0 items.

Partition ``mlc_bank_lane``
---------------------------

The partition's stages ran the same commands at the same thread count and repeated run 15 to
the figure: synthesis 33,344 cells, ECO from -0.768 ns (setup, slow) and -0.029 ns (hold, fast)
to +0.302 ns and +0.071 ns in 2 rounds, SRAM clock lead 0.70 to 0.82 ns slow and 0.32 to 0.36
ns fast, 0 of 256 ``A_DOUT`` pins over 64 fF at slow and typical (worst 13.8 fF).

Sign-off::

  SIGNOFF PASS mlc_bank_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: synth_cells=33344 die_area_um2=2.6349e+06 cell_area_um2=8.5631e+05 power_mw=43.78
    setup_slack_ns=0.30168 hold_slack_ns=0.071198

Top ``mlc_top``
---------------

Synthesis 15,301 cells; the stages up to detailed routing repeat run 15. The tree step put each
partition's registers 0.256 to 0.262 ns (slow) and 0.261 to 0.266 ns (fast) after the top's
registers. The ECO::

  routed, before the ECO, corner slow: setup WNS -0.147 TNS -0.284 ns, hold WNS 0.272 TNS 0.000 ns
  routed, before the ECO: misses: setup slow, slew 4
  port buffers added: 18
  round 1: cells added or resized 43, nets rerouted 87
  [INFO GRT-0012] Found 6 antenna violations.
  [INFO GRT-0015] Inserted 9 diodes.
  round 1: diodes added within 5% of the antenna limit: 9
  after round 1, corner slow: setup WNS 0.055 TNS 0.000 ns, hold WNS 0.346 TNS 0.000 ns
  round 2: cells added or resized 1, nets rerouted 2
  round 2: diodes added within 5% of the antenna limit: 0
  after round 2, corner slow: setup WNS 0.336 TNS 0.000 ns, hold WNS 0.346 TNS 0.000 ns
  after round 2, corner fast: setup WNS 3.012 TNS 0.000 ns, hold WNS 0.095 TNS 0.000 ns
  after round 2: slew 0, capacitance 0, fanout 0, clock pins 0, antenna nets 0, routing violations 0
  ECO: every check met after 2 rounds

The final database's own antenna read: ``final database 6_final.odb: antenna nets 0``.

Sign-off::

  SIGNOFF PASS mlc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: synth_cells=15301 die_area_um2=1.1968e+07 cell_area_um2=3.5481e+05 power_mw=202.44
    setup_slack_ns=0.32844 hold_slack_ns=0.095357

The top's antenna item notes ``not checked, for want of ANTENNAGATEAREA in the LEF: the inputs
of mlc_bank_lane``: the partition's abstract carries no antenna areas on its pins. The strict
deck below reads the merged GDS, partitions included. The note stood in run 15 as well.

The mutants item passed with the same survivors as run 15 (top 10 and 14; partition 94 and 104).

Own checks
----------

- Latency probe 7 of 7, four-state run 1 of 1 (2,782 control samples, 0 unknown), top
  floorplan check 15 of 15.
- Scan shift: partition 4 chains (1,724, 1,724, 1,724, 1,721), top 18 chains, 0 failures.
- Flat timing::

    FLAT func slow: PASS setup WNS 0.304 ns, PASS hold WNS 0.251 ns
      u_bank_lane2 to top  0.325  u_bank_lane2/u_lane/out_valid$_DFF_PN0_/Q -> u_merge/merge_i[6]$_DFFE_PN0P_/D
      setup against timing views: views 0.328 ns, flat 0.304 ns, flat minus views -0.025 ns
    FLAT func fast: PASS hold WNS 0.070 ns
    FLAT shift slow: PASS setup WNS 7.360 ns, PASS hold WNS 0.251 ns
    FLAT shift fast: PASS hold WNS 0.070 ns

- Bank paths: 7 register stages, 7 cycles, in all 16 banks.
- Static IR: partition 0.316% (VDD) of 2%, top 0.872% (VSS) of 1%.
- Clock report and SRAM output loads: as run 15 (above).
- Strict antenna deck on the top's merged GDS::

    ANTENNA PASS: 0 violations in 31 rules

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Run 15
     - Run 16
   * - partition sign-off
     - PASS, setup +0.302 ns, hold +0.071 ns
     - PASS, the same
   * - top sign-off
     - PASS, setup +0.329 ns, hold +0.095 ns
     - PASS, setup +0.328 ns, hold +0.095 ns
   * - top ECO diodes
     - 3
     - 9
   * - flat setup, slow
     - +0.304 ns
     - +0.304 ns
   * - flat hold, fast
     - +0.070 ns
     - +0.070 ns
   * - strict antenna deck, top
     - 8 items, one pin
     - 0 items

Release
-------

With every check passing, ``signoff/pending`` was emptied (commit 62a8bf0) and ``signoff run
signoff/NAME.toml -j 6 --release --out build/signoff/release_NAME`` was run at each level on
this run's build (15:15 to 15:39)::

  SIGNOFF PASS mlc_bank_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mlc_top: 31 passed; not applicable: frozen, rebuilt, faults

Each release run notes that the kit's extra rules were not run (a release of over 10,000
cells), and the top's notes that density was not checked.
