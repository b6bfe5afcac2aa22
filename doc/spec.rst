=========================
Lacombe-MLC specification
=========================

The multiline ensemble combiner sits between the receive beamformer and the
Doppler estimator of a cardiac color-flow ASIC. It takes one line group at a
time on its west port, stores it corner-turned in 16 SRAMs, filters and
phase-aligns every stored pixel in four lanes, and sums the contributions of
the two transmits into 4 output lines on its east port.

For each receive line and gate, a regression clutter filter removes the
ensemble's projection on a programmable polynomial basis of order up to 2. The
lane then takes the lag-one autocorrelation of the filtered ensemble and
rotates the ensemble by its phase times the programmed time offset of its
transmit, so that moving blood adds when the top sums the two transmits.

The design is built in IHP SG13G2 as one hardened partition, ``mlc_bank_lane``,
placed four times (``u_bank_lane0`` to ``u_bank_lane3``), and the top level
``mlc_top``. The memory is ``RM_IHPSG13_1P_512x64_c2_bm_bist``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Module
     - Level
     - Function
   * - ``mlc_bank_lane``
     - partition
     - four SRAMs (two ping-pong buffers), read capture, one lane
   * - ``mlc_lane``
     - partition
     - M multiply-accumulate units (``mlc_mac``), vectoring and rotation
       CORDICs, stage stores, configuration copy
   * - ``mlc_write_dist``
     - top
     - west input, sample count and tags, gate pairing, bank mapping, buffer
       states, TAG_ERROR
   * - ``mlc_sequencer``
     - top
     - corner-turn reads, group start, configuration apply
   * - ``mlc_crossbar``
     - top
     - 4x4 static rotation between banks and lanes
   * - ``mlc_merge``
     - top
     - sum of the two transmits, output queue, east output, lane hold
   * - ``mlc_ahb_regs``
     - top (hclk)
     - AHB-Lite slave, programming registers, committed set, load handshake
   * - ``mlc_config_load``
     - top
     - load of the committed set into a staging copy, configuration bus
   * - ``mlc_sram``, ``mlc_clock_gate``, ``mlc_sync``, ``mlc_reset_sync``
     - both
     - wrappers for the SRAM, the clock gate, synchronizers and the reset
       synchronizer

The ports and the register map are given in the Interface document.


Data organization
=================

Group and sample order
----------------------

A group is 16 firings ``f = 0..15`` in the order A0 B0 A1 B1 ... A7 B7, so
firing ``f`` has transmit ``t = f[0]`` and pulse ``p = f[3:1]``. Each firing
brings 128 gates of 4 receive lines, gate-major: for every gate ``g``, receive
lines ``r = 0..3`` follow each other. The sample count within a group is
therefore ``c = 512 f + 4 g + r`` (0 to 8,191), one sample per cycle at full
rate.

The stored line is ``L = 4 t + r`` (0 to 7). Output line ``k`` (0 to 3) takes
stored line ``k`` (transmit A) and stored line ``4 + k`` (transmit B). A pixel
is the 8 pulses of one stored line at one gate, so a group holds 1,024 pixels
and gives 4,096 east samples.

Word layout and bank mapping
----------------------------

A 64-bit SRAM word holds gates ``2q`` and ``2q+1`` of one stored line and pulse.
The same layout is used on the write bus, the read bus and the lane input.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [15:0]
     - I of gate ``2q``
   * - [31:16]
     - Q of gate ``2q``
   * - [47:32]
     - I of gate ``2q+1``
   * - [63:48]
     - Q of gate ``2q+1``

A sample goes to

- partition ``b = (r + p + 2t) mod 4``,
- SRAM half ``h = p[2]``,
- address ``{L[2:0], q[5:0]}``.

Inside a partition the SRAM index is ``{buffer, half}``: ``u_sram0`` is buffer 0
half 0, ``u_sram1`` buffer 0 half 1, ``u_sram2`` buffer 1 half 0 and
``u_sram3`` buffer 1 half 1. For a given partition and half, each line ``L``
meets the mapping at exactly one of the four pulses of that half, so every SRAM
holds exactly 512 words of a group.

The mapping spreads the traffic as follows. One firing's 4 lines land in 4
different partitions, so each partition receives one word every 8 samples. One
pixel's 8 pulses land in all 8 SRAMs of a buffer. The 4 lines that the lanes
read together land in 4 different partitions at every pulse (see Reader and
crossbar below).

The write distributor holds the 4 even-gate samples of the current gate pair
and, on each odd-gate sample, writes one whole word (byte mask tied on) into the
partition of that line.

Buffers
-------

Each partition holds two ping-pong buffers of two SRAMs each. Buffer 0 (SRAMs 0
and 1) and buffer 1 (SRAMs 2 and 3) change state together in all four
partitions.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning and exit
   * - EMPTY
     - free. The writer's current buffer goes to FILLING when a sample with
       ``w_first`` is accepted.
   * - FILLING
     - the writer is storing a group. It goes to FULL after a good group and
       back to EMPTY when the group is discarded.
   * - FULL
     - a good group waits for the reader. It goes to READING when the
       sequencer starts the group.
   * - READING
     - the reader is reading it. It goes to EMPTY after the last read of
       batch 127.

