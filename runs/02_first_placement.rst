=========================================
Run 02: first placement of both levels
=========================================

Both levels were synthesized and placed on commit fef4e7b (M = 6) with ideal clocks at the slow
corner (1.08 V, 125 C), 0.26 ns setup uncertainty, 5% derates and placement parasitics. The
flow then ran no setup repair before the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - mlc_bank_lane
     - 1636.32 x 1576.26
     - 40,358 + 4 SRAMs
     - 51.9%
     - -3.18
     - -345.4
     - -0.066
   * - mlc_top
     - 3532.80 x 3190.32
     - 17,986 + 4 partitions
     - n/a
     - -4.68
     - -2,270
     - +0.20

Partition
---------

Every failing path starts at the lane's one-hot slot ring. A slot bit drives several hundred
decode and enable loads, and placement's fanout repair built four to eight levels of
``sg13g2_buf_1`` in front of the logic::

  Startpoint: u_lane/slot[4]$_DFF_PN0_
  Endpoint: u_lane/out_q[3]$_DFF_P_
     3    0.15    0.98    0.95    0.95 ^ u_lane/slot[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4    0.10    0.61    0.85    1.80 ^ u_lane/fanout7495/X (sg13g2_buf_1)
     8    0.16    0.98    1.00    2.79 ^ u_lane/fanout7493/X (sg13g2_buf_1)
     ...
                                 -3.18   slack (VIOLATED)

Failing groups: slot to the drain registers (-3.18), to the MAC product and operand registers
(-2.93 to -2.37), to the drain clock gate (-2.75). The SRAM read capture had +0.78 ns and the
SRAM address +4.39 ns.

Top
---

All failing paths start at an input pin:

- ``e_ready`` (input delay 3.5 ns) into 510 storage registers of the merge queue (-4.68),
  because the queue's storage writes depended on the pop.
- ``w_valid`` (input delay 3.9 ns) into ``w_ready`` and the buffer states (-1.80), because
  the tag checks ran on the pins in the accept cycle.
- The loader's word counter into the staging copy (-1.75), a 27:1 mux and its decode in one cycle.

Fixes for the next run
----------------------

- Lane: one slot ring for each consumer group, and decoded enables registered one cycle ahead
  from the ring's next state.
- Merge queue: ``e_ready`` drives only the head register, the read pointer and the count.
- Write distributor: the west sample is registered before the tag checks, with a short
  ``w_ready`` prediction from registered state.
- Loader: the copy is pipelined, with the capture register still enabled from the
  synchronized acknowledge.
- Flow: setup is repaired once before legalization, because the placer's buffer trees use the
  smallest buffer.

Also seen: placement left the SRAM read capture registers away from the pins (``A_DOUT[20]``
load 0.067 pF against 0.064, ``A_MEN`` slew 0.73 ns against 0.60). These are left for the
clock-tree stage.
