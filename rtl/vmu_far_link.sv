module vmu_far_link
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // toward the bank
  input  logic req_valid_in,
  input  logic [1:0] req_op_in,
  input  logic [34:0] req_addr_in,
  input  logic [SLOT_W-1:0] req_slot_in,
  input  logic [31:0] req_strb_in,
  input  logic [255:0] req_wdata_in,
  input  logic refill_valid_in,
  input  logic [ENTRY_W-1:0] refill_entry_in,
  input  logic refill_beat_in,
  input  logic [255:0] refill_data_in,
  input  logic refill_error_in,
  input  logic ret_credit_in,

  output logic req_valid_out,
  output logic [1:0] req_op_out,
  output logic [34:0] req_addr_out,
  output logic [SLOT_W-1:0] req_slot_out,
  output logic [31:0] req_strb_out,
  output logic [255:0] req_wdata_out,
  output logic refill_valid_out,
  output logic [ENTRY_W-1:0] refill_entry_out,
  output logic refill_beat_out,
  output logic [255:0] refill_data_out,
  output logic refill_error_out,
  output logic ret_credit_out,

  // from the bank
  input  logic req_credit_in,
  input  logic st_credit_in,
  input  logic probe_done_in,
  input  logic probe_retry_in,
  input  logic [4:0] free_entries_in,
  input  logic refill_credit_in,
  input  logic ret_valid_in,
  input  logic [SLOT_W-1:0] ret_slot_in,
  input  logic [255:0] ret_data_in,
  input  logic ret_error_in,

  output logic req_credit_out,
  output logic st_credit_out,
  output logic probe_done_out,
  output logic probe_retry_out,
  output logic [4:0] free_entries_out,
  output logic refill_credit_out,
  output logic ret_valid_out,
  output logic [SLOT_W-1:0] ret_slot_out,
  output logic [255:0] ret_data_out,
  output logic ret_error_out
);

  // valids and pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_out <= 1'b0;
      refill_valid_out <= 1'b0;
      ret_credit_out <= 1'b0;
      req_credit_out <= 1'b0;
      st_credit_out <= 1'b0;
      probe_done_out <= 1'b0;
      probe_retry_out <= 1'b0;
      free_entries_out <= '0;
      refill_credit_out <= 1'b0;
      ret_valid_out <= 1'b0;
    end else begin
      req_valid_out <= req_valid_in;
      refill_valid_out <= refill_valid_in;
      ret_credit_out <= ret_credit_in;
      req_credit_out <= req_credit_in;
      st_credit_out <= st_credit_in;
      probe_done_out <= probe_done_in;
      probe_retry_out <= probe_retry_in;
      free_entries_out <= free_entries_in;
      refill_credit_out <= refill_credit_in;
      ret_valid_out <= ret_valid_in;
    end
  end

  // payloads, clocked only when they carry something
  logic req_clk;
  logic wdata_clk;
  logic refill_clk;
  logic ret_clk;

  vmu_clock_gate u_gate_req (
    .clk(clk),
    .enable(req_valid_in | !rst_n),
    .scan_en(scan_en),
    .gated_clk(req_clk)
  );

  vmu_clock_gate u_gate_wdata (
    .clk(clk),
    .enable((req_valid_in && req_op_in == OP_STORE) | !rst_n),
    .scan_en(scan_en),
    .gated_clk(wdata_clk)
  );

  vmu_clock_gate u_gate_refill (
    .clk(clk),
    .enable(refill_valid_in | !rst_n),
    .scan_en(scan_en),
    .gated_clk(refill_clk)
  );

  vmu_clock_gate u_gate_ret (
    .clk(clk),
    .enable(ret_valid_in | !rst_n),
    .scan_en(scan_en),
    .gated_clk(ret_clk)
  );

  always_ff @(posedge req_clk) begin
    req_op_out <= req_op_in;
    req_addr_out <= req_addr_in;
    req_slot_out <= req_slot_in;
    req_strb_out <= req_strb_in;
  end

  always_ff @(posedge wdata_clk) begin
    req_wdata_out <= req_wdata_in;
  end

  always_ff @(posedge refill_clk) begin
    refill_entry_out <= refill_entry_in;
    refill_beat_out <= refill_beat_in;
    refill_data_out <= refill_data_in;
    refill_error_out <= refill_error_in;
  end

  always_ff @(posedge ret_clk) begin
    ret_slot_out <= ret_slot_in;
    ret_data_out <= ret_data_in;
    ret_error_out <= ret_error_in;
  end

endmodule