The writer and the reader alternate strictly between the buffers, and both
begin with buffer 0 after a core reset. ``w_ready`` is high only when the core
is out of reset and the writer's current buffer is EMPTY or FILLING, so a slow
reader stops the input and never loses a stored group. Because the writer and
the reader never hold the same buffer, one SRAM never sees a read and a write
in the same cycle.

The write path is 3 cycles from the west input register to the SRAM clock (see
Pipelines). It must stay at 6 cycles or fewer, so that the last write of a
group reaches its SRAM before the reader's first read of the new buffer.

Writer tag rules
----------------

The writer counts samples itself and checks the tags against the count.

- After a core reset, after a discard and after a good group, the writer waits
  for a new group. Samples are accepted and dropped there (``w_ready`` stays
  high while the current buffer is EMPTY) until one carries ``w_first``.
- A sample with ``w_first`` always starts a new group at count 0. If a group
  was in progress, it is discarded first.
- Within a group, ``w_last`` at a count below 8,191 discards the group
  (``w_last`` together with ``w_first`` is a group of one sample and is
  discarded the same way).
- A sample at count 8,191 without ``w_last`` discards the group.
- A sample at count 8,191 with ``w_last`` (and without ``w_first``) completes a
  good group, and its buffer becomes FULL.
- ``w_first`` is examined before ``w_last``.

Every discard sets the sticky TAG_ERROR bit, which only a core reset clears.
A discarded buffer returns to EMPTY and the writer keeps it. A dropped sample
outside a group does not set TAG_ERROR. The case-by-case outcomes at the ports
are listed in the Interface document (Tag errors).

Reader and crossbar
-------------------

A batch is one gate pair ``q`` of one output line pair ``s`` (0 or 1). The
reader takes the batches in the order ``q = 0..63`` outer, ``s = 0..1`` inner,
128 batches a group. Lane ``j`` sits in partition ``j`` and reads stored line
``L_j = (2s, 4+2s, 2s+1, 5+2s)[j]``. Lanes 0 and 1 therefore give the two
contributions to output line ``2s``, and lanes 2 and 3 those to line ``2s+1``.

The sequencer reads a batch in 8 consecutive cycles, pulse ``p`` in cycle
``p``, from half ``p[2]`` of the reading buffer. In that cycle lane ``j``'s word
comes from partition ``(2s + (0, 2, 1, 3)[j] + p) mod 4`` at address
``{L_j, q}``, so every partition is read once a cycle. The crossbar is the same
static rotation: crossbar output register ``j`` takes crossbar input register
``(2s + (0, 2, 1, 3)[j] + p) mod 4``, with ``s`` and ``p`` delayed to match the
read pipeline.

East order
----------

The 4,096 east samples of a group leave in this order, outermost first:

1. gate pair ``q = 0..63``,
2. output line pair ``s = 0..1``,
3. gate in pair ``gi = 0..1``,
4. line in pair ``li = 0..1``,
5. pulse ``p = 0..7``.

The sample with index ``i = (((q*2 + s)*2 + gi)*2 + li)*8 + p`` belongs to
output line ``k = 2s + li``, gate ``g = 2q + gi`` and pulse ``p``. For
``li = 0`` it merges lane 0 (stored line ``2s``, transmit A) with lane 1
(stored line ``4+2s``, transmit B). For ``li = 1`` it merges lane 2 (stored
line ``2s+1``, A) with lane 3 (stored line ``5+2s``, B). ``e_first`` marks
index 0 and ``e_last`` index 4,095.


Lane schedule
=============

Each pixel costs 157 multiply-accumulate terms in 41 chains.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 12

   * - Chain kind
     - Terms of one chain
     - Chains
     - Terms
   * - AC_RE
     - ``+ yI[p]*yI[p+1]``, ``+ yQ[p]*yQ[p+1]``, p = 0..6
     - 1
     - 14
   * - AC_IM
     - ``+ yI[p]*yQ[p+1]``, ``- yQ[p]*yI[p+1]``, p = 0..6
     - 1
     - 14
   * - PROJ k, comp
     - ``+ c[k][p] * x_comp[p]``, p = 0..7
     - 6
     - 48
   * - SUB p, comp
     - init ``x_comp[p] << 15``, ``- c[k][p] * proj[k]_comp``, k = 0..2
     - 16
     - 48
   * - ROT p, I
     - ``+ yI[p]*cs``, ``+ yQ[p]*sn``
     - 8
     - 16
   * - ROT p, Q
     - ``+ yQ[p]*cs``, ``- yI[p]*sn``
     - 8
     - 16
   * - OFF
     - ``+ phase * offset``
     - 1
     - 1
   * - Total
     -
     - 41
     - 157

A lane of M units has ``P = ceil(160/M)`` cycles a pixel, which is at least 160
slots. The schedule is static and is computed at elaboration by a constant
function. The chains are listed in the order AC_RE, AC_IM, PROJ (k0I, k0Q, k1I,
k1Q, k2I, k2Q), SUB (p0I, p0Q, p1I, ...), ROT (p0I, p0Q, p1I, ...), OFF. They are
sorted longest first (stable in list order), and each goes to the unit with the
least load, the lowest index on a tie. A unit runs its chains back to back from
slot 0 in assignment order. An elaboration check fails if a unit's load
exceeds P.

