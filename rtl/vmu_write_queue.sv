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

  // lines in the AXI master's fetch buffers, held while a finished store to their line waits here
  input  logic [4*34-1:0] buffer_line,
  output logic [3:0] buffer_hold,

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
  logic [PTR_W:0] reserved;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] done;
  logic [1:0] entry_bank [DEPTH];
  logic [PTR_W:0] entry_seq [DEPTH];
  logic [PTR_W:0] issued_seq [4];
  logic [PTR_W:0] finished_seq [4];
  logic [1:0] push_bank;
  logic pop;

  assign push_bank = push_addr[2:1];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;
    logic [1:0] bank;
    logic [PTR_W:0] order;
    logic load;

    assign load = push && write_ptr == PTR_W'(i);

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable(load | !rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_addr, push_strb, push_data};
      bank <= push_bank;
      order <= issued_seq[push_bank];
    end

    assign entry[i] = value;
    assign entry_bank[i] = bank;
    assign entry_seq[i] = order;

    // a bank finishes its stores in issue order, so its next credit belongs to its next order number
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[i] <= 1'b0;
        done[i] <= 1'b0;
      end else if (load) begin
        live[i] <= 1'b1;
        done[i] <= 1'b0;
      end else begin
        if (pop && read_ptr == PTR_W'(i)) begin
          live[i] <= 1'b0;
        end
        if (live[i] && !done[i] && st_credit[entry_bank[i]] && entry_seq[i] == finished_seq[entry_bank[i]]) begin
          done[i] <= 1'b1;
        end
      end
    end
  end

  assign {wr_addr, wr_strb, wr_data} = entry[read_ptr];
  assign wr_valid = live[read_ptr] && done[read_ptr];
  assign pop = wr_valid && wr_ready;
  assign ready = reserved != (PTR_W+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      reserved <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr <= read_ptr + PTR_W'(pop);
      reserved <= reserved + (PTR_W+1)'(reserve) - (PTR_W+1)'(pop);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_sequence
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued_seq[b] <= '0;
        finished_seq[b] <= '0;
      end else begin
        issued_seq[b] <= issued_seq[b] + (PTR_W+1)'(push && push_bank == 2'(b));
        finished_seq[b] <= finished_seq[b] + (PTR_W+1)'(st_credit[b]);
      end
    end
  end

  // the hold acts on the AR decision for a buffered fetch rather than on the bank's fetch handshake, so no
  // path runs from a bank's outputs back into its inputs. A store whose st_credit leaves its bank in cycle s
  // is done here from s + 1. A fetch of its line allocated after it in the bank is presented in s + 1 at the
  // earliest, buffered from s + 2, and first considered for AR then. The match ends in the cycle in which
  // the master's write list takes the store over.
  for (genvar b = 0; b < 4; b++) begin : g_hold
    logic [DEPTH-1:0] match;

    for (genvar i = 0; i < DEPTH; i++) begin : g_match
      assign match[i] = live[i] && done[i] && entry[i][WIDTH-1 -: 34] == buffer_line[34*b +: 34];
    end

    assign buffer_hold[b] = match != '0;
  end

  assign idle = reserved == '0;

endmodule
