# Lacombe-MLC multiline ensemble combiner

The combiner sits between the receive beamformer and the Doppler estimator of a cardiac
color-flow ASIC. It stores each line group of 8 receive lines x 128 gates x 8 pulses
corner-turned in 16 SRAMs, removes clutter with a programmable regression filter, phase-aligns
every pixel by its lag-one autocorrelation and the transmit's time offset, and sums the two
transmits into 4 output lines. It is built in IHP SG13G2 at 115 MHz as four placements of one
hardened partition, `mlc_bank_lane` (4 SRAMs and one lane of M = 6 multiply-accumulate units),
around the top level `mlc_top`.

![routed top](runs/mlc_top_routed.png)

**Status: signed off, with one own check open.** Run 19 (commit 6ae0c91, run record
`runs/19_closing_run.rst`) built both levels from a clean checkout in one `make signoff` at 10
threads. Run 20 (commit b91a8fd, run record `runs/20_closing_run.rst`) rebuilt the top on a copy
of that build with one correction, and ran the sign-off command whole at each level, with the
kit's extra DRC rules and its density deck on the filled layouts, and every own check. The
verdicts are `SIGNOFF PASS mlc_bank_lane` (29 items) and `SIGNOFF PASS mlc_top` (30 items).
The top's flow now keeps to the partition budgets and the top has early timing views for hold,
so the budget check and the view check pass. One own check fails and is listed in
`signoff/pending`: neither level's setup margin covers its fill timing bound with grounded fill
(Closed and open). Figures come from run 20 (commit b91a8fd), whose partition is run 19's
unchanged, unless a row names another run. Runs 19 and 20 are not a release: the last release
is 1.3 (Release).

**RTL freeze** was declared at commit 9c91638. The RTL changed after it four times, each
for a named report: the partition's reset stage and the packed `x_taken` (flat timing and
sign-off rtl of run 07), the clock gates opened in reset (sign-off gatesim of run 08), the
lane's run gate left out of that (sign-off rtl of run 09), and single-slot selects that read
their ring bit (sign-off rtl of runs 09 and 10, commit efc0fd2).

## Targets and results

