module vmu_write_queue
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // an entry is reserved at the issue decision and filled at the issue register
  input  logic reserve,
  output logic ready,
  input  logic push,
  input  logic [34:0] push_addr,
  input  logic [31:0] push_strb,
  input  logic [255:0] push_data,

  // the store is done in its bank, far banks already retimed
  input  logic [3:0] st_credit,

  // to the AXI master, in issue order
  output logic wr_valid,
  input  logic wr_ready,
  output logic [34:0] wr_addr,
  output logic [31:0] wr_strb,
  output logic [255:0] wr_data,

  output logic idle
);

  localparam int DEPTH = 4 * ST_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int WIDTH = 35 + 32 + 256;

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic [PTR_W:0] reserved;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W:0] done [4];
  logic [1:0] head_bank;
  logic pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable((push && write_ptr == PTR_W'(i)) | !rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_addr, push_strb, push_data};
    end

    assign entry[i] = value;
  end

  assign {wr_addr, wr_strb, wr_data} = entry[read_ptr];
  assign head_bank = wr_addr[2:1];
  assign wr_valid = count != '0 && done[head_bank] != '0;
  assign pop = wr_valid && wr_ready;
  assign ready = reserved != (PTR_W+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr <= read_ptr + PTR_W'(pop);
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
      reserved <= reserved + (PTR_W+1)'(reserve) - (PTR_W+1)'(pop);
    end
  end

  // stores done per bank; writes leave in issue order, each after its own bank's credit
  for (genvar b = 0; b < 4; b++) begin : g_done
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done[b] <= '0;
      end else begin
        done[b] <= done[b] + (PTR_W+1)'(st_credit[b]) - (PTR_W+1)'(pop && head_bank == 2'(b));
      end
    end
  end

  assign idle = reserved == '0;

endmodule
