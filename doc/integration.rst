=============================
Lacombe-MLC integration notes
=============================

The combiner reaches chip integration as one hard block, ``mlc_top``, which holds four
placements of the hardened partition ``mlc_bank_lane``. These notes cover what the chip team
needs to place and time it. Every figure comes from run record 16 at commit 31c1db9, the
closing run, unless a row names another source. Function, ports and registers are in the
Specification and the Interface document.


Partition abstract
==================

The partition is a ``CLASS BLOCK`` macro of 1,636.32 x 1,610.28 um. Its abstract LEF is
written by ``write_abstract_lef -bloat_occupied_layers`` from the final database, so each
layer that the partition uses is one obstruction over the whole outline.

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
     - Metal1 to Metal5 and TopMetal1, each over the whole outline
   * - Supply pins
     - ``VDD`` and ``VSS`` as TopMetal1 straps, 4.0 um wide at a 37.8 um pitch, running
       north to south over the whole outline
   * - Free for the parent
     - TopMetal2 only

The parent joins the supply pins by vias where its TopMetal2 straps cross them. ``mlc_top``
runs TopMetal2 straps of 10.0 um at a 75.6 um pitch east to west over the whole die, so each
partition strap is fed at every crossing. No top signal crosses a partition: signals run in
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

The partition's ``clk`` insertion delay is read from its timing view, and the top's tree
meets each partition's ``clk`` pin early by that much, so that the partition registers and the
top's registers see the edge together. The views are written one corner a session from an SDC
without a driver on ``clk``.

.. list-table:: Partition insertion delay (``max_clock_tree_path`` of ``clk`` in each view)
   :header-rows: 1
   :widths: 25 25 25 25

   * - 
     - Slow
     - Typical
     - Fast
   * - Insertion
     - 2.109 ns
     - 1.352 ns
     - 0.939 ns

The top's tree step reports, for each position, the arrival at the partition pin, the
registers' arrival behind it (pin plus view insertion) and the offset against the top
registers' mean arrival.

.. list-table:: Partition clock against the top's registers, placement parasitics after the tree (top mean 3.371 ns slow, 1.652 ns fast)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Position
     - Pin, slow
     - Registers, slow
     - Offset, slow
     - Pin, fast
     - Registers, fast
     - Offset, fast
   * - ``u_bank_lane0``
     - 1.521 ns
     - 3.630 ns
     - +0.259 ns
     - 0.977 ns
     - 1.915 ns
     - +0.263 ns
   * - ``u_bank_lane1``
     - 1.519 ns
     - 3.627 ns
     - +0.256 ns
     - 0.974 ns
     - 1.913 ns
     - +0.261 ns
   * - ``u_bank_lane2``
     - 1.524 ns
     - 3.633 ns
     - +0.262 ns
     - 0.979 ns
     - 1.918 ns
     - +0.266 ns
   * - ``u_bank_lane3``
     - 1.521 ns
     - 3.630 ns
     - +0.259 ns
     - 0.977 ns
     - 1.915 ns
     - +0.263 ns

The partition registers see the edge about 0.26 ns (slow) and 0.26 ns (fast) after the top's
registers in every position, the same in all four within 6 ps. The tree step aims at no
offset, and these are the figures it reached. A late partition clock helps setup into the
partition and costs setup out of it. Sign-off and flat timing of the routed design time it in
full (Port budgets, below).


Port budgets
============

Every partition port meets a register at the partition's edge and another in the top's spine,
so one set of budgets holds in all four positions. The budgets count from the partition
registers' mean clock arrival, which the top's tree matches at its own registers, so the
partition's clock latency is already inside them.

.. list-table:: Derivation at the slow corner (derated)
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - Input (ns)
     - Output (ns)
   * - top scan register clock-to-output
     - 0.55
     -
   * - spine wire to the farthest port edge, about 1.6 mm repeated
     - 0.80
     - 0.80
   * - sequencer logic (the AND of four ``lane_need`` and the address load)
     -
     - 1.00
   * - top scan register setup
     -
     - 0.40
   * - budget outside the partition
     - 1.35
     - 2.20

