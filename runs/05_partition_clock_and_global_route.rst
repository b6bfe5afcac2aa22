=========================================================================
Run 05: partition clock tree and global route (detailed route unfinished)
=========================================================================

The placed partition of run 03 was taken through the clock tree and global routing with the
scripts of commit eb2c513 (``make cts-bank``, ``make grt-bank``), four threads. Detailed
routing was started and stopped unfinished.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built and get their own
branch from the clock port (8 stages of ``sg13g2_buf_16``, runs of up to 300 um), so that
``A_CLK`` leads the registers. Timing is repaired after the SDC is read again against the built
tree (246 hold buffers, no setup repair needed). ``flow/lib/report_clock.tcl`` gave::

  clock clk corner slow: 6892 registers, insertion mean 2.205 max 2.444 ns, skew 0.462 ns
  clock clk corner fast: 6892 registers, insertion mean 1.076 max 1.201 ns, skew 0.246 ns
  u_sram0/u_macro A_CLK corner slow: arrival 1.341 ns, 64 capture registers at 2.183 ns, lead 0.842 ns
  u_sram0/u_macro A_CLK corner fast: arrival 0.652 ns, 64 capture registers at 1.056 ns, lead 0.404 ns

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - slow
     - fast
   * - setup WNS / TNS (ns)
     - +0.776 / 0
     - +4.018 / 0
   * - hold WNS / TNS (ns)
     - +0.055 / 0
     - +0.050 / 0
   * - SRAM lead (ns)
     - 0.82 to 0.86
     - 0.40 to 0.42

At the slow corner the SRAM paths read ``A_DIN`` hold +0.73 ns, read stage +1.61 ns and address
+2.95 ns. Two buffer distances were compared for the register tree: 100 um gave 2.79 ns of
insertion and 0.371 ns of skew, 200 um gave 2.19 ns and 0.458 ns; 200 um was kept. For the SRAM
branch, ``buf_8`` at 250 um gave a lead of 0.55 ns and at 300 um 0.70 ns before ``buf_16`` at
300 um reached 0.84 ns.

The lead does not track between corners (0.84 ns slow, 0.40 ns fast), because the SRAM branch is
a fixed chain of buffers against a tree of different depth. Fast-corner hold on ``A_DIN`` still
has +0.33 ns, but this is the weakness that the specification's risk list names.

Global route
------------

Layer adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, signals on Metal2 to Metal5::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          147375         70884           48.10%             0 /  0 /  0
  Metal3          313058        133194           42.55%             0 /  0 /  0
  Metal4          366178        104967           28.67%             0 /  0 /  0
  Metal5          518012         81454           15.72%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3596493 um

No overflow after three extra iterations, worst setup slack +0.58 ns with no setup or hold
violation after the stage's repair (171 hold buffers), 167 antenna violations repaired to 0 in
five rounds. The run took 12.5 minutes, 7.7 of them in pin access.

Detailed route
--------------

Iteration 0 took 14.8 minutes and ended with 11,970 violations (mostly Metal2 spacing and
shorts), iteration 1 with 3,204. The run was stopped 70% through iteration 2 at 3,075
violations, about 43 minutes in, to end the session between runs. It was converging, slowly.
Not reached: detailed-route violations at the end, routed timing, fill, final antenna check,
GDS and the sign-off run.

Also noted: the tree builder left one clock root driving 16 buffers against the kit's fanout
limit of 8; a split was added after the clock tree and checked at that stage only, so the global
route above ran on the database from before it.
