module vmu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic bypass;

  // assertion is synchronized as well as release, so that every flop and clock-gate enable behind the
  // synchronizer sees the reset change only on a clock edge
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // test-mode bypass from kit cells, so that test_mode = 0 makes the and gate's output
  // constant and case analysis removes the pin's direct path; an inferred mux is merged
  // into one complex gate whose pin arcs case analysis cannot block
  AND2x2_ASAP7_75t_R u_bypass (
    .A(rst_pin_n),
    .B(test_mode),
    .Y(bypass)
  );

  OR2x2_ASAP7_75t_R u_release (
    .A(stage2),
    .B(bypass),
    .Y(rst_sync_n)
  );

endmodule
