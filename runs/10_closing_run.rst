================================================
Run 10: closing run from a clean checkout
================================================

A fresh clone of commit b7be7bc, with no ``build/``, ran ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=6 NUM_CORES=8``: every stage of both levels once, from synthesis to GDS, views
and hand-off, in that one make process. The same process then ran the sign-off command whole on the partition and on the top, and the
own checks. The partition's sign-off was also started by hand once its views existed, to read
its verdict early; the make process ran it again, and the figures below are from that run. Times are wall-clock on this machine,
which also ran the CI script in a second clone during the partition's routing.

The only change since run 09 is in the partition's RTL: the lane's run gate keeps ``scan_en``
on its test input, while every other gate still opens in reset (``gates_open``). Run 09's rtl
miss came with ``gates_open`` on the run gate, and run 08, with ``scan_en`` there, had passed.

Partition ``mlc_bank_lane``
---------------------------

Synthesis 33,291 cells, die 1,636.32 x 1,610.28 um. Tree step::

  clock-pin slew: 0 tree buffers upsized, 2 sink buffers added
  corner slow: setup WNS 0.388 TNS 0.000 ns, hold WNS 0.117 TNS 0.000 ns
  corner fast: setup WNS 3.780 TNS 0.000 ns, hold WNS 0.050 TNS 0.000 ns

Global route 0 overflow (28.85%), detailed route 0 violations in 18 minutes. The ECO::

  routed, before the ECO, corner slow: setup WNS -0.258 TNS -1.725 ns, hold WNS 0.024 TNS 0.000 ns
  routed, before the ECO, corner fast: setup WNS 4.163 TNS 0.000 ns, hold WNS -0.028 TNS -0.453 ns
  routed, before the ECO: slew 50, capacitance 2, fanout 10, clock pins 0, antenna nets 0, routing violations 0
  port buffers added: 5
  round 1: cells added or resized 462, nets rerouted 865
  after round 1, corner slow: setup WNS 0.135 TNS 0.000 ns, hold WNS 0.207 TNS 0.000 ns
  after round 1, corner fast: setup WNS 4.183 TNS 0.000 ns, hold WNS 0.027 TNS 0.000 ns
  after round 1: misses: slew 2, fanout 3
  round 2: cells added or resized 44, nets rerouted 84
  after round 2, corner slow: setup WNS 0.132 TNS 0.000 ns, hold WNS 0.210 TNS 0.000 ns
  after round 2, corner fast: setup WNS 4.183 TNS 0.000 ns, hold WNS 0.063 TNS 0.000 ns
  ECO: every check met after 2 rounds

As in runs 08 and 09, the round's reroute took about 0.04 ns of the 0.07 ns hold margin, and
its antenna diodes (68) left fanout misses for the second round.

Clock report and SRAM output loads on the final database::

  clock clk corner slow: 6893 registers, insertion mean 2.144 max 2.444 ns, skew 0.530 ns
  u_sram0/u_macro A_CLK corner slow: arrival 1.277 ns, 64 capture registers at 2.097 ns, lead 0.820 ns
  u_sram2/u_macro A_CLK corner slow: arrival 1.267 ns, 64 capture registers at 2.005 ns, lead 0.738 ns
  clock clk corner fast: 6893 registers, insertion mean 0.929 max 1.052 ns, skew 0.225 ns
  u_sram1/u_macro A_CLK corner fast: arrival 0.554 ns, 64 capture registers at 0.918 ns, lead 0.365 ns
  u_sram2/u_macro A_CLK corner fast: arrival 0.532 ns, 64 capture registers at 0.869 ns, lead 0.337 ns
  SRAM                pins    min fF   mean fF    max fF   margin fF
  u_sram0/u_macro       64       5.7       8.4      12.8        51.2
  u_sram1/u_macro       64       5.8       8.0      11.2        52.8
  u_sram2/u_macro       64       5.3       7.8      10.8        53.2
  u_sram3/u_macro       64       5.7       7.4       9.9        54.1
  corner slow: 0 of 256 A_DOUT pins over 64.0 fF
  corner typ: 0 of 256 A_DOUT pins over 64.0 fF (worst 11.9 fF)