.. list-table:: Budgets by port group (functional mode, 8.695 ns)
   :header-rows: 1
   :widths: 24 46 15 15

   * - Group
     - Ports
     - Input max (ns)
     - Output max (ns)
   * - write
     - ``wr_en``, ``wr_buf``, ``wr_half``, ``wr_addr``, ``wr_data``
     - 1.35
     -
   * - read
     - ``rd_en``, ``rd_buf``, ``rd_half``, ``rd_addr``; ``rd_valid``, ``rd_data``
     - 1.35
     - 2.20
   * - lane in
     - ``lane_in_valid``, ``lane_in_pulse``, ``lane_in_data``, ``lane_hold``, ``lane_pair``
     - 1.35
     -
   * - lane out
     - ``lane_need``, ``lane_out_valid``, ``lane_out_i``, ``lane_out_q``
     -
     - 2.20
   * - configuration
     - ``cfg_en``, ``cfg_addr``, ``cfg_data``
     - 1.35
     -
   * - reset
     - ``rst_n`` (recovery and removal at ``reset_stage``)
     - 1.35
     -
   * - scan
     - ``scan_en``, ``scan_in``; ``scan_out``
     - 3.48 (40%)
     - 3.48 (40%)

Minimum delays are 0 on every port. In the ``shift`` mode (40 ns) every port has 40% of the
period. Inputs are driven by ``sg13g2_buf_4`` and outputs see 20 fF. The budgets stand in
``flow/mlc_bank_lane/mlc_bank_lane.sdc``, and the hand-off writes them out resolved for each
mode (``build/handoff/mlc_bank_lane/mlc_bank_lane_func.sdc`` and ``_shift.sdc``).

The budgets are checked twice. The top's sign-off times each partition by its timing view
against these budgets (worst setup 0.328 ns at the slow corner and hold 0.095 ns at the fast
corner over the whole top, every port item passed), and flat timing times the paths that cross
each boundary through the partitions' own netlists and parasitics:

.. list-table:: Worst slack across each boundary, flat timing, functional mode (ns)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Position
     - Setup into
     - Setup out of
     - Hold into
     - Hold out of
   * - ``u_bank_lane0``
     - 1.552
     - 2.050
     - 0.219
     - 0.220
   * - ``u_bank_lane1``
     - 1.573
     - 2.048
     - 0.236
     - 0.223
   * - ``u_bank_lane2``
     - 0.956
     - 0.325
     - 0.321
     - 0.210
   * - ``u_bank_lane3``
     - 0.701
     - 0.441
     - 0.318
     - 0.209

Every position meets both checks with the same budgets. Setup is at the slow corner and hold at
the fast corner. In the ``shift`` mode flat timing leaves at least 7.360 ns of setup and
0.209 ns of hold across every boundary.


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
     - 1,552
     - 5.464
     - 5.683
     - 0.466
   * - 2
     - address to SRAM
     - ``rd_addr_q`` to ``u_sram2`` ``A_ADDR``
     - 2,338
     - 5.278
     - 5.661
     - 0.576
   * - 3
     - SRAM read
     - ``u_sram2`` to ``gen_capture[2].captured``
     - 46
     - 9.222
     - 1.865
     - 1.854
   * - 4
     - capture to bank output
     - ``captured`` to ``rd_data``
     - 1,658
     - 7.606
     - 3.514
     - 0.558
   * - 5
     - bank to crossbar
     - ``rd_data`` to ``u_crossbar/input_data``
     - 772
     - 5.460
     - 5.723
     - 0.220
   * - 6
     - crossbar turn
     - ``input_data`` to ``lane_in_data``
     - 760
     - 5.319
     - 6.058
     - 0.385
   * - 7
     - crossbar to lane
     - ``u_crossbar/lane_in_data`` to ``lane_in_data_q``
     - 480
     - 5.134
     - 5.963
     - 0.306

