# Lacombe-MLC multiline ensemble combiner

The combiner sits between the receive beamformer and the Doppler estimator of a cardiac
color-flow ASIC. It stores each line group of 8 receive lines x 128 gates x 8 pulses
corner-turned in 16 SRAMs, removes clutter with a programmable regression filter, phase-aligns
every pixel by its lag-one autocorrelation and the transmit's time offset, and sums the two
transmits into 4 output lines. It is built in IHP SG13G2 at 115 MHz as four placements of one
hardened partition, `mlc_bank_lane` (4 SRAMs and one lane of M = 6 multiply-accumulate units),
around the top level `mlc_top`.

![routed top](runs/mlc_top_routed.png)

**Status: signed off, with three own checks open.** Run 18 (commit 75a2287, run record
`runs/18_closing_run.rst`) built both levels from a clean checkout on a new machine in one `make
signoff` at 10 threads and ran the sign-off command whole at each level, with the kit's extra
DRC rules and its density deck on the filled layouts, and every own check. The verdicts are
`SIGNOFF PASS mlc_bank_lane` (29 items) and `SIGNOFF PASS mlc_top` (30 items). Three own
checks fail and are listed in `signoff/pending`: the partition's setup margin does not cover
its fill timing bound with grounded fill (the top's now does), the top's paths after the
`lane_out` outputs of `u_bank_lane3` take more than the partition's budget gives them, and,
found after the run by a new comparison, the top's timing view reads hold at the AHB outputs
optimistically (Closed and open). Figures come from run 18 (commit 75a2287) unless a row
names another run.

**RTL freeze** was declared at commit 9c91638. The RTL changed after it four times, each
for a named report: the partition's reset stage and the packed `x_taken` (flat timing and
sign-off rtl of run 07), the clock gates opened in reset (sign-off gatesim of run 08), the
lane's run gate left out of that (sign-off rtl of run 09), and single-slot selects that read
their ring bit (sign-off rtl of runs 09 and 10, commit efc0fd2).

## Targets and results

