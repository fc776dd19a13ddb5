module vmu_bank_return
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // return credits: a load takes one as it enters the lookup and gives it back unless it hits
  input  logic load_take,
  input  logic refund,
  output logic load_ready,
  output logic replay_ready,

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

  output logic ret_valid,
  output logic [SLOT_W-1:0] ret_slot,
  output logic [255:0] ret_data,
  output logic ret_error
);

  localparam int CREDIT_W = $clog2(RET_CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic issue;
  logic [CREDIT_W-1:0] credits_next;
  logic read_valid;
  logic read_block;
  logic read_zero;
  logic [SLOT_W-1:0] read_slot;
  logic data_clk;

  // a replay always leaves the last credit to the input, so that a load and a replay never take it in one cycle
  assign issue = array_read | replay_take;
  assign load_ready = (credits != '0);
  assign replay_ready = (credits > CREDIT_W'(1));

  // the late terms only select among counts computed ahead
  always_comb begin
    case ({load_take | replay_take, load_take & replay_take, ret_credit | refund, ret_credit & refund})
      4'b1100: credits_next = credits - CREDIT_W'(2);
      4'b1000: credits_next = credits - 1'b1;
      4'b1110: credits_next = credits - 1'b1;
      4'b0010: credits_next = credits + 1'b1;
      4'b1011: credits_next = credits + 1'b1;
      4'b0011: credits_next = credits + CREDIT_W'(2);
      default: credits_next = credits;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(RET_CREDITS);
    end else begin
      credits <= credits_next;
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
