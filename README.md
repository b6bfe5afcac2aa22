# Lacombe-MLC multiline ensemble combiner

The combiner sits between the receive beamformer and the Doppler estimator of a cardiac
color-flow ASIC. It stores each line group of 8 receive lines x 128 gates x 8 pulses
corner-turned in 16 SRAMs, removes clutter with a programmable regression filter, phase-aligns
every pixel by its lag-one autocorrelation and the transmit's time offset, and sums the two
transmits into 4 output lines. It is built in IHP SG13G2 at 115 MHz as four placements of one
hardened partition, `mlc_bank_lane` (4 SRAMs and one lane of M = 6 multiply-accumulate units),
around the top level `mlc_top`.

![routed top](runs/mlc_top_routed.png)

**Status: signed off.** Run 16 (commit 31c1db9, run record `runs/16_closing_run.rst`) built both
levels from a clean checkout in one `make signoff` (about 132 minutes at 8 threads) and ran the
sign-off command whole at each level and every own check. The verdicts are `SIGNOFF PASS
mlc_bank_lane` (29 items) and `SIGNOFF PASS mlc_top` (30 items), flat timing across the
hierarchy passes, every own check passes, and `signoff/pending` is empty. The release run of the
sign-off command (`--release`) passed at both levels on run 16's build: 30 items at the
partition, 31 at the top. Figures come from run 16 (commit 31c1db9) unless a row names another
run.

**RTL freeze** was declared at commit 9c91638. The RTL changed after it four times, each
for a named report: the partition's reset stage and the packed `x_taken` (flat timing and
sign-off rtl of run 07), the clock gates opened in reset (sign-off gatesim of run 08), the
lane's run gate left out of that (sign-off rtl of run 09), and single-slot selects that read
their ring bit (sign-off rtl of runs 09 and 10, commit efc0fd2).

## Targets and results

