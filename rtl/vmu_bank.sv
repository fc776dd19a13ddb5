module vmu_bank
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // scan
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // test_mode and the chain inputs are used only by the chains stitched after placement
  input  logic test_mode,
  input  logic [BANK_SCAN-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN-1:0] scan_out,

  // requests
  input  logic req_valid,
  input  logic [1:0] req_op,
  input  logic [34:0] req_addr,
  input  logic [SLOT_W-1:0] req_slot,
  input  logic [31:0] req_strb,
  input  logic [255:0] req_wdata,
  output logic req_credit,
  output logic st_credit,
  output logic probe_done,
  output logic probe_retry,
  output logic [4:0] free_entries,

  // returns
  output logic ret_valid,
  output logic [SLOT_W-1:0] ret_slot,
  output logic [255:0] ret_data,
  output logic ret_error,
  input  logic ret_credit,

  // line fetches and refills
  output logic fetch_valid,
  input  logic fetch_ready,
  output logic [33:0] fetch_line,
  output logic [ENTRY_W-1:0] fetch_entry,
  input  logic refill_valid,
  output logic refill_credit,
  input  logic [ENTRY_W-1:0] refill_entry,
  input  logic refill_beat,
  input  logic [255:0] refill_data,
  input  logic refill_error
);

  // input buffer to lookup
  logic head_valid;
  logic [1:0] head_op;
  logic [34:0] head_addr;
  logic [SLOT_W-1:0] head_slot;
  logic head_full;
  logic head_take;

  // lookup to pending-line table
  logic [31:0] lookup_line;
  logic [1:0] lookup_bank;
  logic pending_match;
  logic [ENTRY_W-1:0] pending_match_entry;
  logic [3:0] pending_reserved;
  logic pending_free;
  logic [ENTRY_W-1:0] pending_free_entry;
  logic fetch_free;
  logic allocate;
  logic [1:0] allocate_way;
  logic allocate_probe;
  logic merge;

  // replay queue
  logic replay_space;
  logic replay_push;
  logic [ENTRY_W-1:0] replay_entry;
  logic push_landed;
  logic replay_valid;
  logic [ENTRY_W-1:0] replay_head_entry;
  logic [SLOT_W-1:0] replay_slot;
  logic replay_block;
  logic [7:0] replay_row;
  logic replay_error;
  logic replay_ready;
  logic replay_take;

  // refill beats and landing
  logic [7:0] refill_row;
  logic written_valid;
  logic [ENTRY_W-1:0] written_entry;
  logic [7:0] written_row;
  logic written_error;
  logic land_valid;
  logic [ENTRY_W-1:0] land_entry;
  logic fill_valid;
  logic [5:0] fill_set;
  logic [1:0] fill_way;
  logic fill_nyr;

  // data array and return
  logic load_ready;
  logic load_take;
  logic refund;
  logic array_read;
  logic array_write;
  logic array_block;
  logic [7:0] array_row;
  logic [SLOT_W-1:0] array_slot;
  logic [511:0] array_rdata;
  logic [255:0] store_data;
  logic store_done;

  // chains are stitched after placement
  assign scan_out = '0;

  vmu_bank_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_addr(req_addr),
    .req_slot(req_slot),
    .req_strb(req_strb),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_addr(head_addr),
    .head_slot(head_slot),
    .head_full(head_full),
    .head_take(head_take),
    .req_credit(req_credit)
  );

  vmu_bank_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_strb(req_strb),
    .req_wdata(req_wdata),
    .head_data(store_data),
    .done(store_done),
    .st_credit(st_credit)
  );

  vmu_bank_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_addr(head_addr),
    .head_slot(head_slot),
    .head_full(head_full),
    .head_take(head_take),
    .lookup_line(lookup_line),
    .lookup_bank(lookup_bank),
    .write_line(fetch_line[33:2]),
    .pending_match(pending_match),
    .pending_match_entry(pending_match_entry),
    .pending_reserved(pending_reserved),
    .pending_free(pending_free),
    .pending_free_entry(pending_free_entry),
    .fetch_free(fetch_free),
    .allocate(allocate),
    .allocate_way(allocate_way),
    .allocate_probe(allocate_probe),
    .merge(merge),
    .replay_space(replay_space),
    .replay_push(replay_push),
    .replay_entry(replay_entry),
    .fill_valid(fill_valid),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_nyr(fill_nyr),
    .load_ready(load_ready),
    .load_take(load_take),
    .refund(refund),
    .array_read(array_read),
    .array_write(array_write),
    .array_block(array_block),
    .array_row(array_row),
    .array_slot(array_slot),
    .store_done(store_done),
    .probe_done(probe_done),
    .probe_retry(probe_retry)
  );

  vmu_bank_pending u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_line(lookup_line),
    .lookup_bank(lookup_bank),
    .match(pending_match),
    .match_entry(pending_match_entry),
    .reserved(pending_reserved),
    .free(pending_free),
    .free_entry(pending_free_entry),
    .allocate(allocate),
    .allocate_way(allocate_way),
    .allocate_probe(allocate_probe),
    .merge(merge),
    .replay_push(replay_push),
    .replay_entry(replay_entry),
    .push_landed(push_landed),
    .replay_take(replay_take),
    .head_entry(replay_head_entry),
    .head_row(replay_row),
    .head_failed(replay_error),
    .refill_entry(refill_entry),
    .refill_row(refill_row),
    .beat_valid(written_valid),
    .beat_entry(written_entry),
    .beat_row(written_row),
    .beat_error(written_error),
    .land_valid(land_valid),
    .land_entry(land_entry),
    .fill_valid(fill_valid),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_nyr(fill_nyr),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_line(fetch_line),
    .fetch_entry(fetch_entry),
    .fetch_free(fetch_free),
    .free_entries(free_entries)
  );

  vmu_bank_replay u_replay (
    .clk(clk),
    .rst_n(rst_n),
    .push(replay_push),
    .push_entry(replay_entry),
    .push_slot(array_slot),
    .push_block(array_block),
    .push_landed(push_landed),
    .space(replay_space),
    .land_valid(land_valid),
    .land_entry(land_entry),
    .head_valid(replay_valid),
    .head_entry(replay_head_entry),
    .head_slot(replay_slot),
    .head_block(replay_block),
    .take(replay_take)
  );

  vmu_bank_data u_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .refill_valid(refill_valid),
    .refill_entry(refill_entry),
    .refill_beat(refill_beat),
    .refill_data(refill_data),
    .refill_error(refill_error),
    .refill_row(refill_row),
    .refill_credit(refill_credit),
    .written_valid(written_valid),
    .written_entry(written_entry),
    .written_row(written_row),
    .written_error(written_error),
    .array_read(array_read),
    .array_write(array_write),
    .array_block(array_block),
    .array_row(array_row),
    .store_data(store_data),
    .replay_valid(replay_valid),
    .replay_block(replay_block),
    .replay_row(replay_row),
    .replay_error(replay_error),
    .replay_ready(replay_ready),
    .replay_take(replay_take),
    .array_rdata(array_rdata)
  );

  vmu_bank_return u_return (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_take(load_take),
    .refund(refund),
    .load_ready(load_ready),
    .replay_ready(replay_ready),
    .array_read(array_read),
    .array_block(array_block),
    .array_slot(array_slot),
    .replay_take(replay_take),
    .replay_block(replay_block),
    .replay_slot(replay_slot),
    .replay_error(replay_error),
    .array_rdata(array_rdata),
    .ret_credit(ret_credit),
    .ret_valid(ret_valid),
    .ret_slot(ret_slot),
    .ret_data(ret_data),
    .ret_error(ret_error)
  );

endmodule
