module vmu_axi_master
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic record_rst_n,

  input  logic [3:0] fetch_valid,
  output logic [3:0] fetch_ready,
  input  logic [4*34-1:0] fetch_line,
  input  logic [4*ENTRY_W-1:0] fetch_entry,
  output logic [4*34-1:0] fetch_buffer_line,
  input  logic [3:0] fetch_buffer_hold,

  output logic [3:0] refill_valid,
  output logic [ENTRY_W-1:0] refill_entry,
  output logic refill_beat,
  output logic [255:0] refill_data,
  output logic refill_error,
  input  logic [3:0] refill_credit,

  input  logic wr_valid,
  output logic wr_ready,
  input  logic [34:0] wr_addr,
  input  logic [31:0] wr_strb,
  input  logic [255:0] wr_data,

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
  localparam int WRITES = 8;
  localparam int WRITE_PTR_W = $clog2(WRITES);
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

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
  logic [WRITES-1:0] write_held;
  logic [LINE_W-1:0] write_line [WRITES];
  logic [BANKS-1:0] fetch_write_hit;
  logic [BANKS-1:0] fetch_id_busy;
  logic [BANKS-1:0] fetch_eligible;

  // a line fetch waits while a write to the line is outstanding, because AXI does not order them; the write
  // list covers a store from its hand-over to its B response, and the write-through queue's hold covers it
  // from its finish in the bank to the hand-over
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fetch_write_hit[b] = 1'b0;
      for (int w = 0; w < WRITES; w++) begin
        if (write_held[w] && write_line[w] == fetch_held_line[b]) begin
          fetch_write_hit[b] = 1'b1;
        end
      end
      fetch_id_busy[b] = read_busy[{2'(b), fetch_held_entry[b]}]
                         || (ar_head_stale && axi_arid == {2'(b), fetch_held_entry[b]});
    end
  end

  assign fetch_eligible = fetch_held & ~fetch_write_hit & ~fetch_buffer_hold & ~fetch_id_busy;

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

  // write slot: address and data are presented together, each held until its own transfer, because a
  // slave may wait for WVALID before it raises AWREADY. A core reset leaves the slot alone, so a write
  // once presented always completes with its own address, data and strobes

  logic aw_open_next;
  logic w_open_next;
  logic [34:0] write_addr;
  logic wr_take;
  logic aw_fire;
  logic w_fire;

  assign wr_take = wr_valid && wr_ready && rst_n;
  assign aw_fire = axi_awvalid && axi_awready;
  assign w_fire = axi_wvalid && axi_wready;
  assign aw_open_next = wr_take || (axi_awvalid && !aw_fire);
  assign w_open_next = wr_take || (axi_wvalid && !w_fire);

  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else begin
      axi_awvalid <= aw_open_next;
      axi_wvalid <= w_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      write_addr <= wr_addr;
      axi_wdata <= wr_data;
      axi_wstrb <= wr_strb;
    end
  end

  assign axi_awaddr = {write_addr, 5'd0};
  assign axi_awid = 7'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wlast = 1'b1;

  // outstanding writes: line addresses in issue order, retired by B in order

  logic [WRITES-1:0] write_stale;
  logic [WRITE_PTR_W-1:0] write_head;
  logic [WRITE_PTR_W-1:0] write_tail;
  logic [WRITE_PTR_W:0] write_issued;
  logic [WRITE_PTR_W:0] write_issued_next;
  logic b_seen;
  logic [1:0] b_resp;
  logic b_retire;
  logic b_live;

  assign b_retire = b_seen && write_issued != '0;
  assign b_live = b_retire && !write_stale[write_head];
  assign write_issued_next = write_issued + (WRITE_PTR_W+1)'(aw_fire) - (WRITE_PTR_W+1)'(b_retire);

  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      write_held <= '0;
      write_stale <= '0;
      write_head <= '0;
      write_tail <= '0;
      write_issued <= '0;
      b_seen <= 1'b0;
    end else begin
      if (!rst_n) begin
        write_stale <= write_stale | write_held;
      end
      if (wr_take) begin
        write_held[write_tail] <= 1'b1;
        write_stale[write_tail] <= 1'b0;
        write_tail <= write_tail + 1'b1;
      end
      if (b_retire) begin
        write_held[write_head] <= 1'b0;
        write_head <= write_head + 1'b1;
      end
      write_issued <= write_issued_next;
      b_seen <= axi_bvalid && axi_bready && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      write_line[write_tail] <= wr_addr[34:1];
    end
    if (axi_bvalid) begin
      b_resp <= axi_bresp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
      axi_bready <= 1'b0;
      err_wr_slverr <= 1'b0;
      err_wr_decerr <= 1'b0;
    end else begin
      wr_ready <= !aw_open_next && !w_open_next && write_issued_next < (WRITE_PTR_W+1)'(WRITES);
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
              && !(|write_held);
    end
  end

endmodule
