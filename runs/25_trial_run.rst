=========================================================================
Run 25: the flow of commit 4495a22 on a copy of run 24's build, stopped
=========================================================================

A clone of the flow of commit 4495a22 ran ``make signoff SIGNOFF_CORES=5 NUM_CORES=10``,
without ``--record``, on a copy of run 24's build from 01:00 (UTC, 2026-12-25). Only the closing
ECO's fanout check differs from run 24's flow, so the partition ran again from its final stage,
and the top from synthesis. The run is not clean and not a release. It stopped at 02:43 in the
top's closing ECO (below). Two starts before it, at 00:48 and 00:55, stopped in the partition's
first ECO check on faults of the new fanout check itself: a pin lookup by its escaped database
name, and a pattern that missed the report's blank slack of -1. Both failed loudly and were
corrected before commit 4495a22.

Partition
---------

Every one of the 11 fanout misses before the ECO was over the limit only through antenna
diodes, so the ECO met every check after one round::

    after round 1, corner slow: setup WNS 0.448 TNS 0.000 ns, hold WNS 0.225 TNS 0.000 ns
    after round 1, corner fast: setup WNS 1.013 TNS 0.000 ns, hold WNS 0.068 TNS 0.000 ns
    after round 1: no misses, none with the fill
    ECO: every check met after 1 rounds

The sign-off command passed all 29 of its design checks on the partition (drc 3 of 3 with the
extra rules and density, lvs, slack 42 of 42, electrical 19 of 19), with setup +0.495 ns, hold
+0.068 ns, 863,850 um2 of cells and 44.1 mW. Its verdict was ``SIGNOFF FAIL`` on the ``record``
item alone, since a run without ``--record`` is held to the committed figures (run 21's setup
of +0.291 ns) within 0.174 ns. The floorplan check passed 20 of 20, spares included.

.. list-table:: Partition, run 22 against run 25
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 22
     - Run 25
     - Source
   * - slew misses entering the ECO
     - 36
     - 1
     - ECO log
   * - setup entering the ECO, slow
     - -0.059 ns
     - +0.229 ns
     - ECO log
   * - ECO rounds, cells added or resized
     - 2, 457 + 61
     - 1, 402
     - ECO log
   * - sign-off setup, slow
     - +0.291 ns
     - +0.495 ns
     - sign-off
   * - sign-off hold, fast
     - +0.071 ns
     - +0.068 ns
     - sign-off
   * - cell area
     - 856,080 um2
     - 863,850 um2
     - sign-off
   * - spare cells
     - none
     - 588 in 42 modules, 168 ties
     - placement log

Top
---

Placement put 24 spare modules over the spine's logic, 336 spare cells (1.82% of 18,418 cells)
and 96 tie cells, at a pitch of 198.24 x 218.89 um, every point within 147.7 um of a module.
The tree step put two repeaters on the partition trunk and expected routed offsets of +0.002
to +0.008 ns at slow and +0.022 to +0.027 ns at fast. After the tree, setup was +0.065 ns at
slow and hold +0.055 ns at fast. On the routed top, timed flat with the partition's sign-off
netlist and parasitics, the offsets were +0.009 to +0.079 ns at slow and +0.022 to +0.075 ns at
fast, 0.095 ns or more from the tolerance (integration notes, Clocking at the boundary).

The top's ECO entered with setup -0.054 ns at slow (-0.390 ns with the fill). Round 1 changed
121 cells and added 12 diodes and met every check without the fill, leaving setup -0.048 ns with
it. Round 2 changed 13 cells. Round 3 changed one cell, and its incremental global route stopped::

    round 3: cells added or resized 1, nets rerouted 2
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental router stops on any overflow, and a round's new routes in the spine, which the
top's global routes already fill, can find some. Commit 1f18f32 lets that round's global route
finish with congestion and leaves the result to the detailed router and the round's routing
check. With it, the top's ECO ran again by hand on the same database (its command line from the
final stage) and ended::

    after round 4, corner slow, with the fill: setup WNS -0.001 TNS -0.001 ns, hold WNS 0.129 TNS 0.000 ns
    after round 4, corner slow: setup WNS 0.189 TNS 0.000 ns, hold WNS 0.141 TNS 0.000 ns
    after round 4, corner fast: setup WNS 1.195 TNS 0.000 ns, hold WNS 0.053 TNS 0.000 ns
    after round 4: slew 0, capacitance 0, fanout 0, clock pins 0, antenna nets 0, routing violations 0
    ECO: 1 checks with the fill still miss after 4 rounds (judged by scripts/fill_timing.sh)

Every round's routing check read 0 violations, so the stage now passes, but the top leaves 1 ps
of setup with grounded fill after four rounds (run 22: +0.051 ns), which the fill timing bound
would fail. Rounds 2 and 3 left it at -0.048 and -0.049 ns, and each round's sizing pass on the
extraction with the fill reported no setup violation (RSZ-0098), so the pass and the check do not
read the same worst path there. Its cause was not found. The top's diode stage, views, hand-off
and sign-off were not reached in this run.

Pictures
--------

The placement pictures in ``runs/`` are redrawn by the commands of ``make pictures``: the
partition's from run 24's placed database, the top's from run 25's, where the partitions'
abstracts show their TopMetal2 obstruction outside the strap bands. The routed pictures are
still run 21's, since no final layout of the present flow exists.
