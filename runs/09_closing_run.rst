==============================================================
Run 09: both levels again after the partition's clock-gate fix
==============================================================

The partition's RTL changed after run 08 (its clock gates also open while it is in reset, see
run record 08), so every stage of both levels ran again from synthesis in one make process,
``make NUM_CORES=8 handoff`` (76 minutes, each stage once, started on commit 4716446; the flow's
inputs are unchanged up to e1c7050), and then
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6 NUM_CORES=8`` ran the sign-off command
whole at each level and the own checks, on the same build. The build folder held run 08's
files, but each stage's content stamp had changed, so nothing of run 08 was reused. The top
passed every check but levels, and the partition failed rtl, which led to one more RTL change
and to run 10. The own checks were stopped during flat timing, when run 10 was started.

Partition ``mlc_bank_lane``
---------------------------

Synthesis: 33,291 cells. The die is again 1,636.32 x 1,610.28 um. Tree step::

  clock-pin slew: 0 tree buffers upsized, 2 sink buffers added
  corner slow: setup WNS 0.644 TNS 0.000 ns, hold WNS 0.121 TNS 0.000 ns
  corner fast: setup WNS 3.793 TNS 0.000 ns, hold WNS 0.050 TNS 0.000 ns

Global route 0 overflow (28.78%), detailed route 0 violations in 13 minutes. The ECO::

  routed, before the ECO, corner slow: setup WNS -0.157 TNS -0.551 ns, hold WNS 0.027 TNS 0.000 ns
  routed, before the ECO, corner fast: setup WNS 4.115 TNS 0.000 ns, hold WNS -0.028 TNS -0.334 ns
  routed, before the ECO: slew 49, capacitance 2, fanout 13, clock pins 0, antenna nets 0, routing violations 0
  port buffers added: 6
  [INFO RSZ-0038] Inserted 273 buffers in 232 nets.
  [INFO RSZ-0032] Inserted 153 hold buffers.
  round 1: cells added or resized 468, nets rerouted 866
  after round 1, corner fast: setup WNS 4.142 TNS 0.000 ns, hold WNS 0.029 TNS 0.000 ns
  after round 1: misses: fanout 6
  round 2: cells added or resized 48, nets rerouted 83
  after round 2, corner slow: setup WNS 0.324 TNS 0.000 ns, hold WNS 0.243 TNS 0.000 ns
  after round 2, corner fast: setup WNS 4.141 TNS 0.000 ns, hold WNS 0.071 TNS 0.000 ns
  ECO: every check met after 2 rounds

The fanout misses after round 1 are nets that the round's antenna repair gave a diode (69
diodes). Hold came out of round 1 at +0.029 ns, 0.041 ns under the repair's margin of 0.07 ns:
the reroute moved it about as much as in run 07 (0.060 ns), and the second round restored it.
Sign-off read setup +0.32473 ns and hold +0.0707 ns, against the ECO's +0.324 and +0.071.

Sign-off (``signoff run signoff/mlc_bank_lane.toml -j 6 --record``)::

  FAIL  rtl          5 of 6 items passed
        fail registers: 478 of 7012 registers' next states differ from the RTL: u_lane.mac_unit[0].a_decode[16].used.selected, ...
        note: 189 registers of the RTL have no partner: u_lane.mac_unit[1].a_decode[24].used.selected, ...
  SIGNOFF FAIL mlc_bank_lane (not signed off): 28 passed; failed: rtl
  figures: synth_cells=33287 die_area_um2=2.6349e+06 cell_area_um2=8.5582e+05 power_mw=43.536
    setup_slack_ns=0.32473 hold_slack_ns=0.0707 timed_endpoints=38231

The 189 registers without a partner are the MACs' one-hot decode registers (77 ``a_decode``,
92 ``b_decode``, 16 ``init_decode``, 4 ``first``). Each equals a slot-ring register, which it
copies one position on, so synthesis merges the two. Run 08's final netlist shows the same
merges (``mac_unit[1].a_decode[24].used.selected`` is a net there too, driven by
``slot_ring[1].position[2]``), and the check then paired them. The only RTL change between the
runs is ``gates_open``, which now drives the clock gates' test input, so it is the likely
reason the check no longer proves the merged registers equal. ``(* keep *)`` on the decode
processes stops the merges (tried in a scratch synthesis: 111 ``a_decode`` registers for 34),
but 189 more scan registers would add about 11,000 um2 and 4 rows to the partition, above the
outline goal of 2,640,000 um2, so it was not taken. Equivalence of the final netlist with
synthesis, gatesim and lvs pass. The item stands in ``signoff/pending``.

Top ``mlc_top``
---------------

The tree step read offsets of +0.236 to +0.242 ns (slow) and +0.276 to +0.281 ns (fast) of the
partition registers against the top's. Global route 0 overflow (20.11%), detailed route 0
violations in 8 minutes. The ECO found 2 slew and 1 fanout misses on the routed top and met
every check after one round (setup +0.261 ns slow, hold +0.112 ns fast).

Sign-off (``-j 6 --record``)::

  PASS  gatesim      24 of 24 items passed
  FAIL  levels       0 of 1 items passed
        fail mlc_bank_lane: build/signoff/mlc_bank_lane/report.json says FAIL
  SIGNOFF FAIL mlc_top (not signed off): 29 passed; failed: levels
  figures: synth_cells=15301 die_area_um2=1.1968e+07 cell_area_um2=3.5622e+05 power_mw=201.77
    setup_slack_ns=0.26117 hold_slack_ns=0.11183

Gatesim, which failed in run 08, passes from every start. Levels fails only on the partition's
verdict.

Own checks that ran: latency probe (7 of 7), four-state run (0 unknown of 2,782), scan shift
(both levels, 0 failures) and flat timing in three of its four sessions::

  FLAT func slow_1p08V_125C: 203610 leaf instances, 0 loaded drivers without parasitics
    PASS setup WNS    0.261 ns   hold WNS 0.243 ns
    inside a partition        0.387  u_bank_lane0/reset_stage$_DFF_PN0_/Q -> u_bank_lane0/u_lane/slot_ring[8].position[7]$_DFF_PN0_/RESET_B
  FLAT func fast_1p32V_m40C:
    PASS hold  WNS    0.063 ns
    u_bank_lane3 to top       0.162  u_bank_lane3/rd_data[3]$_DFFE_PN0P_/Q -> u_crossbar/input_data[195]$_DFFE_PN0P_/D
    hold  against timing views: views    0.112 ns, flat    0.063 ns, flat minus views -0.049 ns

The reset release now ends at ``reset_stage`` and then runs inside each partition with 0.387 ns
to spare at the slow corner, where run 07 had 3 ps across the boundary. Hold at the fast corner
is +0.063 ns flat, against -0.021 ns in run 07.
