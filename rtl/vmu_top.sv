module vmu_top
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic preset_n,

  input  logic scan_en,
  input  logic test_mode,
  // chains 0 to 3 are the top's own and are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,

  output logic lane_ld_valid,
  input  logic lane_ld_ready,
  output logic [255:0] lane_ld_data,
  output logic lane_ld_last,
  output logic lane_ld_error,

  input  logic lane_st_valid,
  output logic lane_st_ready,
  input  logic [255:0] lane_st_data,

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
  input  logic [6:0] axi_bid,
  input  logic [1:0] axi_bresp,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // resets
  logic rst_sync_n;
  logic preset_sync_n;
  logic apb_reset_active;
  logic record_rst_n;

  vmu_reset_sync u_rst_sync (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  vmu_reset_sync u_preset_sync (
    .clk(pclk),
    .rst_pin_n(preset_n),
    .test_mode(test_mode),
    .rst_sync_n(preset_sync_n)
  );

  // the AXI master's record of outstanding transactions outlives a core reset alone
  assign record_rst_n = rst_sync_n | !apb_reset_active;

  // command queue
  logic queue_ready;
  logic [3:0] queue_count;
  logic queue_pop;
  logic queue_empty;
  logic [2:0] au_index;
  logic au_op;
  logic au_strided;
  logic au_segment;
  logic [1:0] au_ew;
  logic [2:0] au_nf;
  logic [15:0] au_length;
  logic [39:0] au_addr;
  logic [31:0] au_stride;
  logic [16:0] au_blocks;
  logic [4:0] au_tail;
  logic au_has_blocks;
  logic [2:0] ra_index;
  logic ra_op;
  logic ra_strided;
  logic [39:0] ra_addr;
  logic [31:0] ra_stride;
  logic [16:0] ra_blocks;
  logic ra_has_blocks;

  vmu_cmd_queue u_cmd_queue (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(queue_ready),
    .cmd_data(cmd_data),
    .count(queue_count),
    .pop(queue_pop),
    .empty(queue_empty),
    .au_index(au_index),
    .au_op(au_op),
    .au_strided(au_strided),
    .au_segment(au_segment),
    .au_ew(au_ew),
    .au_nf(au_nf),
    .au_length(au_length),
    .au_addr(au_addr),
    .au_stride(au_stride),
    .au_blocks(au_blocks),
    .au_tail(au_tail),
    .au_has_blocks(au_has_blocks),
    .ra_index(ra_index),
    .ra_op(ra_op),
    .ra_strided(ra_strided),
    .ra_addr(ra_addr),
    .ra_stride(ra_stride),
    .ra_blocks(ra_blocks),
    .ra_has_blocks(ra_has_blocks)
  );

  // access unit
  logic ld_cmd_valid;
  logic ld_cmd_ready;
  logic ld_cmd_strided;
  logic ld_cmd_segment;
  logic [1:0] ld_cmd_ew;
  logic [2:0] ld_cmd_nf;
  logic [16:0] ld_cmd_count;
  logic [4:0] ld_cmd_tail;
  logic [4:0] ld_cmd_offset;
  logic [4:0] ld_cmd_stride;
  logic slot_reserve;
  logic [SLOT_W-1:0] slot_index;
  logic [SLOT_W:0] slot_used;
  logic [5:0] slot_free;
  logic [SDQ_W:0] sdq_written;
  logic [SDQ_W:0] sdq_released;
  logic sdq_read;
  logic [SDQ_W-1:0] sdq_slot;
  logic sdq_element;
  logic sdq_deposit;
  logic sdq_first;
  logic sdq_last;
  logic [4:0] sdq_src;
  logic [4:0] sdq_dst;
  logic [1:0] sdq_ew;
  logic acc_claim;
  logic acc_take;
  logic acc_full;
  logic wq_reserve;
  logic wq_ready;
  logic wq_push;
  logic [3:0] top_req_credit;
  logic [3:0] top_st_credit;
  logic probe_valid;
  logic [33:0] probe_line;
  logic probe_grant;
  logic line_event;
  logic ra_pop;
  logic [3:0] iss_select;
  logic iss_store;
  logic [34:0] iss_addr;
  logic [SLOT_W-1:0] iss_slot;
  logic [31:0] iss_strb;
  logic [3:0] probe_iss_select;
  logic [33:0] probe_iss_line;
  logic access_idle;

  vmu_access_unit u_access (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .q_count(queue_count),
    .q_pop(queue_pop),
    .q_index(au_index),
    .q_op(au_op),
    .q_strided(au_strided),
    .q_segment(au_segment),
    .q_ew(au_ew),
    .q_nf(au_nf),
    .q_length(au_length),
    .q_addr(au_addr),
    .q_stride(au_stride),
    .q_blocks(au_blocks),
    .q_tail(au_tail),
    .q_has_blocks(au_has_blocks),
    .ld_cmd_valid(ld_cmd_valid),
    .ld_cmd_ready(ld_cmd_ready),
    .ld_cmd_strided(ld_cmd_strided),
    .ld_cmd_segment(ld_cmd_segment),
    .ld_cmd_ew(ld_cmd_ew),
    .ld_cmd_nf(ld_cmd_nf),
    .ld_cmd_count(ld_cmd_count),
    .ld_cmd_tail(ld_cmd_tail),
    .ld_cmd_offset(ld_cmd_offset),
    .ld_cmd_stride(ld_cmd_stride),
    .slot_reserve(slot_reserve),
    .slot_index(slot_index),
    .slot_used(slot_used),
    .slot_free(slot_free),
    .sdq_written(sdq_written),
    .sdq_released(sdq_released),
    .sdq_read(sdq_read),
    .sdq_slot(sdq_slot),
    .sdq_element(sdq_element),
    .sdq_deposit(sdq_deposit),
    .sdq_first(sdq_first),
    .sdq_last(sdq_last),
    .sdq_src(sdq_src),
    .sdq_dst(sdq_dst),
    .sdq_ew(sdq_ew),
    .acc_claim(acc_claim),
    .acc_take(acc_take),
    .acc_full(acc_full),
    .wq_reserve(wq_reserve),
    .wq_ready(wq_ready),
    .wq_push(wq_push),
    .req_credit(top_req_credit),
    .st_credit(top_st_credit),
    .probe_valid(probe_valid),
    .probe_line(probe_line),
    .probe_grant(probe_grant),
    .line_event(line_event),
    .ra_pop(ra_pop),
    .iss_select(iss_select),
    .iss_store(iss_store),
    .iss_addr(iss_addr),
    .iss_slot(iss_slot),
    .iss_strb(iss_strb),
    .probe_iss_select(probe_iss_select),
    .probe_iss_line(probe_iss_line),
    .idle(access_idle)
  );

  // refill-ahead unit
  logic cfg_valid;
  logic cfg_ra_enable;
  logic [7:0] cfg_ra_distance;
  logic [4:0] cfg_ra_reserve;
  logic [3:0] top_probe_done;
  logic [3:0] top_probe_retry;
  logic [19:0] top_free_entries;
  logic refill_ahead_idle;

  vmu_refill_ahead u_refill_ahead (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_ra_enable(cfg_ra_enable),
    .cfg_ra_distance(cfg_ra_distance),
    .cfg_ra_reserve(cfg_ra_reserve),
    .q_count(queue_count),
    .q_pop(ra_pop),
    .q_index(ra_index),
    .q_op(ra_op),
    .q_strided(ra_strided),
    .q_addr(ra_addr),
    .q_stride(ra_stride),
    .q_blocks(ra_blocks),
    .q_has_blocks(ra_has_blocks),
    .line_event(line_event),
    .probe_done(top_probe_done),
    .probe_retry(top_probe_retry),
    .free_entries(top_free_entries),
    .probe_valid(probe_valid),
    .probe_line(probe_line),
    .probe_grant(probe_grant),
    .idle(refill_ahead_idle)
  );

  // request crossbar
  logic [3:0] xbar_req_valid;
  logic [4*2-1:0] xbar_req_op;
  logic [4*35-1:0] xbar_req_addr;
  logic [255:0] store_data;

  vmu_request_xbar u_xbar (
    .iss_select(iss_select),
    .iss_store(iss_store),
    .iss_addr(iss_addr),
    .probe_select(probe_iss_select),
    .probe_line(probe_iss_line),
    .req_valid(xbar_req_valid),
    .req_op(xbar_req_op),
    .req_addr(xbar_req_addr)
  );

  // AXI master
  logic [3:0] fetch_valid;
  logic [3:0] fetch_ready;
  logic [4*34-1:0] fetch_line;
  logic [4*34-1:0] fetch_buffer_line;
  logic [3:0] fetch_buffer_hold;
  logic done_waiting;
  logic [4*ENTRY_W-1:0] fetch_entry;
  logic [3:0] refill_valid;
  logic [ENTRY_W-1:0] refill_entry;
  logic refill_beat;
  logic [255:0] refill_data;
  logic refill_error;
  logic [3:0] top_refill_credit;
  logic write_aw_valid;
  logic write_aw_take;
  logic [34:0] write_aw_addr;
  logic write_w_valid;
  logic write_w_take;
  logic [31:0] write_w_strb;
  logic [255:0] write_w_data;
  logic [$clog2(WRITE_ENTRIES):0] write_data_ahead;
  logic err_rd_slverr;
  logic err_rd_decerr;
  logic err_wr_slverr;
  logic err_wr_decerr;
  logic axi_idle;
  logic master_rready;
  logic master_bready;

  vmu_axi_master u_axi (
    .clk(clk),
    .rst_n(rst_sync_n),
    .record_rst_n(record_rst_n),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_line(fetch_line),
    .fetch_entry(fetch_entry),
    .fetch_buffer_line(fetch_buffer_line),
    .fetch_buffer_hold(fetch_buffer_hold),
    .done_waiting(done_waiting),
    .refill_valid(refill_valid),
    .refill_entry(refill_entry),
    .refill_beat(refill_beat),
    .refill_data(refill_data),
    .refill_error(refill_error),
    .refill_credit(top_refill_credit),
    .aw_valid(write_aw_valid),
    .aw_take(write_aw_take),
    .aw_addr(write_aw_addr),
    .w_valid(write_w_valid),
    .w_take(write_w_take),
    .w_strb(write_w_strb),
    .w_data(write_w_data),
    .data_ahead(write_data_ahead),
    .err_rd_slverr(err_rd_slverr),
    .err_rd_decerr(err_rd_decerr),
    .err_wr_slverr(err_wr_slverr),
    .err_wr_decerr(err_wr_decerr),
    .idle(axi_idle),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(master_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awid(axi_awid),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(master_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp)
  );

  // the readies follow the synchronized reset at once, because the master's own registers only clear at
  // the next edge. AR, AW and W are left alone: an offered transfer is never withdrawn
  assign axi_rready = master_rready & rst_sync_n;
  assign axi_bready = master_bready & rst_sync_n;

  // banks: the near banks wired straight, the far banks through one register each way
  logic [3:0] bank_req_valid;
  logic [3:0][1:0] bank_req_op;
  logic [3:0][34:0] bank_req_addr;
  logic [3:0][SLOT_W-1:0] bank_req_slot;
  logic [3:0][31:0] bank_req_strb;
  logic [3:0][255:0] bank_req_wdata;
  logic [3:0] bank_refill_valid;
  logic [3:0][ENTRY_W-1:0] bank_refill_entry;
  logic [3:0] bank_refill_beat;
  logic [3:0][255:0] bank_refill_data;
  logic [3:0] bank_refill_error;
  logic [3:0] bank_ret_credit;
  logic [3:0] bank_req_credit;
  logic [3:0] bank_st_credit;
  logic [3:0] bank_probe_done;
  logic [3:0] bank_probe_retry;
  logic [3:0][4:0] bank_free_entries;
  logic [3:0] bank_refill_credit;
  logic [3:0] bank_ret_valid;
  logic [3:0][SLOT_W-1:0] bank_ret_slot;
  logic [3:0][255:0] bank_ret_data;
  logic [3:0] bank_ret_error;
  logic [3:0] top_ret_valid;
  logic [4*SLOT_W-1:0] top_ret_slot;
  logic [4*256-1:0] top_ret_data;
  logic [3:0] top_ret_error;
  logic [3:0] top_ret_credit;
  logic [3:0][1:0] bank_scan_out;
  logic [3:0] bank_rst_n;
  logic [4*BANK_SCAN-1:0] bank_scan_in;

  // each bank takes its reset from a register of its own placed beside it, because the synchronizer's output
  // cannot reach the far banks' reset pins within the bank's setup time. The banks enter and leave reset a
  // cycle after the top, which is in reset while a bank still runs and drives a bank only reset values while
  // it is still held. In test mode the bypass releases the synchronizer's output straight from the pin.
  always_ff @(posedge clk) begin
    bank_rst_n <= {4{rst_sync_n}};
  end

  // the banks' chains pass the top's scan ports only while scan_en is high, so that in functional mode, with
  // scan_en held at 0, no path runs across the die between a scan port and a bank
  assign bank_scan_in = scan_in[SCAN_PORTS-1:TOP_SCAN] & {4*BANK_SCAN{scan_en}};

  for (genvar b = 1; b <= 2; b++) begin : g_near
    assign bank_req_valid[b] = xbar_req_valid[b];
    assign bank_req_op[b] = xbar_req_op[2*b +: 2];
    assign bank_req_addr[b] = xbar_req_addr[35*b +: 35];
    assign bank_req_slot[b] = iss_slot;
    assign bank_req_strb[b] = iss_strb;
    assign bank_req_wdata[b] = store_data;
    assign bank_refill_valid[b] = refill_valid[b];
    assign bank_refill_entry[b] = refill_entry;
    assign bank_refill_beat[b] = refill_beat;
    assign bank_refill_data[b] = refill_data;
    assign bank_refill_error[b] = refill_error;
    assign bank_ret_credit[b] = top_ret_credit[b];
    assign top_req_credit[b] = bank_req_credit[b];
    assign top_st_credit[b] = bank_st_credit[b];
    assign top_probe_done[b] = bank_probe_done[b];
    assign top_probe_retry[b] = bank_probe_retry[b];
    assign top_free_entries[5*b +: 5] = bank_free_entries[b];
    assign top_refill_credit[b] = bank_refill_credit[b];
    assign top_ret_valid[b] = bank_ret_valid[b];
    assign top_ret_slot[SLOT_W*b +: SLOT_W] = bank_ret_slot[b];
    assign top_ret_data[256*b +: 256] = bank_ret_data[b];
    assign top_ret_error[b] = bank_ret_error[b];
  end

  vmu_far_link u_link0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .req_valid_in(xbar_req_valid[0]),
    .req_op_in(xbar_req_op[1:0]),
    .req_addr_in(xbar_req_addr[34:0]),
    .req_slot_in(iss_slot),
    .req_strb_in(iss_strb),
    .req_wdata_in(store_data),
    .refill_valid_in(refill_valid[0]),
    .refill_entry_in(refill_entry),
    .refill_beat_in(refill_beat),
    .refill_data_in(refill_data),
    .refill_error_in(refill_error),
    .ret_credit_in(top_ret_credit[0]),
    .req_valid_out(bank_req_valid[0]),
    .req_op_out(bank_req_op[0]),
    .req_addr_out(bank_req_addr[0]),
    .req_slot_out(bank_req_slot[0]),
    .req_strb_out(bank_req_strb[0]),
    .req_wdata_out(bank_req_wdata[0]),
    .refill_valid_out(bank_refill_valid[0]),
    .refill_entry_out(bank_refill_entry[0]),
    .refill_beat_out(bank_refill_beat[0]),
    .refill_data_out(bank_refill_data[0]),
    .refill_error_out(bank_refill_error[0]),
    .ret_credit_out(bank_ret_credit[0]),
    .req_credit_in(bank_req_credit[0]),
    .st_credit_in(bank_st_credit[0]),
    .probe_done_in(bank_probe_done[0]),
    .probe_retry_in(bank_probe_retry[0]),
    .free_entries_in(bank_free_entries[0]),
    .refill_credit_in(bank_refill_credit[0]),
    .ret_valid_in(bank_ret_valid[0]),
    .ret_slot_in(bank_ret_slot[0]),
    .ret_data_in(bank_ret_data[0]),
    .ret_error_in(bank_ret_error[0]),
    .req_credit_out(top_req_credit[0]),
    .st_credit_out(top_st_credit[0]),
    .probe_done_out(top_probe_done[0]),
    .probe_retry_out(top_probe_retry[0]),
    .free_entries_out(top_free_entries[4:0]),
    .refill_credit_out(top_refill_credit[0]),
    .ret_valid_out(top_ret_valid[0]),
    .ret_slot_out(top_ret_slot[SLOT_W-1:0]),
    .ret_data_out(top_ret_data[255:0]),
    .ret_error_out(top_ret_error[0])
  );

  vmu_far_link u_link3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .req_valid_in(xbar_req_valid[3]),
    .req_op_in(xbar_req_op[7:6]),
    .req_addr_in(xbar_req_addr[139:105]),
    .req_slot_in(iss_slot),
    .req_strb_in(iss_strb),
    .req_wdata_in(store_data),
    .refill_valid_in(refill_valid[3]),
    .refill_entry_in(refill_entry),
    .refill_beat_in(refill_beat),
    .refill_data_in(refill_data),
    .refill_error_in(refill_error),
    .ret_credit_in(top_ret_credit[3]),
    .req_valid_out(bank_req_valid[3]),
    .req_op_out(bank_req_op[3]),
    .req_addr_out(bank_req_addr[3]),
    .req_slot_out(bank_req_slot[3]),
    .req_strb_out(bank_req_strb[3]),
    .req_wdata_out(bank_req_wdata[3]),
    .refill_valid_out(bank_refill_valid[3]),
    .refill_entry_out(bank_refill_entry[3]),
    .refill_beat_out(bank_refill_beat[3]),
    .refill_data_out(bank_refill_data[3]),
    .refill_error_out(bank_refill_error[3]),
    .ret_credit_out(bank_ret_credit[3]),
    .req_credit_in(bank_req_credit[3]),
    .st_credit_in(bank_st_credit[3]),
    .probe_done_in(bank_probe_done[3]),
    .probe_retry_in(bank_probe_retry[3]),
    .free_entries_in(bank_free_entries[3]),
    .refill_credit_in(bank_refill_credit[3]),
    .ret_valid_in(bank_ret_valid[3]),
    .ret_slot_in(bank_ret_slot[3]),
    .ret_data_in(bank_ret_data[3]),
    .ret_error_in(bank_ret_error[3]),
    .req_credit_out(top_req_credit[3]),
    .st_credit_out(top_st_credit[3]),
    .probe_done_out(top_probe_done[3]),
    .probe_retry_out(top_probe_retry[3]),
    .free_entries_out(top_free_entries[19:15]),
    .refill_credit_out(top_refill_credit[3]),
    .ret_valid_out(top_ret_valid[3]),
    .ret_slot_out(top_ret_slot[4*SLOT_W-1:3*SLOT_W]),
    .ret_data_out(top_ret_data[1023:768]),
    .ret_error_out(top_ret_error[3])
  );

  vmu_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank_scan_in[1:0]),
    .scan_out(bank_scan_out[0]),
    .req_valid(bank_req_valid[0]),
    .req_op(bank_req_op[0]),
    .req_addr(bank_req_addr[0]),
    .req_slot(bank_req_slot[0]),
    .req_strb(bank_req_strb[0]),
    .req_wdata(bank_req_wdata[0]),
    .req_credit(bank_req_credit[0]),
    .st_credit(bank_st_credit[0]),
    .probe_done(bank_probe_done[0]),
    .probe_retry(bank_probe_retry[0]),
    .free_entries(bank_free_entries[0]),
    .ret_valid(bank_ret_valid[0]),
    .ret_slot(bank_ret_slot[0]),
    .ret_data(bank_ret_data[0]),
    .ret_error(bank_ret_error[0]),
    .ret_credit(bank_ret_credit[0]),
    .fetch_valid(fetch_valid[0]),
    .fetch_ready(fetch_ready[0]),
    .fetch_line(fetch_line[33:0]),
    .fetch_entry(fetch_entry[ENTRY_W-1:0]),
    .refill_valid(bank_refill_valid[0]),
    .refill_credit(bank_refill_credit[0]),
    .refill_entry(bank_refill_entry[0]),
    .refill_beat(bank_refill_beat[0]),
    .refill_data(bank_refill_data[0]),
    .refill_error(bank_refill_error[0])
  );

  vmu_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank_scan_in[3:2]),
    .scan_out(bank_scan_out[1]),
    .req_valid(bank_req_valid[1]),
    .req_op(bank_req_op[1]),
    .req_addr(bank_req_addr[1]),
    .req_slot(bank_req_slot[1]),
    .req_strb(bank_req_strb[1]),
    .req_wdata(bank_req_wdata[1]),
    .req_credit(bank_req_credit[1]),
    .st_credit(bank_st_credit[1]),
    .probe_done(bank_probe_done[1]),
    .probe_retry(bank_probe_retry[1]),
    .free_entries(bank_free_entries[1]),
    .ret_valid(bank_ret_valid[1]),
    .ret_slot(bank_ret_slot[1]),
    .ret_data(bank_ret_data[1]),
    .ret_error(bank_ret_error[1]),
    .ret_credit(bank_ret_credit[1]),
    .fetch_valid(fetch_valid[1]),
    .fetch_ready(fetch_ready[1]),
    .fetch_line(fetch_line[67:34]),
    .fetch_entry(fetch_entry[2*ENTRY_W-1:ENTRY_W]),
    .refill_valid(bank_refill_valid[1]),
    .refill_credit(bank_refill_credit[1]),
    .refill_entry(bank_refill_entry[1]),
    .refill_beat(bank_refill_beat[1]),
    .refill_data(bank_refill_data[1]),
    .refill_error(bank_refill_error[1])
  );

  vmu_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank_scan_in[5:4]),
    .scan_out(bank_scan_out[2]),
    .req_valid(bank_req_valid[2]),
    .req_op(bank_req_op[2]),
    .req_addr(bank_req_addr[2]),
    .req_slot(bank_req_slot[2]),
    .req_strb(bank_req_strb[2]),
    .req_wdata(bank_req_wdata[2]),
    .req_credit(bank_req_credit[2]),
    .st_credit(bank_st_credit[2]),
    .probe_done(bank_probe_done[2]),
    .probe_retry(bank_probe_retry[2]),
    .free_entries(bank_free_entries[2]),
    .ret_valid(bank_ret_valid[2]),
    .ret_slot(bank_ret_slot[2]),
    .ret_data(bank_ret_data[2]),
    .ret_error(bank_ret_error[2]),
    .ret_credit(bank_ret_credit[2]),
    .fetch_valid(fetch_valid[2]),
    .fetch_ready(fetch_ready[2]),
    .fetch_line(fetch_line[101:68]),
    .fetch_entry(fetch_entry[3*ENTRY_W-1:2*ENTRY_W]),
    .refill_valid(bank_refill_valid[2]),
    .refill_credit(bank_refill_credit[2]),
    .refill_entry(bank_refill_entry[2]),
    .refill_beat(bank_refill_beat[2]),
    .refill_data(bank_refill_data[2]),
    .refill_error(bank_refill_error[2])
  );

  vmu_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank_scan_in[7:6]),
    .scan_out(bank_scan_out[3]),
    .req_valid(bank_req_valid[3]),
    .req_op(bank_req_op[3]),
    .req_addr(bank_req_addr[3]),
    .req_slot(bank_req_slot[3]),
    .req_strb(bank_req_strb[3]),
    .req_wdata(bank_req_wdata[3]),
    .req_credit(bank_req_credit[3]),
    .st_credit(bank_st_credit[3]),
    .probe_done(bank_probe_done[3]),
    .probe_retry(bank_probe_retry[3]),
    .free_entries(bank_free_entries[3]),
    .ret_valid(bank_ret_valid[3]),
    .ret_slot(bank_ret_slot[3]),
    .ret_data(bank_ret_data[3]),
    .ret_error(bank_ret_error[3]),
    .ret_credit(bank_ret_credit[3]),
    .fetch_valid(fetch_valid[3]),
    .fetch_ready(fetch_ready[3]),
    .fetch_line(fetch_line[135:102]),
    .fetch_entry(fetch_entry[4*ENTRY_W-1:3*ENTRY_W]),
    .refill_valid(bank_refill_valid[3]),
    .refill_credit(bank_refill_credit[3]),
    .refill_entry(bank_refill_entry[3]),
    .refill_beat(bank_refill_beat[3]),
    .refill_data(bank_refill_data[3]),
    .refill_error(bank_refill_error[3])
  );

  assign scan_out = {bank_scan_out & {4*BANK_SCAN{scan_en}}, 4'd0};

  // return arbiter and the load data queue
  logic lq_write;
  logic [SLOT_W-1:0] lq_write_slot;
  logic [255:0] lq_write_data;
  logic lq_write_error;
  logic return_idle;
  logic lq_read;
  logic [SLOT_W-1:0] lq_read_slot;
  logic [255:0] lq_read_data;
  logic [LQ_SLOTS-1:0] lq_filled;
  logic [LQ_SLOTS-1:0] lq_failed;

  vmu_return_arbiter u_return (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .ret_valid(top_ret_valid),
    .ret_slot(top_ret_slot),
    .ret_data(top_ret_data),
    .ret_error(top_ret_error),
    .ret_credit(top_ret_credit),
    .wr_valid(lq_write),
    .wr_slot(lq_write_slot),
    .wr_data(lq_write_data),
    .wr_error(lq_write_error),
    .idle(return_idle)
  );

  vmu_load_queue u_load_queue (
    .clk(clk),
    .rst_n(rst_sync_n),
    .wr_valid(lq_write),
    .wr_slot(lq_write_slot),
    .wr_data(lq_write_data),
    .wr_error(lq_write_error),
    .reserve(slot_reserve),
    .reserve_slot(slot_index),
    .rd_valid(lq_read),
    .rd_slot(lq_read_slot),
    .rd_data(lq_read_data),
    .slot_filled(lq_filled),
    .slot_failed(lq_failed)
  );

  // segment buffer and the lane load port
  logic segment_valid;
  logic segment_idle;

  vmu_segment_buffer u_segment (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .cmd_valid(ld_cmd_valid),
    .cmd_ready(ld_cmd_ready),
    .cmd_strided(ld_cmd_strided),
    .cmd_segment(ld_cmd_segment),
    .cmd_ew(ld_cmd_ew),
    .cmd_nf(ld_cmd_nf),
    .cmd_count(ld_cmd_count),
    .cmd_tail(ld_cmd_tail),
    .cmd_offset(ld_cmd_offset),
    .cmd_stride(ld_cmd_stride),
    .slot_filled(lq_filled),
    .slot_failed(lq_failed),
    .slot_used(slot_used),
    .rd_valid(lq_read),
    .rd_slot(lq_read_slot),
    .rd_data(lq_read_data),
    .slot_free(slot_free),
    .ld_valid(segment_valid),
    .ld_ready(lane_ld_ready),
    .ld_data(lane_ld_data),
    .ld_last(lane_ld_last),
    .ld_error(lane_ld_error),
    .idle(segment_idle)
  );

  assign lane_ld_valid = segment_valid & rst_sync_n;
  assign cmd_ready = queue_ready & rst_sync_n;

  // store data queue and the write-through queue
  logic store_ready;
  logic store_idle;
  logic write_idle;

  vmu_store_queue u_store_queue (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .st_valid(lane_st_valid),
    .st_ready(store_ready),
    .st_data(lane_st_data),
    .written(sdq_written),
    .released(sdq_released),
    .rd_valid(sdq_read),
    .rd_slot(sdq_slot),
    .rd_element(sdq_element),
    .rd_deposit(sdq_deposit),
    .rd_first(sdq_first),
    .rd_last(sdq_last),
    .rd_src(sdq_src),
    .rd_dst(sdq_dst),
    .rd_ew(sdq_ew),
    .acc_claim(acc_claim),
    .acc_take(acc_take),
    .acc_full(acc_full),
    .issue_data(store_data),
    .idle(store_idle)
  );

  assign lane_st_ready = store_ready & rst_sync_n;

  vmu_write_queue u_write_queue (
    .clk(clk),
    .rst_n(rst_sync_n),
    .record_rst_n(record_rst_n),
    .scan_en(scan_en),
    .reserve(wq_reserve),
    .ready(wq_ready),
    .push(wq_push),
    .push_addr(iss_addr),
    .push_strb(iss_strb),
    .push_data(store_data),
    .st_credit(bank_st_credit),
    .buffer_line(fetch_buffer_line),
    .buffer_hold(fetch_buffer_hold),
    .done_waiting(done_waiting),
    .aw_valid(write_aw_valid),
    .aw_take(write_aw_take),
    .aw_addr(write_aw_addr),
    .w_valid(write_w_valid),
    .w_take(write_w_take),
    .w_strb(write_w_strb),
    .w_data(write_w_data),
    .data_ahead(write_data_ahead),
    .idle(write_idle)
  );

  // idle once nothing has moved for a few cycles, covering a bank's own pipeline
  localparam int QUIET = 8;

  logic busy;
  logic [3:0] quiet;
  logic status_idle;

  assign busy = !(queue_empty && access_idle && refill_ahead_idle && return_idle && segment_idle && store_idle
                  && write_idle && axi_idle && fetch_valid == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      quiet <= '0;
    end else if (busy) begin
      quiet <= '0;
    end else if (quiet != 4'(QUIET)) begin
      quiet <= quiet + 4'd1;
    end
  end

  assign status_idle = quiet == 4'(QUIET);

  // APB registers
  vmu_apb_regs u_apb (
    .pclk(pclk),
    .preset_sync_n(preset_sync_n),
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_valid(cfg_valid),
    .cfg_ra_enable(cfg_ra_enable),
    .cfg_ra_distance(cfg_ra_distance),
    .cfg_ra_reserve(cfg_ra_reserve),
    .apb_reset_active(apb_reset_active),
    .status_idle(status_idle),
    .err_rd_slverr(err_rd_slverr),
    .err_rd_decerr(err_rd_decerr),
    .err_wr_slverr(err_wr_slverr),
    .err_wr_decerr(err_wr_decerr)
  );

endmodule
