=====================
Lacombe-MLC interface
=====================

The combiner has three functional ports on ``mlc_top``: the west input of
beamformed IQ samples, the east output of merged IQ samples, and an AHB-Lite
slave for the configuration. Every top output comes from a register. The
partition ``mlc_bank_lane`` registers every input at its port edge and drives
every output from a register. Numbers that belong to the function (sample
order, arithmetic, pipelines) are defined in the Specification and are referred
to here by section.


Top ports
=========

The reset column gives an output's value while the reset of its own clock
domain is asserted.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     -
     - AHB-Lite clock, 62.5 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     -
     - AHB reset, active low, released in step with ``hclk``
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in the ``shift`` mode, 0 in the ``func`` mode
   * - ``scan_en``
     - in
     - 1
     - clk, hclk
     -
     - scan shift enable, also opens the clock gates. 0 in the ``func`` mode
   * - ``scan_in``
     - in
     - 18
     - clk, hclk
     -
     - chain inputs. Chains 0 to 15 are the partitions' (``4j`` to ``4j+3``
       for partition ``j``), 16 is the top's ``clk`` chain, 17 the top's
       ``hclk`` chain
   * - ``scan_out``
     - out
     - 18
     - clk, hclk
     - last cell
     - chain outputs. Tied to 0 in the RTL, stitched after synthesis
   * - ``w_valid``
     - in
     - 1
     - clk
     -
     - west sample valid
   * - ``w_ready``
     - out
     - 1
     - clk
     - 0
     - west ready
   * - ``w_i``, ``w_q``
     - in
     - 16 each
     - clk
     -
     - west sample, signed
   * - ``w_first``
     - in
     - 1
     - clk
     -
     - first sample of a group
   * - ``w_last``
     - in
     - 1
     - clk
     -
     - last sample of a group
   * - ``e_valid``
     - out
     - 1
     - clk
     - 0
     - east sample valid
   * - ``e_ready``
     - in
     - 1
     - clk
     -
     - east ready
   * - ``e_i``, ``e_q``
     - out
     - 16 each
     - clk
     - 0
     - east sample, signed
   * - ``e_first``
     - out
     - 1
     - clk
     - 0
     - first sample of a group (index 0)
   * - ``e_last``
     - out
     - 1
     - clk
     - 0
     - last sample of a group (index 4,095)
   * - ``hsel``
     - in
     - 1
     - hclk
     -
     - slave select
   * - ``haddr``
     - in
     - 8
     - hclk
     -
     - byte address in the 256-byte window
   * - ``htrans``
     - in
     - 2
     - hclk
     -
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     -
     - 1 for a write
   * - ``hsize``
     - in
     - 3
     - hclk
     -
     - transfer size (0 byte, 1 halfword, 2 word)
   * - ``hready``
     - in
     - 1
     - hclk
     -
     - previous transfer complete
   * - ``hwdata``
     - in
     - 32
     - hclk
     -
     - write data
   * - ``hrdata``
     - out
     - 32
     - hclk
     - not defined (meaningful in a read data phase only)
     - read data
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - 1
     - transfer done
   * - ``hresp``
     - out
     - 1
     - hclk
     - 0
     - 0 OKAY, 1 ERROR

``hburst``, ``hprot`` and ``hmastlock`` are not ports. SEQ transfers are served
like NONSEQ transfers.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - External delay, both directions
   * - ``w_*``
     - ``clk``
     - 3.9 ns
   * - ``e_*``
     - ``clk``
     - 3.5 ns
   * - ``h*``
     - ``hclk``
     - 7.2 ns
   * - ``scan_*``, ``test_mode``
     - shift, 40 ns
     - 40% of the period

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on every clock.

Every external delay counts from the mean clock arrival at the registers of its clock inside
``mlc_top``, not from the clock port. A parent meets the budgets when its clock reaches the
block's ``clk`` and ``hclk`` ports early by the block's mean insertion delay below, measured
from the parent's own registers' mean arrival, so that the registers on both sides see the
edge together. The Liberty views give the same figure as ``max_clock_tree_path`` and
``min_clock_tree_path`` (the latest and earliest register).

.. list-table:: Clock insertion delay of ``mlc_top``, port to register, flat timing (run record 21)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - Registers
     - Earliest
     - Mean
     - Latest
   * - ``clk``
     - slow
     - 29,544
     - 2.849 ns
     - 3.076 ns
     - 3.353 ns
   * - ``clk``
     - fast
     - 29,544
     - 1.317 ns
     - 1.414 ns
     - 1.542 ns
   * - ``hclk``
     - slow
     - 854
     - 0.869 ns
     - 0.884 ns
     - 0.905 ns
   * - ``hclk``
     - fast
     - 854
     - 0.372 ns
     - 0.386 ns
     - 0.410 ns