A group of 1,024 pixels is 256 periods of the four lanes. Fill (up to 2 periods
until the first batch is taken) and drain (11 periods after the last take) add
about 13 P. The reader then finishes a group well inside the 8,192 cycles that
the writer needs to fill the other buffer.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 18 18 30

   * - M
     - P
     - Slots M P
     - Largest unit load
     - 256 P
     - With fill and drain (estimate)
   * - 6
     - 27
     - 162
     - 27
     - 6,912
     - about 7,260
   * - 7
     - 23
     - 161
     - 23
     - 5,888
     - about 6,190
   * - 8
     - 20
     - 160
     - 20
     - 5,120
     - about 5,380

M is a parameter of ``mlc_bank_lane`` and ``mlc_lane`` (accepted range 6 to 8)
and the top never overrides it. It is set after the first synthesis to the
value that comes nearest 17,000 partition cells. The first synthesis of the
partition, with the flow's settings, gave these counts (SRAMs included, the
buffers that the flow removes before placement left out):

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18

   * - M
     - Cells
     - Flip-flops
     - Cell area (um2, SRAMs aside)
   * - 6
     - 30,055
     - 6,630
     - 561,000
   * - 7
     - 33,545
     - 6,808
     - 596,000
   * - 8
     - 34,687
     - 6,916
     - 617,000

We set M = 6, the nearest. Every M lies well above the estimate, because the
stage stores hold about 4,500 bits a lane (the filtered-sample store alone
2,288) and M changes only the MAC count. The outline grows in height to match
(see Floorplan).

The planned size is therefore 33,465 cells a partition at M = 6, as synthesized
in run record 07 (the estimate was 17,000), and about 15,300 cells at the
top (the estimate was 15,000). The limits hold the partition to 34,000 cells
and its outline to 2,640,000 um2, the top to 12,000,000 um2. With the taller
partition the die is 3,672.96 x 3,258.36 um against the first estimate of
3,540 x 2,460 um (see Floorplan). The closing run (run record 08) synthesizes
33,294 partition cells, since the packed ``x_taken`` store is no longer a
memory for synthesis.

The workload run reports ``group_cycles``, the cycles from a group's ``w_last``
to its ``e_last``, against the limit of 8,192. A group that follows a
configuration load also carries the drain and the load (see Registers and
configuration).


Lane pipeline
=============

Periods and hold
----------------

The lane has a slot counter ``0..P-1`` and a period parity (both reset to slot
0 of an even period). A period boundary is the cycle in which the slot goes from
``P-1`` to 0. Everything in the lane (counters, MAC pipelines, CORDICs, stage
stores, drain) advances only in run cycles, when the ``lane_hold`` port register
is low. The input buffer is never frozen, so reads already issued always land.

Input buffer and batch request
------------------------------

The input buffer holds one batch, 8 words written at the word index
``lane_in_pulse``, and sets ``full`` when word 7 is written. At a boundary into
an even period the lane takes gate 0 (the low 32 bits of each word) if the
buffer is full and remembers that it did. At the next boundary, into an odd
period, it takes gate 1 (the high 32 bits) and clears ``full``. A take copies
``x[0..7]`` into stage store ``xs[0]``. A period without a take carries a
bubble, and a valid bit travels with every pixel.

``lane_need`` is high in the cycle after a run cycle in slot 0 of an odd
period. The sequencer answers on the next edge or not at all, so word 7 is
written about 17 cycles after the pulse. The next even boundary comes at least
``P - 1 >= 19`` run cycles later, so a batch is always complete when it is
taken. This is also why M may not exceed 8.

Stages
------

A pixel moves through 12 periods after its take.

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - Stage
     - Work
     - Reads
     - Result
   * - S1
     - projection MACs (6 chains)
     - ``xs[0]``, basis
     - ``ps``
   * - S2
     - projection write-back ends
     -
     -
   * - S3
     - subtraction MACs (16 chains)
     - ``xs[2]``, ``ps[2]``, basis
     - ``ys``
   * - S4
     - subtraction write-back ends
     -
     -
   * - S5
     - autocorrelation MACs (2 chains)
     - ``ys[2]``
     - ``rs``
   * - S6
     - autocorrelation write-back ends
     -
     -
   * - S7
     - vectoring CORDIC, loaded at the S7 boundary
     - ``rs[1]``
     - ``phase`` at the S8 boundary
   * - S8
     - offset MAC (1 chain)
     - ``phase``, offset
     - ``ts``
   * - S9
     - offset write-back ends
     -
     -
   * - S10
     - rotation CORDIC, loaded at the S10 boundary
     - ``ts[1]``
     - ``cs``, ``sn`` at the S11 boundary
   * - S11
     - rotation MACs (16 chains)
     - ``ys[8]``, ``cs``, ``sn``
     - ``zs``
   * - S12
     - drain through the lane result register
     - ``zs[1]``
     - ``lane_out_*``

A MAC stage never reads a result of MAC operations issued in the previous
period. The MAC latency is 4 cycles (operand register, product register,
accumulator, write-back), so a chain that ends late in a period writes back up
to 4 cycles into the next one, while the next period's chains start reading at
slot 0. The stages S2, S4, S6 and S9 give those write-backs a period of
their own. The two CORDICs each work on a different pixel, and each has a whole
period (at least 20 cycles) for its 14 iterations, so the phase unit keeps up
at one pixel a period.

Stage stores
------------