Sign-off (``signoff run signoff/mlc_bank_lane.toml -j 6 --record``, from the make process)::

  FAIL  rtl          5 of 6 items passed
        fail registers: 478 of 7012 registers' next states differ from the RTL: u_lane.mac_unit[0].a_decode[16].used.selected, ...
  SIGNOFF OPEN mlc_bank_lane (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: synth_cells=33287 die_area_um2=2.6349e+06 cell_area_um2=8.5657e+05 power_mw=44.408
    setup_slack_ns=0.13214 hold_slack_ns=0.063189 timed_endpoints=38230

The rtl miss is the same as run 09's, item for item, so leaving the run gate out of
``gates_open`` did not restore the pairing that run 08 had, and the cause of the difference
between run 08 and runs 09 and 10 is not known. The row in ``signoff/pending`` was brought into
the clone (as committed on main after b7be7bc) before its sign-off began, which makes the
verdict OPEN rather than FAIL. Lock is N/A in a clone outside the project folder; it passes in
the project (runs 08 and 09). The ECO's last figures (+0.132 ns, +0.063 ns) agree with
sign-off's (0.13214, 0.063189).

Top ``mlc_top``
---------------

Synthesis 15,305 cells. The tree step::

  u_bank_lane0 clk corner slow: pin 1.539 ns, view insertion 2.159 ns, registers 3.698 ns, top registers 3.464 ns, offset +0.234 ns
  u_bank_lane0 clk corner fast: pin 0.989 ns, view insertion 0.960 ns, registers 1.949 ns, top registers 1.691 ns, offset +0.258 ns
  corner slow: setup WNS 0.059 TNS 0.000 ns, hold WNS 0.300 TNS 0.000 ns
  corner fast: setup WNS 2.401 TNS 0.000 ns, hold WNS 0.053 TNS 0.000 ns

Global route 0 overflow (20.09%), detailed route 0 violations in 9 minutes. The ECO::

  routed, before the ECO, corner slow: setup WNS -0.124 TNS -0.124 ns, hold WNS 0.275 TNS 0.000 ns
  routed, before the ECO: misses: setup slow, slew 4
  port buffers added: 18
  after round 1, corner slow: setup WNS 0.212 TNS 0.000 ns, hold WNS 0.276 TNS 0.000 ns
  after round 1, corner fast: setup WNS 2.979 TNS 0.000 ns, hold WNS 0.098 TNS 0.000 ns
  ECO: every check met after 1 rounds

The antenna rule read 0 nets on both levels' final databases.

Top sign-off (``signoff run signoff/mlc_top.toml -j 6 --record``)::

  FAIL  levels       0 of 1 items passed
        fail mlc_bank_lane: build/signoff/mlc_bank_lane/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN mlc_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
  figures: synth_cells=15301 die_area_um2=1.1968e+07 cell_area_um2=3.5504e+05 power_mw=205.05
    setup_slack_ns=0.21575 hold_slack_ns=0.097602 timed_endpoints=21405

Every check of the top passes, gatesim from every start among them; levels is open only while
the partition is. The ECO's last figures (+0.212 ns, +0.098 ns) agree with sign-off's within
4 ps.

Own checks (``make -k own-checks``, from the same make process):

- Latency probe, on the RTL in simulation, two full groups at full rate (``w_valid`` every
  cycle, ``e_ready`` held high): bank read 7 edges in each bank, minimum equal to maximum over
  2,048 reads a bank; lane result to the east port 3 registers, minimum equal to maximum over
  8,192 east samples; 7 of 7 checks passed. The workload run of the bench (RTL) gives
  ``group_cycles`` 7,278 against 8,192. Neither figure comes from the netlist.
- Four-state run: 0 unknown of 2,782 control samples.
- Scan shift: partition 4 chains (1,724, 1,724, 1,724, 1,721), top 18 chains (the partitions'
  16, then 1,972 on ``clk`` and 854 on ``hclk``), 0 failures.
- Flat timing, both final netlists with each partition's SPEF at its instance::

    FLAT func slow: PASS setup WNS 0.132 ns, PASS hold WNS 0.209 ns
      partition to top          0.277  u_bank_lane2/u_lane/out_valid$_DFF_PN0_/Q -> u_merge/merge_i[6]$_DFFE_PN0P_/D
      setup against timing views: views 0.216 ns, flat 0.132 ns, flat minus views -0.084 ns
    FLAT func fast: PASS hold WNS 0.060 ns
      partition to top          0.129  u_bank_lane2/rd_data[2]$_DFFE_PN0P_/Q -> u_crossbar/input_data[130]$_DFFE_PN0P_/D
      hold  against timing views: views 0.098 ns, flat 0.060 ns, flat minus views -0.038 ns
    FLAT shift slow: PASS setup WNS 6.643 ns, PASS hold WNS 0.209 ns
    FLAT shift fast: PASS hold WNS 0.060 ns

  The worst flat setup (0.132 ns) lies inside a partition and equals the partition's
  sign-off; across the boundaries setup is at least 0.277 ns and hold 0.129 ns. The timing
  views read the top's setup 0.084 ns and hold 0.038 ns better than flat timing does.
- Bank paths: 7 register stages, 7 cycles, in all 16 banks (``runs/10_bank_paths.txt``).
- Static IR: partition 0.181% (VDD) of 2%, top 0.874% (VSS) of 1%.
- Clock report and SRAM loads: above.

.. list-table:: Before and after, sign-off and flat timing
   :header-rows: 1

   * - Item
     - Run 07
     - Run 10
   * - partition setup, slow
     - +0.071 ns
     - +0.132 ns
   * - partition hold, fast
     - -0.010 ns
     - +0.063 ns
   * - worst ``A_DOUT`` load
     - 72.5 fF
     - 12.8 fF
   * - top electrical misses
     - 7 pins
     - 0
   * - top antenna nets
     - 1
     - 0
   * - flat setup across the reset boundary
     - +0.003 ns
     - ends at ``reset_stage`` (partition internal)
   * - flat hold, fast
     - -0.021 ns
     - +0.060 ns
   * - partition verdict
     - OPEN (rtl, slack, electrical)
     - OPEN (rtl)
   * - top verdict
     - FAIL (structure, antenna, electrical)
     - OPEN (levels)

