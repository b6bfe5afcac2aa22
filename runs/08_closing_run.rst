=====================================================================
Run 08: closure from an empty build; partition signed off, top fails
=====================================================================

Every stage of both levels ran from an empty ``build/`` on a new machine, on committed files,
eight threads a flow run (``make NUM_CORES=8 views-bank``, then ``make NUM_CORES=8
views-top``), and the sign-off command ran whole on each level with ``--record``. The
partition's final stage ran three times before it completed, as the closing ECO was mended
(below). The partition was signed off. The top failed one check, gatesim, which led to an RTL
change in the partition and to run 09. Times are wall-clock on this machine.

Changes since run 07, each at its cause:

- The partition ends its reset distribution in a register stage of its own (``reset_stage``),
  so the boundary path is register to register. Flat timing in run 07 had 3 ps on the reset
  release to about 6,900 reset pins in one cycle.
- ``x_taken`` in the lane is packed and kept. Synthesis had read the unpacked array as a
  memory and named its registers ``x_taken[0][255:0]``, so sign-off's rtl check found 526
  next states without a partner (run 07).
- Each SRAM's capture registers are placed in front of the ``A_DOUT`` pin that feeds them
  (``flow/mlc_bank_lane/capture.tcl``, after global placement).
- The partition's tree meets the clock-pin slew itself: leaf clusters within 50 um (60 before)
  and a step after the tree that upsizes a driving buffer, or buffers a sink, over 0.150 ns
  at the slow corner on placement parasitics, ahead of timing and hold repair.
- The ECO is a loop of rounds on the routed database (``flow/eco/eco.tcl``), each with repair,
  incremental route, extraction of both corners in sessions of their own and a check of
  setup, hold, slew, capacitance, fanout, clock-pin slew, antennas and routing violations. It
  fails the stage on a miss after three rounds. The antenna rule is read once more on the
  final database (``flow/eco/final_check.tcl``).
- The top splits every net at 800 um from placement on (``flow/mlc_top/place_repair.tcl``).

Partition ``mlc_bank_lane``
---------------------------

Synthesis gave 33,294 cells (4 SRAMs included) in 20 s. The die is 1,636.32 x 1,610.28 um
(2,634,933 um2, against the goal of at most 2,640,000). Placement took about 5 minutes, and
the capture step logged::

  u_sram0/u_macro: 64 capture registers along x 27.7 to 790.7 um, clock gate gen_capture\[0\].u_gate/u_cell
  u_sram1/u_macro: 64 capture registers along x 829.3 to 1592.3 um, clock gate gen_capture\[1\].u_gate/u_cell
  capture registers moved to their SRAM pins: 256, clock gates: 4

The tree step::

  clock-pin slew round 1: 2 sinks over 0.150 ns at the slow corner
  clock-pin slew round 2: 0 sinks over 0.150 ns at the slow corner
  clock-pin slew: 0 tree buffers upsized, 2 sink buffers added
  corner slow: setup WNS 1.202 TNS 0.000 ns, hold WNS 0.137 TNS 0.000 ns
  corner fast: setup WNS 3.773 TNS 0.000 ns, hold WNS 0.046 TNS 0.000 ns

The two sinks are lane registers whose cluster driver was already the strongest buffer, so
each got a buffer beside it before hold repair. Global route: 0 overflow (28.75% of the
resources used). Detailed route: 0 violations after 22 minutes, with two rounds of antenna
repair in it (30 nets, then 3).

The ECO's first attempts stopped on their own faults, before any check had a say:

- Extraction inside the ECO's session reorders the wires of the nets that it reads, and the
  round's detailed route then stopped on them (``DRT-1010 Unsupported non-orthogonal wire``,
  37 nets). Extraction now runs in sessions of its own on a copy of the database.
- Port buffers made with odb inside a round left the repair's estimate inconsistent
  (``EST-0104``). They are now made and routed ahead of the rounds, and hold-repair delay
  cells at a port count as its buffer (78 of the 84 ports that the first attempt buffered had one).
- A round that repaired on placement estimates alone left fast-corner hold at -0.012 ns on the
  extracted check, since the estimate does not see the routed hold misses. Each round now
  reads the last check's SPEF over the placement estimate, so repair times what sign-off
  times and re-estimates only the nets that it changes. Run 07's ECO had repaired on wire
  load models (``EST-0027 no estimated parasitics``), which explains its misses at sign-off.

