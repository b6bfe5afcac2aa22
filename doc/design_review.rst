=========================
Lacombe-MLC design review
=========================

The architecture was reviewed before any design work, from the requirements and
the architecture alone. Concrete cases were worked through it step by step and
its budgets recomputed, and only faults that could be shown with a failing
case were reported. The architecture was then fixed, and the Specification
gives it as fixed. Later reviews read the hand-off of a release in the same
way, as a chip team taking the block would. Bench runs are named by their
plusargs and physical runs by their run record.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - With ``e_ready`` low for 3,000 cycles during group 1, group 2's
       ``w_last`` arrives before the reader is done, ``w_ready`` stays high,
       and group 3's first word (A0, r 0, q 0) overwrites group 2's unread word
       in partition 0, half 0, address 0.
     - serious
     - Each buffer has its own state (EMPTY, FILLING, FULL, READING), and
       ``w_ready`` is high only while the writer holds an EMPTY or FILLING
       buffer.
     - ``test=backpressure``, with ``e_ready`` low across a ``w_last``
   * - DR2
     - A core reset at sample 3,000 while the beamformer carries on makes the
       writer store sample 3,000 as A0 gate 0 and pass a buffer with 3,000
       stale words at the next ``w_last``. An early, missing or repeated tag
       does the same or deadlocks.
     - serious
     - The writer counts samples. A group is good only with ``w_first`` at
       count 0 and ``w_last`` at 8,191, otherwise it is discarded and the
       writer drops samples until the next ``w_first``. The writer leaves reset
       in that state, and every discard sets the sticky TAG_ERROR.
     - ``test=tag_errors``, ``test=core_reset``
   * - DR3
     - A load starts at core cycle c0 and ``hresetn`` asserts at c0 + 5. The
       words from c0 + 5 on are defaults and one can be torn, so the group runs
       with a mixture of two sets.
     - serious
     - The core copies into a staging copy and keeps it only if the load is
       still acknowledged three cycles after the last word. Otherwise the old
       configuration stays. (Tightened by R2-2.)
     - ``test=ahb_reset``, with ``hresetn`` asserted in each cycle of a load
   * - DR4
     - Software is rewriting the 24 basis words when ``rst_n`` is pulsed. The
       core loads at once without a handshake and gets words 0 to 11 new and
       12 to 23 old, one possibly torn.
     - serious
     - An accepted COMMIT copies the programming registers into a committed
       set in one cycle. Every load reads only the committed set through the
       handshake, and a COMMIT during an open load gets ERROR.
     - ``test=core_reset_during_basis_writes``, checked against the last
       committed set
   * - DR5
     - Under east back-pressure the reader is the bottleneck, and group n's
       last batch is still in the lanes when the loader rewrites the
       partitions' copies for group n + 1. At least 32 east samples differ
       from the model.
     - serious
     - The sequencer writes the partitions' copies only after the lanes have
       passed the last result of every started group.
     - ``test=commit_under_backpressure``
   * - DR6
     - ``hresetn`` rises after edge E0 and the master's NONSEQ write is
       sampled at E2, but a synchronized reset releases just after E2. The
       address phase is missed and the data phase ends OKAY with the write
       lost.
     - serious
     - The ``hclk`` logic uses ``hresetn`` directly, and its release is timed
       as recovery and removal from the 7.2 ns AHB budget.
     - ``test=ahb_reset``, with an access in the first cycle after
       ``hresetn`` rises
   * - DR7
     - The far-SRAM address risk was unfounded and its fallback (a wider core)
       impossible. The address stage to the farthest SRAM, about 1,630 um, has
       about 5 ns of slack, and two SRAMs with their halo fix the core width
       at about 1,620 um.
     - minor
     - Risk dropped, width fixed, growth goes into the height.
     - placed timing of the partition
   * - DR8
     - The early SRAM clock must cover about 1.0 ns of input hold, not
       0.85 ns. ``A_DIN``'s slow-corner hold is 0.94 to 1.05 ns at real slews.
     - minor
     - The SRAM clock leads the registers by about 0.9 ns at the slow corner.
     - hold at both corners after the partition's clock tree
   * - DR9
     - The read stage had about 1.15 ns of margin before the SRAM clock lead, not 1.4 ns,
       because the scan capture flop's setup (0.33 ns) and the clock OCV
       (0.13 ns) were left out.
     - minor
     - Budget restated (Specification, Margins).
     - placed and routed timing of the SRAM read paths
   * - DR10
     - The top logic does not fit at the spine's centre. 15,000 cells fill
       most of the spine's height, so the longest top wire to a partition port
       is about 1.6 mm (about 0.8 ns), not 0.8 mm.
     - minor
     - Floorplan restated, and the spine width is checked after the first top
       placement.
     - placed timing of the top

The review found the bank mapping and crossbar rotation free of conflicts, and
the MAC count (157 of 160 slots), the group lengths at M = 6, 7 and 8, the merge
pairing, the latencies (7 and 3 cycles), the channel and port-edge track
counts, the utilization arithmetic and the IR split sound. It also asked that
the write path be stated as at most 6 cycles, which the Specification now does.

