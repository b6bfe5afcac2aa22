# Lacombe-MLC multiline ensemble combiner

The combiner sits between the receive beamformer and the Doppler estimator of a cardiac
color-flow ASIC. It stores each line group of 8 receive lines x 128 gates x 8 pulses
corner-turned in 16 SRAMs, removes clutter with a programmable regression filter, phase-aligns
every pixel by its lag-one autocorrelation and the transmit's time offset, and sums the two
transmits into 4 output lines. It is built in IHP SG13G2 at 115 MHz as four placements of one
hardened partition, `mlc_bank_lane` (4 SRAMs and one lane of M = 6 multiply-accumulate units),
around the top level `mlc_top`.

![placed partition](runs/mlc_bank_lane_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at 115 MHz with setup met at
the slow corner. The partition has its clock tree, with the SRAM clocks 0.82 to 0.86 ns ahead
at the slow corner, and a global route without overflow; its detailed routing was started and
stopped unfinished (runs/05). The top's clock tree, routing at both levels, GDS, the hand-off
views beyond the partition's placed abstract, and the whole sign-off runs have not been done. Figures below come from commit
0eb33a0 (placement, runs 03) and the bench and probe on the current commit.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed, ideal clock | 8.695 ns; placed WNS no worse than -0.43 ns | partition +0.96 ns, top +0.31 ns, TNS 0 | runs/03 |
| Group time, `w_last` to `e_last` | at most 8,192 cycles | 7,277 | bench `test=workload` |
| Bank read, sequencer address to lane input register | at most 8, equal for all banks | 7, 7, 7, 7 | `scripts/latency_probe.sh` |
| Lane result to east port, no back-pressure | at most 5 cycles | 3 | `scripts/latency_probe.sh` |
| Partition utilization, cells and macros over core | 52% | 52.0% | runs/03 |
| Plain channels between partitions | at most 40 um | 37.80 um | runs/03 |
| Partition cells (estimate 17,000) | ceiling 34,000, synthesis at most 51,000 | 30,055 synthesized at M = 6 (buffers aside), 42,480 placed | runs/01, runs/03 |
| Top cells (estimate 15,000) | ceiling 30,000, synthesis at most 45,000 | 14,026 synthesized (buffers aside), 17,347 placed | runs/03 |
| Setup and hold with extracted parasitics, both corners, both modes | met | not run | |
| AHB-Lite 7.2 ns, west 3.9 ns, east 3.5 ns budgets | met after routing | constrained; not yet timed after routing | |
| Static IR drop | 2% partition, 1% top | not run | |
| DRC and LVS | clean | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | top-level testbench (`tests/tb`), vectors (`tests/cases`, generated), the clock-gate simulation model, latency probe |
| `flow/` | constraints by mode, flow settings and scripts per level, shared Tcl |
| `signoff/` | sign-off configurations, locked limits, open items (`signoff/pending`) |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records, layout pictures |
| `scripts/` | the project's own checks |

## Tools

The `signoff` command (1.6d) is the project's sign-off and must be installed. The flow uses
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The model needs Python 3 alone.

## Commands

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, bench, latency probe, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement, the floorplan and scan check, `signoff run --early` at both levels |
| `make place-bank`, `make abstract-bank`, `make place-top` | synthesis and placement of each level, the partition's LEF and Liberty views |
| `make cts-bank`, `make grt-bank`, `make route-bank` | the partition's clock tree, global route and detailed route |
| `bash tests/run_bench.sh` | the eleven bench runs alone |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

## Open items

Done: specification, interface and review table; bit-exact model and vectors; RTL of both
levels with M = 6; the self-checking bench (eleven runs, all pass); mutants and coverage at the
top through `signoff`; latency probe; four-state Icarus run; constraints by mode; flow through
placement with the partition's LEF and Liberty views; floorplan and scan check; CI.

Open (each with its figure in `signoff/pending`):

- Detailed routing of the partition (stopped at 3,075 violations in iteration 2), the top's
  clock tree and routing, GDS and the whole `signoff run` at both levels. The SRAM clock lead
  does not track between corners (0.84 ns slow, 0.40 ns fast).
- Flat timing across the hierarchy, scan shift simulation through every chain, static IR drop.
- Partition coverage: 81.9% of branches with the workload run alone (the limit of 90% applies
  from RTL freeze); unreachable saturation branches in the rotation CORDIC.
- Mutants pass their bars at both levels. Four survivors remain that no sequence at the ports
  can show: the crossbar's lane 1 valid stuck at 1 (stale pixels that the merge never takes),
  a write-enable port register without reset (one write into an empty buffer), the bank output
  register's enable stuck at 1 (the top loads it only with its valid) and the last input-buffer
  word's enable (overwritten before any take reads it).
- The partition is 1.8 times the estimated cell area, so the top die is 3,533 x 3,251 um against
  the estimated 3,540 x 2,460 um.
- The SRAMs' `A_DOUT` load and `A_MEN` slew exceed their Liberty limits after placement.
- RTL freeze has not been declared.
