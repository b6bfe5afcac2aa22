# Lacombe-MLC multiline ensemble combiner

The combiner sits between the receive beamformer and the Doppler estimator of a cardiac
color-flow ASIC. It stores each line group of 8 receive lines x 128 gates x 8 pulses
corner-turned in 16 SRAMs, removes clutter with a programmable regression filter, phase-aligns
every pixel by its lag-one autocorrelation and the transmit's time offset, and sums the two
transmits into 4 output lines. It is built in IHP SG13G2 at 115 MHz as four placements of one
hardened partition, `mlc_bank_lane` (4 SRAMs and one lane of M = 6 multiply-accumulate units),
around the top level `mlc_top`.

![routed top](runs/mlc_top_routed.png)

**Status: signed off, with two own checks open.** Run 17 (commit 5e3bf27, run record
`runs/17_closing_run.rst`) built both levels from a clean checkout in one `make signoff` at 10
threads and ran the sign-off command whole at each level, now with the kit's extra DRC rules
and its density deck on filled layouts, and every own check. The verdicts are `SIGNOFF PASS
mlc_bank_lane` (29 items) and `SIGNOFF PASS mlc_top` (30 items). Two own checks fail and are
listed in `signoff/pending`: the fill's timing effect, bounded with grounded fill, is larger
than the setup margin, and the partitions' fill meets the top's wires at the partition pins in
run 17's GDS (fixed in the flow after the run, not yet rebuilt; Closed and open). Figures come from run 17 (commit 5e3bf27) unless a row
names another run.

**RTL freeze** was declared at commit 9c91638. The RTL changed after it four times, each
for a named report: the partition's reset stage and the packed `x_taken` (flat timing and
sign-off rtl of run 07), the clock gates opened in reset (sign-off gatesim of run 08), the
lane's run gate left out of that (sign-off rtl of run 09), and single-slot selects that read
their ring bit (sign-off rtl of runs 09 and 10, commit efc0fd2).

## Targets and results

