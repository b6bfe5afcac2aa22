=====================================
Run 01: partition synthesis for M
=====================================

The first synthesis of ``mlc_bank_lane`` with the flow's settings (hierarchical Yosys, the
area script, scan flops, SRAM Liberty from the kit) was run at M = 6, 7 and 8 on commit
f95e3fc, with only the parameter's default changed between runs. The figures come from each
run's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - M
     - Cells (all)
     - Buffers
     - Cells without buffers
     - Flip-flops
     - Area with SRAMs (um2)
   * - 6
     - 31,379
     - 1,324
     - 30,055
     - 6,630
     - 1,161,289
   * - 7
     - 35,055
     - 1,510
     - 33,545
     - 6,808
     - 1,196,849
   * - 8
     - 36,211
     - 1,524
     - 34,687
     - 6,916
     - 1,217,274

Every M lands well above the 17,000-cell estimate. The stage stores dominate: the lane holds
about 4,500 bits of pixel state (the filtered-sample store alone 2,288 flip-flops), and that
count does not depend on M. We set M = 6, the value nearest the estimate, in commit 3c85622.

With M = 6 the lane needs P = 27 cycles a pixel. The bench's workload run then gave
``FIGURE group_cycles 7277`` against the limit of 8,192 (6,177 at M = 7), and the latency probe
still measured 7 edges on every bank and 3 registers from the lane result to the east port.

Not run: placement at M = 7 and 8 (the decision rests on the synthesized counts).
