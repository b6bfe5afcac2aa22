=============================
Lacombe-MLC integration notes
=============================

The combiner reaches chip integration as one hard block, ``mlc_top``, which holds four
placements of the hardened partition ``mlc_bank_lane``. These notes cover what the chip team
needs to place and time it. Every figure comes from run record 18 at commit 75a2287 unless a
row, a caption or a paragraph names another source. Run 27 (the flow of commit ccfaa14, release
1.5) built both levels from an empty build folder; the hand-off below is its build. The static
IR, the partition clock offsets, the fill timing bound, the spare cells and the open items are
restated from it. The register clock arrivals, port budgets, boundary slacks, density, view
checks and early views are run 21's and were not restated from run 27, and the bank path and
scan chain tables and the other figures that name no run are run 18's. Function, ports and
registers are in the Specification and the Interface document.


Partition abstract
==================

The partition is a ``CLASS BLOCK`` macro of 1,636.32 x 1,610.28 um. Its abstract LEF is
written by ``write_abstract_lef -bloat_occupied_layers`` from the final database, so each
layer that the partition uses is one obstruction over the whole outline. A script then writes
each pin's antenna areas into it from the same database and reads them back before the LEF is
put in place (``flow/handoff/lef_antenna.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - As built
   * - Outline
     - 1,636.32 x 1,610.28 um, origin at the lower left (described at R0)
   * - Signal pins
     - 290 on the east edge (187 inputs including ``clk``, 103 outputs), Metal3, centred on
       the logic band, bus by bus, ``clk`` in the middle of the row
   * - Obstructions
     - Metal1 to Metal5 and TopMetal1, each over the whole outline; TopMetal2 over the whole
       outline except the strap bands below, each widened by the 4.9 um that the fill keeps
       clear of it
   * - Antenna data
     - on every signal pin: ``ANTENNAGATEAREA`` (the gate area that the pin's net reaches inside,
       187 inputs), ``ANTENNADIFFAREA`` (drivers and diodes on the net, 103 outputs and the inputs
       with a diode), and ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` per layer
   * - Supply pins
     - ``VDD`` and ``VSS`` as TopMetal1 straps, 4.0 um wide at a 37.8 um pitch, running
       north to south over the whole outline
   * - Free for the parent
     - TopMetal2, in one 26 um band a 78.48 um pitch (Fill and density); the rest of TopMetal2
       holds the partition's fill and is obstructed in the abstract

The partition keeps its TopMetal2 fill, and its abstract obstructs TopMetal2 everywhere but
the strap bands. TopMetal2 cannot be left empty for the parent, because the kit's density deck
asks for at least 25% TopMetal2 in the partition's own GDS (rule TM2.c), which the fill gives
(27.6% in run 22). A parent whose straps leave the bands therefore meets the obstruction in its
own floorplan instead of shorting them to the fill, which only DRC of the merged GDS would show.
The top's grid with the obstructing abstract is the same as without it, shape for shape, with
all 160 crossings of its TopMetal2 straps over the partitions inside the bands. A parent with
another strap pitch was not tried.

The parent joins the supply pins by vias where its TopMetal2 straps cross them. ``mlc_top``
runs pairs of TopMetal2 straps of 10.0 um at a 78.48 um pitch east to west over the whole die,
so each partition strap is fed at every crossing. No top signal crosses a partition: signals run in
the spine and the two channels only.

.. list-table:: Placements in ``mlc_top``
   :header-rows: 1
   :widths: 18 18 18 46

   * - Instance
     - Orientation
     - Lower left (um)
     - Position
   * - ``u_bank_lane0``
     - R0
     - (0, 1,648.08)
     - north-west, port edge east on the spine
   * - ``u_bank_lane1``
     - MY
     - (2,036.64, 1,648.08)
     - north-east, port edge west on the spine
   * - ``u_bank_lane2``
     - R0
     - (0, 0)
     - south-west
   * - ``u_bank_lane3``
     - MY
     - (2,036.64, 0)
     - south-east

The spine between the port edges is 400.32 um wide. The channels between the north and south
partitions on each side are 37.80 um (10 rows) and carry only the west input bus (west) and the
east output bus (east) with their repeaters. The die is 3,672.96 x 3,258.36 um.


Clocking at the boundary
========================

The top's tree builder reads the partition's insertion delay (``max_clock_tree_path`` of
``clk``) from its timing view and clocks each partition's ``clk`` pin early by that much.
Beside each view the partition writes its registers' mean insertion, and the tree step's report
adds that to the pin's arrival on placement parasitics. Both are estimates. The offset that
counts is measured on the routed, extracted design by ``scripts/clock_offset.sh``, in flat
timing with each partition's SPEF at its instance, as register mean against register mean (SRAMs
left out, arrivals as the midpoint of early and late).

.. list-table:: Register clock arrivals in flat timing, functional mode (run record 21)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Registers
     - Mean, slow
     - Range, slow
     - Offset, slow
     - Mean, fast
     - Range, fast
     - Offset, fast
   * - top, 1,972 registers
     - 3.212
     - 3.079 to 3.303
     -
     - 1.424
     - 1.364 to 1.485
     -
   * - ``u_bank_lane0``
     - 3.096
     - 2.904 to 3.353
     - -0.116
     - 1.432
     - 1.349 to 1.542
     - +0.008
   * - ``u_bank_lane1``
     - 3.068
     - 2.876 to 3.326
     - -0.144
     - 1.411
     - 1.329 to 1.522
     - -0.013
   * - ``u_bank_lane2``
     - 3.042
     - 2.849 to 3.299
     - -0.170
     - 1.400
     - 1.317 to 1.510
     - -0.025
   * - ``u_bank_lane3``
     - 3.056
     - 2.864 to 3.313
     - -0.156
     - 1.410
     - 1.327 to 1.520
     - -0.014

The offset is the partition mean less the top's mean. We hold it within 0.174 ns (2% of the
period, which is also sign-off's window for registers on port paths around the mean), with at
least 0.05 ns to spare at every position and corner. In run 21 the partition registers led by
0.116 to 0.170 ns at slow, within 4 ps of the tolerance at ``u_bank_lane2``, and lay within
0.025 ns at fast (run 20: -0.013 to +0.017 ns at slow, +0.080 to +0.096 ns at fast).

The cause was the router, not the tree. Both runs built the same branch to the partitions: the
same ``sg13g2_buf_16`` cells at the same places, the same estimate at the tree step (pin 1.520
ns at slow), and partition views whose insertion differed by under 1.5 ps. The branch's trunk
runs 920 um from the root's wire buffer to the first tree buffer that feeds only partitions.
From the same Metal2 guides, detailed routing left 711 um of it on Metal2 in run 20 (2.1 kOhm
extracted) and moved 575 um to Metal4 in run 21 (0.95 kOhm), so that one hop took 0.349 ns at
slow in run 20 and 0.232 ns in run 21. The closing ECO changed no cell or wire on the branch.

Since commit 139dc19 the tree step (``flow/mlc_top/partition_clock.tcl``) puts ``sg13g2_buf_16``
repeaters on every hop of the partition branch longer than 320 um, two on the trunk, so that
the layer that detailed routing picks moves the pins much less. The step adds a routed
allowance to its placement estimate (-0.073 ns at slow, -0.119 ns at fast, the mean difference
between the estimate and flat timing on a routed trial of the step) and fails where the offset
to expect leaves less than 0.05 ns to the tolerance. In run 27 it put two repeaters on the trunk
and expected +0.006 to +0.011 ns at slow and +0.025 to +0.030 ns at fast. On the final layout,
timed flat (``scripts/clock_offset.sh``), the offsets were:

.. list-table:: Partition clock offsets, run 27 (flat timing on the final layouts, ns)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Position
     - Slow
     - Margin
     - Fast
     - Margin
   * - ``u_bank_lane0``
     - +0.053
     - 0.121
     - +0.061
     - 0.113
   * - ``u_bank_lane1``
     - +0.032
     - 0.142
     - +0.045
     - 0.129
   * - ``u_bank_lane2``
     - +0.002
     - 0.172
     - +0.022
     - 0.152
   * - ``u_bank_lane3``
     - +0.002
     - 0.172
     - +0.022
     - 0.152

Every position keeps at least 0.113 ns to the tolerance. What the repeaters do not cover is the
last hop to each pair of partitions (817 to 959 um without a repeater in run 25), which puts
``u_bank_lane0`` and ``u_bank_lane1`` 0.02 to 0.05 ns later than the other two, while the
estimate had all four within 5 ps. A lead of the partition clock costs setup into the
partition, and a lag costs hold into it; the input budgets' 0.2 ns allowance covers the first,
and the input minimum, checked below, the second.

A late partition clock is a late launch for a path out of the partition and a late capture
for a path into it. So it gives setup out of the partition and costs hold into it. It does not
touch hold on a path launched inside the partition, such as stage 5 of a read (Bank path
delays).


Port budgets
============

Every partition port meets a register at the partition's edge, so one set of budgets holds in
all four positions. The budgets count from the partition registers' mean clock arrival. Each
group's maximum is the top's worst need over the four positions in flat timing, plus 0.2 ns for
the offset between the levels and for later builds of the top, rounded up to 0.05 ns. The top's
needs were measured on run 16's routed design, where the plan's single budget (1.35 ns before an
input, 2.2 ns after an output) fell short by up to 0.80 ns on inputs (``rst_n``) and 4.70 ns on
outputs (``lane_out_valid``, which feeds up to 5 ns of merge logic in the top). Every minimum
is 0. The top's earliest arrival at an input is the crossbar's ``lane_in_valid`` register at the
port edge, 0.137 to 0.143 ns of clock-to-output and wire after its clock in run 16, which was
0.028 to 0.047 ns after the partition registers' mean at the fast corner, early-derated (0.067
to 0.082 ns in run 17, below).

.. list-table:: Budgets by port group, functional mode (8.695 ns)
   :header-rows: 1
   :widths: 20 44 18 18

   * - Group
     - Ports
     - Input max (ns)
     - Output max (ns)
   * - write
     - ``wr_en``, ``wr_buf``, ``wr_half``, ``wr_addr``, ``wr_data``
     - 1.85
     -
   * - read
     - ``rd_en``, ``rd_buf``, ``rd_half``, ``rd_addr``
     - 2.15
     -
   * - read data
     - ``rd_data``
     -
     - 2.20
   * - read valid
     - ``rd_valid``
     -
     - 4.65
   * - lane in
     - ``lane_in_valid``, ``lane_in_pulse``, ``lane_in_data``, ``lane_hold``, ``lane_pair``
     - 2.15
     -
   * - lane need
     - ``lane_need``
     -
     - 3.35
   * - lane out
     - ``lane_out_i``, ``lane_out_q``
     -
     - 5.25
   * - lane out valid
     - ``lane_out_valid``
     -
     - 7.10
   * - configuration
     - ``cfg_en``, ``cfg_addr``, ``cfg_data``
     - 2.00
     -
   * - reset
     - ``rst_n`` (recovery and removal at ``reset_stage``)
     - 2.35
     -
   * - scan
     - ``scan_en``, ``scan_in``; ``scan_out``
     - 3.48 (40%)
     - 3.48 (40%)

In the ``shift`` mode (40 ns) every port has 40% of the period. Inputs are driven by
``sg13g2_buf_4`` and outputs see 20 fF. The budgets stand in
``flow/mlc_bank_lane/mlc_bank_lane.sdc``, and the sign-off configuration holds each group to
them. The output maximum and the input minimum are what protect a later change of the
partition alone, since flat timing judges only one build of both levels.

``scripts/budget_check.sh`` holds the budgets against the design. At each partition port and
position it takes the top-side arrival (inputs) and required time (outputs) from flat timing,
counted from that position's partition register mean, at the slow corner for the maxima and the
fast corner for the minima, and fails on a negative margin. Inputs are read at the first leaf
pin inside the partition and outputs at the output buffer, since OpenSTA gives a hierarchical
pin no timing. That leaves out the few microns of wire between the port and that pin.

.. list-table:: Budget check, worst margin and port group by position (run record 21)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Position
     - Input max, slow
     - Output max, slow
     - Input min, fast
     - Output min, fast
   * - ``u_bank_lane0``
     - 0.339 ``wr_data[*]``
     - 0.229 ``rd_data[*]``
     - 0.068 ``lane_in_data[*]``
     - 0.165 ``rd_data[*]``
   * - ``u_bank_lane1``
     - 0.301 ``wr_data[*]``
     - 0.150 ``rd_valid``
     - 0.082 ``lane_in_valid``
     - 0.154 ``rd_data[*]``
   * - ``u_bank_lane2``
     - 0.293 ``cfg_addr[*]``
     - 0.049 ``rd_data[*]``
     - 0.096 ``lane_in_valid``
     - 0.118 ``rd_data[*]``
   * - ``u_bank_lane3``
     - 0.302 ``cfg_addr[*]``
     - 0.057 ``rd_data[*]``
     - 0.075 ``lane_in_valid``
     - 0.155 ``rd_data[*]``

The top's flow keeps to the budgets (``flow/mlc_top/budgets.tcl``). Once the clock tree is
built, it gives every clock-to-output arc and every setup and hold check of each partition
instance the value that the partition's budget allows (the insertion to the registers' mean,
plus or less the budget and the uncertainty), so that a top path's slack is its margin against
the budget. The maxima hold from the tree stage's repair on, the minima on the routed design in
the ECO: run 19 gave the minima to the tree stage too, where placement estimates read 309 hold
misses at the partition inputs, and the 390 delay cells that the repair added along the
partition edges raised the top's static VDD drop to 1.368%. Sign-off, the views and flat
timing still time the partitions as built. Before this, in run 18, the top's paths after
``lane_out_i`` at ``u_bank_lane3`` took 0.614 ns more than the budget left them, through a
``nand3_1`` that drove 0.160 pF; flat timing passed, since the partition's output left early.
The annotation reads the launch at the partition pin's late clock arrival, and flat timing's
register mean lay up to 0.065 ns later in run 18, which the top ECO's setup target of 0.10 ns
covers. With every budget 0.5 ns tighter (``--tighter``) the check fails in every position
(run 16's design). In run 21 every position passes; the least margins are +0.049 ns on the
output maximum (``rd_data`` at ``u_bank_lane2``) and +0.068 ns on the input minimum
(``lane_in_data`` at ``u_bank_lane0``).

The top's sign-off times each partition by its timing view, and flat timing times the paths
that cross each boundary through the partitions' own netlists and parasitics:

.. list-table:: Worst slack across each boundary, flat timing, functional mode (ns, run record 21)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Position
     - Setup into
     - Setup out of
     - Hold into
     - Hold out of
   * - ``u_bank_lane0``
     - 2.541
     - 2.188
     - 0.249
     - 0.256
   * - ``u_bank_lane1``
     - 2.559
     - 2.348
     - 0.283
     - 0.256
   * - ``u_bank_lane2``
     - 1.969
     - 1.302
     - 0.367
     - 0.278
   * - ``u_bank_lane3``
     - 1.780
     - 1.105
     - 0.343
     - 0.242

Setup is at the slow corner and hold at the fast corner. In the ``shift`` mode flat timing
leaves at least 8.008 ns of setup and 0.062 ns of hold over the whole design (run 21).


Bank path delays
================

The read of a bank runs through seven register-to-register stages, from the sequencer's
read-address register to the lane's input register, in every position and for every bank. The
latency probe counts the same 7 clock edges in simulation (Specification, Bank read; the
limit is 8). ``scripts/bank_paths.sh`` times every stage of all 16 banks on the final
netlists of both levels, flat, each partition's SPEF at its instance, setup at the slow corner
and hold at the fast corner, and writes its full report into the build folder
(``build/own_checks/bank_paths/final/report.txt``); the closing run's report is not committed.
Arrival is counted from the source clock edge, so it holds the launch clock's latency. Wire is
the whole routed length of every net on the stage's worst path, other branches of a net included.
Both tables and the paragraphs after them are from run record 18.

.. list-table:: Read of ``u_bank_lane0/u_sram2`` (south-west macro; address pins about 1,630 um from the port edge by the Specification's estimate, Floorplan, Partition)
   :header-rows: 1
   :widths: 5 22 37 10 10 8 8

   * - Stage
     - Step
     - Launch to capture
     - Wire (um)
     - Arrival (ns)
     - Setup (ns)
     - Hold (ns)
   * - 1
     - address to port
     - ``u_sequencer/rd_addr`` to ``rd_addr_q``
     - 852
     - 5.630
     - 5.576
     - 0.418
   * - 2
     - address to SRAM
     - ``rd_addr_q`` to ``u_sram2`` ``A_ADDR``
     - 2,658
     - 5.270
     - 5.826
     - 0.549
   * - 3
     - SRAM read
     - ``u_sram2`` to ``gen_capture[2].captured``
     - 46
     - 9.266
     - 1.854
     - 1.858
   * - 4
     - capture to bank output
     - ``captured`` to ``rd_data``
     - 1,941
     - 7.917
     - 3.234
     - 0.570
   * - 5
     - bank to crossbar
     - ``rd_data`` to ``u_crossbar/input_data``
     - 845
     - 5.508
     - 5.646
     - 0.251
   * - 6
     - crossbar turn
     - ``input_data`` to ``lane_in_data``
     - 762
     - 5.388
     - 5.985
     - 0.340
   * - 7
     - crossbar to lane
     - ``u_crossbar/lane_in_data`` to ``lane_in_data_q``
     - 753
     - 5.404
     - 5.796
     - 0.276

By routed address wire on stage 2, the nearest bank of ``u_bank_lane0`` is ``u_sram1``, with
1,782 um and 6.257 ns of setup, and the farthest is ``u_sram2``, with 2,658 um and the least
stage-2 setup of the four, 5.826 ns. The address stage has a whole cycle less the SRAM clock
lead. The farthest bank's address arrives 0.26 ns after the nearest's, and its setup is 0.43 ns
less. The SRAM read (stage 3) has the least setup of every bank's read, 1.85 to 1.96 ns, and
does not follow the bank's distance, since each capture register stands in front of its SRAM's
pin (up to 46 um of wire). Stage 4 carries the distance back to the port edge with a whole
cycle for it. So the farthest bank makes the read with the same seven stages as the nearest.

.. list-table:: Every position and bank (worst stage of the read and of the write)
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - Position
     - Banks
     - Read setup (ns)
     - Read hold (ns)
     - Write setup (ns)
     - Write hold (ns)
   * - ``u_bank_lane0``
     - 4
     - 1.849
     - 0.246
     - 5.323
     - 0.217
   * - ``u_bank_lane1``
     - 4
     - 1.856
     - 0.248
     - 5.287
     - 0.219
   * - ``u_bank_lane2``
     - 4
     - 1.857
     - 0.224
     - 5.516
     - 0.220
   * - ``u_bank_lane3``
     - 4
     - 1.855
     - 0.235
     - 5.518
     - 0.219

The tightest hold of a read is stage 5, from the partition's ``rd_data`` register to the top's
``u_crossbar/input_data``, in 14 of the 16 banks, and stage 4 in the other two. The data path
of stage 5 is short (clock-to-output, the output buffer and two crossbar gates), and the top's
capture clock arrives after the partition's launch under the early and late derates. The write
runs in four stages (``u_write_dist`` to the port registers ``wr_data_q`` and ``wr_addr_q``,
then on to ``A_DIN`` and ``A_ADDR``). Over every position and bank its least setup is 5.287 ns
and its least hold 0.217 ns.


Spare cells
===========

Both levels carry spare cells for a later metal-only change, in modules on a grid over each
level's logic area. A module holds one cell of each of 14 kinds, named
``spare_<module>_<kind>`` (the module is ``r<row>c<column>`` of the grid), and four
``sg13g2_tielo`` cells named ``spare_<module>_tie<n>``. The modules go in after placement's
setup repair and before legalization (``flow/lib/spares.tcl``, with
``flow/mlc_bank_lane/spares.tcl`` and ``flow/mlc_top/spares.tcl`` finding each level's area by
query). Every input is tied low, at most eight pins to a tie cell, and every output is open.
The gates, the tie cells and the tie nets are ``dont_touch``, so that no repair removes, sizes
or buffers them. The flop is left free, because the tree builder stops on a ``dont_touch``
sink, and its ``CLK`` is on ``clk``, so the tree clocks it as an ordinary sink and an added
register is already clocked and balanced. Its ``RESET_B`` is tied low, so it sits in reset.

.. list-table:: Spare module
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - Cell
   * - inverters
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``
   * - buffers
     - ``sg13g2_buf_1``, ``sg13g2_buf_4``
   * - gates
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``
   * - flip-flop
     - ``sg13g2_sdfrbpq_1``, the design's register (scan, asynchronous active-low reset)
   * - ties
     - four ``sg13g2_tielo`` for the 29 tied inputs

The count, pitch and distance of each level are in the Specification (Floorplan). The
floorplan check (``scripts/check_floorplan.tcl``) counts the modules, fails on a module short of
a kind, on a spare in a keep-out, a capture-register row, a channel or over a partition, and
on any logic cell farther than 155 um in a straight line from a full module. The hand-off lists
every spare with its cell, module and placement origin in ``LEVEL_spares.csv``, written from the
final database (``flow/handoff/spares_report.tcl``).

A metal-only change takes the nearest modules' cells from that list. The ``dont_touch`` flags
are lifted from the gates and tie nets that the change uses, each needed input is cut from its
tie net and joined to the new logic, and each used output is joined to its loads. Inputs that
the change does not need stay tied. A spare flop's ``RESET_B`` moves from the tie to the reset
net of the registers around it. An added flop joins the nearest scan chain by metal too. Its
``SCE`` goes to the scan-enable net, its ``SCD`` takes the ``Q`` of the chain element before it,
and the next element's ``SCD`` moves to the spare's ``Q``. The chain then grows by one flop, and
the scan-shift test's expected length for that chain must follow. Until then, spare flops are
off the chains, and the scan-shift trace counts them apart. Sign-off's ``[frozen]`` table with
``base_layers`` then checks that the change left every cell and its place as they were.


Scan and test
=============

Scan flops replace every flip-flop after synthesis, and the chains are stitched by placement,
each on one clock. The partition has four chains on ``clk``. At the top, partition ``j``'s
chains are the top's chains ``4j`` to ``4j+3``, each from the top's ``scan_in`` pin through
the partition's ``scan_in``/``scan_out`` ports to the top's ``scan_out`` pin, and two more
chains hold the top's own flops.

.. list-table:: Chains as built (``scripts/scan_shift.sh`` on the final netlists, run record 18)
   :header-rows: 1
   :widths: 22 18 14 46

   * - Chains
     - Clock
     - Length
     - Contents
   * - partition 0 to 3
     - ``clk``
     - 1,724, 1,724, 1,724, 1,721
     - the partition's 6,893 flops
   * - top 0 to 15
     - ``clk``
     - as the partition's
     - the four partitions' chains, through their ports
   * - top 16
     - ``clk``
     - 1,972
     - the top's core flops
   * - top 17
     - ``hclk``
     - 854
     - the AHB registers

The shift simulation passed every chain of both levels with 0 failures (2,236 shift cycles at
the partition, 2,484 at the top). In the ``shift`` mode ``test_mode`` is 1 and ``scan_en`` 1,
both clocks run at 25 MHz (40 ns), the reset synchronizer and the reset pipeline are bypassed
(``rst_n`` reaches every register directly), ``scan_en`` opens every clock gate and keeps each
partition's registers out of reset whatever ``reset_stage`` holds, and every port has 40% of
the period as its budget.
In the ``func`` mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis. The scan
enable is timed in ``clk`` and bounded into ``hclk`` by one AHB period, with the reason in the
top's SDC.


Power
=====

The partition is fed only from above: its TopMetal1 straps are its supply pins, and the top's
TopMetal2 straps join them by vias at every crossing and are fed at both ends on the west and
east die edges. The static drop limit of 3% a rail (Specification, Power) is shared, 2% inside
the partition (fed at the crossings) and 1% at the top, since the two add.

.. list-table:: Static IR drop at the typical corner (``scripts/ir_drop.sh all``, run record 27)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Worst VDD drop
     - Worst VSS drop
     - Share
   * - ``mlc_bank_lane``
     - 2.14 mV (0.179%)
     - 1.90 mV (0.158%)
     - 2%
   * - ``mlc_top``
     - 8.93 mV (0.744%)
     - 10.53 mV (0.878%)
     - 1%

The top's TopMetal1 straps, which feed the spine's rails, are centred in the spine with a VDD
strap 9 um inside each edge. At the partition's phase the spine's edges lay 36 um (VDD) and
39 um (VSS) from the nearest strap of their net, and run 26's top read 1.015% VDD there.

The drop analysis takes its currents from a vectorless estimate (input activity 0.2): 119.5 mW
a partition and 545.7 mW for the block, which is well above the workload's figure and so
gives margin. Sign-off's power figure from the workload run's activity on the final netlists
is 44.15 mW for one partition and 204.17 mW for the top with its four partitions (run 27).


Fill and density
================

Both levels are filled after streaming, in the design's own top cell, by
``flow/fill/fill.py``: Metal1 to Metal5, TopMetal1 and TopMetal2 in tiles of the kit's fill
sizes (datatype 22), and Activ and GatPoly fill outside the standard-cell rows. Fill keeps the
kit's spacing to every drawn shape of its layer, stays out of each kit SRAM on the layers that
the SRAM draws, and keeps 10 um from the outline, since a parent's wires reach the pins up to
8 um inside it. The top fills around its partitions, which carry their own fill, and fills TopMetal2 over
them only where the partition leaves it free. The databases hold no fill. The sign-off
command's drc check runs the kit's main deck, its extra rules and its density deck on the
filled GDS at both levels.

.. list-table:: Global density after fill (sign-off density deck, run record 21)
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Layer
     - Partition
     - Top
     - Limit
     - Note
   * - Activ
     - 35.95%
     - 35.45%
     - 35 to 55%
     - cells' own Activ, fill outside the rows
   * - GatPoly
     - 23.67%
     - 24.38%
     - at least 15%
     -
   * - Metal1
     - 45.24%
     - 46.01%
     - 35 to 60%
     -
   * - Metal2
     - 39.60%
     - 40.18%
     - 35 to 60%
     -
   * - Metal3
     - 38.67%
     - 39.42%
     - 35 to 60%
     -
   * - Metal4
     - 46.92%
     - 46.92%
     - 35 to 60%
     -
   * - Metal5
     - 52.14%
     - 53.60%
     - 35 to 60%
     -
   * - TopMetal1
     - 49.44%
     - 49.32%
     - 25 to 70%
     -
   * - TopMetal2
     - 27.64%
     - 52.51%
     - 25 to 70%
     - partition: fill outside the straps' bands; top: straps and fill

The top's TopMetal2 straps are 10 um wide in pairs at a 78.48 um pitch. The northern
partitions stand exactly 21 pitches above the southern ones, so the straps cross every
partition in the same band, 26 um a pitch from 41.58 um up in the partition's coordinates. The
partition's TopMetal2 fill keeps 4.9 um clear of that band, and the top's floorplan stops if
the straps leave it. Any parent that places the partition again must keep its TopMetal2 straps
inside those bands.

The fill changes the wires' capacitance, and sign-off's extraction does not see it.
``scripts/fill_timing.sh`` bounds the effect from above: it adds the metal fill to a scratch
copy of the final database as grounded shapes on ``VSS`` and times the level again with the
same extraction. Floating fill couples less than grounded fill, so the true loss lies between
zero and this bound.

.. list-table:: Fill timing bound (``scripts/fill_timing.sh``, ns)
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - Level and run record
     - Setup, no fill
     - Setup, grounded fill
     - Hold, no fill
     - Hold, grounded fill
   * - ``mlc_bank_lane``, 20
     - +0.103
     - -0.307
     - +0.058
     - +0.067
   * - ``mlc_top``, 20
     - +0.129
     - -0.145
     - +0.069
     - +0.060
   * - ``mlc_bank_lane``, 21
     - +0.231
     - +0.172
     - +0.071
     - +0.069
   * - ``mlc_top``, 21
     - +0.147
     - +0.071
     - +0.037
     - +0.039

The top's rows time the partitions by their port budgets, as the top's ECO does (Port
budgets), which is why they read below the top's sign-off slack. Since run 21 the closing ECO
repairs and checks on an extraction that holds the fill
(``flow/eco/fill_parasitics.sh``): each check streams the database as the final stage does,
fills the stream with ``flow/fill/fill.py``, adds the fill to a copy of the database as
grounded shapes and extracts it at both corners, beside the extraction without fill that
sign-off's matches. Each round's first repair sizes cells on the extraction with the fill and
takes no placement estimate, so that the resized nets keep the fill's load. A miss with the
fill takes another round; it does not fail the stage, and ``scripts/fill_timing.sh`` judges the
final GDS. In run 21 the fill that the ECO's last check made was the final GDS's, box for box,
at the partition (599,599 boxes), and the check's slacks agree with the bound's within 1 ps.

The partition's worst path with fill, in runs 17 to 20, was the tree from ``reset_stage`` to
the clock gates' ``SCE`` pins: ten buffers, ``buf_1`` among them driving 0.2 pF at slews over
1 ns. Sizing its first buffer up (``fanout7309``, ``buf_1`` to ``buf_2``) gains it 0.5 ns.
Runs 18 to 20 asked the sizing for the bound beyond the target (0.41 ns partition, 0.39 ns
top), but on placement estimates for every net that it resized: they drop the fill's load, the
sizing read the ask met after four cells, and the partition gained 0.019 ns. The hold loss is a
few picoseconds. OpenROAD's extraction has no model of floating fill, and keeping fill off the
wires of the layers above and below (tried on run 16's partition) left Metal1 to Metal4 at 24
to 34% against the kit's 35%.

What a parent must still do:

- Fill its own area and check density across the block's edge. The block's fill keeps 10 um
  from the outline, and windows that straddle the edge are the parent's to judge.
- Check its own wires inside the outline against the block's fill on the merged GDS
  (``scripts/fill_edges.py`` does so for ``mlc_top``). A sign-off that takes the block as a
  checked black box does not see them meet. In run 17's GDS they met in 750 places, before the
  10 um keep-out (run record 17, After the run), and in run 18's in none.
- Add the seal ring and the chip's own fill, and run the kit's density deck on the chip.

What a parent must not do:

- Fill, place, or route deeper than 10 um inside the block's outline. The abstracts obstruct Metal1 to TopMetal1
  over the whole outline, and the partition's TopMetal2 fill, outside the straps' bands, is in
  its GDS only (the partition's LEF does not obstruct TopMetal2).


Hand-off views
==============

``make handoff`` writes every view into ``build/handoff/LEVEL/`` from the final databases of
the closing run. No view is committed. Each is rebuilt from the commit named above.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - File
     - Written by
   * - partition GDS
     - ``mlc_bank_lane.gds`` (SRAMs merged)
     - ``make final-bank``, copied by ``make handoff``
   * - partition abstract
     - ``mlc_bank_lane.lef``
     - ``make views-bank`` (``flow/mlc_bank_lane/abstract.tcl``)
   * - partition timing
     - ``mlc_bank_lane_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make views-bank``, one corner a session
   * - partition netlist
     - ``mlc_bank_lane.v``
     - ``make final-bank``
   * - partition parasitics
     - ``mlc_bank_lane_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``make views-bank`` (``flow/handoff/extract.tcl``)
   * - partition constraints
     - ``mlc_bank_lane_func.sdc``, ``mlc_bank_lane_shift.sdc`` (with the netlist);
       ``mlc_bank_lane_MODE_CORNER_view.sdc`` (with the timing view of that corner)
     - ``make handoff`` (``flow/handoff/constraints.tcl``)
   * - partition spare cells
     - ``mlc_bank_lane_spares.csv`` (instance, cell, module, origin in um, orientation)
     - ``make handoff`` (``flow/handoff/spares_report.tcl``), since commit 34b35a0
   * - top GDS
     - ``mlc_top.gds`` (partitions and SRAMs merged)
     - ``make final-top``
   * - top netlist
     - ``mlc_top.v``
     - ``make final-top``
   * - top parasitics
     - ``mlc_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``make views-top``
   * - top constraints
     - ``mlc_top_func.sdc``, ``mlc_top_shift.sdc`` (with the netlist);
       ``mlc_top_MODE_CORNER_view.sdc`` (with the timing view)
     - ``make handoff``
   * - top abstract and timing
     - ``mlc_top.lef``, ``mlc_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make views-top``
   * - top spare cells
     - ``mlc_top_spares.csv``
     - ``make handoff``, since commit 34b35a0
   * - top early timing (minimum library, for hold)
     - ``mlc_top_slow_early.lib``, ``_typ_early.lib``, ``_fast_early.lib``
     - ``make views-top`` (``flow/handoff/early_view.tcl``)

The constraints for the netlist name internal register clock pins as the reference of each port
delay (the mean clock arrival, as the budgets count it). Those for a view give each delay from
the clock edge, name ports only, and leave out the exceptions between internal registers, which
a view does not hold. In place of the reference pin they add that corner's mean register
arrival to each input delay and take it from each output delay. The mean is the one the view's
arcs see, from a clock pin without a driver, and is derated late for a maximum delay and early
for a minimum, as the netlist's timing derates a reference pin's arrival. The mean and the
derates are stated in the file's first line.

Timing views
------------

The timing views are written with ``write_timing_model``, one corner a session, from an SDC
without a driver on the clocks. That command leaves the SDC's derates out of the model. A
parent derates the view's delay arcs itself but not its setup and hold arcs, so the view step
rewrites the check arcs with their derated margins (5% early and late, cells and nets, as the
SDC sets them) and leaves the delay arcs underated, for the parent's derate. Outputs are timed
unloaded, since the view adds the parent's load to the load its arcs were timed with. The top's
``max_clock_tree_path`` and ``min_clock_tree_path`` are restated to its latest and earliest
register, partitions included, because the tool ends them at the partition pins.

``scripts/view_check.sh`` reads each view back and times the level's final netlist with its
SPEF of the same corner (the top with its partitions by their views): setup and hold at every
input, clock-to-output at every output at the SDC's 20 fF, and the clock tree paths against
the registers' arrivals. It fails on any difference over 20 ps, and on a view with one arc
moved by 0.1 ns (``--fault shifted-arc``). On run 16's views it found the three faults that the
view step now corrects: clock-to-output up to 0.10 ns pessimistic from the doubled load, check
arcs up to 0.62 ns optimistic on ``scan_en`` (0.13 ns on functional inputs) for want of
derates, and the top's clock tree paths 0.94 ns short.

.. list-table:: Largest difference, view less netlist (``scripts/view_check.sh``, run record 21, ns)
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - Level and corner
     - Setup
     - Hold
     - Clock to output
     - Tree max
     - Tree min
   * - ``mlc_bank_lane`` slow
     - +0.0000
     - +0.0000
     - -0.0047
     - +0.0000
     - +0.0000
   * - ``mlc_bank_lane`` typ
     - +0.0000
     - +0.0000
     - -0.0065
     - +0.0000
     - +0.0000
   * - ``mlc_bank_lane`` fast
     - +0.0000
     - +0.0000
     - -0.0073
     - +0.0000
     - +0.0000
   * - ``mlc_top`` slow
     - +0.0000
     - +0.0000
     - -0.0032
     - +0.0000
     - +0.0000
   * - ``mlc_top`` typ
     - +0.0000
     - +0.0000
     - -0.0035
     - +0.0000
     - +0.0000
   * - ``mlc_top`` fast
     - +0.0000
     - +0.0000
     - -0.0043
     - +0.0000
     - +0.0000

Setup and hold match exactly because the view step and the check take the derated margins by
the same procedure. Their agreement shows that the netlist with its SPEF times as the final
database does.


Since run 18 the check also times each view with its hand-off constraints, on a design that
holds one instance of the view, against the level's netlist and SPEF with the netlist's
constraints, and compares the worst setup and hold slack at every port. The two may differ by
how far the reference register lies from the mean, so the bound is 20 ps plus the spread of
the registers' clock arrivals. On run 18's hand-off, written before commit 5a9a0e4, it found
the output delays off by twice the mean (4.24 ns at the partition's ``lane_out_q[2]``, slow).
With the hand-off constraints rebuilt at that commit:

.. list-table:: Port slacks, view with its constraints less netlist with its own (func, run record 21, ns)
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Level and corner
     - Setup, largest
     - Hold, largest
     - Bound
     - Result
   * - ``mlc_bank_lane`` slow
     - +0.194
     - +0.172
     - 1.293
     - within
   * - ``mlc_bank_lane`` fast
     - -0.087
     - +0.079
     - 0.606
     - within
   * - ``mlc_top`` slow
     - -1.538 (``rst_n``)
     - +0.140 (``scan_out[0]``)
     - 2.836
     - within
   * - ``mlc_top`` fast
     - -0.317 (``rst_n``)
     - +0.050 (``scan_out[2]``)
     - 1.297
     - within

The top reads its early views as the minimum library here (Early views, below). In run 18,
before them, the top's hold at ``hrdata[7]`` lay 5.789 ns (slow) and 2.074 ns (fast) apart,
over the bounds. In the ``shift`` mode of run 21 the top's setup at ``rst_n`` lies +2.830 ns
apart at slow and +1.286 ns at fast, within 6 and 12 ps of the bounds. The cause is the port's
only constraint in that mode, ``set_max_delay -ignore_clock_latency 40`` on ``rst_n``, which
reaches ``u_merge`` registers' ``RESET_B`` through the reset synchronizer's test bypass. In the
netlist the required time is then 40 ns less the recovery time (0.333 ns at slow), with no
credit for the clock tree. The view's recovery arc on ``rst_n`` (2.025 ns at slow) holds the
capture register's clock arrival (2.839 ns), which the exception cannot remove, so the view
reads 2.839 ns better less 9 ps of port driver counted twice. That the difference falls inside
the bound is a coincidence: the bound allows for the reference register's distance from the
mean, and ``rst_n`` has no reference register. A parent that times ``rst_n`` in shift mode by
the same exception on the view is therefore 2.8 ns optimistic at slow (1.3 ns at fast). Taking
the arc's clock arrival out of the check would read the ``func`` mode 4.4 ns pessimistic at the
same port, where ``test_mode`` at 0 keeps ``rst_n`` at the synchronizer, so the view and the
check are left as they are and the shift-mode ``rst_n`` path is to be timed on the netlist.

The partition's remaining differences are smaller than the delay of the clock port's driver
(0.27 ns on the mean at slow), which the netlist's constraints model and the view leaves to the
parent's tree. They were not taken apart further. At the top in run 18, 16 of the 32 ``hrdata``
bits, ``hresp`` and ``hreadyout`` read hold up to 5.79 ns better on the view, while their setup
agreed within 0.03 ns: the view's clock-to-output there is the latest path, and the netlist's
earliest path is far shorter.

Early views
-----------

Since run 19 each corner of the top also has an early view, ``mlc_top_CORNER_early.lib``
(``flow/handoff/early_view.tcl``): the view in which each output's clock-to-output tables are
moved down by the difference between the latest and the earliest path to that output, for each
edge and launching clock, timed underated with no port load as the view's own arcs are. Its
checks and clock tree paths are the view's. A parent reads the view as the maximum library of a
corner and the early view as its minimum library (in OpenSTA, ``read_liberty -max`` and
``read_liberty -min``). The largest move is 6.231 ns at slow and 2.207 ns at fast (run record
21), at ``hrdata[13]``. ``scripts/view_check.sh`` compares the early view's clock-to-output with the
netlist's earliest, and times the view's constraints with both libraries. In run 21 the
earliest clock-to-output agrees within 4.3 ps at every corner, and the top's hold at its ports
agrees within 0.140 ns at slow and 0.050 ns at fast, against bounds of 2.84 and 1.30 ns; the
largest setup difference stays at ``rst_n`` (-1.54 ns at slow), which the netlist's constraints
time by a maximum delay between internal registers that the view's leave out. With the view
read in place of the early view (``--fault late-as-early``, run 18's build) the check fails at
``hrdata[7]`` by 2.24 ns. The partition has no early view: every port of its view agrees with
the netlist within 0.2 ns.

What was not checked on these views:

- The fill effect on timing is bounded, not measured (Fill and density). In run 27 both levels'
  margins cover the bound (partition +0.197 ns, top +0.113 ns setup with grounded fill); the
  views are written from the extraction without fill.
- The partition has no early view (its ports agree within 0.2 ns, above).

Open items in this hand-off
===========================

- This hand-off is release 1.5's (run 27). Run 27 started from commit 77048e3 and took four
  corrections during the run, each before the first stage that reads the changed file (run
  record 27), so it is not one ``make signoff`` from a clean checkout.
- The tables that name run 21 or run 18 were not restated from run 27 (the first paragraph).
- In the ``shift`` mode the top's view is 2.8 ns optimistic at ``rst_n`` at slow (Timing
  views), so that path is to be timed on the netlist.
