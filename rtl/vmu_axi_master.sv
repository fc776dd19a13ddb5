module vmu_axi_master
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic record_rst_n,
  input  logic scan_en,

  input  logic [3:0] fetch_valid,
  output logic [3:0] fetch_ready,
  input  logic [4*34-1:0] fetch_line,
  input  logic [4*ENTRY_W-1:0] fetch_entry,
  output logic [4*34-1:0] fetch_buffer_line,
  input  logic [3:0] fetch_buffer_hold,
  input  logic done_waiting,

  output logic [3:0] refill_valid,
  output logic [ENTRY_W-1:0] refill_entry,
  output logic refill_beat,
  output logic [255:0] refill_data,
  output logic refill_error,
  input  logic [3:0] refill_credit,

  // the write-through queue's two heads, taken one at a time each
  input  logic aw_valid,
  output logic aw_take,
  input  logic [34:0] aw_addr,
  input  logic w_valid,
  output logic w_take,
  input  logic [31:0] w_strb,
  input  logic [255:0] w_data,
  input  logic [$clog2(WRITE_ENTRIES):0] data_ahead,

  output logic err_rd_slverr,
  output logic err_rd_decerr,
  output logic err_wr_slverr,
  output logic err_wr_decerr,
  output logic idle,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [39:0] axi_araddr,
  output logic [6:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,

  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [6:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [39:0] axi_awaddr,
  output logic [6:0] axi_awid,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,

  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,

  input  logic axi_bvalid,
  output logic axi_bready,
  // every write uses ID 0, so the B channel's ID carries nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0] axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] axi_bresp
);

  localparam int BANKS = 4;
  localparam int LINE_W = 34;
  localparam int ID_W = 2 + ENTRY_W;
  localparam int READ_IDS = 1 << ID_W;
  localparam int CREDIT_W = $clog2(REFILL_CREDITS + 1);
  localparam int SEQ_W = $clog2(WRITES_OUTSTANDING + 1);
  localparam int BUCKET_W = 5;
  localparam int BUCKETS = 1 << BUCKET_W;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // a line's bucket in the line table is its low bits, the bank among them, and in the region table the
  // bits of its 2 KB region folded by XOR
  function automatic logic [BUCKET_W-1:0] region_bucket(input logic [LINE_W-1:0] line);
    logic [BUCKET_W-1:0] folded;
    folded = '0;
    for (int i = BUCKET_W; i < LINE_W; i += BUCKET_W) begin
      folded = folded ^ BUCKET_W'(line >> i);
    end
    return folded;
  endfunction

  // fetch buffers, one per bank

  logic [BANKS-1:0] fetch_held;
  logic [BANKS-1:0] fetch_held_next;
  logic [LINE_W-1:0] fetch_held_line [BANKS];
  logic [ENTRY_W-1:0] fetch_held_entry [BANKS];
  logic [BANKS-1:0] fetch_take;
  logic [BANKS-1:0] fetch_grant;

  assign fetch_take = fetch_valid & fetch_ready;
  assign fetch_held_next = (fetch_held & ~fetch_grant) | fetch_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_held <= '0;
      fetch_ready <= '0;
    end else begin
      fetch_held <= fetch_held_next;
      fetch_ready <= ~fetch_held_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (fetch_take[b]) begin
        fetch_held_line[b] <= fetch_line[LINE_W*b +: LINE_W];
        fetch_held_entry[b] <= fetch_entry[ENTRY_W*b +: ENTRY_W];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_buffer_line
    assign fetch_buffer_line[LINE_W*b +: LINE_W] = fetch_held_line[b];
  end

  // fetch eligibility

  logic [READ_IDS-1:0] read_busy;
  logic ar_head_stale;
  logic [BANKS-1:0] fetch_write_hit;
  logic [BANKS-1:0] fetch_id_busy;
  logic [BANKS-1:0] fetch_eligible;
  logic [BUCKETS-1:0] line_live;
  logic [BUCKETS-1:0] region_live;

  // a fetch waits while a write to its line may be outstanding, because AXI does not order reads against
  // writes. The queue's hold covers a write until the master takes its address, and the hold tables cover
  // it after that. Both are looked up into a register, which also compares the write about to mark the
  // tables, so no cycle goes uncovered and the AR decision starts from flops. A buffer in its first cycle
  // has no such register yet, and its fetch then waits unless no write is outstanding. A store done in its
  // bank in that cycle cannot match, because a fetch of its line allocated after it is buffered later
  logic [BANKS-1:0] fetch_fresh;
  logic [BANKS-1:0] table_hold;
  logic [BANKS-1:0] write_hold;
  logic writes_quiet;
  logic [34:0] write_addr;
  logic table_write;
  logic [BUCKET_W-1:0] write_bucket [2];

  for (genvar b = 0; b < BANKS; b++) begin : g_eligible
    assign table_hold[b] = (line_live[fetch_held_line[b][BUCKET_W-1:0]]
                            || (table_write && write_bucket[0] == fetch_held_line[b][BUCKET_W-1:0]))
                           && (region_live[region_bucket(fetch_held_line[b])]
                               || (table_write && write_bucket[1] == region_bucket(fetch_held_line[b])));
    assign fetch_write_hit[b] = fetch_fresh[b] ? !writes_quiet || done_waiting : write_hold[b];
    assign fetch_id_busy[b] = read_busy[{2'(b), fetch_held_entry[b]}]
                              || (ar_head_stale && axi_arid == {2'(b), fetch_held_entry[b]});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_fresh <= '0;
    end else begin
      fetch_fresh <= fetch_take;
    end
  end

  always_ff @(posedge clk) begin
    write_hold <= table_hold | fetch_buffer_hold;
  end

  assign fetch_eligible = fetch_held & ~fetch_write_hit & ~fetch_id_busy;

  // round-robin grant into the read address queue

  logic [1:0] grant_last;
  logic [1:0] grant_bank;
  logic grant_any;
  logic ar_room;

  always_comb begin
    fetch_grant = '0;
    grant_bank = '0;
    for (int k = BANKS; k >= 1; k--) begin
      if (ar_room && fetch_eligible[2'(grant_last + 2'(k))]) begin
        fetch_grant = '0;
        fetch_grant[2'(grant_last + 2'(k))] = 1'b1;
        grant_bank = 2'(grant_last + 2'(k));
      end
    end
  end

  assign grant_any = |fetch_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_last <= '0;
    end else if (grant_any) begin
      grant_last <= grant_bank;
    end
  end

  // read address queue, two entries, the head drives AR. The head is never withdrawn: a core reset
  // neither clears nor reloads it, and it waits for its own handshake, also after the reset has ended

  logic [LINE_W-1:0] ar_head_line;
  logic [ID_W-1:0] ar_head_id;
  logic ar_tail_valid;
  logic [LINE_W-1:0] ar_tail_line;
  logic [ID_W-1:0] ar_tail_id;
  logic ar_fire;
  logic ar_head_free;
  logic ar_head_from_tail;
  logic ar_head_from_grant;
  logic ar_tail_from_grant;

  assign ar_fire = axi_arvalid && axi_arready;
  assign ar_room = !ar_tail_valid;
  assign ar_head_free = rst_n && (!axi_arvalid || ar_fire);
  assign ar_head_from_tail = ar_head_free && ar_tail_valid;
  assign ar_head_from_grant = ar_head_free && !ar_tail_valid && grant_any;
  assign ar_tail_from_grant = !ar_head_free && grant_any;

  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_head_free) begin
      axi_arvalid <= ar_tail_valid || grant_any;
    end else if (ar_fire) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_tail_valid <= 1'b0;
    end else begin
      ar_tail_valid <= ar_tail_from_grant || (ar_tail_valid && !ar_head_free);
    end
  end

  // a head that a core reset finds waiting is stale: its ID may already be allocated again by its bank
  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      ar_head_stale <= 1'b0;
    end else if (!rst_n) begin
      ar_head_stale <= axi_arvalid && !ar_fire;
    end else if (ar_fire) begin
      ar_head_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_head_from_tail) begin
      ar_head_line <= ar_tail_line;
      ar_head_id <= ar_tail_id;
    end else if (ar_head_from_grant) begin
      ar_head_line <= fetch_held_line[grant_bank];
      ar_head_id <= {grant_bank, fetch_held_entry[grant_bank]};
    end
    if (ar_tail_from_grant) begin
      ar_tail_line <= fetch_held_line[grant_bank];
      ar_tail_id <= {grant_bank, fetch_held_entry[grant_bank]};
    end
  end

  assign axi_araddr = {ar_head_line, 6'd0};
  assign axi_arid = ar_head_id;
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // read data register, the only register on the 256-bit path to the banks

  logic beat_held;
  logic beat_held_next;
  logic [ID_W-1:0] beat_id;
  logic beat_last;
  logic [1:0] beat_resp;
  logic [255:0] beat_data;
  logic beat_drop;
  logic beat_send;
  logic beat_leave;
  logic r_fire;

  assign r_fire = axi_rvalid && axi_rready && rst_n;
  assign beat_send = |refill_valid;
  assign beat_leave = beat_held && (beat_send || beat_drop || !rst_n);
  assign beat_held_next = r_fire || (beat_held && !beat_leave);

  always_ff @(posedge clk) begin
    if (r_fire) begin
      beat_id <= axi_rid;
      beat_last <= axi_rlast;
      beat_resp <= axi_rresp;
      beat_data <= axi_rdata;
    end
  end

  assign refill_entry = beat_id[ENTRY_W-1:0];
  assign refill_beat = beat_last;
  assign refill_data = beat_data;
  assign refill_error = beat_resp[1];

  // outstanding reads: a bit per ID, and a stale bit for reads issued before or during a core reset

  logic [READ_IDS-1:0] read_stale;
  logic [READ_IDS-1:0] read_stale_next;
  logic [READ_IDS-1:0] read_issue;
  logic [READ_IDS-1:0] read_done;
  logic any_stale;

  always_comb begin
    read_issue = '0;
    read_done = '0;
    if (ar_fire) begin
      read_issue[axi_arid] = 1'b1;
    end
    if (beat_leave && beat_last) begin
      read_done[beat_id] = 1'b1;
    end
  end

  // the issue term covers an AR accepted at a reset edge, which read_busy does not show yet
  assign read_stale_next = (read_stale | (rst_n ? '0 : read_busy | read_issue)
                            | (ar_head_stale ? read_issue : '0)) & ~read_done;

  // any_stale lags the stale bits by a cycle, which only slows the fast path when they clear. It is also
  // held high through a core reset and while a stale head waits, so that it already covers a stale
  // read in the cycle after its AR handshake, the first in which a beat of it can arrive

  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      read_busy <= '0;
      read_stale <= '0;
      any_stale <= 1'b0;
      beat_held <= 1'b0;
    end else begin
      read_busy <= (read_busy | read_issue) & ~read_done;
      read_stale <= read_stale_next;
      any_stale <= (|read_stale) || ar_head_stale || !rst_n;
      beat_held <= beat_held_next;
    end
  end

  // refill credits per bank

  logic [CREDIT_W-1:0] credit [BANKS];
  logic [CREDIT_W-1:0] credit_next [BANKS];
  logic [BANKS-1:0] credit_ok;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_next[b] = credit[b] - CREDIT_W'(refill_valid[b]) + CREDIT_W'(refill_credit[b]);
      credit_ok[b] = credit_next[b] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(REFILL_CREDITS);
      end else begin
        credit[b] <= credit_next[b];
      end
    end
  end

  // beat routing decision for the next cycle

  logic [BANKS-1:0] send_next;
  logic drop_next;
  logic [1:0] arriving_bank;
  logic [1:0] held_bank;

  assign arriving_bank = axi_rid[ID_W-1:ENTRY_W];
  assign held_bank = beat_id[ID_W-1:ENTRY_W];

  // an arriving beat skips the stale lookup on the input path while no ID is stale; otherwise it waits a
  // cycle in the register and is looked up there
  always_comb begin
    send_next = '0;
    drop_next = 1'b0;
    if (r_fire) begin
      if (!any_stale) begin
        send_next[arriving_bank] = credit_ok[arriving_bank];
      end
    end else if (beat_held && !beat_leave) begin
      if (read_stale[beat_id]) begin
        drop_next = 1'b1;
      end else begin
        send_next[held_bank] = credit_ok[held_bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= '0;
      beat_drop <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      refill_valid <= send_next;
      beat_drop <= drop_next;
      axi_rready <= !beat_held_next || (|send_next) || drop_next;
    end
  end

  // read errors

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_rd_slverr <= 1'b0;
      err_rd_decerr <= 1'b0;
    end else begin
      err_rd_slverr <= beat_send && beat_resp == RESP_SLVERR;
      err_rd_decerr <= beat_send && beat_resp == RESP_DECERR;
    end
  end

  // write channels: each has its own register, loaded from its head of the write-through queue in the cycle
  // in which the register is empty or transfers, so either channel may lead the other. A core reset leaves
  // both alone, so a write once presented always completes with its own address, data and strobes

  logic [SEQ_W-1:0] write_seq;
  logic aw_fire;
  logic w_fire;
  logic aw_clk;
  logic w_clk;
  logic [SEQ_W-1:0] aw_count;
  logic [SEQ_W-1:0] answered;
  logic [SEQ_W-1:0] outstanding;
  logic [SEQ_W-1:0] settled;
  logic write_room;
  logic b_seen;
  logic [1:0] b_resp;
  logic b_retire;
  logic b_live;
  logic [SEQ_W:0] stale_left;

  assign aw_fire = axi_awvalid && axi_awready;
  assign w_fire = axi_wvalid && axi_wready;
  assign aw_take = aw_valid && rst_n && write_room && (!axi_awvalid || aw_fire);
  assign w_take = w_valid && rst_n && (!axi_wvalid || w_fire);

  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else begin
      axi_awvalid <= aw_take || (axi_awvalid && !aw_fire);
      axi_wvalid <= w_take || (axi_wvalid && !w_fire);
    end
  end

  // the payloads are clock gated, which keeps the late takes off wide enables; the gates leave out the
  // core reset, which must not touch a write in flight
  vmu_clock_gate u_gate_aw (
    .clk(clk),
    .enable(aw_take | !record_rst_n),
    .scan_en(scan_en),
    .gated_clk(aw_clk)
  );

  vmu_clock_gate u_gate_w (
    .clk(clk),
    .enable(w_take | !record_rst_n),
    .scan_en(scan_en),
    .gated_clk(w_clk)
  );

  // the address register also keeps the write's sequence number for the hold tables, which take it in the
  // next cycle
  always_ff @(posedge aw_clk) begin
    write_addr <= aw_addr;
    write_seq <= aw_count;
    if (!record_rst_n) begin
      aw_count <= '0;
    end else begin
      aw_count <= aw_count + 1'b1;
    end
  end

  always_ff @(posedge w_clk) begin
    axi_wdata <= w_data;
    axi_wstrb <= w_strb;
  end

  assign axi_awaddr = {write_addr, 5'd0};
  assign axi_awid = 7'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wlast = 1'b1;

  // outstanding writes: a sequence number per address taken, in AW order, and B responses counted in the
  // same order on the one ID. The address take arrives late from AWREADY, so the count takes it a cycle
  // later, and the room flag, which must count it at once, only picks between two compares

  assign b_retire = b_seen && outstanding != '0;
  assign b_live = b_retire && stale_left == '0;
  assign settled = outstanding - SEQ_W'(b_retire) + SEQ_W'(table_write);
  assign writes_quiet = outstanding == '0 && !table_write;

  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      answered <= '0;
      outstanding <= '0;
      write_room <= 1'b1;
      table_write <= 1'b0;
      b_seen <= 1'b0;
    end else begin
      table_write <= aw_take;
      answered <= answered + SEQ_W'(b_retire);
      outstanding <= settled;
      write_room <= aw_take ? settled < SEQ_W'(WRITES_OUTSTANDING - 1) : settled != SEQ_W'(WRITES_OUTSTANDING);
      b_seen <= axi_bvalid && axi_bready && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid) begin
      b_resp <= axi_bresp;
    end
  end

  // the B responses still owed to the writes of the core before its reset, which come first because B
  // returns in AW order. They include the writes whose data went ahead and whose address is still in the
  // queue, so the count takes one bit more than the outstanding writes
  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      stale_left <= '0;
    end else if (!rst_n) begin
      stale_left <= (SEQ_W+1)'(settled) + (SEQ_W+1)'(data_ahead);
    end else if (b_retire && stale_left != '0) begin
      stale_left <= stale_left - 1'b1;
    end
  end

  // hold tables: a write marks the bucket of its line and the bucket of its 2 KB region, each with its
  // sequence number, and the B response with that number clears the mark unless a later write has taken
  // the bucket since. A fetch waits while both of its buckets are marked. The marks are written from the
  // address register in the cycle after the take, which keeps the take's fan-out small; the write that is
  // on its way is compared on its own meanwhile. Its B response comes two cycles after the mark at the
  // earliest
  logic [BUCKETS-1:0] bucket_live [2];

  assign write_bucket[0] = write_addr[BUCKET_W:1];
  assign write_bucket[1] = region_bucket(write_addr[34:1]);

  for (genvar t = 0; t < 2; t++) begin : g_table
    for (genvar h = 0; h < BUCKETS; h++) begin : g_bucket
      logic mark;
      logic last_clk;
      logic [SEQ_W-1:0] last;

      assign mark = table_write && write_bucket[t] == BUCKET_W'(h);

      vmu_clock_gate u_gate (
        .clk(clk),
        .enable(mark | !record_rst_n),
        .scan_en(scan_en),
        .gated_clk(last_clk)
      );

      always_ff @(posedge last_clk) begin
        last <= write_seq;
      end

      always_ff @(posedge clk) begin
        if (!record_rst_n) begin
          bucket_live[t][h] <= 1'b0;
        end else if (mark) begin
          bucket_live[t][h] <= 1'b1;
        end else if (b_retire && last == answered) begin
          bucket_live[t][h] <= 1'b0;
        end
      end
    end
  end

  assign line_live = bucket_live[0];
  assign region_live = bucket_live[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      err_wr_slverr <= 1'b0;
      err_wr_decerr <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      err_wr_slverr <= b_live && b_resp == RESP_SLVERR;
      err_wr_decerr <= b_live && b_resp == RESP_DECERR;
    end
  end

  // idle counts stale transactions too, so that both resets together find the interconnect quiet

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(|fetch_held) && !axi_arvalid && !(|read_busy) && !beat_held && !(|refill_valid)
              && !axi_awvalid && !axi_wvalid && writes_quiet;
    end
  end

endmodule
