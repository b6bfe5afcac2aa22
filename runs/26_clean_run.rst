==============================================================================
Run 26: commit 82f6ec1 from an empty build, top fill bound, scan trace and drop missed
==============================================================================

A clone of commit 82f6ec1 (the COMMIT byte-lane change and its bench run) ran
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=5 NUM_CORES=10`` from an empty build folder
from 09:45 (UTC, 2026-12-25). At 12:00 run 27 started beside it with the corrected ECO, and run
26 went on at the lowest priority to give the rest of its figures.

Partition
---------

The partition is the same as run 25's: its RTL did not change, and every stage repeated run
25's figures. The ECO met every check in one round (setup +0.448 ns slow, hold +0.068 ns fast),
and the sign-off command passed::

    SIGNOFF PASS mlc_bank_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its ``--release`` run on the same build passed too (30 items, ``record`` 15 of 15). Setup
+0.495 ns, hold +0.068 ns, 863,847 um2 of cells, 44.15 mW.

Top ECO and the fill
--------------------

The top entered its ECO with setup +0.035 ns at slow (-0.383 ns with the fill). Commit aa1f5fe
allowed six rounds, and all six ran. Every check without the fill was met from round 3 on, but
with the fill the top never passed:

.. list-table:: Top ECO, setup at slow with grounded fill
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - Sizing pass, its own final WNS
     - Moves
     - Extracted after the round
   * - 1
     - -0.050 ns
     - 16 resized, 12 pin swaps
     - -0.150 ns
   * - 2
     - +0.133 ns
     - 6 resized, 9 pin swaps
     - -0.388 ns
   * - 3
     - +0.128 ns
     - 6 pin swaps
     - -0.078 ns
   * - 4
     - +0.127 ns
     - 9 pin swaps
     - -0.082 ns
   * - 5
     - +0.064 ns
     - 4 pin swaps
     - -0.059 ns
   * - 6
     - +0.117 ns
     - 6 pin swaps
     - -0.057 ns

The sizing pass believed each round's changes; extraction did not. Two causes were read from
the log and the estimator's source:

- A pin swap moves a pin to the other input net, and the extraction that the pass times on
  belongs to the old connection. The next SPEF read warns of it for every swapped cell::

      [WARNING STA-1651] build/mlc_top/eco/slow.spef line 454537, u_merge/_4023_ not connected to net u_merge/_1519_.

  From round 3 on, the pass only swapped pins back and forth on the same ``u_merge`` paths.
- From round 2 on, the estimator's source is placement (set by the round's design repair), so
  repair_timing estimates every net that it resizes again from placement, without the fill.

The ``RSZ-0098`` lines that run record 25 took for the sizing pass come from the round's later
setup repair on the extraction without the fill, where nothing missed. Commit 77048e3 leaves pin
swaps out of the sizing pass and sets the estimator's source to detailed routing for the pass, so
that a resized net keeps its extraction. On the flow's gcd example, with six times the wire
capacitance read as SPEF and ten cells resized after a placement estimate, the pass ended at
-1.010 ns by its own timing and -1.727 ns on a fresh read of the same parasitics; with detailed
routing as the source, -1.619 ns by both.

Own checks
----------

- ``scripts/fill_timing.sh``: the partition passed (setup +0.197 ns with the fill), the top
  failed::

      mlc_top worst setup 0.217 ns without fill, -0.057 ns with fill (-0.274)
      FAIL: mlc_top slack with fill is negative

- ``make floorplan-top`` failed 2 of 21: the top's ``clk`` chain stopped after 149 flops and
  only 1,003 of 2,826 scan flops were counted on a chain. The link from the ``w_ready``
  register to the next flop runs through 13 wire repeaters, and the chain search gave up at 8
  levels. Commit 1cf5fbb searches 64 levels; on run 26's top the check then passes 21 of 21
  (18 chains, 2,826 of 2,826 flops).
- ``scripts/ir_drop.sh`` failed at the top::

      FAIL VDD: worst drop 12.18 mV = 1.015 % of 1.20 V (share 1.0 %) at FILLER_203_4217/VDD (2024.6400, 774.9000), 106758 terminals

  The drop map over 200 x 250 um tiles reads 7 to 9 mV along the spine and 12.2 mV in one tile
  at its east edge, beside ``u_crossbar`` registers and three ``sg13g2_buf_16`` leaf buffers.
  The top's TopMetal1 straps kept the partition's phase (offset 13.6 um), which left the spine's
  east edge 36 um from the nearest VDD strap and its west edge 39 um from the nearest VSS strap,
  fed along Metal1 rails only. Commit b60a7aa centres the straps in the spine with VDD 9.16 um
  inside each edge. The grid rebuilt that way on run 26's final database read 0.830% VDD and
  0.828% VSS (0.933% VDD with VSS at the edges).
- The partition passed its drop share (VDD 0.179%, VSS 0.158%).
- ``scripts/antenna_strict.sh`` failed on the top's GDS with 20 items, 4 on each layer from
  Metal3 to TopMetal2, at two gates inside ``u_bank_lane1``: the partition's hold buffers
  ``hold10678`` and ``hold11086`` on its inputs ``lane_in_data[9]`` and ``lane_in_data[18]``.
  The top's ECO had put a hold buffer (``hold4224``) on the first of those nets, so the pin hung
  on a new net without the diode that the edge stage had put beside it. Commit 26888a2 gives
  every partition input whose net has no diode a diode beside its pin in the diode stage after
  the ECO. On run 26's database that stage added 226 diodes and ended with 0 antenna nets and
  0 routing violations; the strict deck was not run on that trial.

Top sign-off
------------

The sign-off command passed every check of the top but one::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL mlc_top (not signed off): 29 passed; failed: design; not applicable: frozen, rebuilt, faults, record

The bench's new ``commit_lanes`` run was its thirteenth, and the command takes at most twelve.
Commit ccfaa14 runs those checks at the end of the ``ahb_errors`` run. The rest: setup +0.453 ns,
hold +0.104 ns, 365,540 um2, 204.33 mW with the four partitions; the command's own drop check
(ideal supplies on the TopMetal2 pins) passed. Flat timing passed (setup +0.453 ns).

Run 26 is not a release: its top fails the design check, the fill bound, the drop share, the
strict antenna deck and, before commit 1cf5fbb, the floorplan check.
