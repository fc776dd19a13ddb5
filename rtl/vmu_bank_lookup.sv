module vmu_bank_lookup
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // next request
  input  logic head_valid,
  input  logic [1:0] head_op,
  input  logic [34:0] head_addr,
  input  logic [SLOT_W-1:0] head_slot,
  input  logic head_full,
  output logic head_take,

  // pending-line table
  output logic [31:0] lookup_line,
  output logic [1:0] lookup_bank,
  input  logic [31:0] write_line,
  input  logic pending_match,
  input  logic [ENTRY_W-1:0] pending_match_entry,
  input  logic [3:0] pending_reserved,
  input  logic pending_free,
  input  logic [ENTRY_W-1:0] pending_free_entry,
  input  logic fetch_free,
  output logic allocate,
  output logic [1:0] allocate_way,
  output logic allocate_probe,
  output logic merge,

  // replay queue
  input  logic replay_space,
  output logic replay_push,
  output logic [ENTRY_W-1:0] replay_entry,

  // line made valid by its refill
  input  logic fill_valid,
  input  logic [5:0] fill_set,
  input  logic [1:0] fill_way,
  input  logic fill_nyr,

  // return credits
  input  logic load_ready,
  output logic load_take,
  output logic refund,

  // data array
  output logic array_read,
  output logic array_write,
  output logic array_block,
  output logic [7:0] array_row,
  output logic [SLOT_W-1:0] array_slot,

  output logic store_done,
  output logic probe_done,
  output logic probe_retry
);

  localparam int WORD_W = 2 + 26 + 6 + 6 + 2 + 1 + SLOT_W + 1;

  // lookup register
  logic lookup_valid;
  logic lookup_live;
  logic tags_fresh;
  logic [1:0] lookup_op;
  logic [25:0] lookup_tag;
  logic [5:0] lookup_set;
  logic lookup_block;
  logic [SLOT_W-1:0] lookup_slot;
  logic lookup_full;
  logic lookup_clk;
  logic [WORD_W-1:0] head_word;
  logic head_load;

  // tag macros
  logic [5:0] tag_addr;
  logic [3:0] tag_ce;
  logic [3:0] tag_we;
  logic [27:0] tag_wdata;
  logic tag_write;
  logic [1:0] tag_write_way;
  /* verilator lint_off UNUSEDSIGNAL */
  // the two state bits of a tag word are written as zero and never read, because validity lives in flops
  logic [27:0] tag_rdata [4];
  /* verilator lint_on UNUSEDSIGNAL */

  // per-set state
  logic [3:0] valid_q [64];
  logic [3:0] nyr_q [64];
  logic [2:0] lru_q [64];
  logic [3:0] way_valid;
  logic [3:0] way_nyr;
  logic [2:0] way_lru;
  logic [5:0] state_set;

  // decision
  logic is_load;
  logic is_store;
  logic is_probe;
  logic [3:0] hit_way;
  logic hit;
  logic [1:0] hit_index;
  logic [3:0] clean;
  logic [3:0] pool;
  logic [3:0] empty_pool;
  logic way_free;
  logic [1:0] victim;
  logic [3:0] victim_way;
  logic left_ok;
  logic right_ok;
  logic go_right;
  logic pick_left;
  logic pick_right;
  logic load_hit;
  logic load_merge;
  logic load_new;
  logic probe_new;
  logic entry_ready;
  logic complete;
  logic hold;
  logic store_partial;
  logic touch;
  logic [1:0] touch_index;
  logic [3:0] valid_clear;
  logic [3:0] nyr_clear;
  logic [3:0] nyr_set;
  logic [3:0] fill_way_onehot;

  // tag port
  // an allocation's tag is written in the next cycle from the fetch register, and no request enters in that cycle
  // a held request reads its own set again whenever no tag is written, so that it never compares a stale tag
  // a load enters only with a return credit in hand
  assign hold = lookup_valid & ~complete;

  // A tag macro's output is defined only in the cycle after a read. A request held through a tag write was
  // not read again in that cycle, so it waits one more cycle for its own read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_fresh <= 1'b1;
    end else begin
      tags_fresh <= ~(hold & tag_write);
    end
  end

  assign lookup_live = lookup_valid & tags_fresh;
  assign head_load = (head_op == OP_LOAD);
  assign head_take = head_valid & ~hold & ~tag_write & (~head_load | load_ready);
  assign load_take = head_take & head_load;
  assign tag_addr = tag_write ? write_line[5:0] : (hold ? lookup_set : head_addr[8:3]);
  assign tag_wdata = {2'b00, write_line[31:6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
      tag_write_way <= 2'd0;
    end else begin
      tag_write <= allocate;
      tag_write_way <= victim;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag
    assign tag_we[w] = tag_write & (tag_write_way == 2'(w));
    assign tag_ce[w] = tag_write ? (tag_write_way == 2'(w)) : (hold | head_take);

    vmu_tag_ram u_tag (
      .clk(clk),
      .ce(tag_ce[w]),
      .we(tag_we[w]),
      .addr(tag_addr),
      .wdata(tag_wdata),
      .rdata(tag_rdata[w])
    );
  end

  // lookup register
  assign head_word = {head_op, head_addr[34:9], head_addr[8:3], head_addr[8:3], head_addr[2:1], head_addr[0], head_slot, head_full};

  vmu_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(head_take | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      {lookup_op, lookup_tag, lookup_set, state_set, lookup_bank, lookup_block, lookup_slot, lookup_full} <= '0;
    end else begin
      {lookup_op, lookup_tag, lookup_set, state_set, lookup_bank, lookup_block, lookup_slot, lookup_full} <= head_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (~hold) begin
      lookup_valid <= head_take;
    end
  end

  assign lookup_line = {lookup_tag, lookup_set};

  // an unused op code is handled as a probe so that it always completes
  assign is_probe = lookup_op[1];
  assign is_store = ~lookup_op[1] & lookup_op[0];
  assign is_load = ~lookup_op[1] & ~lookup_op[0];

  // state of the lookup's set, through its own copy of the set register to keep the fan-out off the compare
  assign way_valid = valid_q[state_set];
  assign way_nyr = nyr_q[state_set];
  assign way_lru = lru_q[state_set];

  // tag compare
  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign hit_way[w] = way_valid[w] & (tag_rdata[w][25:0] == lookup_tag);
  end

  assign hit = |hit_way;
  assign hit_index = {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};

  // victim choice
  // a probe skips reserved and not-yet-read ways, and a demand miss takes a not-yet-read way only when no other is left
  assign clean = ~pending_reserved & ~way_nyr;
  assign pool = (is_probe | (|clean)) ? clean : ~pending_reserved;
  assign empty_pool = pool & ~way_valid;
  assign way_free = |pool;

  // lru bit 0 points at the older half, bits 1 and 2 at the older way in each half
  assign left_ok = pool[0] | pool[1];
  assign right_ok = pool[2] | pool[3];
  assign go_right = right_ok & (way_lru[0] | ~left_ok);
  assign pick_left = pool[1] & (way_lru[1] | ~pool[0]);
  assign pick_right = pool[3] & (way_lru[2] | ~pool[2]);

  always_comb begin
    if (empty_pool[0]) begin
      victim = 2'd0;
    end else if (empty_pool[1]) begin
      victim = 2'd1;
    end else if (empty_pool[2]) begin
      victim = 2'd2;
    end else if (empty_pool[3]) begin
      victim = 2'd3;
    end else begin
      victim = go_right ? {1'b1, pick_right} : {1'b0, pick_left};
    end
  end

  assign victim_way = 4'b0001 << victim;

  // outcome
  assign load_hit = is_load & hit;
  assign load_merge = is_load & ~hit & pending_match;
  assign load_new = is_load & ~hit & ~pending_match;
  assign probe_new = is_probe & ~hit & ~pending_match;
  assign entry_ready = pending_free & way_free & fetch_free;

  // a store to a pending line holds the bank until the entry is released
  always_comb begin
    complete = 1'b0;
    if (lookup_live) begin
      if (load_hit) begin
        complete = 1'b1;
      end else if (load_merge) begin
        complete = replay_space;
      end else if (load_new) begin
        complete = entry_ready & replay_space;
      end else if (is_store) begin
        complete = ~pending_match;
      end else if (probe_new) begin
        complete = fetch_free | ~pending_free | ~way_free;
      end else begin
        complete = 1'b1;
      end
    end
  end

  assign allocate = lookup_live & ((load_new & replay_space) | probe_new) & entry_ready;
  assign allocate_way = victim;
  assign allocate_probe = is_probe;
  assign merge = lookup_live & load_merge & replay_space;

  assign replay_push = merge | (allocate & is_load);
  assign replay_entry = pending_match ? pending_match_entry : pending_free_entry;

  // array access of a hit
  assign array_read = lookup_live & load_hit;
  assign refund = lookup_live & is_load & ~hit & complete;
  assign array_write = lookup_live & is_store & lookup_full & hit & ~pending_match;
  assign array_block = lookup_block;
  assign array_row = {lookup_set, hit_index};
  assign array_slot = lookup_slot;

  assign store_partial = lookup_live & is_store & ~lookup_full & hit & ~pending_match;
  assign store_done = lookup_live & is_store & ~pending_match;

  // per-set state updates
  assign touch = array_read | allocate;
  assign touch_index = allocate ? victim : hit_index;
  assign valid_clear = allocate ? victim_way : (store_partial ? hit_way : 4'b0000);
  assign nyr_clear = allocate ? victim_way : ((array_read | store_partial) ? hit_way : 4'b0000);
  assign nyr_set = (lookup_live & is_probe & hit) ? hit_way : 4'b0000;
  assign fill_way_onehot = 4'b0001 << fill_way;

  for (genvar s = 0; s < 64; s++) begin : g_set
    logic here;
    logic filling;

    assign here = lookup_live & (lookup_set == 6'(s));
    assign filling = fill_valid & (fill_set == 6'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[s] <= 4'b0000;
        nyr_q[s] <= 4'b0000;
        lru_q[s] <= 3'b000;
      end else begin
        valid_q[s] <= (valid_q[s] & ~({4{here}} & valid_clear)) | ({4{filling}} & fill_way_onehot);
        nyr_q[s] <= (nyr_q[s] & ~({4{here}} & nyr_clear)) | ({4{here}} & nyr_set) | ({4{filling & fill_nyr}} & fill_way_onehot);
        if (here & touch) begin
          lru_q[s][0] <= ~touch_index[1];
          if (touch_index[1]) begin
            lru_q[s][2] <= ~touch_index[0];
          end else begin
            lru_q[s][1] <= ~touch_index[0];
          end
        end
      end
    end
  end

  // completion pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_done <= 1'b0;
      probe_retry <= 1'b0;
    end else begin
      probe_done <= lookup_live & is_probe & complete;
      probe_retry <= lookup_live & probe_new & ~(pending_free & way_free);
    end
  end

endmodule