Figures come from run 18 (commit 75a2287, run record `runs/18_closing_run.rst`) unless
the Run column names another source. The main sizes and margins are derived in the
specification (Floorplan, Margins).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, extracted, both modes | 8.695 ns, setup met | partition +0.103 ns, top +0.444 ns (sign-off) | 18 |
| Hold, fast corner, extracted, both modes | met | partition +0.070 ns, top +0.104 ns (sign-off) | 18 |
| Flat timing across the hierarchy (both netlists, each partition's SPEF at its instance) | met | setup +0.106 ns (slow), hold +0.247 ns slow, +0.061 ns fast, both modes | 18, `scripts/flat_timing.sh` |
| Partition port budgets against the top's paths, every port and position | met | **not met**: `lane_out_i` -0.614 ns, `lane_out_q` -0.399 ns at `u_bank_lane3`; every other port and position met | 18, `scripts/budget_check.sh` |
| Group time, `w_last` to `e_last` | at most 8,192 cycles | 7,278 (RTL simulation) | bench `test=workload`, 18 |
| Bank read, sequencer address to lane input register | at most 8, equal for all banks | 7 in each of the 4 banks (RTL simulation); 7 register stages in all 16 banks of the final netlists | `scripts/latency_probe.sh`, `scripts/bank_paths.sh`, 18 |
| Lane result to east port, no back-pressure | at most 5 cycles | 3 (RTL simulation) | `scripts/latency_probe.sh`, 18 |
| SRAM clock lead | about 0.9 ns at slow (a working figure) | 0.69 to 0.80 ns slow, 0.31 to 0.35 ns fast | `make clock-report`, 18 |
| SRAM output load (`A_DOUT`) | 64 fF | worst 13.4 fF slow, 0 of 256 pins over at slow and typical | `make sram-loads`, 18 |
| Partition outline | at most 2,640,000 um2 | 1,636.32 x 1,610.28 um = 2,634,933 um2 | 18 |
| Top die | at most 12,000,000 um2 | 3,672.96 x 3,258.36 um = 11,967,826 um2 | 18 |
| Plain channels between partitions | at most 40 um | 37.80 um, repeaters only | `make floorplan-top`, 18 |
| Static IR drop | 2% partition, 1% top | 0.317% partition, 0.908% top | `scripts/ir_drop.sh`, 18 |
| DRC (kit's main deck, extra rules, density), LVS, antenna | clean | clean at both levels in sign-off, 862 rules and the density deck on the filled GDS; strict antenna deck on the top's merged GDS: 0 items; fill against the top's wires at the partition edges: 0 items | sign-off, `scripts/antenna_strict.sh`, `scripts/fill_edges.py`, 18 |
| Partition cells (estimate 17,000; planned 33,465) | ceiling 34,000, synthesis at most 51,000 | 33,344 synthesized at M = 6 | 18 |
| Top cells (estimate 15,000; planned about 15,300) | ceiling 30,000, synthesis at most 45,000 | 15,301 synthesized | 18 |
| Coverage, lines and branches | 90% | partition 100% / 93.9%, top 99.5% / 97.4% | sign-off, 18 |
| Power (sign-off, workload activity) | reported | partition 43.8 mW, top with four partitions 202.3 mW | 18 |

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
| `scripts/view_check.sh` | each level's timing views at every corner against its final netlist and SPEF within 20 ps; the hand-off constraints for the views read on them, and each view timed with them against the netlist with its own constraints, port by port (`scripts/view_ports.tcl`), within 20 ps plus the registers' clock spread | `--fault shifted-arc`, `--fault netlist-sdc`, `--fault late-inputs`; run 18's hand-off before commit 5a9a0e4 (outputs 4.24 ns apart) |
| `scripts/fill_timing.sh` | each level timed with its metal fill as grounded shapes against the same extraction without fill; fails on negative slack | `--fault delay` |
| `scripts/fill_edges.py` | the top's own metal inside each partition outline against the partition's fill on the merged GDS: overlaps and spacing under 0.42 um | run 17's top GDS (750 items) |
| `flow/handoff/lef_antenna.tcl` | gate, diffusion and partial metal and cut areas of every signal pin of both abstracts, read back and compared before the LEF is put in place | `tests/antenna/lef_antenna_bad.sh` (a removed gate area, a removed diffusion area, a changed metal area) |
| `scripts/stage_table.py` | worst setup and hold of each level at each stage of a build, placement to the last ECO round | `--bad-input` (a build without the partition's ECO log) |
| `flow/eco/eco.tcl` | the closing ECO's own check after each round: setup, hold, slew, capacitance, fanout, clock-pin slew, antennas, routing violations; fails the final stage on a miss | the routed partition before the ECO in run 08 (hold at fast, 33 slew, 2 capacitance, 19 fanout misses) |

## Closed and open

Closed in run 18 (run record `runs/18_closing_run.rst`) and after it:

- Fill at the partition edges. The partition's fill keeps 10 um from its outline, and
  `scripts/fill_edges.py` finds 0 items on run 18's merged top GDS, where run 17's had 750. The
  kit's extra rules and density deck pass at both levels on the filled layouts.
- The top's fill timing bound. The closing ECO's sizing now asks for the fill's setup bound
  beyond the target, and the top's margin covers grounded fill (+0.447 ns without fill, +0.026
  ns with it).
- View constraints. `scripts/view_check.sh` now also times each view with its hand-off
  constraints against the netlist with its own, port by port. On run 18's hand-off it found
  the output delays off by twice the mean clock arrival (4.24 ns at slow). Commit 5a9a0e4
  corrects the constraint step. With the hand-off constraints rebuilt at that commit on run
  18's build, every port of the partition agrees within 0.2 ns, and so does every port of the
  top but the AHB outputs (open, below).
- Partition mutants 94 and 104. A partition testbench (`tests/tb/mlc_bank_lane_tb.sv`, an
  extra bench of the partition's configuration) drives the partition's own ports and catches
  both, which no port of the top shows (30 of 30 and 20 of 20 with it).
- The single-bank path table of the integration notes is restated from run 18.
- CI (`.ci/run`, `make ci`) passed in 9.0 minutes from a fresh clone of f23d2ae with an empty
  HOME; the commits after it change only documents.
- Closures of run 17 stand: antenna data in both abstracts, the clock offset between the levels
  (partition less top -0.034 to -0.065 ns slow, +0.034 to +0.069 ns fast in run 18, within
  0.174 ns), the timing views read back at every corner (within 8 ps in run 18), the layer RC
  of the estimates (the partition reads +0.249 ns at global route and -0.059 ns routed in both
  runs).
- Earlier closures (runs 08 to 16) stand: partition rtl, SRAM output load, clock-pin slew, top
  electrical, the closing ECO loop, the strict antenna deck, the lock check in a clone.

Open:

- `budget_check` (in `signoff/pending`): at `u_bank_lane3` the top's paths after `lane_out_i`
  and `lane_out_q` take more of the cycle than the partition's output budget leaves them
  (-0.614 and -0.399 ns in run 18; run 17 met every port with +0.045 ns). The worst runs from
  `lane_out_i[8]` through `u_merge/_4209_`, a `nand3_1` that drives 0.160 pF. Flat timing of the
  path passes, since the partition's output leaves early, but the top's flow times the
  partitions by their views and never sees the budget. Holding the top's repair to the budgets
  was not yet tried. Until it is, a partition-only change that uses its output budget for
  `lane_out` can break timing at position 3.
- `view_check` (in `signoff/pending`): the top's Liberty view reads hold at 16 of the 32
  `hrdata` bits, `hresp` and `hreadyout` up to 2.07 ns (fast) and 5.79 ns (slow) better than
  the netlist, while setup there agrees within 0.03 ns. The view's clock-to-output at these
  outputs is the latest path, and the netlist's earliest is far shorter. A parent that times
  hold at the AHB outputs with the view must take the netlist or that margin. A view for early
  analysis was not yet tried.
- `fill_timing` (in `signoff/pending`): the partition's setup margin does not cover its fill
  timing bound (+0.103 ns without fill, -0.307 ns with grounded fill). Three attempts: the
  grounded bound itself, fill kept off the wires of the layers above and below (Metal1 to
  Metal4 then fell under the kit's 35%), and the ECO's sizing asking for the bound, which gained
  the partition 0.019 ns, because its sizing times resized nets on placement estimates.
  OpenROAD's extraction has no model of floating fill, so the true loss is not measured.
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