Figures come from run 17 (commit 5e3bf27, run record `runs/17_closing_run.rst`) unless
the Run column names another source. The main sizes and margins are derived in the
specification (Floorplan, Margins).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, extracted, both modes | 8.695 ns, setup met | partition +0.084 ns, top +0.136 ns (sign-off) | 17 |
| Hold, fast corner, extracted, both modes | met | partition +0.069 ns, top +0.085 ns (sign-off) | 17 |
| Flat timing across the hierarchy (both netlists, each partition's SPEF at its instance) | met | setup +0.086 ns (slow), hold +0.245 ns slow, +0.061 ns fast, both modes | 17, `scripts/flat_timing.sh` |
| Partition port budgets against the top's paths, every port and position | met | least margin +0.045 ns (`lane_out_q`, `u_bank_lane3`), every port and position | 17, `scripts/budget_check.sh` |
| Group time, `w_last` to `e_last` | at most 8,192 cycles | 7,278 (RTL simulation) | bench `test=workload`, 17 |
| Bank read, sequencer address to lane input register | at most 8, equal for all banks | 7 in each of the 4 banks (RTL simulation); 7 register stages in all 16 banks of the final netlists | `scripts/latency_probe.sh`, `scripts/bank_paths.sh`, 17 |
| Lane result to east port, no back-pressure | at most 5 cycles | 3 (RTL simulation) | `scripts/latency_probe.sh`, 17 |
| SRAM clock lead | about 0.9 ns at slow (a working figure) | 0.69 to 0.80 ns slow, 0.31 to 0.35 ns fast | `make clock-report`, 17 |
| SRAM output load (`A_DOUT`) | 64 fF | worst 13.4 fF slow, 0 of 256 pins over at slow and typical | `make sram-loads`, 17 |
| Partition outline | at most 2,640,000 um2 | 1,636.32 x 1,610.28 um = 2,634,933 um2 | 17 |
| Top die | at most 12,000,000 um2 | 3,672.96 x 3,258.36 um = 11,967,826 um2 | 17 |
| Plain channels between partitions | at most 40 um | 37.80 um, repeaters only | `make floorplan-top`, 17 |
| Static IR drop | 2% partition, 1% top | 0.317% partition, 0.908% top | `scripts/ir_drop.sh`, 17 (the partition's after a fix of the script, run record 17) |
| DRC (kit's main deck, extra rules, density), LVS, antenna | clean | clean at both levels in sign-off, 862 rules and the density deck on the filled GDS; strict antenna deck on the top's merged GDS: 0 items | sign-off, `scripts/antenna_strict.sh`, 17 |
| Partition cells (estimate 17,000; planned 33,465) | ceiling 34,000, synthesis at most 51,000 | 33,344 synthesized at M = 6 | 17 |
| Top cells (estimate 15,000; planned about 15,300) | ceiling 30,000, synthesis at most 45,000 | 15,301 synthesized | 17 |
| Coverage, lines and branches | 90% | partition 100% / 93.9%, top 99.5% / 97.4% | sign-off, 17 |
| Power (sign-off, workload activity) | reported | partition 43.7 mW, top with four partitions 202.3 mW | 17 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | top-level testbench (`tests/tb`), vectors (`tests/cases`, generated), the clock-gate simulation model, latency probe, four-state run, scan shift harnesses |
| `flow/` | constraints by mode, flow settings and scripts per level, shared Tcl (`flow/lib`), the closing ECO (`flow/eco`), extraction and hand-off constraints (`flow/handoff`) |
| `designs/` | the sign-off command's design descriptions |
| `signoff/` | sign-off configurations, locked limits, open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records, layout pictures, `signoff.csv` (written by `signoff run --record`), the bank path report of the closing run |
| `scripts/` | the project's own checks and the layout picture generator |

## Tools

The `signoff` command (1.6d) is the project's sign-off and must be installed; only its
SIGNOFF PASS signs a level off. The flow uses OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. The model needs Python 3 alone.

## Commands

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, bench, latency probe, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement, the floorplan and scan check, `signoff run --early` at both levels, all side by side |
| `make` or `make handoff` | both levels from synthesis to GDS, and the hand-off views in `build/handoff/LEVEL/` (listed in the integration notes, Hand-off views) |
| `make signoff` | both levels to their hand-off views, `signoff run` on the partition beside the top's build, then on the top beside the layout checks, then the timing checks; fails if any part fails |
| `make own-checks` | the layout checks (latency probe, four-state run, scan shift, bank paths, static IR, partition clock report, SRAM output loads, top floorplan and chain check, strict antenna deck on the top's GDS, abstract antenna data, fill timing bound) and the timing checks (flat timing, clock offset, port budgets, timing views) |
| `make synth-bank` ... `make final-bank`, `make views-bank` | the partition's stages: synthesis, placement, clock tree, global and detailed route, final stage with the closing ECO, views |
| `make synth-top` ... `make final-top`, `make views-top` | the same for the top |
| `make pictures` | the layout pictures in `runs/` from both final GDS files |
| `bash tests/run_bench.sh` | the bench runs alone |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Each stage reruns when the content of its inputs changes, not their dates. Runs pin their
thread count with `NUM_CORES` (8 for the records in `runs/`). Run flow targets from one make
process at a time: two make processes that evaluate the same stamps at once can race.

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
| `scripts/check_floorplan.tcl` | settings, supply layers, pin sides, orientations, spine, channel widths and contents, scan chains and their clocks | in run 07, the final top before the spine was restated and before its chain search passed hold-repair delay cells (3 failures) |
| `scripts/antenna_strict.sh` (`make antenna-strict`) | the kit's antenna deck with a diode counted only where the layers up to it join it, on the top's merged GDS | `tests/antenna/bad_input.sh` (a gate whose diode only Metal2 reaches: 7 items, Ant.b_Metal1 first) |
| `scripts/clock_report.tcl` | the partition's insertion delay and skew per corner, and each SRAM clock's lead | (a report; no limit) |
| `scripts/clock_offset.sh` | mean, earliest and latest register clock arrival of the top and of each partition position, and the offset of each partition's mean against the top's, in flat timing at slow and fast | `--fault missing-spef` |
| `scripts/budget_check.sh` | the partition's port budgets against the top's arrival and required time at every port and position, flat, maxima at slow and minima at fast | `--tighter` (every budget 0.5 ns tighter), `--fault missing-budget` |
| `scripts/view_check.sh` | each level's timing views at every corner against its final netlist and SPEF within 20 ps, and the hand-off constraints for the views read on them | `--fault shifted-arc`, `--fault netlist-sdc` |
| `scripts/fill_timing.sh` | each level timed with its metal fill as grounded shapes against the same extraction without fill; fails on negative slack | `--fault delay` |
| `flow/handoff/lef_antenna.tcl` | gate, diffusion and partial metal and cut areas of every signal pin of both abstracts, read back and compared before the LEF is put in place | `tests/antenna/lef_antenna_bad.sh` (a removed gate area, a removed diffusion area, a changed metal area) |
| `scripts/stage_table.py` | worst setup and hold of each level at each stage of a build, placement to the last ECO round | `--bad-input` (a build without the partition's ECO log) |
| `flow/eco/eco.tcl` | the closing ECO's own check after each round: setup, hold, slew, capacitance, fanout, clock-pin slew, antennas, routing violations; fails the final stage on a miss | the routed partition before the ECO in run 08 (hold at fast, 33 slew, 2 capacitance, 19 fanout misses) |

## Closed and open

Closed in run 17 (run record `runs/17_closing_run.rst`):

- The kit's extra DRC rules and its density deck run at both levels in sign-off and pass on
  the filled layouts. Both levels are filled after streaming (`flow/fill/fill.py`). The top's
  TopMetal2 straps moved to a 78.48 um pitch so that they cross every partition in one band,
  which the partition's TopMetal2 fill keeps clear of.
- Both abstracts carry each signal pin's antenna areas. The top's sign-off antenna item now
  checks the partitions' inputs, with no note, and passes.
- The clock offset between the levels is measured register mean to register mean on the routed
  design in every position (partition less top: -0.112 to -0.159 ns slow, -0.017 to +0.011 ns fast), within the stated 0.174 ns.
- The partition's budgets come from the top's paths plus 0.2 ns, and `scripts/budget_check.sh`
  holds them against the design at every port and position (least margin +0.045 ns). It fails with every
  budget 0.5 ns tighter.
- The timing views are read back at every corner (`scripts/view_check.sh`, every figure within 8 ps). The view
  step now writes derated check arcs, times outputs unloaded and gives the top's full clock tree.
  The hand-off adds constraints for the views with the reference pins resolved.
- The global-route estimate takes Metal5 at its extracted capacitance. Run 17's partition read
  +0.249 ns at global route and -0.059 ns routed, where run 16's read +0.228 and -0.768 ns, and its
  ECO needed one round and 456 cells (run 16: two rounds, 540).
- CI (`.ci/run`, `make ci`) passed in 7.3 minutes from a fresh clone of 5d30d6e with an empty
  HOME; the commits after it change only documents.
- Earlier closures (runs 08 to 16) stand: partition rtl, SRAM output load, clock-pin slew, top
  electrical, the closing ECO loop, the strict antenna deck, the lock check in a clone.

Open:

- `fill_edges` (in `signoff/pending`): in run 17's top GDS, which release 1.2 builds, the
  partitions' fill meets the top's own wires where they reach the partition pins inside the
  outline (750 items, 533 of them Metal3 overlaps). The top's sign-off drc takes the partition
  as a checked black box and does not see them, and `scripts/fill_edges.py` was written to find
  them. The partition's fill now keeps 10 um from its outline (the top's wires reach 8 um in).
  On run 17's layout filled again with that fix, the check finds 0 items and the partition's
  density deck 0 items, but no clean `make signoff` has built it yet. Until one does, release
  1.2's GDS must not go to tape-out.
- `fill_timing` (in `signoff/pending`): the fill's timing effect, bounded by timing each level
  with its fill as grounded shapes, is larger than the setup margin (partition +0.084 to
  -0.324 ns, top +0.136 to -0.249 ns). OpenROAD's extraction has no model of floating fill, so
  the true loss is not measured. Keeping fill off the wires of the layers above and below left
  Metal1 to Metal4 under the kit's 35%.
- The partition's abstract does not obstruct TopMetal2, which holds its fill outside the top
  straps' bands; the bands are stated in the integration notes.
- The partition's setup margin at sign-off fell from +0.302 ns (run 16) to +0.084 ns, since its
  output budgets now carry the top's real paths and the ECO asks for 0 ns at this level.

Weaknesses of the tests, as found by sign-off's mutants and by reading the RTL. Each of these
mutants survives all twelve bench runs, and no port shows the change under the specified
protocol, so no test was added:

- Partition 94, `|capture_select` stuck at 1 on `rd_data`: `rd_data` loads zeros between
  reads, and the crossbar reads it only with `rd_valid`.
- Partition 104, `in_pulse == 3'(pulse)` stuck at 1 on input word 7: every word of a batch has
  landed before its take, since the sequencer answers `lane_need` with eight reads in order.
- Top 10, `u_bank_lane2.cfg_data_q` never reset: the configuration copy loads only after an
  apply has rewritten every word, and no group starts before it.
- Top 14, `u_crossbar.lane_in_valid[1]` stuck at 1: lane 1 rewrites its last word and takes
  stale batches only while lane 0 is idle, and the merge passes a pair only when both lanes
  are valid.

## Release

Release 1.2 is commit 5d30d6e (tag `v1.2`), which holds run 17's records; the design
and flow are those of commit 5e3bf27, built in run 17 from a clean checkout. It adds fill and
the kit's whole deck, antenna data in both abstracts, port budgets from the top's paths with
their check, corrected timing views with constraints for them, and the Metal5 layer RC. `signoff
run signoff/NAME.toml --release` was run at both levels on run 17's build (`SIGNOFF PASS mlc_bank_lane`, 30 items; `SIGNOFF PASS mlc_top`, 31 items). Open at
release 1.2: the fill at the partition edges, the fill timing bound and the partition's
TopMetal2 obstruction (above).

Release 1.1 is commit 643eb40 (tag `v1.1`), which holds run 16's records; the design and flow
are those of commit 31c1db9. It ran without fill and without the kit's extra rules.

Release 1.0 is commit d73efd3 (tag `v1.0`), which holds run 10's records.