The ``clk`` figures hold every register of the block, the four partitions' included. The
hand-off writes each mode's constraints twice. ``mlc_top_func.sdc`` and ``mlc_top_shift.sdc``
name internal register clock pins as the reference of every port delay, so they serve only with
the netlist and its SPEF. ``mlc_top_MODE_CORNER_view.sdc`` gives the same delays from the clock
edge, names ports only and serves with the Liberty view of the same corner. In it the mean
register arrival that the view's own arcs see (clock pin without a driver) is added to every
input delay and taken from every output delay, derated late for a maximum and early for a
minimum as the netlist's timing derates a reference pin.

Each corner has two Liberty views. ``mlc_top_CORNER.lib`` carries the latest clock-to-output
at each output and serves as the maximum library, for setup. ``mlc_top_CORNER_early.lib``
carries the earliest and serves as the minimum library, for hold (in OpenSTA, ``read_liberty
-max`` and ``read_liberty -min``): at the AHB outputs the earliest path is up to 2.21 ns shorter
at the fast corner (run record 21). The integration notes give the comparison with the netlist
(Timing views).


West port
=========

A sample is transferred at a rising edge of ``clk`` when ``w_valid`` and
``w_ready`` are both high. ``w_ready`` does not depend on ``w_valid`` in the
same cycle. ``w_i``, ``w_q``, ``w_first`` and ``w_last`` are sampled only with a
transfer. One sample a cycle can be transferred.

A group is 8,192 samples in the order of the Specification (Data organization,
Group and sample order), sample count ``c = 512 f + 4 g + r``. The first carries
``w_first`` and the last ``w_last``.

``w_ready`` is high exactly when the core is out of reset and the writer's
current buffer is EMPTY or FILLING. It therefore stays high through every
sample of a group and while the writer waits for ``w_first``. It can fall only
after the last sample of a good group, when the reader still holds the other
buffer, and it rises again when the reader returns that buffer. A stored group
is never overwritten and an accepted sample is never lost without a tag error.

Tag errors
----------

The writer's state is either waiting for a group (after a core reset, a discard
or a good group) or in a group at count ``c``. ``w_first`` is examined before
``w_last``.

.. list-table::
   :header-rows: 1
   :widths: 34 46 10 10

   * - Sample
     - Outcome
     - TAG_ERROR
     - East
   * - ``w_first`` while waiting
     - starts a group at count 0
     - no
     -
   * - no ``w_first`` while waiting (with or without ``w_last``)
     - dropped
     - no
     - nothing
   * - ``w_first`` in a group (count 1 to 8,191)
     - the partial group is discarded, and this sample starts a new group at
       count 0
     - set
     - nothing of the partial group
   * - ``w_last`` without ``w_first``, count 1 to 8,190
     - the group is discarded with this sample, and the writer waits
     - set
     - nothing
   * - ``w_first`` and ``w_last`` on one sample
     - any partial group is discarded, then the one-sample group too, and the
       writer waits
     - set
     - nothing
   * - count 8,191 without ``w_last`` (and without ``w_first``)
     - the group is discarded with this sample, and the writer waits
     - set
     - nothing
   * - count 8,191 with ``w_last`` only
     - good group, buffer FULL
     - no
     - the group in full

TAG_ERROR is sticky and only a core reset clears it. It is read in STATUS. A
discarded group never reaches the east port, and the good groups before and
after it come out unchanged.


East port
=========

A sample is transferred at a rising edge of ``clk`` when ``e_valid`` and
``e_ready`` are both high. Once ``e_valid`` is high, it and ``e_i``, ``e_q``,
``e_first`` and ``e_last`` hold until the transfer. ``e_valid`` does not depend
on ``e_ready`` in the same cycle, and ``e_ready`` may stay low for any time
without loss.

Every good group gives 4,096 samples in the east order of the Specification
(Data organization, East order). The sample with index
``i = (((q*2 + s)*2 + gi)*2 + li)*8 + p`` is output line ``k = 2s + li``, gate
``g = 2q + gi``, pulse ``p``. ``e_first`` is set on index 0 and ``e_last`` on
index 4,095, and on no other sample. Groups leave in the order in which they
were completed at the west port.

