=====================================================================
Run 27: the flow of commit ccfaa14 from an empty build, release 1.5
=====================================================================

A clone of commit 77048e3 (the COMMIT byte-lane change with the corrected ECO sizing pass) ran
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=5 NUM_CORES=10`` from an empty build folder
from 12:00 (UTC, 2026-12-25), beside the end of run 26. As run 26's checks failed, their
corrections reached the clone during the run, each before the first stage that reads the changed
file:

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Time
     - Commit
     - Change
     - Run 27 then
   * - 12:38
     - 1cf5fbb
     - chain search of the floorplan check
     - partition in detailed routing
   * - 12:45
     - b60a7aa
     - TopMetal1 phase of the top grid
     - partition in its final stage, top not yet placed
   * - 13:17
     - 26888a2
     - diode stage for partition inputs
     - top placement
   * - 13:34
     - ccfaa14
     - bench runs folded into twelve, and the diode stage's bad-input test (1350671)
     - top detailed routing

No stage's inputs changed after that stage had run: every stage hashes the content of its
inputs, the partition's stages read none of these files, and the top's floorplan, diode stage
and sign-off ran after their changes arrived. The build is therefore the one that a clean run of
ccfaa14 makes, but it did not come from one clean checkout of it.

Partition
---------

Every stage repeated runs 25 and 26. The ECO met every check in one round, and sign-off passed,
with ``--record`` and then ``--release``::

    SIGNOFF PASS mlc_bank_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mlc_bank_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.495 ns, hold +0.068 ns, 863,847 um2 of cells, 44.15 mW; 588 spares in 42 modules,
every logic cell within 151.8 um of a module centre.

Top
---

Placement put 24 spare modules (336 spares, 1.82% of 18,414 cells, and 96 ties) in the spine,
every cell within 147.1 um of a module centre. The tree step put two repeaters on the partition
clock branch and expected routed offsets of +0.006 to +0.009 ns at slow and +0.025 to +0.028 ns
at fast.

The ECO entered with setup +0.027 ns at slow (-0.194 ns with the fill), 2 slew and 1 fanout
misses. Its sizing pass, now on the extraction with the fill, resized 29 cells and read
+0.099 ns by its own timing; extracted after the round, +0.112 ns::

    after round 1, corner slow, with the fill: setup WNS 0.112 TNS 0.000 ns, hold WNS 0.135 TNS 0.000 ns
    after round 1, corner slow: setup WNS 0.219 TNS 0.000 ns, hold WNS 0.145 TNS 0.000 ns
    after round 1, corner fast: setup WNS 1.203 TNS 0.000 ns, hold WNS 0.051 TNS 0.000 ns
    after round 1: no misses, none with the fill
    ECO: every check met after 1 rounds

The diode stage after it gave 108 partition inputs a diode and ended with 0 antenna nets and
0 routing violations.

Sign-off
--------

::

    SIGNOFF PASS mlc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.344 ns, hold +0.087 ns, 363,455 um2 of cells, 204.17 mW with the four partitions,
15,272 cells synthesized. Mutant survivors 10 and 14 are the two listed in the README.

.. list-table:: Top, run 26 against run 27
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 26
     - Run 27
     - Source
   * - ECO rounds
     - 6
     - 1
     - ECO log
   * - setup with grounded fill, slow
     - -0.057 ns
     - +0.113 ns
     - ``scripts/fill_timing.sh``
   * - static drop, VDD and VSS
     - 1.015%, 0.860%
     - 0.744%, 0.878%
     - ``scripts/ir_drop.sh``
   * - strict antenna deck
     - 20 items
     - 0 items
     - ``scripts/antenna_strict.sh``
   * - floorplan check
     - 19 of 21
     - 21 of 21
     - ``make floorplan-top``
   * - sign-off
     - FAIL (design: 13 bench runs)
     - PASS, 30 items
     - sign-off
   * - sign-off setup and hold
     - +0.453 ns, +0.104 ns
     - +0.344 ns, +0.087 ns
     - sign-off

Own checks
----------

Every own check of ``make signoff`` passed:

- Floorplan check, partition 20 of 20 and top 21 of 21 (18 chains, 2,826 of 2,826 flops; 24
  spare modules, every logic cell within 146.9 um of a full one).
- Static drop: partition VDD 0.179% and VSS 0.158% (share 2%), top VDD 0.744% and VSS 0.878%
  (share 1%).
- Fill bound: partition +0.197 ns setup, +0.068 ns hold; top +0.113 ns setup, +0.050 ns hold.
- Strict antenna deck on the top's GDS: 0 violations in 31 rules. Fill at the partition edges:
  0 items.
- Flat timing: setup +0.216 ns (func, slow), hold +0.225 ns slow and +0.068 ns fast in both
  modes, shift setup +8.438 ns.
- Clock offset: +0.002 to +0.053 ns at slow, +0.022 to +0.061 ns at fast.
- Port budgets: least margins +0.258 ns (output maximum, ``lane_need`` at ``u_bank_lane0``),
  +0.361 ns (input maximum), +0.135 ns (output minimum), +0.025 ns (input minimum,
  ``lane_in_valid`` at ``u_bank_lane1``).
- Bank paths: 7 register stages in all 16 banks. SRAM loads: 0 of 256 pins over 64 fF (worst
  11.4 fF). Utilization: 52.22% placed, 56.63% after the ECO. Latency probe, four-state run,
  scan shift, abstract antenna data, partition clock report: passed.
- View check: every figure within its bound. Each view lies within 5.4 ps of its netlist at every corner. Port by port, with the hand-off constraints, the views lie within 0.193 ns of the netlists (the partition's ``scan_en`` in the ``shift`` mode), except the top's ``rst_n`` in the ``shift`` mode at 2.84 ns (the known case of the integration notes, Timing views, under its bound of 2.89 ns).

``make signoff`` ended with ``signoff: every part passed`` at 15:15, after 194 minutes.

The strict antenna deck's item in ``signoff/pending`` (release 1.4's 20 items) is closed by this
run and removed. The layout pictures in ``runs/`` are redrawn from run 27's build by the
commands of ``make pictures``, run by hand in the clone while the timing checks ran.

Release
-------

``signoff run signoff/NAME.toml --release`` ran on run 27's build from its clone at ccfaa14,
holding run 27's ``runs/signoff.csv``::

    SIGNOFF PASS mlc_bank_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mlc_top: 31 passed; not applicable: frozen, rebuilt, faults

Not done: a ``make signoff`` from one clean checkout of ccfaa14 (above). The integration notes'
tables of clock arrivals, port budgets by port group, boundary slacks, density and view checks
were not restated from this run.
