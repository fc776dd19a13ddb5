`timescale 1ns/1ps

// white-box checks inside each bank, bound in by the bench's own builds only, because the bank's
// netlist has none of these names
module vmu_bank_checks
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic allocate,
  input  logic [1:0] allocate_way,
  input  logic [5:0] lookup_set,
  input  logic [31:0] lookup_line,
  input  logic [ENTRY_W-1:0] free_entry,
  input  logic [3:0] tag_we,
  input  logic tag_write,
  input  logic head_valid,
  input  logic [5:0] tag_addr,
  input  logic [27:0] tag_wdata,
  input  logic fill_valid,
  input  logic [5:0] fill_set,
  input  logic [1:0] fill_way,
  input  logic [PENDING_LINES-1:0] busy,
  input  logic refill_valid,
  input  logic [ENTRY_W-1:0] refill_entry,
  input  logic [3:0] valid_state [64],
  input  logic [3:0] nyr_state [64]
);

  import vmu_tb_pkg::*;

  int bank = -1;
  bit tag_owed [64][4];
  logic [25:0] tag_due [64][4];
  bit entry_owed [PENDING_LINES];
  logic [5:0] entry_set [PENDING_LINES];
  logic [1:0] entry_way [PENDING_LINES];
  logic [PENDING_LINES-1:0] busy_before = '0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "9") begin
        bank = int'(path.getc(i + 6)) - 48;
      end
    end
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        tag_owed[s][w] = 0;
      end
    end
    for (int e = 0; e < PENDING_LINES; e++) begin
      entry_owed[e] = 0;
    end
    bank_watch::bound++;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 4; w++) begin
          tag_owed[s][w] = 0;
        end
      end
      for (int e = 0; e < PENDING_LINES; e++) begin
        entry_owed[e] = 0;
      end
    end else begin
      // tag write of an allocation
      for (int w = 0; w < 4; w++) begin
        if (tag_we[w] && tag_owed[tag_addr][w]) begin
          if (tag_wdata[25:0] != tag_due[tag_addr][w]) begin
            fail($sformatf("bank %0d set %0d way %0d: tag %07h written, allocated for %07h", bank, tag_addr, w,
                           tag_wdata[25:0], tag_due[tag_addr][w]));
          end
          tag_owed[tag_addr][w] = 0;
          for (int e = 0; e < PENDING_LINES; e++) begin
            if (entry_owed[e] && entry_set[e] == tag_addr && entry_way[e] == 2'(w)) begin
              entry_owed[e] = 0;
            end
          end
        end
      end

      // a way made valid, or its entry released, before the allocation's tag is in the macro
      if (fill_valid && tag_owed[fill_set][fill_way]) begin
        fail($sformatf("bank %0d set %0d way %0d set valid before its tag write", bank, fill_set, fill_way));
      end
      for (int e = 0; e < PENDING_LINES; e++) begin
        if (busy_before[e] && !busy[e] && entry_owed[e]) begin
          fail($sformatf("bank %0d entry %0d released before the tag write of set %0d way %0d", bank, e,
                         entry_set[e], entry_way[e]));
        end
      end

      // a refill beat for an entry that no live fetch holds, such as a read from before a core reset
      if (refill_valid && !busy[refill_entry]) begin
        fail($sformatf("bank %0d: refill beat for free entry %0d", bank, refill_entry));
      end

      if (allocate) begin
        tag_owed[lookup_set][allocate_way] = 1;
        tag_due[lookup_set][allocate_way] = lookup_line[31:6];
        entry_owed[free_entry] = 1;
        entry_set[free_entry] = lookup_set;
        entry_way[free_entry] = allocate_way;
      end
    end
    busy_before = busy;
    if (rst_n && tag_write && head_valid) begin
      bank_watch::tag_write_stalls[bank]++;
    end

    if (bank_watch::nyr_bank == bank) begin
      bank_watch::nyr_seen = nyr_state[bank_watch::nyr_set];
      bank_watch::valid_seen = valid_state[bank_watch::nyr_set];
      bank_watch::nyr_bank = -1;
      bank_watch::answers++;
    end
  end

endmodule

bind vmu_bank vmu_bank_checks u_bank_checks (
  .clk(clk),
  .rst_n(rst_n),
  .allocate(u_lookup.allocate),
  .allocate_way(u_lookup.allocate_way),
  .lookup_set(u_lookup.lookup_set),
  .lookup_line(u_lookup.lookup_line),
  .free_entry(u_pending.free_entry),
  .tag_we(u_lookup.tag_we),
  .tag_write(u_lookup.tag_write),
  .head_valid(u_lookup.head_valid),
  .tag_addr(u_lookup.tag_addr),
  .tag_wdata(u_lookup.tag_wdata),
  .fill_valid(u_lookup.fill_valid),
  .fill_set(u_lookup.fill_set),
  .fill_way(u_lookup.fill_way),
  .busy(u_pending.busy),
  .refill_valid(refill_valid),
  .refill_entry(refill_entry),
  .valid_state(u_lookup.valid_q),
  .nyr_state(u_lookup.nyr_q)
);
