module vmu_bank_pending
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // lookup and allocation
  input  logic [31:0] lookup_line,
  input  logic [1:0] lookup_bank,
  output logic match,
  output logic [ENTRY_W-1:0] match_entry,
  output logic [3:0] reserved,
  output logic free,
  output logic [ENTRY_W-1:0] free_entry,
  input  logic allocate,
  input  logic [1:0] allocate_way,
  input  logic allocate_probe,
  input  logic merge,

  // replay words per entry
  input  logic replay_push,
  input  logic [ENTRY_W-1:0] replay_entry,
  output logic push_landed,
  input  logic replay_take,
  input  logic [ENTRY_W-1:0] head_entry,
  output logic [7:0] head_row,
  output logic head_failed,

  // refill beats
  input  logic [ENTRY_W-1:0] refill_entry,
  output logic [7:0] refill_row,
  input  logic beat_valid,
  input  logic [ENTRY_W-1:0] beat_entry,
  input  logic [7:0] beat_row,
  input  logic beat_error,

  // landing
  output logic land_valid,
  output logic [ENTRY_W-1:0] land_entry,
  output logic fill_valid,
  output logic [5:0] fill_set,
  output logic [1:0] fill_way,
  output logic fill_nyr,

  // line fetch
  output logic fetch_valid,
  input  logic fetch_ready,
  output logic [33:0] fetch_line,
  output logic [ENTRY_W-1:0] fetch_entry,
  output logic fetch_free,

  output logic [4:0] free_entries
);

  localparam int COUNT_W = $clog2(33);

  logic [PENDING_LINES-1:0] busy;
  logic [PENDING_LINES-1:0] probe;
  logic [PENDING_LINES-1:0] merged;
  logic [PENDING_LINES-1:0] first_beat;
  logic [PENDING_LINES-1:0] failed;
  logic [PENDING_LINES-1:0] landed;
  logic [PENDING_LINES-1:0] hits;
  logic [PENDING_LINES-1:0] landing;
  logic [COUNT_W-1:0] words [PENDING_LINES];
  logic [7:0] row [PENDING_LINES];
  logic [3:0] reserved_by [PENDING_LINES];
  logic fetch_clk;
  logic written_valid;
  logic [ENTRY_W-1:0] written_entry;
  logic [7:0] written_row;
  logic written_error;

  // a written beat is counted in the next cycle, which keeps the array arbitration out of the landing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      written_entry <= '0;
      written_row <= '0;
      written_error <= 1'b0;
    end else begin
      written_valid <= beat_valid;
      written_entry <= beat_entry;
      written_row <= beat_row;
      written_error <= beat_error;
    end
  end

  // line lookup, checked together with the tags
  always_comb begin
    match_entry = '0;
    reserved = 4'b0000;
    for (int e = 0; e < PENDING_LINES; e++) begin
      if (hits[e]) begin
        match_entry = match_entry | ENTRY_W'(e);
      end
      reserved = reserved | reserved_by[e];
    end
  end

  assign match = |hits;

  // lowest free entry
  always_comb begin
    free_entry = '0;
    for (int e = PENDING_LINES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_entry = ENTRY_W'(e);
      end
    end
  end

  assign free = ~&busy;

  // reads by entry index
  always_comb begin
    refill_row = '0;
    head_row = '0;
    head_failed = 1'b0;
    land_valid = 1'b0;
    fill_valid = 1'b0;
    fill_nyr = 1'b0;
    push_landed = 1'b0;
    for (int e = 0; e < PENDING_LINES; e++) begin
      if (refill_entry == ENTRY_W'(e)) begin
        refill_row = row[e];
      end
      if (head_entry == ENTRY_W'(e)) begin
        head_row = row[e];
        head_failed = failed[e];
      end
      if (written_entry == ENTRY_W'(e)) begin
        land_valid = landing[e];
        fill_valid = landing[e] & ~failed[e] & ~written_error;
        fill_nyr = probe[e] & ~merged[e] & ~(merge & hits[e]);
      end
      if (replay_entry == ENTRY_W'(e)) begin
        push_landed = landed[e] | landing[e];
      end
    end
  end

  // a line lands with the second of its two beats, in either order
  assign land_entry = written_entry;
  assign fill_set = written_row[7:2];
  assign fill_way = written_row[1:0];

  for (genvar e = 0; e < PENDING_LINES; e++) begin : g_entry
    logic entry_enable;
    logic allocate_here;
    logic merge_here;
    logic push_here;
    logic pop_here;
    logic write_here;
    logic release_here;
    logic entry_clk;
    logic [31:0] line_q;
    logic [1:0] way_q;

    assign allocate_here = allocate & (free_entry == ENTRY_W'(e));
    assign merge_here = merge & hits[e];
    assign push_here = replay_push & (replay_entry == ENTRY_W'(e));
    assign pop_here = replay_take & (head_entry == ENTRY_W'(e));
    assign write_here = written_valid & (written_entry == ENTRY_W'(e));
    assign landing[e] = write_here & first_beat[e];

    // released the cycle after its last replay left, never in a cycle that merges a load into it
    assign release_here = busy[e] & landed[e] & (words[e] == '0) & ~merge_here;

    assign hits[e] = busy[e] & (line_q == lookup_line);
    assign reserved_by[e] = {4{busy[e] & (line_q[5:0] == lookup_line[5:0])}} & (4'b0001 << way_q);
    assign entry_enable = allocate_here | ~rst_n;

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        line_q <= '0;
        way_q <= 2'd0;
      end else begin
        line_q <= lookup_line;
        way_q <= allocate_way;
      end
    end

    assign row[e] = {line_q[5:0], way_q};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[e] <= 1'b0;
        probe[e] <= 1'b0;
        merged[e] <= 1'b0;
        first_beat[e] <= 1'b0;
        failed[e] <= 1'b0;
        landed[e] <= 1'b0;
        words[e] <= '0;
      end else if (allocate_here) begin
        busy[e] <= 1'b1;
        probe[e] <= allocate_probe;
        merged[e] <= ~allocate_probe;
        first_beat[e] <= 1'b0;
        failed[e] <= 1'b0;
        landed[e] <= 1'b0;
        words[e] <= COUNT_W'(push_here);
      end else begin
        if (release_here) begin
          busy[e] <= 1'b0;
          landed[e] <= 1'b0;
        end else if (landing[e]) begin
          landed[e] <= 1'b1;
        end
        if (merge_here) begin
          merged[e] <= 1'b1;
        end
        if (write_here) begin
          first_beat[e] <= 1'b1;
          failed[e] <= failed[e] | written_error;
        end
        if (push_here & ~pop_here) begin
          words[e] <= words[e] + 1'b1;
        end else if (pop_here & ~push_here) begin
          words[e] <= words[e] - 1'b1;
        end
      end
    end
  end

  // fetch register, loaded at allocation and held until taken
  assign fetch_free = ~fetch_valid | fetch_ready;

  vmu_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(allocate | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      fetch_line <= '0;
      fetch_entry <= '0;
    end else begin
      fetch_line <= {lookup_line, lookup_bank};
      fetch_entry <= free_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (allocate) begin
      fetch_valid <= 1'b1;
    end else if (fetch_ready) begin
      fetch_valid <= 1'b0;
    end
  end

  // free count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= 5'(PENDING_LINES);
    end else begin
      free_entries <= 5'($countones(~busy));
    end
  end

endmodule