``e_i`` and ``e_q`` are 16-bit signed. Their values, with every rounding and
saturation, are given by the Specification (Arithmetic), steps 1 to 8, computed
with the one configuration that the whole group runs with.

Without back-pressure the east port gives 16 samples, one a cycle, in every
lane period of ``P`` cycles. The latency from the lane to the east port is 3
cycles (Specification, Pipelines).


AHB-Lite slave
==============

The slave decodes a 256-byte window and answers with zero wait states. A
transfer's address phase is taken at a rising edge of ``hclk`` when ``hsel``,
``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers get OKAY and have
no effect. A write updates its register at the end of its data phase. Byte and
halfword writes update only their byte lanes. A read returns the whole 32-bit
register in ``hrdata`` during its data phase, and unused bits read 0. The slave
is little-endian: the byte at address 4n + b is on ``hwdata[8b+7:8b]`` and
``hrdata[8b+7:8b]``.

These transfers get an ERROR response and change nothing:

- an address outside the register map (0x74 and above),
- ``hsize`` above 2 (wider than 32 bits),
- a misaligned transfer (a halfword at an odd address, a word at an address that
  is not a multiple of 4),
- any write to COMMIT while the load is open, whatever its data (see below),
- a write to COMMIT whose address phase is in the first ``hclk`` cycle after
  ``hresetn`` rises, since its data phase still sees the request synchronizer's
  reset value.

ERROR takes the usual two cycles: ``hreadyout`` 0 with ``hresp`` 1, then
``hreadyout`` 1 with ``hresp`` 1.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00 + 4*(8k+p)``
     - BASIS_k_p (k 0 to 2, p 0 to 7)
     - RW
     - k = 0: 0x00002D41 (11585), else 0
     - [15:0] basis ``b[k][p]``, signed Q1.15
   * - 0x60
     - ORDER
     - RW
     - 0
     - [1:0] order, 3 acts as 2
   * - 0x64
     - OFFSET_A
     - RW
     - 0
     - [15:0] offset of transmit A (lanes 0 and 2), signed Q2.14
   * - 0x68
     - OFFSET_B
     - RW
     - 0x00002000
     - [15:0] offset of transmit B (lanes 1 and 3), signed Q2.14
   * - 0x6C
     - COMMIT
     - W, R
     - 0
     - write: bit 0 = 1 commits. Read: bit 0 pending, bit 1 load open
   * - 0x70
     - STATUS
     - RO
     - 0
     - [0] TAG_ERROR (core, synchronized to ``hclk``)

BASIS_0_p resets to 11585, about 1/sqrt(8) in Q1.15, which is the normalized
constant vector. Writes to STATUS get OKAY and are ignored. A COMMIT write
commits only when byte lane 0 is written with bit 0 set. Any other COMMIT write
(bit 0 clear, or a byte or halfword write that leaves out byte lane 0) gets OKAY
and has no effect.

Committing a configuration
--------------------------

An accepted COMMIT copies the 27 programming values (24 basis words, ORDER,
OFFSET_A, OFFSET_B) in one cycle into the committed set, taking the registers as
they stand at the end of the COMMIT's data phase, and sets pending (COMMIT
bit 0). The core then loads the committed set through the handshake described in
the Specification (Registers and configuration).

- Pending stays set until the core's load request is acknowledged, and then
  clears.
- Load open (COMMIT bit 1) is the acknowledge. It is high while the core copies
  the committed set.
- COMMIT is refused (ERROR) from the rise of the synchronized load request to
  its fall, which starts one ``hclk`` cycle before load open rises and ends one
  cycle before it falls. The committed set is held over the same window.
