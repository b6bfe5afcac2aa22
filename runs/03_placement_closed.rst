==============================================
Run 03: placement of both levels after fixes
==============================================

Both levels were placed again after the RTL fixes of run 02 and with setup repaired once before
legalization, on commit 0eb33a0 (the lane with one slot ring for each consumer group, and the
merge, west and loader fixes). The top used the partition's views from that placement. Slow corner, ideal clocks, 0.26 ns uncertainty, 5%
derates, placement parasitics; figures from the flow's ``3_detailed_place.rpt`` and a fresh
``report_checks`` on each placed database.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - mlc_bank_lane
     - 1636.32 x 1606.50
     - 42,480 + 4 SRAMs
     - 52.0%
     - +0.96
     - 0
     - SRAM ``A_DOUT`` into its capture register
   * - mlc_top
     - 3532.80 x 3250.80
     - 17,347 + 4 partitions
     - n/a
     - +0.31
     - 0
     - ``e_ready`` into the east output register

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS run 02
     - WNS run 03
     - TNS run 02
     - TNS run 03
   * - mlc_bank_lane
     - -3.18
     - +0.96
     - -345.4
     - 0
   * - mlc_top
     - -4.68
     - +0.31
     - -2,270
     - 0

The partition's margin comes from the RTL alone: with the new lane, the repair step before
legalization found nothing to repair (+0.972 ns before it). With the old lane, the repair step
alone had reached +0.01 ns. At the top the repair step upsized the ``e_ready`` input buffer,
taking the east output path from -0.86 to +0.31 ns.

Lines from the partition's report::

  u_lane/slot_ring[8].position[15]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    8.11    6.43    1.68 (MET)
  gen_capture[0].captured[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.08    7.12    0.96 (MET)

and from the top's::

  u_bank_lane3/rst_n (mlc_bank_lane)      3.53    2.35    1.18 (MET)
  u_merge/e_q[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.02    7.71    0.31 (MET)

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` passed 14 of 14 checks on the partition (routing layers in the
settings, grid on Metal1, Metal5 and TopMetal1, all 290 pins on the east edge, SRAMs 0 and 1 at
R0 on the north edge and 2 and 3 at MX on the south edge, no cell in the SRAM rows, 52.0%
utilization, four chains of 1,723 flops each on ``clk`` holding all 6,892 scan flops) and 15 of
15 on the top (pins on their edges, partitions 0 and 2 at R0 and 1 and 3 at MY, a 260.16 um
spine, channels of 37.80 um holding only repeaters, 18 chains: chain 16 with 1,972 ``clk``
flops, chain 17 with 854 ``hclk`` flops, and the 16 partition chains passing through). On a
copy of the placed partition with SRAM 0 flipped to MX, ``lane_need``'s pin removed and
``MAX_ROUTING_LAYER`` set to TopMetal1, it failed 4 checks, as it should.

Not checked here
----------------

- Hold: with ideal clocks the partition reads -0.044 ns and the top +0.20 ns; hold is repaired
  after the clock tree, which has not been built.
- The SRAM pins' electrical limits (``A_DOUT`` load, ``A_MEN`` slew) seen in run 02.
- The top die is 3,251 um tall against the specification's first estimate of 2,460 um, because the partition grew with its
  cell count (run 01).
