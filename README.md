# Lacombe-MLC multiline ensemble combiner

The combiner sits between the receive beamformer and the Doppler estimator of a cardiac
color-flow ASIC. It stores each line group of 8 receive lines x 128 gates x 8 pulses
corner-turned in 16 SRAMs, removes clutter with a programmable regression filter, phase-aligns
every pixel by its lag-one autocorrelation and the transmit's time offset, and sums the two
transmits into 4 output lines. It is built in IHP SG13G2 at 115 MHz as four placements of one
hardened partition, `mlc_bank_lane` (4 SRAMs and one lane of M = 6 multiply-accumulate units),
around the top level `mlc_top`.

![routed top](runs/mlc_top_routed.png)

**Status: the design is not signed off.** Run 27 (run record `runs/27_release_run.rst`)
built both levels from an empty build folder and gave `SIGNOFF PASS mlc_bank_lane` (29 items)
and `SIGNOFF PASS mlc_top` (30 items), with the kit's extra DRC rules and its density deck on the
filled layouts, and every own check of `make signoff` passed (Own checks, below). It is not one
`make signoff` from a clean checkout: it started from commit 77048e3, and four corrections
found by run 26 reached its clone during the run, each before the first stage that reads the
changed file (the run record lists them). Its build is the one that a clean run of commit
ccfaa14 makes, but no such run has been made. Release 1.5 (below) is taken from run 27. Figures
come from run 27 unless a row names another run.

