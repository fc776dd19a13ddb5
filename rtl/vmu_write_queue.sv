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

  // the store is done in its bank, straight from the bank pins because a far bank's fetch is not retimed
  input  logic [3:0] st_credit,

  // line fetches of the banks, held while a finished store to their line waits here
  input  logic [4*34-1:0] fetch_line,
  output logic [3:0] fetch_hold,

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
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] done;
  logic [DEPTH-1:0] finish;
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
    assign live[i] = PTR_W'(PTR_W'(i) - read_ptr) < count[PTR_W-1:0] || count[PTR_W];
  end

  assign {wr_addr, wr_strb, wr_data} = entry[read_ptr];
  assign wr_valid = count != '0 && done[read_ptr];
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

  // a bank finishes its stores in issue order: each credit marks that bank's oldest open entry
  always_comb begin
    finish = '0;
    for (int b = 0; b < 4; b++) begin
      logic found;
      found = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        logic [PTR_W-1:0] i;
        i = read_ptr + PTR_W'(k);
        if (st_credit[b] && !found && live[i] && !done[i] && entry[i][WIDTH-34 +: 2] == 2'(b)) begin
          finish[i] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_ptr == PTR_W'(i)) begin
          done[i] <= 1'b0;
        end else if (finish[i]) begin
          done[i] <= 1'b1;
        end
      end
    end
  end

  // the AXI master keeps a fetch back only from the write's transfer on, so this covers the wait before it
  for (genvar b = 0; b < 4; b++) begin : g_hold
    logic [DEPTH-1:0] match;

    for (genvar i = 0; i < DEPTH; i++) begin : g_match
      assign match[i] = live[i] && done[i] && entry[i][WIDTH-1 -: 34] == fetch_line[34*b +: 34];
    end

    assign fetch_hold[b] = match != '0;
  end

  assign idle = reserved == '0;

endmodule
