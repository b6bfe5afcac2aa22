# Lacombe-MLC multiline ensemble combiner

The combiner sits between the receive beamformer and the Doppler estimator of a cardiac
color-flow ASIC. It stores each line group of 8 receive lines x 128 gates x 8 pulses
corner-turned in 16 SRAMs, removes clutter with a programmable regression filter, phase-aligns
every pixel by its lag-one autocorrelation and the transmit's time offset, and sums the two
transmits into 4 output lines. It is built in IHP SG13G2 at 115 MHz as four placements of one
hardened partition, `mlc_bank_lane` (4 SRAMs and one lane of M = 6 multiply-accumulate units),
around the top level `mlc_top`.

![routed top](runs/mlc_top_routed.png)

**Status: not signed off.** Run 10 built both levels from a clean checkout in one
`make signoff` (135 minutes at 8 threads) and ran the sign-off command whole at each level
and every own check; the target ended with `signoff: every part passed`, since an OPEN
verdict exits 0. The partition's verdict is
OPEN, on one item, rtl: synthesis merges the MACs' one-hot decode registers into the
slot-ring registers they equal, and the check no longer pairs 478 of 7,012 register next
states (it did in run 08, before the partition's clock gates were opened in reset).
Equivalence of the final netlist with synthesis, gatesim and lvs pass. Every other check of the partition passes.
The top's verdict is OPEN: every check passes, and levels is open while the partition is. Every miss stands in
`signoff/pending` with its figure and cause. Figures come from commit b7be7bc (run 10) unless a row names another run.

**RTL freeze** was declared at commit 9c91638. The RTL changed after it three times, each
for a named report: the partition's reset stage and the packed `x_taken` (flat timing and
sign-off rtl of run 07), the clock gates opened in reset (sign-off gatesim of run 08), and the
lane's run gate left out of that (sign-off rtl of run 09).

## Targets and results

Figures come from run 10 (commit b7be7bc, run record `runs/10_closing_run.rst`) unless
the Run column names another source. The main sizes and margins are derived in the
specification (Floorplan, Margins).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, extracted, both modes | 8.695 ns, setup met | partition +0.132 ns, top +0.216 ns (sign-off) | 10 |
| Hold, fast corner, extracted, both modes | met | partition +0.063 ns, top +0.098 ns (sign-off) | 10 |
| Flat timing across the hierarchy (both netlists, each partition's SPEF at its instance) | met | setup +0.132 ns (slow), hold +0.209 ns slow, +0.060 ns fast | 10, `scripts/flat_timing.sh` |
| Group time, `w_last` to `e_last` | at most 8,192 cycles | 7,278 (RTL simulation) | bench `test=workload`, 10 |
| Bank read, sequencer address to lane input register | at most 8, equal for all banks | 7 in each of the 4 banks, min = max over two full groups at full rate (RTL simulation); 7 register stages in all 16 banks of the final netlists | `scripts/latency_probe.sh`, `scripts/bank_paths.sh`, 10 |
| Lane result to east port, no back-pressure | at most 5 cycles | 3 (RTL simulation) | `scripts/latency_probe.sh`, 10 |
| SRAM clock lead | about 0.9 ns at slow (a working figure) | 0.74 to 0.82 ns slow, 0.34 to 0.38 ns fast | `make clock-report`, 10 |
| SRAM output load (`A_DOUT`) | 64 fF | worst 12.8 fF slow, 11.9 fF typical | `make sram-loads`, 10 |
| Partition outline | at most 2,640,000 um2 | 1,636.32 x 1,610.28 um = 2,634,933 um2 | 10 |
| Top die | at most 12,000,000 um2 | 3,672.96 x 3,258.36 um = 11,967,826 um2 | 10 |
| Plain channels between partitions | at most 40 um | 37.80 um, repeaters only | `make floorplan-top`, 10 |
| Static IR drop | 2% partition, 1% top | 0.181% partition, 0.874% top | `scripts/ir_drop.sh`, 10 |
| DRC, LVS, antenna | clean | clean at both levels (kit's extra rules not run) | sign-off, 10 |
| Partition cells (estimate 17,000; planned 33,465) | ceiling 34,000, synthesis at most 51,000 | 33,287 synthesized at M = 6 | 10 |
| Top cells (estimate 15,000; planned about 15,300) | ceiling 30,000, synthesis at most 45,000 | 15,301 synthesized | 10 |
| Coverage, lines and branches | 90% | passed at both levels | sign-off, 10 |
| Power (sign-off, workload activity) | reported | partition 44.4 mW, top with four partitions 205.1 mW | 10 |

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
| `make own-checks` | latency probe, four-state run, scan shift, flat timing, bank paths, static IR, partition clock report, SRAM output loads, top floorplan and chain check |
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
| `scripts/clock_report.tcl` | the partition's insertion delay and skew per corner, and each SRAM clock's lead | (a report; no limit) |
| `flow/eco/eco.tcl` | the closing ECO's own check after each round: setup, hold, slew, capacitance, fanout, clock-pin slew, antennas, routing violations; fails the final stage on a miss | the routed partition before the ECO in run 08 (hold at fast, 33 slew, 2 capacitance, 19 fanout misses) |

## Closed and open

Closed (figures in the table above and in run records 08 to 10):

- Partition hold at the fast corner (-0.010 ns in run 07): +0.063 ns at sign-off, +0.060 ns flat.
- Partition SRAM output load (72.5 fF in run 07): worst 12.8 fF of 64 at slow.
- Clock-pin slew met by the tree step itself; the ECO adds no clock-pin buffer.
- Top electrical (7 pins in run 07) and top antenna (1 net): 0, with repeaters every 800 um
  from placement and the antenna rule read again on the final database.
- Flat timing: the reset release ends at each partition's `reset_stage`; setup +0.132 ns,
  hold +0.060 ns at fast, both modes.
- Top gate-level simulation from random starts (failed in run 08): passes.
- The closing ECO is a loop of rounds with extraction and checks, and fails the stage on a miss;
  its last figures agree with sign-off's within 4 ps.
- The twelfth bench run (`test=test_mode_reset`, a two-cycle reset in test mode).
- CI runs every check side by side: 7.2 minutes on this machine (with a flow run beside it).
- Integration notes (`doc/integration.rst`), the specification as built, the bank path report,
  the hand-off views from `make handoff`.

Open:

- Partition rtl (above). Three attempts: the packed `x_taken` (run 08, passed), the clock gates
  opened in reset on every gate (run 09, failed) and on every gate but the run gate (run 10,
  failed). Keeping the merged registers would add about 11,000 um2 and break the outline goal.
- Top levels: open while the partition is open; every other check of the top passes.
- The kit's extra DRC rules and density rules are not run at either level (sign-off leaves
  them out above 10,000 cells), nor the stricter antenna deck for the top's GDS.
- The lock check is N/A in a clone outside the project's own folder (run 10); it passes in the
  project (runs 08 and 09).
- `signoff run --release` was not run: the partition is not signed off, so its bars cannot pass.

## Release

Release 1.0 is the commit tagged `v1.0`, which holds run 10's records, the integration
notes and the specification as built. It contains the RTL, constraints, flow and scripts that
rebuild both levels and every hand-off view with `make handoff`, and the records of every run.
It is not signed off: the partition's rtl item is open (above), and the top's levels item
with it. The hand-off views are built from run 10's databases, the best routed ones, in which
every other check of both levels passes.