**RTL freeze** was declared at commit 9c91638. The RTL changed after it five times, each
for a named report: the partition's reset stage and the packed `x_taken` (flat timing and
sign-off rtl of run 07), the clock gates opened in reset (sign-off gatesim of run 08), the
lane's run gate left out of that (sign-off rtl of run 09), and single-slot selects that read
their ring bit (sign-off rtl of runs 09 and 10, commit efc0fd2), and a COMMIT write that
commits only when it writes byte lane 0 (a byte or halfword write to 0x6D to 0x6F with
`hwdata` bit 0 set committed; the bench's `ahb_errors` run, commit e7ba9f8). That change was laid
out by a new run of the flow at both levels (run 27); no ECO script or metal patch was made for
it.

## Targets and results

Figures come from run 27 (run record `runs/27_release_run.rst`) unless the Run column names
another source. The main sizes and margins are derived in the specification (Floorplan,
Margins).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, extracted, both modes | 8.695 ns, setup met | partition +0.495 ns, top +0.344 ns (sign-off) | 27 |
| Hold, fast corner, extracted, both modes | met | partition +0.068 ns, top +0.087 ns (sign-off) | 27 |
| Flat timing across the hierarchy (both netlists, each partition's SPEF at its instance) | met | setup +0.216 ns (slow), hold +0.225 ns slow, +0.068 ns fast, both modes | 27, `scripts/flat_timing.sh` |
| Partition port budgets against the top's paths, every port and position | met | met; least margins +0.258 ns (output maximum, `lane_need` at `u_bank_lane0`) and +0.025 ns (input minimum, `lane_in_valid` at `u_bank_lane1`) | 27, `scripts/budget_check.sh` |
| Partition clock offset, partition registers' mean against the top's, every position | within 0.174 ns | +0.002 to +0.053 ns at slow, +0.022 to +0.061 ns at fast | 27, `scripts/clock_offset.sh` |
| Group time, `w_last` to `e_last` | at most 8,192 cycles | 7,278 (RTL simulation) | bench `test=workload`, 27 |
| Bank read, sequencer address to lane input register | at most 8, equal for all banks | 7 in each of the 4 banks (RTL simulation); 7 register stages in all 16 banks of the final netlists | `scripts/latency_probe.sh`, `scripts/bank_paths.sh`, 27 |
| Lane result to east port, no back-pressure | at most 5 cycles | 3 (RTL simulation) | `scripts/latency_probe.sh`, 18 |
| SRAM clock lead | about 0.9 ns at slow (a working figure) | 0.68 to 0.70 ns slow, 0.30 to 0.32 ns fast | `make clock-report`, 27 |
| SRAM output load (`A_DOUT`) | 64 fF | worst 11.4 fF slow, 0 of 256 pins over at slow and typical | `make sram-loads`, 27 |
| Partition utilization, cells and macros over the core | 52% | 52.22% placed, 56.63% after the ECO; cells over the core less SRAMs and keep-outs 39.27% and 45.24% | `scripts/utilization.tcl`, 27 |
| Partition outline | at most 2,640,000 um2 | 1,636.32 x 1,610.28 um = 2,634,933 um2 | 18 |
| Top die | at most 12,000,000 um2 | 3,672.96 x 3,258.36 um = 11,967,826 um2 | 18 |
| Plain channels between partitions | at most 40 um | 37.80 um, repeaters only | `make floorplan-top`, 27 |
| Static IR drop | 2% partition, 1% top | 0.179% partition (VSS 0.158%), 0.878% top (VSS; VDD 0.744%) | `scripts/ir_drop.sh`, 27 |
| DRC (kit's main deck, extra rules, density), LVS, antenna | clean | clean at both levels in sign-off, the density deck on the filled GDS; fill against the top's wires at the partition edges: 0 items; strict antenna deck on the top's merged GDS: 0 items | sign-off, `scripts/fill_edges.py`, `scripts/antenna_strict.sh`, 27 |
| Metal fill's timing effect, bounded with grounded fill (own check) | setup and hold met | partition +0.197 ns setup, +0.068 ns hold; top +0.113 ns setup, +0.050 ns hold (the top timed with the partitions by their views) | `scripts/fill_timing.sh`, 27 |
| Spare cells | about 1% to 1.5% of cells, every logic cell within 155 um of a full module | partition 588 (1.37%), 151.8 um; top 336 (1.82%), 146.9 um | floorplan check, 27 |
| Partition cells (estimate 17,000; planned 33,465) | ceiling 34,000, synthesis at most 51,000 | 33,344 synthesized at M = 6 | 27 |
| Top cells (estimate 15,000; planned about 15,300) | ceiling 30,000, synthesis at most 45,000 | 15,272 synthesized | 27 |
| Coverage, lines and branches | 90% | partition 100% / 93.9%, top 99.5% / 97.4% | sign-off, 27 |
| Power (sign-off, workload activity) | reported | partition 44.15 mW, top with four partitions 204.17 mW | 27 |

### Own checks

| Script | Checks | Seen to fail on |
|---|---|---|
| `scripts/latency_probe.sh` | bank read latency (at most 8, equal for the four banks), lane to east (at most 5), over two full groups at full rate | `tests/probe/bad_input.sh` (two more read register stages: 9 cycles in each bank) |
| `scripts/four_state.sh` | no control output unknown after reset, in Icarus with four-state values | `tests/four_state/bad_input.sh` (an ERROR flag without reset that keeps its value) |
| `scripts/scan_shift.sh` | shifts a pattern through every chain of the partition (4) and of the top with four partitions (18), on the final netlists | `tests/scan_shift/bad_input.sh` (two swapped chain links) |
| `scripts/flat_timing.sh` | flat timing across the hierarchy in sta: both final netlists, each partition's SPEF read at its instance path; setup at slow, hold at slow and fast, func and shift; worst paths across every boundary, against the top's sign-off run on the timing views | `--fault missing-spef`, `--fault removed-instance` |
| `scripts/bank_paths.sh` | every register stage of the read and write path of each of the 16 banks, flat, with routed wire length, setup at slow and hold at fast; the read must take the same stages for every bank | `--fault missing-register` (exit 2, no register matched, on run 09's databases) |
| `scripts/ir_drop.sh` | static IR of each level against its share, the partition fed at the top's TopMetal2 crossings | `--fault source`, `--share 0.01` |
| `scripts/sram_loads.tcl` (`make sram-loads`) | load of all 256 `A_DOUT` pins at the slow and typical corners against 64 fF | `LIMIT_FF=10` (23 of 256 pins over, run 08) |
| `scripts/check_floorplan.tcl` | settings, supply layers, pin sides, orientations, spine, channel widths and contents, scan chains and their clocks; spare modules (all 14 kinds in each, none in a keep-out, capture row, channel or over a partition, every logic cell within `SPARE_DISTANCE` of a full module) | in run 07, the final top before the spine was restated and before its chain search passed hold-repair delay cells (3 failures); `tests/floorplan/spares_bad.sh` (a spare in a halo, a capture row, a channel and over a partition, an unplaced spare, a module short of a kind, a module removed) |
| `scripts/utilization.tcl` (`make utilization`) | the partition's utilization at placement and after the ECO, as cells and macros over the core and as cells over the core less the SRAMs and their keep-outs | `tests/utilization/utilization_bad.sh` (no SRAMs, an unplaced cell, no keep-outs, no core, no standard cells) |
| `flow/handoff/spares_report.tcl` | every spare of a level's final database, placed, listed for the hand-off | a top database without spares, and one with a spare unplaced |
| `scripts/antenna_strict.sh` (`make antenna-strict`) | the kit's antenna deck with a diode counted only where the layers up to it join it, on the top's merged GDS | `tests/antenna/bad_input.sh` (a gate whose diode only Metal2 reaches: 7 items, Ant.b_Metal1 first) |
| `scripts/clock_report.tcl` | the partition's insertion delay and skew per corner, and each SRAM clock's lead | (a report; no limit) |
| `scripts/clock_offset.sh` | mean, earliest and latest register clock arrival of the top and of each partition position, and the offset of each partition's mean against the top's, in flat timing at slow and fast | `--fault missing-spef` |
| `scripts/budget_check.sh` | the partition's port budgets against the top's arrival and required time at every port and position, flat, maxima at slow and minima at fast | `--tighter` (every budget 0.5 ns tighter), `--fault missing-budget` |
| `scripts/view_check.sh` | each level's timing views at every corner against its final netlist and SPEF within 20 ps, the top's early views by their earliest clock-to-output; the hand-off constraints for the views read on them, and each view timed with them against the netlist with its own constraints, port by port (`scripts/view_ports.tcl`), within 20 ps plus the registers' clock spread | `--fault shifted-arc`, `--fault netlist-sdc`, `--fault late-inputs`, `--fault late-as-early` (the top's view read in place of its early view, on run 18's build: `hrdata[7]` 2.24 ns apart); run 18's hand-off before commit 5a9a0e4 (outputs 4.24 ns apart) |
| `scripts/fill_timing.sh` | each level timed with its metal fill as grounded shapes against the same extraction without fill; fails on negative slack | `--fault delay` |
| `scripts/fill_edges.py` | the top's own metal inside each partition outline against the partition's fill on the merged GDS: overlaps and spacing under 0.42 um | run 17's top GDS (750 items) |
| `flow/handoff/lef_antenna.tcl` | gate, diffusion and partial metal and cut areas of every signal pin of both abstracts, read back and compared before the LEF is put in place | `tests/antenna/lef_antenna_bad.sh` (a removed gate area, a removed diffusion area, a changed metal area) |
| `scripts/stage_table.py` | worst setup and hold of each level at each stage of a build, placement to the last ECO round | `--bad-input` (a build without the partition's ECO log) |
| `flow/mlc_top/eco_diodes.tcl` | after the top's final stage has given a diode to each top gate on a partition output without one within 5 um, and to each partition input whose net has none, antennas and routing violations on the whole database | `tests/antenna/eco_diodes_bad.sh` (a diode taken off a net that the stage does not touch: antenna nets 1) |
| `flow/eco/eco.tcl` | the closing ECO's own check after each round: setup, hold, slew, capacitance, fanout, clock-pin slew, antennas, routing violations, and setup and hold on an extraction with the fill (`flow/eco/fill_parasitics.sh`); fails the final stage on a miss without the fill, and takes another round (six at most) on a miss with it, whose sizing pass keeps each resized net's extraction and swaps no pins; fanout counts no antenna diode, as sign-off counts it, and the check fails on a violator line it cannot read | the routed partition before the ECO in run 08 (hold at fast, 33 slew, 2 capacitance, 19 fanout misses); with the fill, the routed partition before run 21's ECO (setup -0.453 ns at slow) |

## Closed and open

Closed in run 21 (run record `runs/21_closing_run.rst`):

- The metal fill's timing bound (`scripts/fill_timing.sh`, removed from `signoff/pending`): the
  partition +0.231 to +0.172 ns and the top +0.147 to +0.071 ns with grounded fill (run 20:
  +0.103 to -0.307 and +0.129 to -0.145 ns). The closing ECO now repairs and checks on an
  extraction that holds the fill (`flow/eco/fill_parasitics.sh`): each check streams and fills
  the database as the final stage does, and each round's sizing pass times on that extraction
  without a placement estimate, so that resized nets keep the fill's load. Runs 18 to 20 sized on
  estimates that dropped the fill's load. In run 21 the fill of the ECO's last check was the
  final GDS's box for box at the partition. This was the fourth attempt; the three before it
  are in the integration notes (Fill and density).
- Closures of runs 17 to 20 stand, restated from run 21: the budget check (least margins
  +0.049 ns output maximum, +0.068 ns input minimum), the view check with the top's early
  views (hold at the top's ports within 0.140 ns slow, 0.050 ns fast), fill at the partition
  edges (0 items), antenna data in both abstracts, the clock offset (partition less top -0.116
  to -0.170 ns at slow, -0.025 to +0.008 ns at fast, within 0.174 ns), the timing views read
  back at every corner (within 7.3 ps).
- CI (`.ci/run`, `make ci`) passed in 9.4 minutes from a fresh clone of 92885a6 with an empty
  HOME, beside other runs on the machine.
- Earlier closures (runs 08 to 16) stand: partition rtl, SRAM output load, clock-pin slew, top
  electrical, the closing ECO loop, the lock check in a clone.

Closed in run 27 (run records `runs/26_clean_run.rst` and `runs/27_release_run.rst`):

- A COMMIT write that leaves out byte lane 0 no longer commits (commit e7ba9f8). The bench's
  `ahb_errors` run checks byte writes to 0x6D, 0x6E and 0x6F and a halfword write to 0x6E, each
  with `hwdata` 0x01010101 and 0xFFFFFFFF, and a byte COMMIT to 0x6C; on the RTL before the
  change it ends BENCH FAIL with 9 errors. Both levels were laid out again with the change and
  signed off in run 27.
- Spare cells at both levels, in a signed-off layout: 42 modules and 588 spares in the partition
  (1.37% of its cells, every logic cell within 151.8 um of a module centre), 24 modules and 336
  spares at the top (1.82%, 147.1 um), checked by the floorplan check and listed in the hand-off
  (integration notes, Spare cells).
- The partition's TopMetal2 obstruction, signed off at the top.
- The fill timing bound at the top: +0.113 ns setup and +0.050 ns hold with grounded fill (run 26:
  -0.057 ns). The ECO's sizing pass now keeps each resized net's extraction with the fill and
  swaps no pins (commit 77048e3): in run 26 it sized on a fill slack of +0.133 ns that read
  -0.388 ns once extracted, and swapped pins back and forth for four rounds.
- The top's drop share: VDD 0.744% and VSS 0.878% against 1% (run 26: VDD 1.015%), with the
  spine's TopMetal1 straps centred in it (commit b60a7aa).
- The strict antenna deck on the top's GDS: 0 items (run 26: 20, release 1.4: 20). The diode
  stage also gives a diode to every partition input whose net the ECO split (commit 26888a2);
  run 27 added 108.
- The clock offset with the repeated partition branch (Targets and results).
- The floorplan check follows a scan link through 13 wire repeaters (commit 1cf5fbb).
- Earlier work since release 1.4 stands: the slew margin at the partition's global route, the
  ECO's fanout check that counts no antenna diode, the congestion fix of the ECO's incremental
  route, the utilization script, the cause of the top's shift-mode `rst_n` margin (integration
  notes, Timing views).

Open:

- The design is not signed off by the rule that one `make signoff` from a clean checkout must
  pass whole: run 27's clone took four corrections during the run (Status).
- The top's spare modules come to 1.82% of its cells, over the 1% to 1.5% aimed at, because the
  400 um spine needs two columns of modules to keep every cell within 155 um.
- In the `shift` mode the top's view is 2.8 ns optimistic at `rst_n` at slow against the
  netlist, which times that port by a maximum delay without clock latency; a parent must time
  that path on the netlist.
- The diode stage's 5 um reach is measured before legalization moves the diodes (run 22 left 61
  top gates farther than that; the strict deck passed them).

Weaknesses of the tests, as found by sign-off's mutants and by reading the RTL. Each of these
mutants survives every bench run, and no port shows the change under the specified protocol,
so no test was added:

- Top 10, `u_bank_lane2.cfg_data_q` never reset: the register is read only while `cfg_en_q` is
  high, which resets and loads on the same edges, so no output of the partition changes in any
  cycle of the twelve bench runs.
- Top 14, `u_crossbar.lane_in_valid[1]` stuck at 1: lane 1 rewrites its last word and takes
  stale batches only while lane 0 is idle, and the merge passes a pair only when both lanes
  are valid. Every lane gets every batch from the same read, so lane 0 is never busy while
  lane 1 is idle. A check that the lanes stay in step would catch it, but the bench may not
  reach inside the design, and the top's mutant runs flatten it.

Partition survivors 94 and 104 are caught only by the partition's own bench, which the release
bars do not count.

## Release

Release 1.5 is the commit tagged `v1.5`, which holds run 27's records (run record
`runs/27_release_run.rst`); the design and flow that run 27 built are those of commit ccfaa14.
`signoff run signoff/NAME.toml --release` was run at both levels on run 27's build, from its
clone at ccfaa14 holding run 27's `runs/signoff.csv`: `SIGNOFF PASS mlc_bank_lane`, 30 items;
`SIGNOFF PASS mlc_top`, 31 items. It adds the COMMIT byte-lane change, spare cells at both levels, the partition's
TopMetal2 obstruction, the repeated partition clock branch, the diodes at partition inputs, and
the spine's TopMetal1 phase; the strict antenna deck finds 0 items on its top GDS. Open at
release 1.5: the run was not one clean checkout (Status), and the items under Open above.

Release 1.4 is commit 0a2d18d (tag `v1.4`), which holds run 21's records (with run record
`runs/21_closing_run.rst`); the design and flow that run 21 built are those of commit 7ef167d,
and commit 4cbcdf0 after it adds the diode stage, which run 21 did not run. `signoff run
signoff/NAME.toml --release` was run at both levels on run 21's build from a checkout of
7ef167d holding run 21's `runs/signoff.csv` (`SIGNOFF PASS mlc_bank_lane`, 30 items; `SIGNOFF
PASS mlc_top`, 31 items). It adds the closing ECO on an extraction with the fill, and with it
the fill timing bound at both levels. Open at release 1.4: the strict antenna deck's 20 items
at two hold buffers of the top, the partition's TopMetal2 obstruction (Closed and open).

Run 20's build (commit b91a8fd) also passed `signoff run --release` at both levels (30 and 31
items), from a checkout of 56190de; it is not a release, since its fill timing bound failed at
both levels.

Release 1.3 is commit 4a8903c (tag `v1.3`), which holds run 18's records; the design and flow
are those of commit 75a2287, built in run 18 from a clean
checkout, with the hand-off constraints rebuilt at commit 5a9a0e4. It adds the fill's edge
keep-out, the ECO's fill margin, corrected view constraints with their port-by-port check, and
the partition testbench. `signoff run signoff/NAME.toml --release` was run at both levels on
run 18's build from a checkout of f23d2ae (`SIGNOFF PASS mlc_bank_lane`, 30 items; `SIGNOFF PASS
mlc_top`, 31 items). Open at release 1.3: the `lane_out` budget at position 3, the top
view's hold at the AHB outputs, the partition's fill timing bound and the partition's TopMetal2
obstruction (above). Release 1.2's GDS (below) carries the fill fault at the partition edges
and must not go to tape-out.

Release 1.2 is commit 5d30d6e (tag `v1.2`), which holds run 17's records; the design
and flow are those of commit 5e3bf27, built in run 17 from a clean checkout. It adds fill and
the kit's whole deck, antenna data in both abstracts, port budgets from the top's paths with
their check, corrected timing views with constraints for them, and the Metal5 layer RC. `signoff
run signoff/NAME.toml --release` was run at both levels on run 17's build (`SIGNOFF PASS mlc_bank_lane`, 30 items; `SIGNOFF PASS mlc_top`, 31 items). Open at
release 1.2: the fill at the partition edges, the fill timing bound and the partition's
TopMetal2 obstruction.

Release 1.1 is commit 643eb40 (tag `v1.1`), which holds run 16's records; the design and flow
are those of commit 31c1db9. It ran without fill and without the kit's extra rules.

Release 1.0 is commit d73efd3 (tag `v1.0`), which holds run 10's records.