The stage stores shift by one position at every boundary (clock-gated).

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Store
     - Positions
     - Content
   * - ``xs``
     - 0 to 2
     - input samples ``x``, 16 x 16 bits
   * - ``ps``
     - 0 to 2
     - projections, 6 x 18 bits
   * - ``ys``
     - 0 to 8
     - filtered samples ``y``, 16 x 16 bits
   * - ``rs``
     - 0 to 1
     - ``Rre`` and ``Rim``, 36 bits each
   * - ``ts``
     - 0 to 1
     - ``theta``, 16 bits
   * - ``zs``
     - 0 to 1
     - rotated samples ``z``, 16 x 16 bits

A MAC write-back lands in position 0 when it happens in its issue period and in
position 1 when it happens in the next period (the operation carries the parity
of its issue period). A load at a boundary edge takes the value before that
edge's shift. The vectoring CORDIC loads ``rs[1]`` at the S7 boundary, the
rotation CORDIC loads ``ts[1]`` at the S10 boundary, and a take writes
``xs[0]`` at the S1 boundary.

Drain
-----

In S12 the lane sends pulse ``p`` of ``zs[1]`` at slot ``4 + p`` when
``lane_pair`` is 0 (partitions 0 and 1) and at slot ``12 + p`` when it is 1
(partitions 2 and 3), for ``p = 0..7``. Results are sent only for valid pixels
and only in run cycles. The drain starts at slot 4 because the last rotation
write-backs land in slots 0 to 3 of S12. The two lane pairs work in lockstep on
the same batch and their drains are 8 cycles apart, so the merge gives one
sample a cycle for 16 cycles of every period with no reordering.

MAC unit and configuration copy
-------------------------------

``mlc_mac`` has an 18-bit signed operand ``a``, a 16-bit signed operand ``b``, a
34-bit product and a 40-bit accumulator. It computes
``acc = (first ? init : acc) +/- a*b`` in three registers (operand, product,
accumulator), and the write-back applies the rounding and saturation of the
chain kind.

Each lane keeps its own copy of the configuration: 24 basis words of 16 bits,
the order (2 bits) and the offset of its transmit (16 bits), written over the
configuration bus. Partitions 0 and 2 hold offset A and partitions 1 and 3
offset B. The copy resets to basis ``b[0][p] = 11585``, all other basis words 0,
order 0 and offset 0. No group runs with these values (see Registers and
configuration).


Arithmetic
==========

This section is the bit-exact definition that the reference model and the RTL
follow. ``>>>`` is an arithmetic shift right (floor), and ``satN(v)`` clamps
``v`` to ``[-2^(N-1), 2^(N-1)-1]``.

The inputs are ``x[p] = (xI[p], xQ[p])``, ``p = 0..7``, 16-bit signed: the 8
pulses of one stored line at one gate. The configuration is the basis
``b[k][p]`` (16-bit signed Q1.15, ``k = 0..2``), the order (0 to 3, where 3 acts
as 2) and the offset of the lane's transmit (16-bit signed Q2.14, A for lanes 0
and 2, B for lanes 1 and 3). The effective coefficient is ``c[k][p] = (k <= order) ? b[k][p] : 0``.

1. Projection. For ``k = 0..2`` and each component:
   ``acc = sum_p c[k][p] * x_comp[p]`` and
   ``proj[k]_comp = sat18((acc + 2^14) >>> 15)``.

2. Subtraction. ``acc = (x_comp[p] << 15) - sum_k c[k][p] * proj[k]_comp`` and
   ``y_comp[p] = sat16((acc + 2^14) >>> 15)``.

3. Lag-one autocorrelation, exact in 36 bits:
   ``Rre = sum_{p=0..6} (yI[p]*yI[p+1] + yQ[p]*yQ[p+1])`` and
   ``Rim = sum_{p=0..6} (yI[p]*yQ[p+1] - yQ[p]*yI[p+1])``.

4. Vectoring CORDIC (phase of R). ``X0 = sat20(Rre >>> 16)`` and
   ``Y0 = sat20(Rim >>> 16)``. If ``X0 < 0``, then ``x = -X0``, ``y = -Y0``,
   ``z = 0x8000``. Otherwise ``x = X0``, ``y = Y0``, ``z = 0``. ``x`` and ``y``
   are 22-bit signed and exact. Then::

     for i = 0..13:
       if y >= 0: (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
       else:      (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])

   ``z`` wraps modulo ``2^16``, and ``phase`` is ``z`` read as a 16-bit signed
   value (``2^16`` is 2 pi). The angle table is
   ``A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]``,
   that is ``round(atan(2^-i) * 32768 / pi)``.

5. Offset. ``theta`` is bits [29:14] of ``phase * offset`` (16-bit signed times
   16-bit signed), that is ``((phase * offset) >>> 14) mod 2^16``.

6. Rotation CORDIC (cosine and sine of theta). If ``theta`` (signed) is
   ``>= 0x4000`` or ``< -0x4000``, then ``z = theta - 0x8000`` (modulo
   ``2^16``, signed), ``x = -19896``, ``y = 0``. Otherwise ``z = theta``,
   ``x = 19896``, ``y = 0``. Then::

     for i = 0..13:
       if z >= 0: (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
       else:      (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])

   ``x`` and ``y`` are 18-bit signed and exact, ``z`` is 16 bits and wraps.
   ``cs = sat16(x)`` and ``sn = sat16(y)``.

