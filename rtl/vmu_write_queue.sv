module vmu_write_queue
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic record_rst_n,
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

  // lines in the AXI master's fetch buffers, held while a done store to their line waits here, and whether
  // any done store waits. Only the low bits are compared
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*34-1:0] buffer_line,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] buffer_hold,
  output logic done_waiting,

  // write addresses in issue order, each once its store is done in its bank
  output logic aw_valid,
  input  logic aw_take,
  output logic [34:0] aw_addr,

  // write data in issue order, each once its store is done in its bank
  output logic w_valid,
  input  logic w_take,
  output logic [31:0] w_strb,
  output logic [255:0] w_data,
  // writes whose data the master has taken ahead of their address
  output logic [$clog2(WRITE_ENTRIES):0] data_ahead,

  output logic idle
);

  localparam int PTR_W = $clog2(WRITE_ENTRIES);
  // the counts carry two bits above the index, so that either head can lead the other by a whole queue
  localparam int COUNT_W = PTR_W + 2;
  localparam int ORDER_W = $clog2(ST_CREDITS) + 1;
  // line bits [9:0] are compared, the bank among them, which is enough to keep a match within its bank
  localparam int MATCH_W = 10;

  logic [COUNT_W-1:0] push_count;
  logic [COUNT_W-1:0] address_count;
  logic [COUNT_W-1:0] data_count;
  logic [PTR_W:0] reserved;
  logic [COUNT_W-1:0] data_lead;
  logic data_leads;
  logic address_leads;
  logic release_entry;
  logic accept;
  logic [1:0] push_bank;
  logic [PTR_W-1:0] push_index;
  logic [PTR_W-1:0] aw_index;
  logic [PTR_W-1:0] w_index;

  logic [34:0] addresses [WRITE_ENTRIES];
  logic [31:0] strobes [WRITE_ENTRIES];
  logic [255:0] blocks [WRITE_ENTRIES];
  logic [WRITE_ENTRIES-1:0] waiting;
  logic [WRITE_ENTRIES-1:0] done;
  logic [WRITE_ENTRIES-1:0] data_taken;
  logic [ORDER_W-1:0] issued [4];
  logic [ORDER_W-1:0] finished [4];

  assign accept = push && rst_n;
  assign push_bank = push_addr[2:1];
  assign push_index = push_count[PTR_W-1:0];
  assign aw_index = address_count[PTR_W-1:0];
  assign w_index = data_count[PTR_W-1:0];

  for (genvar i = 0; i < WRITE_ENTRIES; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [34:0] address;
    logic [31:0] strobe;
    logic [255:0] data;
    logic [ORDER_W-1:0] order;
    logic [1:0] bank;

    assign load = accept && push_index == PTR_W'(i);
    assign bank = address[2:1];

    // the enable leaves out the core reset, which must not touch a kept entry
    vmu_clock_gate u_gate (
      .clk(clk),
      .enable(load | !record_rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= push_addr;
      strobe <= push_strb;
      data <= push_data;
      order <= issued[push_bank];
    end

    assign addresses[i] = address;
    assign strobes[i] = strobe;
    assign blocks[i] = data;

    // a bank finishes its stores in issue order, so its next credit belongs to its next order number. A core
    // reset keeps an entry whose data the master has taken, with its address still waiting, and drops every
    // entry of which nothing was taken
    always_ff @(posedge clk) begin
      if (!record_rst_n) begin
        waiting[i] <= 1'b0;
        done[i] <= 1'b0;
        data_taken[i] <= 1'b0;
      end else if (!rst_n) begin
        waiting[i] <= waiting[i] && data_taken[i];
      end else if (load) begin
        waiting[i] <= 1'b1;
        done[i] <= 1'b0;
        data_taken[i] <= 1'b0;
      end else begin
        if (aw_take && aw_index == PTR_W'(i)) begin
          waiting[i] <= 1'b0;
        end
        if (w_take && w_index == PTR_W'(i)) begin
          data_taken[i] <= 1'b1;
        end
        if (waiting[i] && !done[i] && st_credit[bank] && order == finished[bank]) begin
          done[i] <= 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued[b] <= '0;
        finished[b] <= '0;
      end else begin
        issued[b] <= issued[b] + ORDER_W'(accept && push_bank == 2'(b));
        finished[b] <= finished[b] + ORDER_W'(st_credit[b]);
      end
    end
  end

  // heads of both channels. Each offers its entry once the store is done, independently of the other, and
  // an entry is released when the second of its halves is taken
  assign aw_valid = waiting[aw_index] && done[aw_index];
  assign aw_addr = addresses[aw_index];
  assign w_valid = data_count != push_count && done[w_index];
  assign w_strb = strobes[w_index];
  assign w_data = blocks[w_index];

  assign data_lead = data_count - address_count;
  assign data_leads = data_lead != '0 && !data_lead[COUNT_W-1];
  assign address_leads = data_lead[COUNT_W-1];
  assign release_entry = data_leads ? aw_take : address_leads ? w_take : aw_take && w_take;
  assign data_ahead = data_leads ? (PTR_W+1)'(data_lead) : '0;

  assign ready = reserved != (PTR_W+1)'(WRITE_ENTRIES);

  // the takes arrive late from the AXI readies, so each count only picks between values ready beforehand.
  // A core reset keeps the entries between the two heads, whose write the master has taken on one channel
  // only, and drops the rest, so that each kept write completes with its own half ahead of any new write
  logic [PTR_W:0] reserved_after;

  assign reserved_after = reserved + (PTR_W+1)'(reserve);

  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      push_count <= '0;
      address_count <= '0;
      data_count <= '0;
      reserved <= '0;
    end else if (!rst_n) begin
      push_count <= data_leads ? data_count : address_count;
      reserved <= (PTR_W+1)'(data_leads ? data_lead : -data_lead);
    end else begin
      if (push) begin
        push_count <= push_count + 1'b1;
      end
      if (aw_take) begin
        address_count <= address_count + 1'b1;
      end
      if (w_take) begin
        data_count <= data_count + 1'b1;
      end
      reserved <= release_entry ? reserved_after - 1'b1 : reserved_after;
    end
  end

  // the hold acts on the AR decision for a buffered fetch rather than on the bank's fetch handshake, so no
  // path runs from a bank's outputs back into its inputs. A store whose st_credit leaves its bank in cycle s
  // is done here from s + 1. A fetch of its line allocated after it in the bank is presented in s + 1 at the
  // earliest, buffered from s + 2, and first considered for AR then. The match ends in the cycle in which
  // the master takes the address and enters the store in its hold tables.
  for (genvar b = 0; b < 4; b++) begin : g_hold
    logic [WRITE_ENTRIES-1:0] match;

    for (genvar i = 0; i < WRITE_ENTRIES; i++) begin : g_match
      assign match[i] = waiting[i] && done[i] && addresses[i][MATCH_W:1] == buffer_line[34*b +: MATCH_W];
    end

    assign buffer_hold[b] = match != '0;
  end

  assign done_waiting = (waiting & done) != '0;

  assign idle = reserved == '0;

endmodule