Figures come from run 20 (commit b91a8fd, run record `runs/20_closing_run.rst`), whose
partition is run 19's unchanged and repeats run 18's, unless the Run column names another
source. The main sizes and margins are derived in the
specification (Floorplan, Margins).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, extracted, both modes | 8.695 ns, setup met | partition +0.103 ns, top +0.471 ns (sign-off) | 20 |
| Hold, fast corner, extracted, both modes | met | partition +0.070 ns, top +0.100 ns (sign-off) | 20 |
| Flat timing across the hierarchy (both netlists, each partition's SPEF at its instance) | met | setup +0.105 ns (slow), hold +0.247 ns slow, +0.061 ns fast, both modes | 20, `scripts/flat_timing.sh` |
| Partition port budgets against the top's paths, every port and position | met | met; least margins +0.119 ns (output maximum, `lane_out_i` at `u_bank_lane3`) and +0.025 ns (input minimum, `lane_in_data` at `u_bank_lane3`) | 20, `scripts/budget_check.sh` |
| Group time, `w_last` to `e_last` | at most 8,192 cycles | 7,278 (RTL simulation) | bench `test=workload`, 18 |
| Bank read, sequencer address to lane input register | at most 8, equal for all banks | 7 in each of the 4 banks (RTL simulation); 7 register stages in all 16 banks of the final netlists | `scripts/latency_probe.sh`, `scripts/bank_paths.sh`, 18 |
| Lane result to east port, no back-pressure | at most 5 cycles | 3 (RTL simulation) | `scripts/latency_probe.sh`, 18 |
| SRAM clock lead | about 0.9 ns at slow (a working figure) | 0.69 to 0.80 ns slow, 0.31 to 0.35 ns fast | `make clock-report`, 18 |
| SRAM output load (`A_DOUT`) | 64 fF | worst 13.4 fF slow, 0 of 256 pins over at slow and typical | `make sram-loads`, 18 |
| Partition outline | at most 2,640,000 um2 | 1,636.32 x 1,610.28 um = 2,634,933 um2 | 18 |
| Top die | at most 12,000,000 um2 | 3,672.96 x 3,258.36 um = 11,967,826 um2 | 18 |
| Plain channels between partitions | at most 40 um | 37.80 um, repeaters only | `make floorplan-top`, 18 |
| Static IR drop | 2% partition, 1% top | 0.317% partition, 0.941% top (run 19: 1.368%, corrected in run 20) | `scripts/ir_drop.sh`, 20 |
| DRC (kit's main deck, extra rules, density), LVS, antenna | clean | clean at both levels in sign-off, 862 rules and the density deck on the filled GDS; strict antenna deck on the top's merged GDS: 0 items; fill against the top's wires at the partition edges: 0 items | sign-off, `scripts/antenna_strict.sh`, `scripts/fill_edges.py`, 20 |
| Partition cells (estimate 17,000; planned 33,465) | ceiling 34,000, synthesis at most 51,000 | 33,344 synthesized at M = 6 | 18 |
| Top cells (estimate 15,000; planned about 15,300) | ceiling 30,000, synthesis at most 45,000 | 15,301 synthesized | 18 |
| Coverage, lines and branches | 90% | partition 100% / 93.9%, top 99.5% / 97.4% | sign-off, 18 |
| Power (sign-off, workload activity) | reported | partition 43.8 mW, top with four partitions 202.4 mW | 20 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | top-level and partition testbenches (`tests/tb`), vectors (`tests/cases`, generated), the clock-gate simulation model, latency probe, four-state run, scan shift harnesses |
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
| `make own-checks` | the layout checks (latency probe, four-state run, scan shift, bank paths, static IR, partition clock report, SRAM output loads, top floorplan and chain check, strict antenna deck on the top's GDS, abstract antenna data, fill timing bound, fill at the partition edges) and the timing checks (flat timing, clock offset, port budgets, timing views and their constraints) |
| `make synth-bank` ... `make final-bank`, `make views-bank` | the partition's stages: synthesis, placement, clock tree, global and detailed route, final stage with the closing ECO, views |
| `make synth-top` ... `make final-top`, `make views-top` | the same for the top |
| `make pictures` | the layout pictures in `runs/` from both final GDS files |
| `bash tests/run_bench.sh` | the bench runs alone |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Each stage reruns when the content of its inputs changes, not their dates. Runs pin their
thread count with `NUM_CORES` (8, or 10 from run 17 on, as each run record states). Run flow targets from one make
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
| `scripts/view_check.sh` | each level's timing views at every corner against its final netlist and SPEF within 20 ps, the top's early views by their earliest clock-to-output; the hand-off constraints for the views read on them, and each view timed with them against the netlist with its own constraints, port by port (`scripts/view_ports.tcl`), within 20 ps plus the registers' clock spread | `--fault shifted-arc`, `--fault netlist-sdc`, `--fault late-inputs`, `--fault late-as-early` (the top's view read in place of its early view, on run 18's build: `hrdata[7]` 2.24 ns apart); run 18's hand-off before commit 5a9a0e4 (outputs 4.24 ns apart) |
| `scripts/fill_timing.sh` | each level timed with its metal fill as grounded shapes against the same extraction without fill; fails on negative slack | `--fault delay` |
| `scripts/fill_edges.py` | the top's own metal inside each partition outline against the partition's fill on the merged GDS: overlaps and spacing under 0.42 um | run 17's top GDS (750 items) |
| `flow/handoff/lef_antenna.tcl` | gate, diffusion and partial metal and cut areas of every signal pin of both abstracts, read back and compared before the LEF is put in place | `tests/antenna/lef_antenna_bad.sh` (a removed gate area, a removed diffusion area, a changed metal area) |
| `scripts/stage_table.py` | worst setup and hold of each level at each stage of a build, placement to the last ECO round | `--bad-input` (a build without the partition's ECO log) |
| `flow/eco/eco.tcl` | the closing ECO's own check after each round: setup, hold, slew, capacitance, fanout, clock-pin slew, antennas, routing violations; fails the final stage on a miss | the routed partition before the ECO in run 08 (hold at fast, 33 slew, 2 capacitance, 19 fanout misses) |

## Closed and open

Closed in runs 19 and 20 (run records `runs/19_closing_run.rst`, `runs/20_closing_run.rst`):

- Partition budgets against the top's paths. The top's flow times each partition by the port
  budgets of the partition's SDC once the tree is built (`flow/mlc_top/budgets.tcl`): the
  maxima from the tree stage on, the minima on the routed design in the ECO. Sign-off and the
  views still time the partitions by their views. `scripts/budget_check.sh` passes in every
  position (run 18: `lane_out_i` -0.614 ns at `u_bank_lane3`; run 20: least margin +0.119 ns
  there).
- The top's hold at its AHB outputs in the hand-off. Each corner of the top now has an early
  view, `mlc_top_CORNER_early.lib`, with the earliest clock-to-output at each output, for a
  parent's hold analysis as the minimum library (`flow/handoff/early_view.tcl`).
  `scripts/view_check.sh` compares it with the netlist and reads it as the minimum library in
  the port-slack comparison: the top's hold at its ports agrees within 0.145 ns at slow and
  0.053 ns at fast (run 18: 5.789 and 2.074 ns apart at `hrdata[7]`).
- Run 19 gave the minima to the tree stage too. Its placement estimates read 309 hold misses
  at the partition inputs, the repair put 390 delay cells along the partition edges, and the
  top's static VDD drop rose to 1.368%, with a cell in a channel and 20 items of the strict
  antenna deck. Run 20, with the minima moved to the ECO, passes all three (0.941%, 0 cells, 0
  items).
- CI (`.ci/run`, `make ci`) passed in 11.0 minutes from a fresh clone of 6ae0c91 with an empty
  HOME; the commits after it change the top's flow file `flow/mlc_top/budgets.tcl` (which CI
  does not run) and documents.
- Closures of runs 17 and 18 stand: fill at the partition edges (0 items in run 20), corrected
  view constraints, the partition testbench and mutants 94 and 104, antenna data in both
  abstracts, the clock offset between the levels (partition less top -0.013 to +0.017 ns slow,
  +0.080 to +0.096 ns fast in run 20, within 0.174 ns), the timing views read back at every
  corner (within 8 ps), the layer RC of the estimates.
- Earlier closures (runs 08 to 16) stand: partition rtl, SRAM output load, clock-pin slew, top
  electrical, the closing ECO loop, the strict antenna deck, the lock check in a clone.

Open:

- `fill_timing` (in `signoff/pending`): neither level's setup margin covers its fill timing
  bound with grounded fill in run 20: partition +0.103 to -0.307 ns, top +0.129 to -0.145 ns.
  The top is timed as its ECO times it, with the partitions by their budgets, and its ECO
  reached +0.129 ns of the 0.52 ns its sizing asks for; in run 18, timed by the partition
  views, the top's half passed. Three attempts: the grounded bound itself, fill kept off the
  wires of the layers above and below (Metal1 to Metal4 then fell under the kit's 35%), and the
  ECO's sizing asking for the bound, which gained the partition 0.019 ns, because its sizing
  times resized nets on placement estimates. OpenROAD's extraction has no model of floating
  fill, so the true loss is not measured. ECO rounds on an extraction that holds the fill were
  not tried.
- Run 20 is not released: `signoff run --release` was not run on it, and the layout pictures
  in `runs/` are still run 18's.
- The top's static VDD drop is 0.941% of its 1% share in run 20; the worst point is a hold
  buffer beside a partition edge, where the ECO puts the budget minima's hold buffers (217 in
  the top, run 18: 7).
- The partition's abstract does not obstruct TopMetal2, which holds its fill outside the top
  straps' bands; the bands are stated in the integration notes.
- A slew margin at global route was not tried (36 slew misses before the partition's ECO).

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

Runs 19 and 20 (commits 6ae0c91 and b91a8fd) are not released.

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