7. Rotation by minus theta.
   ``zI[p] = sat16((yI[p]*cs + yQ[p]*sn + 2^14) >>> 15)`` and
   ``zQ[p] = sat16((yQ[p]*cs - yI[p]*sn + 2^14) >>> 15)``.

8. Merge (top). ``e = (zA + zB + 1) >>> 1`` for each component, where ``zA`` is
   the sample of the transmit-A lane and ``zB`` that of the transmit-B lane at
   the same pulse. The result always fits 16 bits.

In the MAC units, steps 1, 2, 3, 5 and 7 are the chains of the Lane schedule.
Step 3 keeps 36 bits, and step 5 keeps bits [29:14] of the OFF chain.


Pipelines
=========

Write path
----------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - 0
     - west input register (sample accepted)
   * - 1
     - distributor register (word, partition, buffer, half, address)
   * - 2
     - partition port register ``wr_*``
   * - 3
     - SRAM clock (word written)

Bank read
---------

The bank read is 7 cycles for every bank, from the sequencer's address register
to a lane's input register, within the limit of 8. No bank may take an extra
stage, because the crossbar schedule is static.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - 0
     - sequencer address register ``rd_*`` (top, spine centre)
   * - 1
     - partition port register
   * - 2
     - SRAM clock (address sampled, ``A_DOUT`` valid about 6.5 ns later and
       held)
   * - 3
     - capture register beside that SRAM's pins (one per SRAM, 64 bits, loaded
       only after a read of that SRAM, no logic between the pins and D)
   * - 4
     - bank output register ``rd_valid``, ``rd_data`` at the port edge (mux of
       the four capture registers)
   * - 5
     - crossbar input register (top, one per partition)
   * - 6
     - crossbar output register (top, one per lane)
   * - 7
     - lane input register, which is the partition port register of
       ``lane_in_*``

Lane to east
------------

A result reaches the east port 3 cycles after the drain slot that reads it,
within the limit of 5, when the output queue is empty.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - 1
     - lane result register ``lane_out_*`` (partition)
   * - 2
     - merge register (top)
   * - 3
     - east output register ``e_*``, head of the output queue

Back-pressure
-------------

The merge's output queue holds 16 samples and its head is the east output
register. ``lane_hold`` is a top register driven from the queue occupancy early
enough that every result already in flight still fits. It reaches all four
lanes in the same cycle, so the pairs stay in lockstep. A lane asks for a batch
only when its input buffer will be free, so reads never stall. West
back-pressure follows the buffer states.


Registers and configuration
===========================

The AHB-Lite slave holds the programming registers (24 basis words, the order
and the two transmit offsets), the committed set, COMMIT and STATUS. The
register map is given in the Interface document. Software can write the
programming registers at any time. An accepted COMMIT copies all 27 values into
the committed set in one cycle and sets COMMIT pending. The committed set is
the only configuration that the core ever reads.

A load runs as a request and acknowledge handshake across the two clocks:

1. The core raises ``load_req`` when a load is needed (after every core reset
   until one load has been kept, and whenever the synchronized COMMIT pending
   is high), no staging copy is waiting or being written to the partitions, and
   the synchronized acknowledge is low.
2. On the AHB side the request is synchronized. From its rise to its fall the
   committed set is held and COMMIT is refused. ``load_ack`` is the
   synchronized request delayed by one register, and COMMIT pending clears when
   it rises.
3. After the synchronized acknowledge rises, the core copies the 27 values into
   the staging copy, one word a cycle, and checks 3 cycles after the last word.
   It keeps the copy only if the acknowledge stayed high from the first word
   through the check. Otherwise the load is discarded and the partitions keep
   their configuration.
4. The core then drops ``load_req`` and waits for the synchronized acknowledge
   to fall before any new request.

