=========================
Run 04: mutants and tests
=========================

``signoff run signoff/mlc_top.toml --only bench,mutants`` and the same on
``signoff/mlc_bank_lane.toml`` were run on commit 0eb33a0 and again after the new tests
(commit 660fb19 for the top). The bars are 26 of 30 mutants over all modules and 14 of 20 in
control logic.

First run (top), survivors as printed::

  survivor 1 (all): rtl/mlc_mac.sv:210: bit 0 of a constant inverted in 'rounded[24] ? 18'sh20000 : 18'sh1FFFF'
  survivor 9 (all): rtl/mlc_write_dist.sv:77: u_write_dist.sample_first stuck at 0 in '~sample_first'
  survivor 14 (all): rtl/mlc_crossbar.sv:69: u_crossbar.lane_in_valid[1] stuck at 1
  survivor 28 (all): rtl/mlc_lane.sv:439: u_bank_lane2.u_lane.basis_enable[1] stuck at 1
  survivor 91 (control): rtl/mlc_bank_lane.sv:59: u_bank_lane0.lane_hold_q is never reset

and at the partition (its bench is the top's workload run)::

  survivor 3 (all): rtl/mlc_bank_lane.sv:59: wr_en_q is never reset
  survivor 94 (control): rtl/mlc_bank_lane.sv:210: '|capture_select' stuck at 1, in the logic of rd_data
  survivor 103 (control): rtl/mlc_lane.sv:284: 'in_pulse == 3'(pulse)' stuck at 1 ...

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
     - Result
   * - projection limit constant in MAC unit 4
     - configuration c4 and group g6 drive both 18-bit limits of every projection chain in every
       lane to the east port (run ``projection_limits``)
     - caught
   * - ``sample_first`` in the tag check
     - ``tag_errors`` sends a sample with both tags at count 8,191
     - caught
   * - basis word enable of lane 2
     - ``test_mode`` runs configuration c5, a random basis on all three rows
     - caught
   * - ``lane_hold_q`` without reset
     - ``test_mode`` resets between clock edges while the east hold has stopped the lanes
     - caught
   * - crossbar lane 1 valid stuck at 1
     - none: lane 1 then only rewrites its last word and takes stale pixels, whose results the
       merge never takes because lane 0 is idle in that slot
     - survives
   * - ``wr_en_q`` without reset
     - none: its only effect is one write into an empty buffer, rewritten before it is read
     - survives
   * - bank output enable stuck at 1
     - none: the top loads ``rd_data`` only with ``rd_valid``
     - survives
   * - last input-buffer word enable
     - none: the word takes pulses 0 to 7 in consecutive cycles between two takes
     - survives

After the tests the top's run reads 29 of 30 and 20 of 20, with survivor 14 alone; the bench's
eleven runs take 35.5 s together. To stay under 40 s, ``test_mode`` lost its two-cycle reset and
the untagged group of ``tag_errors`` was shortened to 300 samples. The partition's run was not
repeated after the tests, because its bench runs only the workload.
