First four-state reset run of the top
=====================================

``make check-reset-x`` was run at commit 82267f6. The simulator ran the top's
RTL in four states with the bench ``tests/reset_x_tb.sv``, with both clocks
running and every input idle (no valid input high, every ready input high). Both
resets were held for the minimum of 4 ``pclk`` cycles (40 ns) from power-up and
released together. Then ``rst_n`` alone was asserted for 4 ``clk`` cycles, and
``preset_n`` alone for 4 ``pclk`` cycles, each followed by 400 ``clk`` cycles.
From the first release on, the bench sampled 24 control outputs in the middle
of every ``clk`` cycle, the single resets included: ``cmd_ready``,
``lane_ld_valid``, ``lane_ld_last``, ``lane_ld_error``, ``lane_st_ready``,
``axi_arvalid``, ``axi_rready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``,
``apb_pready``, ``apb_pslverr`` and the 12 bits of ``scan_out``.

Result
------

The check failed. Two outputs were unknown in every sample, from the release of
both resets to the end of the run::

  RESET_X output lane_ld_error unknown in 1236 samples, first at 40.000 ns
  RESET_X output lane_ld_last unknown in 1236 samples, first at 40.000 ns
  RESET_X summary outputs=24 samples=1236 unknown=2472
  CHECK reset_x FAIL 2472 unknown of 29664 samples (24 control outputs, 1236 cycles, simulator status 1)

===================  ==========================  =============
Output               Unknown samples             First
===================  ==========================  =============
``lane_ld_last``     1,236 of 1,236              40.000 ns
``lane_ld_error``    1,236 of 1,236              40.000 ns
the other 22         0                           \-
===================  ==========================  =============

Both come from registers of the segment buffer (``ld_last`` and ``o_error`` in
``vmu_segment_buffer``) that load only when a block moves to the output and
have no reset, so they stay unknown until the first load block. The
valid and ready outputs were known throughout, during each reset alone too.
The same result came from the RTL of the commit without the working tree's
changes. The fix is a reset of both registers in the segment buffer, which
belongs to the top's RTL, and the check is run again after it.

Bad input
---------

``make check-reset-x-bad`` applies ``scripts/checks_cases/reset_x_bad.patch`` to
a copy of the RTL. The patch leaves the command queue's room count
(``reserved``) out of reset, so ``cmd_ready`` follows an unknown comparison. The
check failed it and named the output::

  RESET_X unknown cmd_ready at 43.750 ns (after both resets)
  RESET_X output cmd_ready unknown in 1226 samples, first at 43.750 ns
  CHECK reset_x_bad FAIL 3698 unknown of 29664 samples (24 control outputs, 1236 cycles, simulator status 1)

Not checked
-----------

The run uses idle inputs only, so it says nothing of outputs after traffic or
of resets in mid-traffic, which the top-level testbench covers. Data outputs
(``lane_ld_data``, ``axi_*`` addresses and data, ``apb_prdata``) are not
sampled.