By routed address wire on stage 2, the nearest bank of ``u_bank_lane0`` is ``u_sram0``
(north-west), with 1,730 um and 5.923 ns of setup, and the farthest is ``u_sram3``
(south-east), with 2,550 um and 5.877 ns. ``u_sram2`` has 2,338 um and the least stage-2
setup of the four, 5.661 ns. The address stage has a whole cycle less the SRAM clock lead. The
farthest bank's address arrives 0.27 ns after the nearest's, and its setup is 0.05 ns less.
The SRAM read (stage 3) has the least setup of every bank's read, 1.86 to 1.98 ns, and does
not follow the bank's distance, since each capture register stands in front of its SRAM's pin
(32 to 46 um of wire). Stage 4 carries the distance back to the port edge with a whole cycle
for it. So the farthest bank makes the read with the same seven stages as the nearest.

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
     - 1.865
     - 0.220
     - 5.285
     - 0.219
   * - ``u_bank_lane1``
     - 4
     - 1.870
     - 0.223
     - 5.263
     - 0.221
   * - ``u_bank_lane2``
     - 4
     - 1.874
     - 0.210
     - 5.500
     - 0.222
   * - ``u_bank_lane3``
     - 4
     - 1.870
     - 0.209
     - 5.502
     - 0.221

The tightest hold of every read is stage 5, where the partition's clock arrives about
0.26 ns after the top's (Clocking at the boundary). The write runs in four stages
(``u_write_dist`` to the port registers ``wr_data_q`` and ``wr_addr_q``, then on to ``A_DIN``
and ``A_ADDR``); over every position and bank its least setup is 5.263 ns and its least hold
0.219 ns.


Scan and test
=============

Scan flops replace every flip-flop after synthesis, and the chains are stitched by placement,
each on one clock. The partition has four chains on ``clk``. At the top, partition ``j``'s
chains are the top's chains ``4j`` to ``4j+3``, each from the top's ``scan_in`` pin through
the partition's ``scan_in``/``scan_out`` ports to the top's ``scan_out`` pin, and two more
chains hold the top's own flops.

.. list-table:: Chains as built (``scripts/scan_shift.sh`` on the final netlists, run record 16)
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

.. list-table:: Static IR drop at the typical corner (``scripts/ir_drop.sh all``, run record 16)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Worst VDD drop
     - Worst VSS drop
     - Share
   * - ``mlc_bank_lane``
     - 3.80 mV (0.316%)
     - 3.29 mV (0.274%)
     - 2%
   * - ``mlc_top``
     - 9.24 mV (0.770%)
     - 10.47 mV (0.872%)
     - 1%

The drop analysis takes its currents from a vectorless estimate (input activity 0.2): 119.1 mW
a partition and 542.8 mW for the block, which is well above the workload's figure and so
gives margin. Sign-off's power figure from the workload run's activity on the final netlists
is 43.8 mW for one partition and 202.4 mW for the top with its four
partitions.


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
     - ``mlc_bank_lane_func.sdc``, ``mlc_bank_lane_shift.sdc``
     - ``make handoff`` (``flow/handoff/constraints.tcl``)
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
     - ``mlc_top_func.sdc``, ``mlc_top_shift.sdc``
     - ``make handoff``
   * - top abstract and timing
     - ``mlc_top.lef``, ``mlc_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make views-top``

What was not checked on these views:

- The kit's extra DRC rules and its density rules were not run at either level. The sign-off
  command leaves them out above 10,000 cells, and the configuration says so.
- The stricter antenna deck for a parent's GDS (a diode counts only where the layers up to it
  join it) was run on the closing run's top GDS and found no item in its 31 rules.
- The abstracts of both levels carry no antenna areas on their pins (no ``ANTENNAGATEAREA`` or
  ``ANTENNADIFFAREA``), so a parent's router and antenna check see no gate behind a pin. The
  top's sign-off antenna check notes that it could not check the partitions' inputs for this
  reason; at the top, only the strict deck on the merged GDS judges those nets. A parent of
  ``mlc_top`` has the same gap at its pins.
- The top's own abstract and timing views were not read back by a parent. They carry the
  same caveats as the partition's: one corner a session, no driver on the clocks.
- The partition's timing views were read by the top's flow and sign-off; they were compared
  with flat timing only through the boundary slacks above.
