module vmu_return_arbiter
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // return streams, far banks already retimed
  input  logic [3:0] ret_valid,
  input  logic [4*SLOT_W-1:0] ret_slot,
  input  logic [4*256-1:0] ret_data,
  input  logic [3:0] ret_error,
  output logic [3:0] ret_credit,

  // load data queue write port
  output logic wr_valid,
  output logic [SLOT_W-1:0] wr_slot,
  output logic [255:0] wr_data,
  output logic wr_error,

  output logic idle
);

  localparam int DEPTH = RET_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int WIDTH = 1 + SLOT_W + 256;

  logic [3:0] grant;
  logic [WIDTH-1:0] head_value [4];

  // return FIFOs, one per bank, never full because the bank sends only with a credit
  for (genvar b = 0; b < 4; b++) begin : g_fifo
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;
    logic [PTR_W:0] count;
    logic [PTR_W:0] count_next;
    logic [WIDTH-1:0] entry [DEPTH];
    logic [WIDTH-1:0] incoming;

    assign incoming = {ret_error[b], ret_slot[SLOT_W*b +: SLOT_W], ret_data[256*b +: 256]};

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_clk;
      logic [WIDTH-1:0] value;

      vmu_clock_gate u_gate (
        .clk(clk),
        .enable((ret_valid[b] && write_ptr == PTR_W'(i)) | !rst_n),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= incoming;
      end

      assign entry[i] = value;
    end

    assign count_next = count + (PTR_W+1)'(ret_valid[b]) - (PTR_W+1)'(grant[b]);
    assign nonempty_next[b] = count_next != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        count <= '0;
      end else begin
        write_ptr <= write_ptr + PTR_W'(ret_valid[b]);
        read_ptr <= read_ptr + PTR_W'(grant[b]);
        count <= count_next;
      end
    end

    assign head_value[b] = entry[read_ptr];
  end

  // round robin over the banks, decided a cycle ahead from the next non-empty flags
  logic [3:0] nonempty_next;
  logic [1:0] first_q;
  logic [1:0] first_next;
  logic [1:0] winner;
  logic [1:0] winner_next;
  logic pending;

  assign first_next = wr_valid ? winner + 2'd1 : first_q;

  always_comb begin
    winner_next = first_next;
    for (int k = 3; k >= 0; k--) begin
      if (nonempty_next[2'(first_next + 2'(k))]) begin
        winner_next = first_next + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
      winner <= '0;
      pending <= 1'b0;
      ret_credit <= '0;
    end else begin
      first_q <= first_next;
      winner <= winner_next;
      pending <= nonempty_next != 4'd0;
      ret_credit <= grant;
    end
  end

  assign wr_valid = pending;
  assign grant = wr_valid ? 4'(1) << winner : 4'd0;
  assign {wr_error, wr_slot, wr_data} = head_value[winner];

  assign idle = !wr_valid;

endmodule