- The new set is applied to the partitions between groups. Every group whose
  ``w_last`` is accepted after the load has closed (COMMIT reads 0 in bits 0
  and 1 after the COMMIT, with no AHB reset in between) runs with that set, or
  with a later one. A group whose
  reading had started before the load was kept runs with the earlier set.
  Groups between those two bounds can run with either, and which one is free.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A programming register write whose data phase ends before the COMMIT's
       data phase
     - included in the committed set
   * - A write in the COMMIT cycle (its address phase in the COMMIT's data
       phase)
     - not included. The committed set takes the registers as they stand at
       the end of the COMMIT's data phase, and this write completes one cycle
       later
   * - Any write to COMMIT while the load is open (synchronized request high)
     - ERROR, whatever the data, so that the response depends on registers
       alone. The committed set and pending do not change
   * - COMMIT accepted in the last cycles before the synchronized request rises
     - included in the load that follows, because the set is held only from
       the synchronized request's rise and pending clears only at the
       acknowledge
   * - COMMIT while another COMMIT is pending and no load is open
     - accepted. The committed set is replaced and pending stays set. One load
       carries the newer set and the older one is never applied
   * - COMMIT while a kept staging copy waits or is being written to the
       partitions
     - accepted. Pending stays set, because the core makes no request until the
       waiting copy has been written. The next load then carries this set
   * - Programming register writes during a load
     - allowed. The load reads only the committed set
   * - AHB reset during a load (between the first copied word and the final
       check)
     - the load is discarded and the partitions keep the configuration they
       had. Pending is cancelled, so software must commit again
   * - AHB reset after the core's request but before the acknowledge
     - the load goes ahead after the reset and carries the default committed
       set
   * - AHB reset after the final check of a kept load
     - the kept copy is applied as usual
   * - Core reset during a load
     - the load is abandoned and the committed set is unchanged. After the reset
       the core loads the committed set again, and pending, if still set,
       clears at that load's acknowledge
   * - Core reset while software writes the basis
     - the first group after the reset runs with the last committed set. The
       programming registers being written play no part until the next COMMIT
   * - Configuration bus and lanes
     - never together. The partitions' copies are written only when every
       started group has passed the lanes and before the next group starts
   * - Writer and reader on one SRAM
     - never. They never hold the same buffer
   * - ``e_ready`` held low across a ``w_last``
     - the writer completes that group into the free buffer. If the reader
       still holds the other buffer, ``w_ready`` falls after that group's last
       sample and rises when the reader returns the buffer. No group is lost or
       overwritten
   * - ``e_ready`` held low across an ``e_last``
     - the next group's samples wait behind it in order, and the lanes are
       held once the output queue is full. Nothing is lost or reordered
   * - COMMIT under east back-pressure
     - the new set waits until every started group's last sample has entered
       the merge, then it is written to the partitions before the next group
       starts. Each group runs with exactly one set
   * - TAG_ERROR set while STATUS is read
     - TAG_ERROR is set one ``clk`` cycle after the transfer of the sample that
       causes the discard, and a STATUS read sees it within three ``hclk``
       cycles after that. A read in between may return either value


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Effect at the ports
     - First access after the reset
   * - core (``rst_n``)
     - ``w_ready``, ``e_valid``, ``e_first`` and ``e_last`` are low. Both
       buffers are emptied, the group in progress and every result in flight
       are lost, and a sample shown on the east port is withdrawn. TAG_ERROR
       clears. The AHB slave keeps working, its registers, committed set and
       pending are untouched, and a load in progress is abandoned
     - ``w_ready`` rises only once the writer has left reset, after the two
       synchronizer stages, no earlier than the third rising edge of ``clk``
       after ``rst_n`` rises. The first sample offered then is accepted, and
       the writer is waiting for ``w_first``. The first east sample follows the
       load of the committed set and the first good group
   * - AHB (``hresetn``)
     - ``hreadyout`` is 1 and ``hresp`` 0, and no transfer is
       executed. The programming registers and the committed set return to
       their reset values, pending and load open clear, and a load in progress
       is discarded by the core. West and east traffic continue, and the
       partitions keep their configuration
     - A transfer whose address phase is in the first ``hclk`` cycle after
       ``hresetn`` rises is accepted. A STATUS read in the first three ``hclk``
       cycles can return 0 for a set TAG_ERROR while the synchronizer refills

With both resets at once, both rows apply and the first load carries the
default set. In the ``shift`` mode the core reset synchronizer is bypassed, so
the core leaves reset, and ``w_ready`` can rise, at the first rising edge of
``clk`` after ``rst_n`` rises.


Partition ports
===============