The completed ECO (about 30 minutes)::

  routed, before the ECO, corner slow: setup WNS 0.350 TNS 0.000 ns, hold WNS 0.083 TNS 0.000 ns
  routed, before the ECO, corner fast: setup WNS 4.155 TNS 0.000 ns, hold WNS -0.008 TNS -0.036 ns
  routed, before the ECO: slew 33, capacitance 2, fanout 19, clock pins 0, antenna nets 0, routing violations 0
  port buffers added: 6
  [INFO RSZ-0038] Inserted 269 buffers in 227 nets.
  [INFO RSZ-0032] Inserted 156 hold buffers.
  round 1: cells added or resized 449, nets rerouted 838
  after round 1, corner slow: setup WNS 0.573 TNS 0.000 ns, hold WNS 0.103 TNS 0.000 ns
  after round 1, corner fast: setup WNS 4.161 TNS 0.000 ns, hold WNS 0.052 TNS 0.000 ns
  after round 1: slew 0, capacitance 0, fanout 1, clock pins 0, antenna nets 0, routing violations 0
  round 2: cells added or resized 25, nets rerouted 50
  after round 2, corner slow: setup WNS 0.573 TNS 0.000 ns, hold WNS 0.259 TNS 0.000 ns
  after round 2, corner fast: setup WNS 4.160 TNS 0.000 ns, hold WNS 0.067 TNS 0.000 ns
  after round 2: slew 0, capacitance 0, fanout 0, clock pins 0, antenna nets 0, routing violations 0
  ECO: every check met after 2 rounds

The fanout miss after round 1 was a net that the round's antenna repair had given a diode
(59 diodes in that round). The final antenna check read 0 nets on ``6_final.odb``. The ECO's
last figures (setup +0.573 ns slow, hold +0.067 ns fast) agree with sign-off's (0.57278 and
0.067425 ns, below).

Clock report (``make clock-report``)::

  clock clk corner slow: 6893 registers, insertion mean 2.162 max 2.476 ns, skew 0.522 ns
  u_sram0/u_macro A_CLK corner slow: arrival 1.286 ns, 64 capture registers at 2.062 ns, lead 0.776 ns
  u_sram1/u_macro A_CLK corner slow: arrival 1.345 ns, 64 capture registers at 2.066 ns, lead 0.721 ns
  u_sram2/u_macro A_CLK corner slow: arrival 1.279 ns, 64 capture registers at 2.004 ns, lead 0.725 ns
  u_sram3/u_macro A_CLK corner slow: arrival 1.341 ns, 64 capture registers at 2.134 ns, lead 0.793 ns
  clock clk corner fast: 6893 registers, insertion mean 0.939 max 1.082 ns, skew 0.229 ns
  u_sram0/u_macro A_CLK corner fast: arrival 0.542 ns, 64 capture registers at 0.895 ns, lead 0.353 ns
  u_sram1/u_macro A_CLK corner fast: arrival 0.567 ns, 64 capture registers at 0.897 ns, lead 0.330 ns
  u_sram2/u_macro A_CLK corner fast: arrival 0.538 ns, 64 capture registers at 0.867 ns, lead 0.329 ns
  u_sram3/u_macro A_CLK corner fast: arrival 0.564 ns, 64 capture registers at 0.921 ns, lead 0.358 ns

SRAM output loads (``make sram-loads``, all 256 ``A_DOUT`` pins, pins and wire)::

  SRAM                pins    min fF   mean fF    max fF   margin fF
  u_sram0/u_macro       64       5.5       8.6      11.7        52.3
  u_sram1/u_macro       64       6.0       8.2      13.5        50.5
  u_sram2/u_macro       64       5.5       7.7      10.4        53.6
  u_sram3/u_macro       64       5.6       7.5      10.5        53.5
  corner slow: 0 of 256 A_DOUT pins over 64.0 fF
  (typical: worst 12.5 fF, margin 51.5 fF; 0 of 256 over)

The same script with ``LIMIT_FF=10`` fails (23 of 256 pins over), which is how it was seen to
fail.

Whole sign-off run, ``signoff run signoff/mlc_bank_lane.toml -j 4`` (14 minutes). Every
check passed, and rtl, slack and electrical failed only because their pending rows no longer
had anything under them: ``nothing fails under the pending row mlc_bank_lane:slack: remove the
row``. The three rows were removed and the run repeated with ``--record``::

  SIGNOFF PASS mlc_bank_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_group_cycles=7278 synth_cells=33290 die_area_um2=2.6349e+06 core_area_um2=2.5857e+06
    cell_area_um2=8.5067e+05 wire_length_um=2.8268e+06 power_mw=43.332 period_ns=8.695
    setup_slack_ns=0.57278 hold_slack_ns=0.067425 timed_endpoints=38144

