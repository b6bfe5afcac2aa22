====
Runs
====

Slow corner (1.08 V, 125 C), ideal clocks, placement parasitics unless a column says otherwise;
from run 06 on, propagated clocks and extracted parasitics, with hold at the fast corner.
Hold is shown before the clock tree, where it is not yet repaired.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - f95e3fc
     - mlc_bank_lane
     - synthesis at M = 6, 7, 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 560,879 / 596,439 / 616,864 cells
   * - 02
     - fef4e7b
     - mlc_bank_lane
     - placement
     - -3.18
     - -345.4
     - -0.066
     - not routed
     - not run
     - 713,043 cells + 600,410 SRAMs
   * - 02
     - fef4e7b
     - mlc_top
     - placement
     - -4.68
     - -2,270
     - +0.20
     - not routed
     - not run
     - 311,117 cells
   * - 03
     - 0eb33a0
     - mlc_bank_lane
     - placement
     - +0.96
     - 0
     - -0.044
     - not routed
     - not run
     - 739,972 cells + 600,410 SRAMs
   * - 03
     - 0eb33a0
     - mlc_top
     - placement
     - +0.31
     - 0
     - +0.20
     - not routed
     - not run
     - 306,029 cells
   * - 05
     - eb2c513
     - mlc_bank_lane
     - clock tree (slow / fast)
     - +0.776 / +4.018
     - 0 / 0
     - +0.055 / +0.050
     - n/a
     - not run
     - see run 05
   * - 05
     - eb2c513
     - mlc_bank_lane
     - global route; detailed route stopped in iteration 2
     - +0.58
     - 0
     - met
     - 0
     - 3,075 (unfinished)
     - see run 05
   * - 06
     - 856cb7f
     - mlc_bank_lane
     - detailed route, GDS; whole sign-off (extracted, slow / fast)
     - -0.013 (sign-off)
     - -0.013
     - -0.026 (14 endpoints)
     - 0
     - 0 (router), 0 markers (sign-off drc)
     - 839,050 (sign-off cell_area_um2)
   * - 06
     - 856cb7f
     - mlc_top
     - detailed route, GDS (trial on run 06's partition views)
     - +0.40 (flow report)
     - 0
     - met (flow report)
     - 0
     - 0 (router)
     - see run 06
   * - 07
     - 653ffea
     - mlc_bank_lane
     - ECO, GDS, views; whole sign-off OPEN (extracted, slow / fast)
     - +0.071 (sign-off)
     - 0
     - -0.010 (1 endpoint)
     - 0
     - 0 (router), clean (sign-off drc)
     - 842,627 (sign-off cell_area_um2)
   * - 07
     - 653ffea
     - mlc_top
     - ECO, GDS, views; whole sign-off (extracted, slow / fast)
     - +0.042 (sign-off)
     - 0
     - +0.089
     - 0
     - 0 (router), clean (sign-off drc); 1 antenna net
     - 343,530 (sign-off cell_area_um2)
   * - 08
     - e330791
     - mlc_bank_lane
     - from an empty build to GDS and views, closing ECO (2 rounds); whole sign-off PASS
     - +0.573 (sign-off)
     - 0
     - +0.067
     - 0
     - 0 (router), clean (sign-off drc)
     - 850,665 (sign-off cell_area_um2)
   * - 08
     - 8a2098e
     - mlc_top
     - from synthesis to GDS and views, closing ECO (1 round); whole sign-off FAIL (gatesim)
     - +0.179 (sign-off)
     - 0
     - +0.091
     - 0
     - 0 (router), clean (sign-off drc), 0 antenna nets
     - 356,350 (sign-off cell_area_um2)
   * - 09
     - 4716446
     - mlc_bank_lane
     - all stages again (clock gates open in reset); whole sign-off FAIL (rtl)
     - +0.325 (sign-off)
     - 0
     - +0.071
     - 0
     - 0 (router), clean (sign-off drc)
     - 855,820 (sign-off cell_area_um2)
   * - 09
     - 4716446
     - mlc_top
     - all stages again; whole sign-off FAIL (levels only)
     - +0.261 (sign-off)
     - 0
     - +0.112
     - 0
     - 0 (router), clean (sign-off drc), 0 antenna nets
     - 356,220 (sign-off cell_area_um2)
   * - 10
     - b7be7bc
     - mlc_bank_lane
     - clean checkout, one make signoff; sign-off OPEN (rtl)
     - +0.132 (sign-off)
     - 0
     - +0.063
     - 0
     - 0 (router), clean (sign-off drc)
     - 856,570 (sign-off cell_area_um2)
   * - 10
     - b7be7bc
     - mlc_top
     - clean checkout, one make signoff; sign-off OPEN (levels)
     - +0.216 (sign-off)
     - 0
     - +0.098
     - 0
     - 0 (router), clean (sign-off drc), 0 antenna nets
     - 355,040 (sign-off cell_area_um2)
   * - 11
     - efc0fd2
     - mlc_bank_lane
     - clean checkout; ECO failed after 3 rounds (setup at the clock-gate test enables)
     - -1.064 (ECO check)
     - -8.656
     - +0.251 slow / n/a fast
     - 0
     - 0 (router)
     - n/a
   * - 13
     - 6eda8e9
     - mlc_bank_lane
     - clean checkout, one make signoff; whole sign-off PASS
     - +0.302 (sign-off)
     - 0
     - +0.071
     - 0
     - 0 (router), clean (sign-off drc)
     - 856,312 (sign-off cell_area_um2)
   * - 13
     - 6eda8e9
     - mlc_top
     - clean checkout; whole sign-off PASS; flat timing FAIL (-0.021 ns)
     - +0.011 (sign-off)
     - 0
     - +0.095
     - 0
     - 0 (router), clean (sign-off drc); strict antenna deck 8 items
     - 354,750 (sign-off cell_area_um2)
   * - 15
     - f125f31
     - mlc_bank_lane
     - clean checkout, one make signoff; whole sign-off PASS
     - +0.302 (sign-off)
     - 0
     - +0.071
     - 0
     - 0 (router), clean (sign-off drc)
     - 856,312 (sign-off cell_area_um2)
   * - 15
     - f125f31
     - mlc_top
     - clean checkout, one make signoff; whole sign-off PASS; flat timing PASS; strict antenna deck FAIL
     - +0.329 (sign-off)
     - 0
     - +0.095
     - 0
     - 0 (router), clean (sign-off drc); strict antenna deck 8 items, one pin
     - 354,780 (sign-off cell_area_um2)
   * - 16
     - 31c1db9
     - mlc_bank_lane
     - clean checkout, one make signoff; whole sign-off PASS
     - +0.302 (sign-off)
     - 0
     - +0.071
     - 0
     - 0 (router), clean (sign-off drc)
     - 856,312 (sign-off cell_area_um2)
   * - 16
     - 31c1db9
     - mlc_top
     - clean checkout, one make signoff; whole sign-off PASS; flat timing PASS; every own check PASS
     - +0.328 (sign-off)
     - 0
     - +0.095
     - 0
     - 0 (router), clean (sign-off drc); strict antenna deck 0 items
     - 354,810 (sign-off cell_area_um2)
   * - 17
     - 5e3bf27
     - mlc_bank_lane
     - clean checkout, one make signoff; whole sign-off PASS with the kit's extra rules and density on the filled GDS
     - +0.084 (sign-off)
     - 0
     - +0.069
     - 0
     - 0 (router), clean (sign-off drc, 862 rules and density)
     - 854,640 (sign-off cell_area_um2)
   * - 17
     - 5e3bf27
     - mlc_top
     - clean checkout, one make signoff; whole sign-off PASS with extra rules and density; fill timing bound FAIL
     - +0.136 (sign-off)
     - 0
     - +0.085
     - 0
     - 0 (router), clean (sign-off drc, 862 rules and density); strict antenna deck 0 items
     - 355,110 (sign-off cell_area_um2)
   * - 18
     - 75a2287
     - mlc_bank_lane
     - clean checkout on a new machine, one make signoff; whole sign-off PASS with extra rules and density; fill timing bound FAIL (-0.307 ns with grounded fill)
     - +0.103 (sign-off)
     - 0
     - +0.070
     - 0
     - 0 (router), clean (sign-off drc, 862 rules and density)
     - 854,650 (sign-off cell_area_um2)
   * - 18
     - 75a2287
     - mlc_top
     - clean checkout, one make signoff; whole sign-off PASS with extra rules and density; fill edges 0 items; budget check FAIL (lane_out at u_bank_lane3, -0.614 ns)
     - +0.444 (sign-off)
     - 0
     - +0.104
     - 0
     - 0 (router), clean (sign-off drc, 862 rules and density); strict antenna deck 0 items
     - 354,720 (sign-off cell_area_um2)
   * - 19
     - 6ae0c91
     - mlc_bank_lane
     - clean checkout, one make signoff; whole sign-off PASS with extra rules and density; repeats run 18; fill timing bound FAIL
     - +0.103 (sign-off)
     - 0
     - +0.070
     - 0
     - 0 (router), clean (sign-off drc, 862 rules and density)
     - 854,650 (sign-off cell_area_um2)
   * - 19
     - 6ae0c91
     - mlc_top
     - partitions by their budgets in the flow, early views; whole sign-off PASS; budget and view checks PASS; static IR 1.368% FAIL, channel cell, strict antenna 20 items and fill timing bound FAIL
     - +0.520 (sign-off)
     - 0
     - +0.099
     - 0
     - 0 (router), clean (sign-off drc, 862 rules and density); strict antenna deck 20 items
     - 365,840 (sign-off cell_area_um2)
   * - 20
     - b91a8fd
     - mlc_top
     - on run 19's build, the top rebuilt with the budget minima after routing; whole sign-off PASS; budget and view checks PASS; fill timing bound FAIL (-0.145 ns with grounded fill)
     - +0.471 (sign-off)
     - 0
     - +0.100
     - 0
     - 0 (router), clean (sign-off drc, 862 rules and density); strict antenna deck 0 items
     - 362,150 (sign-off cell_area_um2)
   * - 21
     - 7ef167d
     - mlc_bank_lane
     - on run 20's build, from the closing ECO on an extraction with the fill; whole sign-off PASS with extra rules and density; release PASS; fill timing bound PASS (+0.172 ns with grounded fill)
     - +0.291 (sign-off)
     - 0
     - +0.071
     - 0
     - 0 (router), clean (sign-off drc, 862 rules and density)
     - 856,080 (sign-off cell_area_um2)
   * - 21
     - 7ef167d
     - mlc_top
     - the top from placement on the new partition views; whole sign-off PASS; release PASS; fill timing bound PASS (+0.071 ns with grounded fill); strict antenna deck FAIL (20 items at two hold buffers)
     - +0.556 (sign-off)
     - 0
     - +0.103
     - 0
     - 0 (router), clean (sign-off drc, 862 rules and density); strict antenna deck 20 items
     - 361,290 (sign-off cell_area_um2)
   * - 22
     - 4cbcdf0
     - mlc_top
     - on run 21's build, the top's final stage with the diode stage after the ECO; whole sign-off PASS at both levels; strict antenna deck 0 items; fill timing bound PASS (+0.051 ns); every own check passed; not released
     - +0.556 (sign-off)
     - 0
     - +0.103
     - 0
     - 0 (router), clean (sign-off drc, 862 rules and density); strict antenna deck 0 items
     - 362,670 (sign-off cell_area_um2)
   * - 23
     - 4963bd9
     - mlc_bank_lane
     - from an empty build; stopped in the closing ECO when a routed trial of the top's new tree step left 6 ps to the offset tolerance
     - 
     - 
     - 
     - 
     - 
     - 
   * - 24
     - 139dc19
     - mlc_bank_lane
     - from an empty build with spares and a 25% slew margin at global route; stopped in ECO round 3 on a clock-net fanout miss through antenna diodes, which sign-off does not count
     - +0.449 (extracted, ECO round 2)
     - 0
     - +0.070
     - 0
     - 0 (router)
     - 
   * - 25
     - 4495a22
     - mlc_bank_lane
     - on a copy of run 24's build, from the final stage; ECO met every check in one round; sign-off passed all 29 design checks, FAIL on the record item alone (no --record)
     - +0.495 (sign-off)
     - 0
     - +0.068
     - 0
     - clean (sign-off drc, extra rules and density)
     - 863,850 (sign-off cell_area_um2)
   * - 25
     - 4495a22
     - mlc_top
     - from synthesis with spares and the repeated partition clock branch; routed; stopped in ECO round 3 on GRT-0116 (incremental global route with congestion)
     - +0.196 (extracted, ECO round 1)
     - 0
     - +0.053
     - 0
     - 0 (router)
     - 
   * - 26
     - 82f6ec1
     - mlc_bank_lane
     - from an empty build; ECO met every check in one round; SIGNOFF PASS with --record and --release
     - +0.495 (sign-off)
     - 0
     - +0.068
     - 0
     - clean (sign-off drc, extra rules and density)
     - 863,847 (sign-off cell_area_um2)
   * - 26
     - 82f6ec1
     - mlc_top
     - from synthesis; ECO six rounds, fill bound missed (-0.057); sign-off FAIL on its bench-run count alone; floorplan check, drop share and strict antenna deck failed
     - +0.453 (sign-off)
     - 0
     - +0.104
     - 0
     - clean (sign-off drc); strict antenna 20
     - 365,540 (sign-off cell_area_um2)
   * - 27
     - 77048e3 to ccfaa14
     - mlc_bank_lane
     - from an empty build (four corrections reached the clone during the run); SIGNOFF PASS with --record and --release
     - +0.495 (sign-off)
     - 0
     - +0.068
     - 0
     - clean (sign-off drc, extra rules and density)
     - 863,847 (sign-off cell_area_um2)
   * - 27
     - 77048e3 to ccfaa14
     - mlc_top
     - from synthesis; ECO one round, fill bound met (+0.113); SIGNOFF PASS with --record; every own check of make signoff passed
     - +0.344 (sign-off)
     - 0
     - +0.087
     - 0
     - clean (sign-off drc, extra rules and density); strict antenna 0
     - 363,455 (sign-off cell_area_um2)