These are the ports of ``mlc_bank_lane`` (parameter M, default 6). The clock of
every port is ``clk``. Inputs are taken by the port register, whose reset value
is 0, and outputs come from registers that reset to 0. An input sampled at edge
``n`` acts at edge ``n + 1`` or later. ``lane_out_i`` and ``lane_out_q`` have no
asynchronous clear. They read 0 from the first rising edge of ``clk`` in reset,
while the other outputs clear at once.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 60

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, asserted asynchronously, from the top's reset pipeline
       register
   * - ``scan_en``
     - in
     - 1
     - 0
     - opens the clock gates (SCE) and selects scan shift
   * - ``scan_in``
     - in
     - 4
     - 0
     - chain inputs. Not read in the RTL
   * - ``scan_out``
     - out
     - 4
     - 0
     - chain outputs. Tied to 0 in the RTL
   * - ``wr_en``
     - in
     - 1
     - 0
     - write one word
   * - ``wr_buf``, ``wr_half``
     - in
     - 1 each
     - 0
     - SRAM ``{buffer, half}`` of the write
   * - ``wr_addr``
     - in
     - 9
     - 0
     - ``{L[2:0], q[5:0]}``
   * - ``wr_data``
     - in
     - 64
     - 0
     - word in the layout of the Specification (Word layout and bank mapping)
   * - ``rd_en``
     - in
     - 1
     - 0
     - read one word
   * - ``rd_buf``, ``rd_half``
     - in
     - 1 each
     - 0
     - SRAM ``{buffer, half}`` of the read
   * - ``rd_addr``
     - in
     - 9
     - 0
     - ``{L[2:0], q[5:0]}``
   * - ``rd_valid``
     - out
     - 1
     - 0
     - bank output register valid, one cycle per read
   * - ``rd_data``
     - out
     - 64
     - 0
     - word read
   * - ``lane_in_valid``
     - in
     - 1
     - 0
     - one word of the lane's batch
   * - ``lane_in_pulse``
     - in
     - 3
     - 0
     - pulse ``p`` of that word, its index in the input buffer
   * - ``lane_in_data``
     - in
     - 64
     - 0
     - word, same layout
   * - ``lane_hold``
     - in
     - 1
     - 0
     - freezes the lane (not its input buffer)
   * - ``lane_pair``
     - in
     - 1
     - 0
     - static, 0 for partitions 0 and 1 and 1 for partitions 2 and 3 (tied at
       the top). Selects the drain slots
   * - ``lane_need``
     - out
     - 1
     - 0
     - one-cycle pulse, the lane asks for its next batch
   * - ``cfg_en``
     - in
     - 1
     - 0
     - configuration bus write
   * - ``cfg_addr``
     - in
     - 5
     - 0
     - configuration word (table below)
   * - ``cfg_data``
     - in
     - 16
     - 0
     - configuration value
   * - ``lane_out_valid``
     - out
     - 1
     - 0
     - lane result register valid
   * - ``lane_out_i``, ``lane_out_q``
     - out
     - 16 each
     - 0
     - lane result ``zI[p]``, ``zQ[p]`` (Specification, Arithmetic, step 7)

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``cfg_addr``
     - Word
   * - 0 to 23
     - basis ``b[k][p]`` at ``8k + p``, ``cfg_data[15:0]``
   * - 24
     - order, ``cfg_data[1:0]``
   * - 25
     - offset of the lane's transmit, ``cfg_data[15:0]``
   * - 26 to 31
     - not used, the loader never sends them

Partition port timing
---------------------

- A write sampled by the port register at edge ``n`` writes its SRAM at edge
  ``n + 1``.
- A read sampled at edge ``n`` clocks its SRAM at ``n + 1``, loads that SRAM's
  capture register at ``n + 2`` and shows ``rd_valid`` and ``rd_data`` after
  edge ``n + 3``. The full bank read is given in the Specification
  (Pipelines, Bank read).
- ``rd_valid`` is high only in the cycle in which a read shows. ``rd_data``
  holds the last word read until the next read shows, and holds 0 from reset
  until the first read.
- The top never sends a read and a write to the same SRAM in one cycle.
- A ``lane_in`` word sampled at edge ``n`` is written into the input buffer at
  ``n + 1``, even while the lane is held.
- ``lane_need`` is high in the cycle after a run cycle in slot 0 of an odd
  period. The lane is in slot 0 of an even period in the cycle after the first
  rising edge of ``clk`` after ``rst_n`` rises. The top answers on the next edge with the 8 reads of the batch in
  8 consecutive cycles, pulse 0 first, or does not answer at all.
- The lane itself takes the 8 words of a batch in any order of
  ``lane_in_pulse``, as long as all 8 are written before the next even
  boundary, and its results do not depend on that order.
- ``lane_hold`` sampled high at edge ``n`` stops the lane from the cycle after
  ``n`` until it is sampled low again.
- Lane results leave in the drain slots of stage S12 (Specification, Lane
  pipeline, Drain), one pulse a cycle, only for valid pixels and in run cycles.
- ``cfg_en`` is asserted only while no started group is in the lanes.