The sequencer applies a kept staging copy between groups. It waits until the
lanes have passed every result of the groups already started (groups in flight
reach 0 when the merge takes a group's last sample), then the loader writes the
partitions' copies over the configuration bus: 26 words to all four partitions
at once, with offset A to partitions 0 and 2 and offset B to partitions 1 and 3.
Only then does the sequencer start the next group. After a core reset it starts
no group before the first configuration has been applied. One group therefore
always runs with one configuration. The drain and the load cost about
``12 P + 26`` cycles (350 at M = 6), only in a group that follows a load.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Clock
     - Frequency
     - Period
     - Reaches
   * - ``clk``
     - 115 MHz
     - 8.695 ns
     - top core logic and the four partitions' ``clk`` pins
   * - ``hclk``
     - 62.5 MHz
     - 16.0 ns
     - the AHB registers only. ``hclk`` may stop only while no load is needed.
       After a core reset no group starts until the load of the committed set
       has run on ``hclk``
   * - shift
     - 25 MHz
     - 40 ns
     - both clocks in the ``shift`` mode

``clk`` and ``hclk`` are asynchronous to each other. The top's tree meets each
partition's ``clk`` pin early by the partition's own insertion delay, taken from
its timing model, so partition registers and the top's crossbar registers see
the edge together. On the routed, extracted design the partition registers'
mean arrival lies within 0.174 ns (2% of the period) of the top registers' mean
in every position at both corners (Lacombe-MLC integration notes, Clocking at the
boundary; run record 18). Every partition port is registered at the port edge, so one
set of port budgets holds in all four positions.

Inside the partition the SRAM clocks are taken from an earlier point of the
tree, ahead of the registers (see Margins). Clock gates are ``sg13g2_slgcp_1``
cells behind ``mlc_clock_gate``, and ``scan_en`` opens them. In the partition
every gate but the lane's run gate also opens while the partition is in reset,
so that every register behind a gate sees a clock edge during the reset (the
run gate opens then anyway, since ``lane_hold`` is low in reset). The stage
stores are the main gated group.

The partition's tree is built for its registers alone. Leaf clusters hold at
most 8 sinks (the kit's fanout limit) within 50 um, and the trunk from the east
``clk`` pin is buffered every 200 um. The SRAM clock pins leave the net while
the tree is built and then get their own branch from the pin, 16
``sg13g2_buf_16`` on runs of up to 300 um. Every register's clock pin must meet
the kit's 150 ps at the typical corner, which the tree step holds at 0.150 ns
at the slow corner on placement parasitics (0.180 ns once routed), by upsizing
the driving tree buffer or, where that is already the strongest, by a buffer
beside the sink (2 sinks in the lane in run records 08 to 10). The top's tree meets
each partition's ``clk`` pin early by the partition's insertion delay from its
timing view.

.. list-table:: Partition clock as built (run record 18, extracted)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Corner
     - Insertion, mean
     - Skew
     - Mean, no driver
     - Timing view insertion
     - SRAM clock lead
   * - slow
     - 2.115 ns
     - 0.448 ns
     - 1.844 ns
     - 2.100 ns
     - 0.69 to 0.80 ns
   * - typical
     -
     -
     - 1.191 ns
     - 1.350 ns
     -
   * - fast
     - 0.915 ns
     - 0.196 ns
     - 0.827 ns
     - 0.940 ns
     - 0.31 to 0.35 ns

The first two columns are timed with the SDC's ``sg13g2_buf_4`` on the ``clk``
port. The timing view and the mean beside it have no driver there, because the
parent's tree drives the pin, and the view's insertion is its latest register.
Skew is the spread of register arrivals, the SRAMs left out. The lead is the
SRAM clock pin's arrival against the mean arrival at its 64 capture registers.
It scales with the register tree's insertion delay, at 33 to 39% of it at
both corners. Every SRAM path meets setup and hold at both corners with it
(run record 18: sign-off at both corners), so the plan's 0.9 ns stays a working
figure, not a limit.


Resets
======

``rst_n`` is the core reset and ``hresetn`` the AHB reset, both active low and
asserted asynchronously. ``rst_n`` is released through the two-flop
``mlc_reset_sync`` at the top and then through one pipeline register to the
four partitions' ``rst_n``. Each partition ends the distribution in a register
stage of its own (``reset_stage``), which ``rst_n`` clears at once and which
releases the partition's registers one clock later through a tree that has the
whole cycle. The partitions therefore leave reset two cycles after the top's
core logic, and the path across the boundary ends at one register in each
partition. The first flat timing (run record 07) read only 3 ps of setup
margin on the release when it fanned out to about 6,900 reset pins in one
cycle. ``hresetn`` is used directly as the asynchronous reset of
every ``hclk`` flop, because AHB-Lite already releases it in step with ``hclk``
and a master may start a transfer in the first cycle after it. Its release is
timed as a recovery and removal check from the 7.2 ns AHB budget.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - core (``rst_n``)
     - Both buffers become EMPTY and the group in progress is dropped. The
       lanes, merge and queue are cleared, so ``w_ready`` and ``e_valid`` are
       low, and results in flight are lost. TAG_ERROR clears. The writer leaves
       reset waiting for ``w_first``. The loader drops its request and staging
       copy, the partitions' copies return to their reset values, and the core
       loads the committed set again before it starts a group. The AHB
       registers, the committed set and COMMIT pending are untouched.
   * - AHB (``hresetn``)
     - The programming registers and the committed set return to their
       defaults, COMMIT pending is cancelled and ``load_ack`` drops. A load in
       progress is discarded by the core, and the configuration already in the
       partitions stays. West and east traffic goes on, and TAG_ERROR is kept.

The handshake returns to idle from either reset without a lost or duplicated
load. The outcomes at the ports are listed in the Interface document (Resets).


Test
====

Scan is inserted after synthesis. The scan ports are declared in the RTL of
both levels, where ``scan_in`` is not read and ``scan_out`` is tied to 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chain
     - Contents
   * - ``4j`` to ``4j+3``
     - partition ``j``'s chains 0 to 3 (``clk``)
   * - 16
     - top ``clk`` flops
   * - 17
     - top ``hclk`` flops

Each chain holds one clock domain, and no chain ends on a synchronizer's first
stage. In ``test_mode`` the reset synchronizer and the reset pipeline are
bypassed (the ``rst_n`` port drives the core flops directly) and ``scan_en`` opens the
clock gates. In each partition ``rst_n`` clears ``reset_stage`` directly, and the
partition's registers follow one clock after the pin rises. ``reset_stage`` is
itself a scan register, so ``scan_en`` also holds the partition's reset off
during shift. The SRAMs' BIST pins are tied to 0, ``A_DLY`` is tied high and
``A_BM`` to all ones. ``A_MEN`` is driven on every access, ``A_WEN`` on a write
and ``A_REN`` on a read.


Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 48

   * - Signal
     - Direction
     - Bits
     - Method
   * - ``load_req``
     - clk to hclk
     - 1
     - two-flop ``mlc_sync``
   * - ``load_ack``
     - hclk to clk
     - 1
     - two-flop ``mlc_sync``
   * - COMMIT pending
     - hclk to clk
     - 1
     - two-flop ``mlc_sync``
   * - TAG_ERROR
     - clk to hclk
     - 1
     - two-flop ``mlc_sync``
   * - committed set
     - hclk to clk
     - 418
     - held by the handshake, read only while the synchronized acknowledge is
       high

Every crossing is constrained to a maximum delay of one core period. The
committed set is held from the synchronized request's rise, at least one
``hclk`` cycle and two ``clk`` cycles before the core reads its first word, and
it stays held until the request has fallen on the AHB side, which is after the
core's last read.


Floorplan
=========

Partition
---------

The partition (described as placed at R0) has its four SRAMs in two rows.
Buffer 0 stands on the north edge at R0 with its pins facing south, and buffer 1
on the south edge at MX with its pins facing north. Between the rows is a
horizontal logic band that runs to the east edge, where every signal pin and
``clk`` stand, centred on the band. The capture registers sit along each SRAM's
pin edge (the 64 ``A_DOUT`` pins span 10.6 um to 773.9 um of the macro), and the
lane sits near the port edge.

The outline is derived as follows.

- One SRAM is 784.48 x 191.34 um, 150,102 um2. Four take 600,410 um2.
- Two SRAMs in a row take 1,569 um, which with their halos fixes the core width
  at about 1,620 um.
- Utilization is 52%, counted as standard cells plus macros over the core area.
  With 400,000 um2 of cells (about 17,000 cells) the core is
  (600,410 + 400,000) / 0.52 = 1,923,900 um2, so its height is about 1,190 um.
- The logic band is 1,190 - 2 x 191.34 = about 807 um tall.
- Any growth goes into the height. The height is set from the first placement.

As built, the scan netlist at M = 6 holds 706,019 um2 of cells, and placement
adds about 5% in port and repair buffers, so 741,320 um2 are placed, not
400,000. At the fixed width of 1,620.96 um the core is therefore
(600,410 + 741,320) / 0.52 / 1,620.96 = about 1,592 um tall (1,595.16 um in
whole rows), and the partition's die is 1,636.32 x 1,610.28 um
(2,634,933 um2) with 7.68 um and 7.56 um margins. The logic band grows to about
1,195 um, and the farthest SRAM address pin moves about 200 um further from
the port edge, which the address stage's slack absorbs. After the tree,
repair and the ECO the cells and macros cover 56% of the core (run records 08 to 10).

Each SRAM's 64 capture registers are placed after global placement in three
rows just in front of the ``A_DOUT`` pin that feeds them, with their clock
gate in the middle. Placement alone had drawn them towards the lane and left the
west SRAMs' outputs driving about 1 mm of wire (72.5 fF against the SRAM's
64 fF in run record 07). As placed and routed, no ``A_DOUT`` carries more than 13.4 fF at
the slow corner (run record 18).

The port edge carries 290 pins (187 inputs including ``clk``, 103 outputs). At
the 0.42 um pitch of Metal3 they need about 122 um of the 807 um band.

The farthest SRAM address pins are those of the west macros, about 390 um from
the macro's west end. From the port registers at the east edge that is about
1,220 um along the band and 400 um across it, about 1,630 um in all.

Spare cells in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition carries spare cells for metal-only changes of up to about 100
gates and 8 flip-flops, in modules of 14 cells on a grid of 7 columns and 6
rows over the logic band. Each module stands at the centre of its grid cell.
No module reaches into an SRAM keep-out or into the three capture-register rows
in front of each SRAM. The mix of a module and the use of the spares are given
in the integration notes (Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Partition (run record 27)
   * - Mix per module
     - two inverters and two buffers (sizes 1 and 4), nand2, nor2, and2, or2,
       xor2, xnor2, mux2, a21oi, o21ai, and one scan flip-flop with
       asynchronous reset, with 4 tie cells
   * - Modules and spare cells
     - 42, so 588 spare cells (1.37% of the 43,041 cells as placed), and 168
       tie cells
   * - Pitch
     - 231.57 x 196.32 um
   * - Distance from any point of the band to a module centre
     - at most 151.8 um; the floorplan check holds every logic cell within
       155 um of a full module
   * - Area
     - 9,602 um2 with the tie cells, which adds 0.37% of the core to the
       utilization

Top
---

The top is a 2 x 2 array of partitions around a vertical spine of top logic
260 um wide. Partitions 0 and 2 stand west of the spine at R0 and partitions 1
and 3 east of it at MY, so every partition's port edge faces the spine at the
same height. Partitions 0 and 1 form the north row, partitions 2 and 3 the south
row, so each merge pair sits at one height on both sides of the spine.

- Die width: 2 x 1,620 + 260 = 3,500 um, plus 20 um at each die edge, gives
  about 3,540 um.
- Die height: 2 x 1,190 + 40 um channel = 2,420 um, plus 20 um at each die edge,
  gives about 2,460 um.
- With the partition as first placed (1,636.32 x 1,606.50 um), a 260.16 um
  spine and 37.80 um channels, and no margin beyond the partitions, the die was
  3,532.80 x 3,250.80 um.
- The spine width was checked after the first top placement (review finding
  DR10). At 260.16 um the top's global route overflowed, and one detailed-route
  pass left 15,253 Metal2 shorts and spacing violations (run record 06), so the
  spine is 400.32 um. With the partition as built (1,636.32 x 1,610.28 um) the
  die is 2 x 1,636.32 + 400.32 = 3,672.96 um wide and
  2 x 1,610.28 + 37.80 = 3,258.36 um tall, 11,967,826 um2.
- The port edges' pin centres stand at the middle of each partition's logic
  band, about 803 um above the bottom of each partition, so about 803 um (south
  row) and 2,447 um (north row) above the die's bottom edge.

Plain channels of 40 um separate the north and south partitions on each side.
They carry only the west input bus (west side) and the east output bus (east
side) between the die edge and the spine, with repeaters and no other cells.
Each bus is 36 signals against about 95 tracks on each of Metal3 and Metal5.
The west and east pins stand on the die edges at the channels. The spine
reaches the north edge, where the AHB-Lite, clock, reset and test pins stand.

Sequencer, crossbar, distributor and merge sit near the spine's centre. The
top's 15,000 cells, at the partition's average of about 23.5 um2 a cell, take
about 353,000 um2. At 55 to 65% density that is 2,090 to 2,470 um of the
spine's height, which is most of it. The longest top wire to a partition port
is therefore about 1.6 mm (about 0.8 ns), and the spine width is checked after
the first top placement. No top-level signal crosses a partition.

Spare cells in the top
~~~~~~~~~~~~~~~~~~~~~~

The top carries the same modules as the partition over its logic area, the
bounding box of its cells outside the partitions and channels (the spine from
about 627 um to 3,254 um above the die's bottom). No module stands in a plain
channel. Two columns are needed across the 400 um spine, because one would
leave the spine's edges 200 um from a module, and the rows are then as tall as
a reach of 150 um allows. Only grid cells that hold top cells get a module.
The count comes to 1.82% of the top's cells, above the 1% to 1.5% aimed at,
which is the cost of the distance.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Top (run record 27)
   * - Modules and spare cells
     - 24 (2 x 12), so 336 spare cells (1.82% of the 18,414 cells as placed),
       and 96 tie cells
   * - Pitch
     - 198.05 x 217.45 um
   * - Distance from any point of the area to a module centre
     - at most 147.1 um; the floorplan check holds every logic cell within
       155 um of a full module
   * - Area
     - 5,487 um2 with the tie cells, 0.42% of the spine


Power
=====

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Partition
     - Top
   * - Metal1 to Metal5
     - signals. Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4
       supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
     - signals, in the spine and channels only
   * - TopMetal1
     - straps, which are the partition's power pins
     - straps in the spine and channels, 4.0 um at a 37.8 um pitch, VDD and
       VSS alternating and centred in the spine with VDD 9 um inside each
       edge. They feed the Metal1 rails
   * - TopMetal2
     - fill only, clear of the top's strap bands, and obstructed there in the
       abstract
     - straps over the whole die, joined to the partitions' TopMetal1 pins by
       vias only

The static drop limit of 3% per rail (36 mV at 1.2 V) is shared because the
drops of the two levels add: 2% (24 mV) inside the partition, fed at the
crossings of the top's TopMetal2 straps, and 1% (12 mV) at the top.


Margins
=======

All figures are at the slow corner (1.08 V, 125 C) with the 5% OCV derate,
8.695 ns period, 0.26 ns setup and 0.05 ns hold uncertainty. They rest on the
SRAM's Liberty model and are estimates until placed and routed timing confirms
them.

SRAM read stage
---------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - clock period
     - 8.695
   * - SRAM clock-to-output, 6.5 ns with the late derate
     - -6.83
   * - capture flop setup (scan flop)
     - -0.33
   * - setup uncertainty
     - -0.26
   * - clock OCV
     - -0.13
   * - left for the capture wire, before the clock lead
     - 1.15
   * - SRAM clock lead
     - +0.9
   * - left for the capture wire
     - about 2.0

This is why the capture register takes the read data straight from the pins,
with no logic between, and is placed against the pin edge.

SRAM input hold and clock lead
------------------------------

The SRAM's input hold at the slow corner is 0.85 to 1.05 ns, worst on
``A_DIN`` (0.94 to 1.05 ns at real slews). With the SRAM clock 0.9 ns ahead of
the launching port registers, a path needs only 1.05 + 0.05 - 0.9 = 0.20 ns of
its own (the launching register's clock-to-output and wire) to meet hold. The
lead must track between corners, because a lead that does not scale leaves
hold to buffers at the fast corner.

Address stage
-------------

The lead costs the address and write-data stage its 0.9 ns:
8.695 - 0.9 - 0.26 - 0.13 = 7.4 ns remain for the port register's
clock-to-output, the buffered route and the SRAM's address setup. To the
farthest SRAM (about 1,630 um of route) this leaves about 5 ns of slack, so the
core width can stay fixed.

East output
-----------

The east output register has 8.695 - 3.5 - 0.26 = 4.9 ns for its clock latency,
its clock-to-output and the route through the east channel to the pin. Because
the top's registers are clocked as late as the partitions' own registers, their
latency counts against this budget, and about 0.8 ns of slack is left. The
placed timing of the top checks it.


Verification
============

The reference model implements the Arithmetic section and the orders above, and
the top-level testbench checks every east sample against it. The partition is
tested where it stands by the top's bench. The bench runs and the physical runs
that cover the design review are listed in the Design review document.
