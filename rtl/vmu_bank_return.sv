module vmu_bank_return
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // hit read issued by the lookup
  input  logic array_read,
  input  logic array_block,
  input  logic [SLOT_W-1:0] array_slot,

  // replay issued
  input  logic replay_take,
  input  logic replay_block,
  input  logic [SLOT_W-1:0] replay_slot,
  input  logic replay_error,

  input  logic [511:0] array_rdata,

  input  logic ret_credit,
  output logic return_ready,

  output logic ret_valid,
  output logic [SLOT_W-1:0] ret_slot,
  output logic [255:0] ret_data,
  output logic ret_error
);

  localparam int CREDIT_W = $clog2(RET_CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic issue;
  logic read_valid;
  logic read_block;
  logic read_zero;
  logic [SLOT_W-1:0] read_slot;
  logic data_clk;

  // return credits are taken when the read is issued
  assign issue = array_read | replay_take;
  assign return_ready = (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(RET_CREDITS);
    end else if (issue & ~ret_credit) begin
      credits <= credits - 1'b1;
    end else if (ret_credit & ~issue) begin
      credits <= credits + 1'b1;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_block <= 1'b0;
      read_zero <= 1'b0;
      read_slot <= '0;
    end else begin
      read_valid <= issue;
      read_block <= array_read ? array_block : replay_block;
      read_zero <= ~array_read & replay_error;
      read_slot <= array_read ? array_slot : replay_slot;
    end
  end

  // output register
  vmu_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      ret_data <= '0;
    end else begin
      ret_data <= ({256{~read_zero & ~read_block}} & array_rdata[255:0]) | ({256{~read_zero & read_block}} & array_rdata[511:256]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_slot <= '0;
      ret_error <= 1'b0;
    end else begin
      ret_valid <= read_valid;
      ret_slot <= read_slot;
      ret_error <= read_zero;
    end
  end

endmodule
