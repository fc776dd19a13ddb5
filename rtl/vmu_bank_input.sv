module vmu_bank_input
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic req_valid,
  input  logic [1:0] req_op,
  input  logic [34:0] req_addr,
  input  logic [SLOT_W-1:0] req_slot,
  input  logic [31:0] req_strb,

  output logic head_valid,
  output logic [1:0] head_op,
  output logic [34:0] head_addr,
  output logic [SLOT_W-1:0] head_slot,
  output logic head_full,
  input  logic head_take,

  output logic req_credit
);

  localparam int WIDTH = 2 + 35 + SLOT_W + 1;
  localparam int PTR_W = $clog2(REQ_CREDITS);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(REQ_CREDITS - 1);

  logic [WIDTH-1:0] pin_word;
  logic [WIDTH-1:0] head_word;
  logic [WIDTH-1:0] words [REQ_CREDITS];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic empty;
  logic push;
  logic pop;

  // only a store with every strobe set can write the array
  assign pin_word = {req_op, req_addr, req_slot, &req_strb};

  assign empty = (count == '0);
  assign push = req_valid & ~(empty & head_take);
  assign pop = head_take & ~empty;

  // a request that finds the buffer empty goes straight to the tag read
  assign head_valid = req_valid | ~empty;
  assign head_word = empty ? pin_word : words[read_ptr];
  assign {head_op, head_addr, head_slot, head_full} = head_word;

  // entries
  for (genvar i = 0; i < REQ_CREDITS; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [WIDTH-1:0] word;

    assign load = (push & (write_ptr == PTR_W'(i))) | ~rst_n;

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= pin_word;
      end
    end

    assign words[i] = word;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      req_credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
      req_credit <= head_take;
    end
  end

endmodule