.. list-table:: Partition, run 07 against run 08 (sign-off)
   :header-rows: 1

   * - Item
     - Run 07
     - Run 08
   * - setup, slow
     - +0.071 ns
     - +0.573 ns
   * - hold, fast
     - -0.010 ns (1 endpoint)
     - +0.067 ns
   * - worst ``A_DOUT`` load, slow
     - 72.5 fF (limit 64)
     - 13.5 fF
   * - rtl, unpaired next states
     - 526
     - 0
   * - clock-pin buffers added by the ECO
     - 1
     - 0 (2 sink buffers in the tree step)
   * - verdict
     - OPEN (rtl, slack, electrical)
     - PASS

Top ``mlc_top``
---------------

Placement first stopped in timing repair with ``RSZ-0025 max utilization reached``: the
partitions take 88% of the die, and the shared placement repair's bound of 80% was reached
once the 800 um repeaters were in. The top now repairs with its own bound of 95%
(``flow/mlc_top/place_repair.tcl``). The tree step then read these offsets of the partition
registers against the top's registers::

  u_bank_lane0 clk corner slow: pin 1.523 ns, view insertion 2.203 ns, registers 3.726 ns, top registers 3.463 ns, offset +0.262 ns
  u_bank_lane0 clk corner fast: pin 0.978 ns, view insertion 0.992 ns, registers 1.970 ns, top registers 1.692 ns, offset +0.278 ns
  corner slow: setup WNS 0.035 TNS 0.000 ns, hold WNS 0.299 TNS 0.000 ns
  corner fast: setup WNS 2.416 TNS 0.000 ns, hold WNS 0.055 TNS 0.000 ns

Global route: 0 overflow (20.04% of the resources used). Detailed route: 0 violations in 11
minutes, with two antenna rounds (13 nets, then 2). The ECO found nothing to repair on the
routed top, where run 07 had left 3 slew and 4 capacitance pins on the spine::

  routed, before the ECO: slew 0, capacitance 0, fanout 0, clock pins 0, antenna nets 0, routing violations 0
  port buffers added: 18
  after round 1, corner slow: setup WNS 0.167 TNS 0.000 ns, hold WNS 0.281 TNS 0.000 ns
  after round 1, corner fast: setup WNS 3.037 TNS 0.000 ns, hold WNS 0.091 TNS 0.000 ns
  ECO: every check met after 1 rounds

The final antenna check read 0 nets on ``6_final.odb``, and sign-off's antenna check passed.
Run 07's single antenna net (``u_merge/body[285]``, ratio 359.75) did not recur, so the cause
of that disagreement between the ECO's check and sign-off's was not found. The stage now
reads the rule once more on the final database, where it and sign-off agree (0 nets), and
would fail there if they did not. The whole top took 27 minutes.

Whole sign-off run, ``signoff run signoff/mlc_top.toml -j 6 --record``, after the pending rows
for antenna and electrical were removed (a first run had failed only on those rows)::

  SIGNOFF FAIL mlc_top (not signed off): 29 passed; failed: gatesim
  fail synth/test=workload: fails from seed3: BENCH FAIL, after: [665.2 ns] ERROR east group starts although no good group is stored
  figures: synth_cells=15301 die_area_um2=1.1968e+07 cell_area_um2=3.5635e+05 power_mw=200.97
    setup_slack_ns=0.17872 hold_slack_ns=0.090571

Every run failed from random start 3, on the synthesized and the final netlist, and passed
from starts 1 and 2 and from all ones. At the top each partition is simulated as its RTL. A
trace of the failing start showed each partition's ``lane_out_valid`` rise 5 cycles after its
reset release, with none of its inputs active: ``local_rst_n`` had started low and never fell,
so the lane's registers behind the stage gate (``odd``, ``took_gate0``, ``valid``), whose gate
stays closed in reset, never took their reset and kept their random start. Silicon clears
them on the level of the reset. Before run 08 the partition's registers took their reset from
the port, which falls once the top's reset register clears, except from a start where that
register is already 0, so the exposure was there before and the run 07 starts missed it. The
fix opens the partition's clock gates while the partition is in reset (``gates_open`` in
``mlc_bank_lane``), so that every register sees an edge there. With it, the same top netlist
and the new partition RTL passed the workload from starts 1 to 8; the RTL bench passed too.
The partition's RTL changed, so run 09 rebuilds both levels.

An own mistake cost time here: three own-check targets were started as separate make
processes at once, and their content stamps raced (one rewrote the partition's placement
stamp with the same hash), so two of them began to rebuild the partition's placement. They
were stopped, the hash was checked against the inputs (unchanged), the placed database's date
was restored, and the checks ran again in one make process. No result of the run was touched.
