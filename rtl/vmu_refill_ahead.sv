module vmu_refill_ahead
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cfg_valid,
  input  logic cfg_ra_enable,
  input  logic [7:0] cfg_ra_distance,
  input  logic [4:0] cfg_ra_reserve,

  // command queue, from the access unit's current command onward
  input  logic [3:0] q_count,
  input  logic q_pop,
  output logic [2:0] q_index,
  input  logic q_op,
  input  logic q_strided,
  input  logic [39:0] q_addr,
  input  logic [31:0] q_stride,
  input  logic [16:0] q_blocks,
  input  logic q_has_blocks,

  // the access unit reached a new line of a load
  input  logic line_event,

  // bank status, far banks already retimed
  input  logic [3:0] probe_done,
  input  logic [3:0] probe_retry,
  input  logic [19:0] free_entries,

  output logic probe_valid,
  output logic [33:0] probe_line,
  input  logic probe_grant,

  output logic idle
);

  localparam int TABLE = 4;
  localparam int HOLDOFF = 15;

  logic run;

  assign run = cfg_valid && cfg_ra_enable;

  // walker over the queued loads
  logic [3:0] r_offset;
  logic r_busy;
  logic r_strided;
  logic [39:0] r_addr;
  logic [31:0] r_stride;
  logic [16:0] r_left;
  logic r_first;
  logic [33:0] r_prev_line;
  logic signed [17:0] lead;

  logic r_avail;
  logic r_skip;
  logic r_start;
  logic r_event;
  logic r_step;
  logic r_finish;
  logic behind;
  logic room;
  logic new_probe;
  logic new_granted;
  logic abandon;
  logic signed [17:0] lead_stay;

  // the walker reads its entry through a register, taken only once the entry was in the queue and the index
  // had stopped moving
  logic v_ok;
  logic v_op;
  logic v_strided;
  logic [39:0] v_addr;
  logic [31:0] v_stride;
  logic [16:0] v_blocks;
  logic v_has_blocks;

  always_ff @(posedge clk) begin
    v_op <= q_op;
    v_strided <= q_strided;
    v_addr <= q_addr;
    v_stride <= q_stride;
    v_blocks <= q_blocks;
    v_has_blocks <= q_has_blocks;
  end

  assign r_avail = !r_busy && v_ok;
  assign r_start = r_avail && !v_op && v_has_blocks;
  assign r_skip = r_avail && !r_start;
  assign r_event = r_first || r_addr[39:6] != r_prev_line;
  assign behind = lead_stay < 18'sd0;
  assign room = lead_stay < $signed({10'd0, cfg_ra_distance});
  assign abandon = q_pop && r_offset == 4'd0;

  // a step without a new line, or a line already reached, needs no probe
  assign r_step = r_busy && (!r_event || behind || new_granted);
  assign r_finish = r_step && r_left == 17'd1;

  logic [3:0] r_offset_up;
  logic signed [17:0] lead_up;

  assign lead_up = lead + 18'sd1 - 18'(line_event);
  assign lead_stay = lead - 18'(line_event);

  assign r_offset_up = r_offset + 4'(r_skip || r_finish);

  // the walker's entry index moves with the walker, and with the head when the access unit pops under it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_index <= '0;
      v_ok <= 1'b0;
    end else begin
      q_index <= q_index + 3'(r_skip || r_finish || abandon);
      v_ok <= !(r_skip || r_finish || abandon) && r_offset < q_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_offset <= '0;
      r_busy <= 1'b0;
      lead <= '0;
    end else begin
      if (q_pop) begin
        r_offset <= r_offset_up == 4'd0 ? 4'd0 : r_offset_up - 4'd1;
      end else begin
        r_offset <= r_offset_up;
      end
      if (abandon || r_finish) begin
        r_busy <= 1'b0;
      end else if (r_start) begin
        r_busy <= 1'b1;
      end
      if (abandon) begin
        lead <= '0;
      end else if (r_step && r_event) begin
        lead <= lead_up;
      end else begin
        lead <= lead_stay;
      end
    end
  end

  // lines of a block command: (blocks + first block's position + 1) / 2
  logic [16:0] q_lines;

  assign q_lines = 17'((18'(v_blocks) + 18'(v_addr[5]) + 18'd1) >> 1);

  always_ff @(posedge clk) begin
    if (r_start) begin
      r_strided <= v_strided;
      r_addr <= v_addr;
      r_stride <= v_stride;
      r_left <= v_strided ? v_blocks : q_lines;
      r_first <= 1'b1;
    end else if (r_step) begin
      r_addr <= r_addr + (r_strided ? {{8{r_stride[31]}}, r_stride} : 40'd64);
      r_left <= r_left - 17'd1;
      r_first <= 1'b0;
      r_prev_line <= r_addr[39:6];
    end
  end

  // probes in flight per bank in completion order, and one retried probe waiting
  logic [31:0] f_line [4][TABLE];
  logic [7:0] f_age [4][TABLE];
  logic [1:0] f_head [4];
  logic [2:0] f_count [4];
  logic [3:0] rs_valid;
  logic [31:0] rs_line [4];
  logic [7:0] rs_age [4];
  logic [3:0] hold [4];
  logic [7:0] rs_age_now [4];
  logic [3:0] resend_ok;
  logic [3:0] push_ok;
  logic [1:0] resend_bank;
  logic resend_any;
  logic [1:0] new_bank;

  // two probe registers toward the access unit, so that its grant never reaches back into the walk
  logic pq0_valid;
  logic pq1_valid;
  logic [41:0] pq0;
  logic [41:0] pq1;
  logic [41:0] chosen;
  logic queue_room;
  logic queue_push;
  logic pq0_live;
  logic pq1_live;
  logic pq0_stays;
  logic [41:0] pq0_counted;
  logic [41:0] pq1_counted;

  // a granted probe joins its bank's flight list a cycle after the grant, counted meanwhile as granted
  logic granted;
  logic [41:0] granted_probe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else begin
      granted <= probe_grant;
    end
  end

  always_ff @(posedge clk) begin
    granted_probe <= pq0_counted;
  end

  assign new_bank = r_addr[7:6];
  assign queue_room = !pq1_valid;

  for (genvar b = 0; b < 4; b++) begin : g_bank_ok
    logic [2:0] busy;
    logic dropped0;
    logic dropped1;

    assign dropped0 = pq0_valid && !pq0_live && pq0[1:0] == 2'(b);
    assign dropped1 = pq1_valid && !pq1_live && pq1[1:0] == 2'(b);

    // probes of this bank from the walk until their lookup is done or they are dropped, queued, granted or
    // in flight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= '0;
      end else begin
        busy <= busy + 3'(queue_push && chosen[1:0] == 2'(b)) - 3'(probe_done[b]) - 3'(dropped0) - 3'(dropped1);
      end
    end

    // the reserve counts this unit's probes from the walk until their lookup is done
    assign rs_age_now[b] = rs_age[b] - 8'(line_event && rs_age[b] != 8'd0);
    assign resend_ok[b] = run && queue_room && rs_valid[b] && hold[b] == 4'd0 && rs_age_now[b] != 8'd0
                          && rs_age_now[b] < cfg_ra_distance && busy < 3'(TABLE)
                          && {1'b0, free_entries[5*b +: 5]} > {1'b0, cfg_ra_reserve} + 6'(busy);
    assign push_ok[b] = run && queue_room && !rs_valid[b] && busy < 3'(TABLE)
                        && {1'b0, free_entries[5*b +: 5]} > {1'b0, cfg_ra_reserve} + 6'(busy);
  end

  always_comb begin
    resend_any = 1'b0;
    resend_bank = '0;
    for (int b = 3; b >= 0; b--) begin
      if (resend_ok[b]) begin
        resend_any = 1'b1;
        resend_bank = 2'(b);
      end
    end
  end

  assign new_probe = r_busy && r_event && !behind && room && push_ok[new_bank];
  assign new_granted = new_probe && !resend_any;
  assign queue_push = resend_any || new_granted;
  assign chosen = resend_any ? {rs_age_now[resend_bank], rs_line[resend_bank], resend_bank}
                             : {lead_stay[7:0], r_addr[39:6]};

  // A queued probe counts its lead down on every line event, as the flight table does. It is dropped once
  // the access unit reaches its line, once it lies beyond the distance, and once the unit stops, so that a
  // probe that waits long for its bank's credit never fetches a line that no load needs.
  assign pq0_counted = {pq0[41:34] - 8'(line_event), pq0[33:0]};
  assign pq1_counted = {pq1[41:34] - 8'(line_event), pq1[33:0]};
  assign pq0_live = pq0_valid && run && !(line_event && pq0[41:34] == 8'd0) && pq0[41:34] < cfg_ra_distance;
  assign pq1_live = pq1_valid && run && !(line_event && pq1[41:34] == 8'd0) && pq1[41:34] < cfg_ra_distance;
  assign pq0_stays = pq0_live && !probe_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq0_valid <= 1'b0;
      pq1_valid <= 1'b0;
    end else begin
      pq0_valid <= pq0_stays || pq1_live || queue_push;
      pq1_valid <= pq0_stays && (pq1_live || queue_push);
    end
  end

  // the head probe is clocked only when it moves or counts
  logic pq0_clk;

  vmu_clock_gate u_gate_pq0 (
    .clk(clk),
    .enable(!pq0_stays | line_event | !rst_n),
    .scan_en(scan_en),
    .gated_clk(pq0_clk)
  );

  always_ff @(posedge pq0_clk) begin
    if (pq0_stays) begin
      pq0 <= pq0_counted;
    end else if (pq1_live) begin
      pq0 <= pq1_counted;
    end else begin
      pq0 <= chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (pq0_stays && pq1_live) begin
      pq1 <= pq1_counted;
    end else if (!pq1_valid) begin
      pq1 <= chosen;
    end
  end

  assign probe_valid = pq0_live;
  assign probe_line = pq0[33:0];

  for (genvar b = 0; b < 4; b++) begin : g_table
    logic push;
    logic resend;
    logic done;
    logic [1:0] tail;
    logic [7:0] head_age;
    logic retry;

    assign push = granted && granted_probe[1:0] == 2'(b);
    assign resend = resend_any && resend_bank == 2'(b);
    assign done = probe_done[b];
    assign tail = f_head[b] + f_count[b][1:0];
    assign head_age = f_age[b][f_head[b]] - 8'(line_event && f_age[b][f_head[b]] != 8'd0);

    // a retried probe waits only while the access unit has not reached its line
    assign retry = done && probe_retry[b] && !rs_valid[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        f_head[b] <= '0;
        f_count[b] <= '0;
        rs_valid[b] <= 1'b0;
        hold[b] <= '0;
      end else begin
        f_head[b] <= f_head[b] + 2'(done);
        f_count[b] <= f_count[b] + 3'(push) - 3'(done);
        if (retry) begin
          rs_valid[b] <= 1'b1;
        end else if (resend || !run || rs_age_now[b] == 8'd0 || rs_age[b] >= cfg_ra_distance) begin
          rs_valid[b] <= 1'b0;
        end
        if (retry) begin
          hold[b] <= 4'(HOLDOFF);
        end else if (hold[b] != 4'd0) begin
          hold[b] <= hold[b] - 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (retry) begin
        rs_line[b] <= f_line[b][f_head[b]];
        rs_age[b] <= head_age;
      end else if (line_event && rs_age[b] != 8'd0) begin
        rs_age[b] <= rs_age[b] - 8'd1;
      end
    end

    for (genvar i = 0; i < TABLE; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push && tail == 2'(i)) begin
          f_line[b][i] <= granted_probe[33:2];
          f_age[b][i] <= granted_probe[41:34] - 8'(line_event && granted_probe[41:34] != 8'd0);
        end else if (line_event && f_age[b][i] != 8'd0) begin
          f_age[b][i] <= f_age[b][i] - 8'd1;
        end
      end
    end
  end

  always_comb begin
    idle = !r_busy && rs_valid == 4'd0 && !pq0_valid && !granted;
    for (int b = 0; b < 4; b++) begin
      if (f_count[b] != 3'd0) begin
        idle = 1'b0;
      end
    end
  end

endmodule
