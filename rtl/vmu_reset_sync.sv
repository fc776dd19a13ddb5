module vmu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic bypass;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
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