A second review of the configuration load and the east output, made the same
way, found four more faults.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2-1
     - A COMMIT arrives while a kept staging copy waits for the lanes to
       drain, or while it is being written to the partitions. The second load
       overwrites the only staging copy, and the partitions get a mixture of
       the two sets or lose the first.
     - serious
     - The core makes no load request while a kept copy waits or is being
       written. COMMIT stays pending until then.
     - ``test=second_commit``
   * - R2-2
     - An AHB reset of one ``hclk`` cycle in the middle of a load drops the
       acknowledge and raises it again before the final check. The check sees
       it high, so a mixture of old words and defaults is kept.
     - serious
     - The load is discarded if the synchronized acknowledge falls at any time
       between the first word and the final check, and the core waits for it
       to be low before every request.
     - ``test=ahb_reset``
   * - R2-3
     - The committed set was held only until the acknowledge, while the core
       copies it after the acknowledge. A COMMIT accepted during the copy
       changes words that the core has not read yet.
     - serious
     - The committed set is held, and COMMIT answers ERROR, from the rise of
       the synchronized request to its fall.
     - ``test=ahb_reset``, ``test=ahb_errors``
   * - R2-4
     - The order of the 4,096 east samples of a group was undefined, so the
       model, the sequencer and the bench could each pick a different one.
     - serious
     - The order (gate pair, line pair, gate in pair, line in pair, pulse) is
       stated in full in the Specification (Data organization, East order) and
       followed by the model and the sequencer.
     - ``test=workload``

Two reviews of released hand-offs followed, of release 1.1 (H1 to H5) and of
release 1.4 (H6 to H11). They read the README, the run records, the
integration notes, the constraints and the views, ran no flow, and reported
each fault with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Closed by
   * - H1
     - Neither level had metal fill, the kit's extra DRC rules and density
       were never run, and both abstracts obstructed every layer over the
       whole outline, so a chip could neither fill inside the block nor know
       that its GDS meets the extra rules.
     - serious
     - Both levels are filled by the kit's rules, keeping 10 um from the
       partition outline, and signed off with the extra rules and density.
       The closing ECO repairs and checks on an extraction that holds the
       fill, and the fill timing bound is checked with fill as grounded
       shapes.
     - run records 17 (deck and density), 18 (fill at the edges) and 21
       (fill timing bound)
   * - H2
     - Neither abstract carried antenna data, so a 2 mm chip net on Metal3
       into an input of ``mlc_top`` passed a LEF-based antenna check.
     - serious
     - Gate, diffusion and partial metal areas per pin and layer in both
       abstracts, written from the final database and read back.
     - run record 17
   * - H3
     - The partition budgets assumed no clock offset and minimum delays of
       0, and the offset was a placement estimate, not a mean-to-mean figure.
     - serious
     - The offset is measured mean to mean on the routed top, the budgets
       are derived from the top's paths in flat timing, and every port and
       position is checked against them.
     - run records 17 and 20
   * - H4
     - The parent of ``mlc_top`` was not told where its budgets count from,
       and the hand-off SDC named an internal register pin.
     - serious
     - The top's insertion delay per clock and corner is published in the
       interface, and the hand-off constraints stand with the Liberty views.
     - run record 17
   * - H5
     - The Liberty views had never been read back against flat timing.
     - serious
     - Each corner's view is compared with the netlist timing at every port
       and for the clock tree path (view check).
     - run record 17
   * - H6
     - Release 1.4 came from a build copied through three runs, so a missing
       stage input would stay hidden, and its GDS failed the strict antenna
       deck.
     - serious
     - Release 1.5 comes from one ``make signoff`` of one commit on an empty
       build folder, with ``--release`` on that build.
     - open: run 27 (release 1.5) built both levels from an empty build folder and passed sign-off, ``--release`` and every own check, but four corrections reached its clone during the run
   * - H7
     - The top's tree reached the partition ``clk`` pins 0.13 to 0.17 ns
       earlier in run 21 than in run 20 for no known cause, 4 ps inside the
       offset tolerance.
     - serious
     - Cause found and the partition clock target set by design, with
       0.05 ns to the tolerance at every position and corner.
     - run records 24 (cause) and 25 (0.095 ns or more to the tolerance after routing)
   * - H8
     - Neither level had spare cells, so a functional change after hand-off
       would need new base layers.
     - serious
     - Spare modules on a grid over each level's logic area, inputs tied,
       checked by the floorplan check and listed in the hand-off.
     - run record 27 (both levels signed off with spares, spare lists in the hand-off)
   * - H9
     - The partition's GDS held TopMetal2 fill that its abstract did not
       declare, so a parent with another strap pitch could short its straps
       to the fill.
     - serious
     - TopMetal2 is declared in the partition abstract (integration notes,
       TopMetal2).
     - run record 27 (top signed off with the obstructing abstract)
   * - H10
     - The README showed no utilization, and no own script measured it.
     - minor
     - An own script measures utilization at placement and after the ECO,
       both ways, and the README gives it.
     - run records 21 and 22 (figures), 24
   * - H11
     - The diode stage's failure path had never failed, the top's shift-mode
       setup at ``rst_n`` sat 6 ps inside the view check's bound with no
       stated cause, and the partition entered its ECO with 36 slew misses.
     - minor
     - The diode stage is seen to fail on a bad input, the ``rst_n`` margin's
       cause is stated, and a slew margin at global route was tried.
     - run record 24