Figures come from run 16 (commit 31c1db9, run record `runs/16_closing_run.rst`) unless
the Run column names another source. The main sizes and margins are derived in the
specification (Floorplan, Margins).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, extracted, both modes | 8.695 ns, setup met | partition +0.302 ns, top +0.328 ns (sign-off) | 16 |
| Hold, fast corner, extracted, both modes | met | partition +0.071 ns, top +0.095 ns (sign-off) | 16 |
| Flat timing across the hierarchy (both netlists, each partition's SPEF at its instance) | met | setup +0.304 ns (slow), hold +0.251 ns slow, +0.070 ns fast | 16, `scripts/flat_timing.sh` |
| Group time, `w_last` to `e_last` | at most 8,192 cycles | 7,278 (RTL simulation) | bench `test=workload`, 16 |
| Bank read, sequencer address to lane input register | at most 8, equal for all banks | 7 in each of the 4 banks, min = max over two full groups at full rate (RTL simulation); 7 register stages in all 16 banks of the final netlists | `scripts/latency_probe.sh`, `scripts/bank_paths.sh`, 16 |
| Lane result to east port, no back-pressure | at most 5 cycles | 3 (RTL simulation) | `scripts/latency_probe.sh`, 16 |
| SRAM clock lead | about 0.9 ns at slow (a working figure) | 0.70 to 0.82 ns slow, 0.32 to 0.36 ns fast | `make clock-report`, 16 |
| SRAM output load (`A_DOUT`) | 64 fF | worst 13.8 fF slow, 0 of 256 pins over at slow and typical | `make sram-loads`, 16 |
| Partition outline | at most 2,640,000 um2 | 1,636.32 x 1,610.28 um = 2,634,933 um2 | 16 |
| Top die | at most 12,000,000 um2 | 3,672.96 x 3,258.36 um = 11,967,826 um2 | 16 |
| Plain channels between partitions | at most 40 um | 37.80 um, repeaters only | `make floorplan-top`, 16 |
| Static IR drop | 2% partition, 1% top | 0.316% partition, 0.872% top | `scripts/ir_drop.sh`, 16 |
| DRC, LVS, antenna | clean | clean at both levels in sign-off (kit's extra rules not run); strict antenna deck on the top's merged GDS: 0 items | sign-off, `scripts/antenna_strict.sh`, 16 |
| Partition cells (estimate 17,000; planned 33,465) | ceiling 34,000, synthesis at most 51,000 | 33,344 synthesized at M = 6 | 16 |
| Top cells (estimate 15,000; planned about 15,300) | ceiling 30,000, synthesis at most 45,000 | 15,301 synthesized | 16 |
| Coverage, lines and branches | 90% | partition 100% / 93.9%, top 99.5% / 97.4% | sign-off, 16 |
| Power (sign-off, workload activity) | reported | partition 43.8 mW, top with four partitions 202.4 mW | 16 |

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
| `make signoff` | `make handoff`, then `signoff run` on the partition and on the top, then the own checks; fails if any part fails |
| `make own-checks` | latency probe, four-state run, scan shift, flat timing, bank paths, static IR, partition clock report, SRAM output loads, top floorplan and chain check, strict antenna deck on the top's GDS |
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
| `flow/eco/eco.tcl` | the closing ECO's own check after each round: setup, hold, slew, capacitance, fanout, clock-pin slew, antennas, routing violations; fails the final stage on a miss | the routed partition before the ECO in run 08 (hold at fast, 33 slew, 2 capacitance, 19 fanout misses) |

## Closed and open

Closed (figures in the table above and in run records 08 to 16):

- Partition rtl (runs 09 and 10): passes since the single-slot selects read their ring bit
  (commit efc0fd2), and the top's levels item with it.
- Partition hold at the fast corner (-0.010 ns in run 07): +0.071 ns at sign-off, +0.070 ns flat.
- Partition SRAM output load (72.5 fF in run 07): worst 13.8 fF of 64 at slow.
- Clock-pin slew met by the tree step itself; the ECO adds no clock-pin buffer.
- Top electrical (7 pins in run 07) and top antenna in sign-off (1 net): 0.
- Flat timing: setup +0.304 ns, hold +0.070 ns at fast, both modes (run 16). The top's ECO asks for
  0.10 ns of setup, since flat timing reads paths out of a partition up to 0.084 ns later than
  the timing views do (runs 10 and 13).
- The closing ECO is a loop of rounds with extraction and checks, and fails the stage on a
  miss. Its first setup repair of each round works on the extracted parasitics (run 11 had
  stopped at -1.064 ns on placement estimates). Its last figures agree with sign-off's within
  9 ps at both levels in runs 15 and 16.
- The twelfth bench run (`test=test_mode_reset`, a two-cycle reset in test mode).
- CI runs every check side by side: 7.3 minutes on this machine at commit 643eb40, from a fresh
  clone with an empty HOME (6.3 minutes at f125f31 with a flow run beside it).
- The lock check passes in a clone beside the project (runs 13, 15 and 16).
- The strict antenna deck on the top's merged GDS: 0 items in run 16, against 8 items on one
  gate pin (`u_crossbar/_4252_/A2`, 200.23 against 200) in run 15. The ECO's margin repair
  lowers the routing layers' cumulative limits by its margin, because `repair_antennas
  -ratio_margin` reaches the partial ratios only (run record 16).
- `doc/integration.rst` restated from run 16: its 195 figures were compared with that run's
  reports, and all 195 agree.

Open:

- The kit's extra DRC rules and density rules are not run at either level (sign-off leaves
  them out above 10,000 cells).
- The abstracts of both levels (`mlc_bank_lane.lef`, `mlc_top.lef`) carry no antenna areas on
  their pins (`ANTENNAGATEAREA`, `ANTENNADIFFAREA`). The top's sign-off antenna item notes that
  it could not check the partitions' inputs for this reason, and a parent of `mlc_top` can't
  check its nets into the block. At the top, the strict deck on the merged GDS judges those
  nets (0 items in run 16); for the chip's nets into `mlc_top` nothing does yet.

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

Release 1.1 is commit 643eb40 (tag `v1.1`), which holds run 16's records; the design and flow
are those of commit 31c1db9, built in run 16 from a clean checkout. `make handoff` at the tag
rebuilds the hand-off views listed in the integration notes. `signoff run
signoff/NAME.toml --release` passed at both levels on that build (run record 16). The kit's
extra DRC and density rules were not run (sign-off leaves them out above 10,000 cells).

Release 1.0 is commit d73efd3 (tag `v1.0`), which holds run 10's records.
