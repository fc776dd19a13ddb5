module vmu_segment_buffer
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // load commands from the access unit
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic cmd_strided,
  input  logic cmd_segment,
  input  logic [1:0] cmd_ew,
  input  logic [2:0] cmd_nf,
  input  logic [16:0] cmd_count,
  input  logic [4:0] cmd_tail,
  input  logic [4:0] cmd_offset,
  input  logic [4:0] cmd_stride,

  // load data queue
  input  logic [LQ_SLOTS-1:0] slot_filled,
  input  logic [LQ_SLOTS-1:0] slot_failed,
  input  logic [SLOT_W:0] slot_used,
  output logic rd_valid,
  output logic [SLOT_W-1:0] rd_slot,
  input  logic [255:0] rd_data,
  output logic [5:0] slot_free,

  // lane load port
  output logic ld_valid,
  input  logic ld_ready,
  output logic [255:0] ld_data,
  output logic ld_last,
  output logic ld_error,

  output logic idle
);

  // load commands in flight between issue and the lanes
  localparam int DEPTH = 128;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int CMD_W = 39;

  logic [PTR_W-1:0] c_write;
  logic [PTR_W-1:0] c_read;
  logic [PTR_W:0] c_count;
  logic [CMD_W-1:0] c_entry [DEPTH];
  logic [CMD_W-1:0] c_head;
  logic c_pop;

  assign cmd_ready = c_count != (PTR_W+1)'(DEPTH);

  // the access unit's command load arrives late, so both counts are ready before it
  logic [PTR_W:0] count_up;
  logic [PTR_W:0] count_stay;

  assign count_stay = c_count - (PTR_W+1)'(c_pop);
  assign count_up = count_stay + (PTR_W+1)'(1);

  for (genvar i = 0; i < DEPTH; i++) begin : g_cmd
    logic [CMD_W-1:0] value;
    logic entry_clk;

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable((cmd_valid && c_write == PTR_W'(i)) | !rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {cmd_strided, cmd_segment, cmd_ew, cmd_nf, cmd_count, cmd_tail, cmd_offset, cmd_stride};
    end

    assign c_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_write <= '0;
      c_read <= '0;
      c_count <= '0;
    end else begin
      c_write <= c_write + PTR_W'(cmd_valid);
      c_read <= c_read + PTR_W'(c_pop);
      c_count <= cmd_valid ? count_up : count_stay;
    end
  end

  assign c_head = c_entry[c_read];

  // two staging registers: the queue's head as it is, then the group counts of a segment command
  logic w_valid;
  logic [CMD_W-1:0] w_value;
  logic w_take;
  logic s_valid;
  logic s_take;

  assign w_take = w_valid && (!s_valid || s_take);
  assign c_pop = c_count != '0 && (!w_valid || w_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (!w_valid || w_take) begin
      w_valid <= c_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (c_pop) begin
      w_value <= c_head;
    end
  end

  logic h_strided;
  logic h_segment;
  logic [1:0] h_ew;
  logic [2:0] h_nf;
  logic [16:0] h_count;
  logic [4:0] h_tail;
  logic [4:0] h_offset;
  logic [4:0] h_stride;

  assign {h_strided, h_segment, h_ew, h_nf, h_count, h_tail, h_offset, h_stride} = w_value;

  logic [5:0] h_elements;
  logic [16:0] h_groups;
  logic [4:0] h_rest;
  logic [5:0] h_last_segments;
  logic [8:0] h_last_bytes;
  logic [3:0] h_last_blocks;

  assign h_elements = 6'd32 >> h_ew;
  assign h_rest = h_count[4:0] & 5'(h_elements - 6'd1);
  assign h_groups = h_count >> (3'd5 - 3'(h_ew));
  assign h_last_segments = h_rest == 5'd0 ? h_elements : 6'(h_rest);
  assign h_last_bytes = 9'(h_last_segments << h_ew) * (9'(h_nf) + 9'd1);
  assign h_last_blocks = 4'((h_last_bytes + 9'd31) >> 5);

  logic s_strided;
  logic s_segment;
  logic [1:0] s_ew;
  logic [2:0] s_nf;
  logic [16:0] s_count;
  logic s_round;
  logic [4:0] s_tail;
  logic [4:0] s_offset;
  logic [4:0] s_stride;
  logic [5:0] s_last_segments;
  logic [3:0] s_last_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else if (!s_valid || s_take) begin
      s_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      s_strided <= h_strided;
      s_segment <= h_segment;
      s_ew <= h_ew;
      s_nf <= h_nf;
      s_count <= h_segment ? h_groups : h_count;
      s_round <= h_segment && h_rest != 5'd0;
      s_tail <= h_tail;
      s_offset <= h_offset;
      s_stride <= h_stride;
      s_last_segments <= h_last_segments;
      s_last_blocks <= h_last_blocks;
    end
  end

  // walk of the current command, one slot read per cycle
  logic e_valid;
  logic e_strided;
  logic e_segment;
  logic [1:0] e_ew;
  logic [2:0] e_nf;
  logic [16:0] e_count;
  logic [4:0] e_tail;
  logic [4:0] e_offset;
  logic [4:0] e_stride;
  logic [4:0] e_pos;
  logic [5:0] e_last_segments;
  logic [3:0] e_last_blocks;
  logic [2:0] e_run_blocks;
  logic [5:0] e_segments;
  logic [3:0] e_blocks;
  logic [2:0] e_row;
  logic [2:0] e_run;
  logic [4:0] e_rotate;
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] free_head;

  logic [5:0] e_width;
  logic e_last;
  logic e_block_end;
  logic push;
  logic e_done;

  assign e_width = 6'd1 << e_ew;
  // end conditions of the walk are kept in flops, worked out with the counters they describe
  logic e_row_last;
  logic e_run_last;
  logic e_count_one;

  always_comb begin
    e_block_end = 1'b1;
    e_last = e_count_one;
    if (e_segment) begin
      e_block_end = e_row_last;
      e_last = e_row_last && e_count_one;
    end else if (e_strided) begin
      e_block_end = e_pos == 5'(6'd32 - e_width) || e_count_one;
    end
  end

  // the walk hands slot reads to a three-entry queue; each entry's slot state is looked up and registered
  // while it waits, so the issue starts from flops
  localparam int REQ_W = SLOT_W + 1 + 1 + 5 + 5 + 2 + 3 + 3 + 1 + 1 + 1 + 1;
  localparam int REQS = 3;

  logic [REQ_W-1:0] request;
  logic [REQ_W-1:0] rq_entry [REQS];
  logic [REQS-1:0] rq_valid;
  logic [REQS-1:0] rq_filled;
  logic [REQS-1:0] rq_failed;
  logic [1:0] rq_write;
  logic [1:0] rq_read;
  logic [1:0] rq_count;
  logic [REQ_W-1:0] rq_head;
  logic issue;
  logic can_issue;

  // Blocks that may enter the corner-turn buffer carry the fill rotation in the offset field and the group's
  // segments less one in the destination field. A unit-stride block enters as a group of one field of bytes,
  // so its segments are the bytes that it keeps.
  always_comb begin
    request = {head, 1'b1, 1'b0, 5'd0, e_last && e_tail != 5'd0 ? e_tail - 5'd1 : 5'd31, 2'd0, 3'd0, 3'd0, 1'b1,
               e_block_end, e_last, 1'b1};
    if (e_segment) begin
      request = {head, 1'b0, 1'b1, e_rotate, 5'(e_segments - 6'd1), e_ew, e_nf, e_row, 1'b1, e_block_end, e_last,
                 1'b0};
    end else if (e_strided) begin
      request = {head, 1'b0, 1'b0, e_offset, e_pos, e_ew, 3'd0, 3'd0, e_pos == 5'd0, e_block_end, e_last, 1'b1};
    end
  end
  assign push = e_valid && rq_count != 2'(REQS);
  assign e_done = push && e_last;
  assign s_take = s_valid && (!e_valid || e_done);

  for (genvar i = 0; i < REQS; i++) begin : g_request
    logic [REQ_W-1:0] value;
    logic [SLOT_W-1:0] slot;
    logic [SLOT_W-1:0] distance;
    logic load;
    logic leave;

    assign load = push && rq_write == 2'(i);
    assign leave = issue && rq_read == 2'(i);
    assign slot = value[REQ_W-1 -: SLOT_W];
    assign distance = slot - free_head;

    always_ff @(posedge clk) begin
      if (load) begin
        value <= request;
      end
    end

    // a slot keeps its filled bit from its last use until it is reserved again, so the bit counts only once
    // the slot is reserved; from then on it only ever becomes filled until it is read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rq_valid[i] <= 1'b0;
        rq_filled[i] <= 1'b0;
      end else if (load) begin
        rq_valid[i] <= 1'b1;
        rq_filled[i] <= 1'b0;
      end else if (leave) begin
        rq_valid[i] <= 1'b0;
      end else if (rq_valid[i] && !rq_filled[i]) begin
        rq_filled[i] <= slot_filled[slot] && {1'b0, distance} < slot_used;
      end
    end

    always_ff @(posedge clk) begin
      if (rq_valid[i] && !rq_filled[i]) begin
        rq_failed[i] <= slot_failed[slot];
      end
    end

    assign rq_entry[i] = value;
  end

  // the lane ready input reaches issue late, so the queue's next count and read index are ready before it
  logic [1:0] rq_count_kept;
  logic [1:0] rq_count_taken;
  logic [1:0] rq_read_next;

  assign rq_count_kept = rq_count + 2'(push);
  assign rq_count_taken = rq_count_kept - 2'd1;
  assign rq_read_next = rq_read == 2'(REQS - 1) ? 2'd0 : rq_read + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_write <= '0;
      rq_read <= '0;
      rq_count <= '0;
    end else begin
      rq_write <= push ? (rq_write == 2'(REQS - 1) ? 2'd0 : rq_write + 2'd1) : rq_write;
      rq_read <= issue ? rq_read_next : rq_read;
      rq_count <= issue ? rq_count_taken : rq_count_kept;
    end
  end

  assign rq_head = rq_entry[rq_read];

  logic [SLOT_W-1:0] r_slot;
  logic r_block;
  logic r_segment;
  logic [4:0] r_offset;
  logic [4:0] r_dest;
  logic [1:0] r_ew;
  logic [2:0] r_nf;
  logic [2:0] r_row;
  logic r_first;
  logic r_end;
  logic r_last;
  logic r_free;

  assign {r_slot, r_block, r_segment, r_offset, r_dest, r_ew, r_nf, r_row, r_first, r_end, r_last, r_free} = rq_head;

  assign issue = rq_valid[rq_read] && rq_filled[rq_read] && can_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      head <= '0;
      free_head <= '0;
    end else begin
      if (s_take) begin
        e_valid <= 1'b1;
      end else if (e_done) begin
        e_valid <= 1'b0;
      end
      if (push) begin
        head <= head + SLOT_W'(1);
      end
      free_head <= free_head + SLOT_W'(slot_free);
    end
  end

  // fields of the command itself change only at the handover
  logic command_clk;

  vmu_clock_gate u_gate_command (
    .clk(clk),
    .enable(s_take | !rst_n),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  // a segment group's blocks come in runs whose rows share one fill rotation, a run being F over gcd(E, F)
  // blocks
  logic [2:0] s_run_blocks;

  always_comb begin
    case (s_nf)
      3'd2, 3'd5: s_run_blocks = 3'd3;
      3'd4: s_run_blocks = 3'd5;
      3'd6: s_run_blocks = 3'd7;
      3'd7: s_run_blocks = s_ew == 2'd3 ? 3'd2 : 3'd1;
      default: s_run_blocks = 3'd1;
    endcase
  end

  always_ff @(posedge command_clk) begin
    e_strided <= s_strided;
    e_segment <= s_segment;
    e_ew <= s_ew;
    e_nf <= s_nf;
    e_tail <= s_tail;
    e_stride <= s_stride;
    e_last_segments <= s_last_segments;
    e_last_blocks <= s_last_blocks;
    e_run_blocks <= s_run_blocks;
  end

  // a segment command's count of groups is completed at the handover, one more for a partial last group
  logic [16:0] s_groups;
  logic s_single;
  logic [3:0] s_first_blocks;
  logic [3:0] e_next_blocks;
  logic e_next_last;

  assign s_groups = s_count + 17'(s_round);
  assign s_single = s_groups == 17'd1;
  assign s_first_blocks = s_single ? s_last_blocks : 4'(s_nf) + 4'd1;
  assign e_next_last = e_count == 17'd2;
  assign e_next_blocks = e_next_last ? e_last_blocks : 4'(e_nf) + 4'd1;

  always_ff @(posedge clk) begin
    if (s_take) begin
      e_count <= s_groups;
      e_offset <= s_offset;
      e_pos <= '0;
      e_count_one <= s_single;
      e_segments <= s_single ? s_last_segments : 6'd32 >> s_ew;
      e_blocks <= s_first_blocks;
      e_row <= '0;
      e_row_last <= s_first_blocks == 4'd1;
      e_run <= '0;
      e_run_last <= s_run_blocks == 3'd1;
      e_rotate <= '0;
    end else if (push) begin
      if (e_segment) begin
        if (e_row_last) begin
          e_count <= e_count - 17'd1;
          e_count_one <= e_next_last;
          e_segments <= e_next_last ? e_last_segments : 6'd32 >> e_ew;
          e_blocks <= e_next_blocks;
          e_row <= '0;
          e_row_last <= e_next_blocks == 4'd1;
          e_run <= '0;
          e_run_last <= e_run_blocks == 3'd1;
          e_rotate <= '0;
        end else begin
          e_row <= e_row + 3'd1;
          e_row_last <= 4'(e_row) + 4'd2 == e_blocks;
          if (e_run_last) begin
            e_run <= '0;
            e_run_last <= e_run_blocks == 3'd1;
            e_rotate <= e_rotate + e_width[4:0];
          end else begin
            e_run <= e_run + 3'd1;
            e_run_last <= e_run + 3'd2 == e_run_blocks;
          end
        end
      end else begin
        e_count <= e_count - 17'd1;
        e_count_one <= e_count == 17'd2;
        e_offset <= e_offset + e_stride;
        e_pos <= e_pos + e_width[4:0];
      end
    end
  end

  // read pipeline
  logic v1;
  logic v2;
  logic o_valid;
  logic o_take;
  logic s1_go;
  logic s2_go;
  logic s2_lane;

  logic t1_block;
  logic t1_segment;
  logic [4:0] t1_offset;
  logic [4:0] t1_dest;
  logic [1:0] t1_ew;
  logic [2:0] t1_nf;
  logic [2:0] t1_row;
  logic t1_first;
  logic t1_end;
  logic t1_last;
  logic t1_error;
  logic t1_free;

  logic t2_block;
  logic t2_segment;
  logic [4:0] t2_offset;
  logic [4:0] t2_dest;
  logic [1:0] t2_ew;
  logic [2:0] t2_nf;
  logic [2:0] t2_row;
  logic t2_first;
  logic t2_end;
  logic t2_last;
  logic t2_error;
  logic t2_free;
  logic [255:0] t2_data;

  // Segment blocks go to the corner-turn buffer, and so does a unit-stride block while the buffer holds lane
  // blocks, so that it waits there rather than in the pipeline ahead of the next group. A strided element
  // waits until the buffer has sent every lane block before it.
  logic t2_turn;
  logic turn_ready;
  logic turn_valid;
  logic turn_take;
  logic turn_busy;
  logic turn_idle;
  logic [255:0] turn_data;
  logic turn_error;
  logic turn_last;

  assign o_take = o_valid && ld_ready;
  assign turn_take = turn_valid && (!o_valid || o_take);
  assign t2_turn = t2_segment || (t2_block && turn_busy);
  assign s2_go = v2 && (t2_turn ? turn_ready : !turn_busy && (!o_valid || o_take));
  assign s2_lane = s2_go && !t2_turn;
  assign s1_go = v1 && (!v2 || s2_go);
  assign can_issue = !v1 || s1_go;

  // The queue's output is defined only in the cycle after a read, so a read that waits in the first stage
  // reads its slot again in every cycle that the stage holds it.
  logic [SLOT_W-1:0] t1_slot;
  logic reread;

  assign reread = v1 && !s1_go;
  assign rd_valid = issue || reread;
  assign rd_slot = reread ? t1_slot : r_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      o_valid <= 1'b0;
    end else begin
      if (issue) begin
        v1 <= 1'b1;
      end else if (s1_go) begin
        v1 <= 1'b0;
      end
      if (s1_go) begin
        v2 <= 1'b1;
      end else if (s2_go) begin
        v2 <= 1'b0;
      end
      if (turn_take || (s2_lane && t2_end)) begin
        o_valid <= 1'b1;
      end else if (o_take) begin
        o_valid <= 1'b0;
      end
    end
  end

  // the tags follow every cycle in which the stage can take a read, which keeps the slot lookup off their enable
  always_ff @(posedge clk) begin
    if (can_issue) begin
      t1_slot <= r_slot;
      t1_block <= r_block;
      t1_segment <= r_segment;
      t1_offset <= r_offset;
      t1_dest <= r_dest;
      t1_ew <= r_ew;
      t1_nf <= r_nf;
      t1_row <= r_row;
      t1_first <= r_first;
      t1_end <= r_end;
      t1_last <= r_last;
      t1_error <= rq_failed[rq_read];
      t1_free <= r_free;
    end
  end

  logic t2_clk;

  vmu_clock_gate u_gate_t2 (
    .clk(clk),
    .enable(s1_go | !rst_n),
    .scan_en(scan_en),
    .gated_clk(t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_block <= t1_block;
    t2_segment <= t1_segment;
    t2_offset <= t1_offset;
    t2_dest <= t1_dest;
    t2_ew <= t1_ew;
    t2_nf <= t1_nf;
    t2_row <= t1_row;
    t2_first <= t1_first;
    t2_end <= t1_end;
    t2_last <= t1_last;
    t2_error <= t1_error;
    t2_free <= t1_free;
    t2_data <= rd_data;
  end

  vmu_corner_turn u_turn (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(v2 && t2_turn),
    .fill_ready(turn_ready),
    .fill_data(t2_data),
    .fill_row(t2_row),
    .fill_rotate(t2_offset),
    .fill_error(t2_error),
    .fill_end(t2_end),
    .fill_nf(t2_nf),
    .fill_ew(t2_ew),
    .fill_segments(t2_dest),
    .fill_last(t2_last),
    .turn_valid(turn_valid),
    .turn_take(turn_take),
    .turn_data(turn_data),
    .turn_error(turn_error),
    .turn_last(turn_last),
    .busy(turn_busy),
    .idle(turn_idle)
  );

  // element extraction and replication across the block
  logic [63:0] quarter;
  logic [63:0] element;
  logic [255:0] spread;
  logic [31:0] tail_keep;

  assign quarter = t2_data[64*t2_offset[4:3] +: 64];
  assign element = quarter >> {t2_offset[2:0], 3'd0};

  always_comb begin
    case (t2_ew)
      2'd0: spread = {32{element[7:0]}};
      2'd1: spread = {16{element[15:0]}};
      2'd2: spread = {8{element[31:0]}};
      default: spread = {4{element[63:0]}};
    endcase
  end

  assign tail_keep = 32'((33'd2 << t2_dest) - 33'd1);

  // lane block register, written a byte lane at a time; a failed read clears the whole block, and the rest
  // of its elements write zero, so the port takes its data straight from the register
  logic [255:0] o_data;
  logic o_error;
  logic drop;

  assign drop = t2_error || (!t2_first && !t2_block && o_error);

  for (genvar p = 0; p < 32; p++) begin : g_lane
    logic hit;
    logic write;
    logic lane_clk;
    logic [7:0] value;
    logic [7:0] stored;

    assign hit = (5'(p) & ~5'((6'd1 << t2_ew) - 6'd1)) == t2_dest;
    assign write = turn_take || (s2_lane && (t2_block || t2_first || hit || t2_error));

    always_comb begin
      if (turn_take) begin
        value = turn_data[8*p +: 8];
      end else if (drop) begin
        value = 8'd0;
      end else if (t2_block) begin
        value = tail_keep[p] ? t2_data[8*p +: 8] : 8'd0;
      end else begin
        value = hit ? spread[8*p +: 8] : 8'd0;
      end
    end

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable(write | !rst_n),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    // the register keeps the complement, so the port is driven straight from the flops' inverted outputs
    always_ff @(posedge lane_clk) begin
      stored <= ~value;
    end

    assign o_data[8*p +: 8] = ~stored;
  end

  // slots of the block being built and of the block waiting for the lanes; the slot of a block that enters
  // the corner-turn buffer is free once the buffer has taken it
  logic [5:0] build_free;
  logic [5:0] ready_free;
  logic [5:0] block_free;

  assign block_free = (t2_first ? 6'd0 : build_free) + 6'(t2_free);
  // the release is registered, so the lane ready input ends at this flop rather than at the slot count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '0;
    end else begin
      slot_free <= (o_take ? ready_free : 6'd0) + 6'(v2 && t2_turn && turn_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_free <= '0;
      ready_free <= '0;
    end else if (turn_take) begin
      ready_free <= '0;
    end else if (s2_lane) begin
      if (t2_end) begin
        build_free <= '0;
        ready_free <= block_free;
      end else begin
        build_free <= block_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_error <= 1'b0;
      ld_last <= 1'b0;
    end else if (turn_take) begin
      o_error <= turn_error;
      ld_last <= turn_last;
    end else if (s2_lane) begin
      o_error <= drop;
      if (t2_end) begin
        ld_last <= t2_last;
      end
    end
  end

  assign ld_valid = o_valid;
  assign ld_data = o_data;
  assign ld_error = o_error;

  assign idle = c_count == '0 && !w_valid && !s_valid && !e_valid && rq_count == '0 && !v1 && !v2 && !o_valid
                && turn_idle;

endmodule
