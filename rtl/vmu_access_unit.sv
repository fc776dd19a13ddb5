module vmu_access_unit
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // command queue
  input  logic [3:0] q_count,
  output logic q_pop,
  output logic [2:0] q_index,
  input  logic q_op,
  input  logic q_strided,
  input  logic q_segment,
  input  logic [1:0] q_ew,
  input  logic [2:0] q_nf,
  input  logic [15:0] q_length,
  input  logic [39:0] q_addr,
  input  logic [31:0] q_stride,
  input  logic [16:0] q_blocks,
  input  logic [4:0] q_tail,
  input  logic q_has_blocks,

  // load commands to the read side
  output logic ld_cmd_valid,
  input  logic ld_cmd_ready,
  output logic ld_cmd_strided,
  output logic ld_cmd_segment,
  output logic [1:0] ld_cmd_ew,
  output logic [2:0] ld_cmd_nf,
  output logic [16:0] ld_cmd_count,
  output logic [4:0] ld_cmd_tail,
  output logic [4:0] ld_cmd_offset,
  output logic [4:0] ld_cmd_stride,

  // load data queue slots
  output logic slot_reserve,
  output logic [SLOT_W-1:0] slot_index,
  output logic [SLOT_W:0] slot_used,
  input  logic [5:0] slot_free,

  // store data queue
  input  logic [SDQ_W:0] sdq_written,
  output logic [SDQ_W:0] sdq_released,
  output logic sdq_read,
  output logic [SDQ_W-1:0] sdq_slot,
  output logic sdq_element,
  output logic sdq_deposit,
  output logic sdq_first,
  output logic sdq_last,
  output logic [4:0] sdq_src,
  output logic [4:0] sdq_dst,
  output logic [1:0] sdq_ew,
  output logic acc_claim,
  output logic acc_take,
  input  logic acc_full,

  // write-through queue
  output logic wq_reserve,
  input  logic wq_ready,
  output logic wq_push,

  // bank credits, far banks already retimed
  input  logic [3:0] req_credit,
  input  logic [3:0] st_credit,

  // refill-ahead
  input  logic probe_valid,
  input  logic [33:0] probe_line,
  output logic probe_grant,
  output logic line_event,
  output logic ra_pop,

  // issue register
  output logic [3:0] iss_select,
  output logic iss_store,
  output logic [34:0] iss_addr,
  output logic [SLOT_W-1:0] iss_slot,
  output logic [31:0] iss_strb,
  output logic [3:0] probe_iss_select,
  output logic [33:0] probe_iss_line,

  output logic idle
);

  // command load into the generator
  logic [3:0] taken;
  logic g_valid;
  logic g_op;
  logic g_strided;
  logic g_assemble;
  logic [1:0] g_ew;
  logic [2:0] g_nf;
  logic [39:0] g_addr;
  logic [31:0] g_stride;
  logic [16:0] g_left;
  logic [4:0] g_tail;
  logic [4:0] g_pos;
  logic g_first;
  logic [33:0] g_prev_line;

  logic a0_valid;
  logic a0_go;
  logic emit;
  logic load_cmd;
  logic q_avail;
  logic q_load_blocks;
  logic g_last;
  logic [5:0] g_width;

  assign q_avail = taken < q_count;
  assign q_load_blocks = !q_op && q_has_blocks;
  assign g_last = g_left <= 17'd1;
  assign g_width = 6'd1 << g_ew;

  // segment store assembly
  logic s_ready;
  logic [15:0] s_rest;
  logic [5:0] s_group;
  logic s_prepare;
  logic [2:0] s_field;
  logic [4:0] s_seg;
  logic [4:0] s_spos;
  logic [4:0] s_dpos;
  logic [SDQ_W:0] au_sp;
  logic [5:0] s_elements;
  logic s_group_end;
  logic s_block_end;
  logic lane_block_ready;
  logic group_ready;
  logic asm_read;
  logic acc_free;
  logic acc_busy;
  logic a0_reads;
  logic a0_block;
  logic a0_store;
  logic a0_assemble;
  logic spare_reads;
  logic spare_block;
  logic spare_store;
  logic spare_assemble;

  assign s_elements = 6'd32 >> g_ew;
  assign s_group_end = s_seg == 5'(s_group - 6'd1) && s_field == g_nf;
  assign s_block_end = s_dpos == 5'(6'd32 - g_width) || s_group_end;
  assign acc_free = !acc_busy;
  assign a0_reads = a0_valid && a0_block && a0_store && !a0_assemble;
  assign spare_reads = spare_valid && spare_block && spare_store && !spare_assemble;

  // the group's lane blocks start at the read pointer only once every earlier store has read its own, and the
  // last of those may still wait in the spare register behind a stalled load
  assign asm_read = g_valid && g_assemble && g_left != 17'd0 && !s_ready && !s_prepare && acc_free && !a0_reads
                    && !spare_reads && group_ready;

  assign emit = g_valid && !spare_valid && !(g_assemble && g_left != 17'd0 && !s_ready);
  assign load_cmd = q_avail && (!g_valid || (emit && g_last)) && (!q_load_blocks || ld_cmd_ready);

  assign ld_cmd_valid = load_cmd && q_load_blocks;
  assign ld_cmd_strided = q_strided;
  assign ld_cmd_segment = q_segment;
  assign ld_cmd_ew = q_ew;
  assign ld_cmd_nf = q_nf;
  assign ld_cmd_count = (q_strided || q_segment) ? 17'(q_length) : q_blocks;
  assign ld_cmd_tail = q_tail;
  assign ld_cmd_offset = q_addr[4:0];
  assign ld_cmd_stride = q_stride[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
      s_ready <= 1'b0;
    end else begin
      if (load_cmd) begin
        g_valid <= 1'b1;
      end else if (emit && g_last) begin
        g_valid <= 1'b0;
      end
      if (load_cmd || emit) begin
        s_ready <= 1'b0;
      end else if (asm_read && s_block_end) begin
        s_ready <= 1'b1;
      end
    end
  end

  // generator fields carry no reset, g_valid qualifies them; those of the command itself change only at a load
  logic command_clk;

  vmu_clock_gate u_gate_command (
    .clk(clk),
    .enable(load_cmd | !rst_n),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    g_op <= q_op;
    g_strided <= q_strided;
    g_assemble <= q_op && q_segment;
    g_ew <= q_ew;
    g_nf <= q_nf;
    g_stride <= q_stride;
    g_tail <= q_tail;
  end

  always_ff @(posedge clk) begin
    if (load_cmd) begin
      g_addr <= q_addr;
      g_left <= q_blocks;
      g_pos <= '0;
      g_first <= 1'b1;
      s_rest <= q_length;
      s_prepare <= 1'b1;
      s_field <= '0;
      s_seg <= '0;
      s_spos <= '0;
      s_dpos <= '0;
    end else begin
      if (emit) begin
        g_addr <= g_addr + (g_strided ? {{8{g_stride[31]}}, g_stride} : 40'd32);
        g_left <= g_left - 17'd1;
        g_pos <= g_pos + g_width[4:0];
        g_first <= 1'b0;
        g_prev_line <= g_addr[39:6];
      end
      if (s_prepare) begin
        s_group <= s_rest > 16'(s_elements) ? s_elements : s_rest[5:0];
        s_rest <= s_rest > 16'(s_elements) ? s_rest - 16'(s_elements) : 16'd0;
        s_prepare <= 1'b0;
      end
      if (asm_read) begin
        s_dpos <= s_dpos + g_width[4:0];
        if (s_group_end) begin
          s_group <= s_rest > 16'(s_elements) ? s_elements : s_rest[5:0];
          s_rest <= s_rest > 16'(s_elements) ? s_rest - 16'(s_elements) : 16'd0;
          s_field <= '0;
          s_seg <= '0;
          s_spos <= '0;
        end else if (s_field == g_nf) begin
          s_field <= '0;
          s_seg <= s_seg + 5'd1;
          s_spos <= s_spos + g_width[4:0];
        end else begin
          s_field <= s_field + 3'd1;
        end
      end
    end
  end

  // two candidate registers, so that the issue decision never reaches back into the generator
  localparam int CAND_W = 60;

  logic a0_pop;
  logic [34:0] a0_addr;
  logic [4:0] a0_low;
  logic [5:0] a0_count;
  logic [4:0] a0_src;
  logic [1:0] a0_ew;
  logic a0_element;
  logic a0_last_use;
  logic a0_newline;
  logic spare_valid;
  logic [CAND_W-1:0] candidate;
  logic [CAND_W-1:0] a0_value;
  logic [CAND_W-1:0] spare_value;

  assign candidate = {g_left != 17'd0, g_last, g_op, g_assemble, g_addr[39:5], g_strided ? g_addr[4:0] : 5'd0,
                      g_strided ? g_width : (g_left == 17'd1 && g_tail != 5'd0) ? {1'b0, g_tail} : 6'd32,
                      g_pos, g_ew, g_strided, !g_strided || g_pos == 5'(6'd32 - g_width) || g_left == 17'd1,
                      g_first || g_addr[39:6] != g_prev_line};
  assign {a0_block, a0_pop, a0_store, a0_assemble, a0_addr, a0_low, a0_count, a0_src, a0_ew, a0_element,
          a0_last_use, a0_newline} = a0_value;
  assign spare_block = spare_value[CAND_W-1];
  assign spare_store = spare_value[CAND_W-3];
  assign spare_assemble = spare_value[CAND_W-4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (a0_go) begin
        a0_valid <= spare_valid || emit;
        spare_valid <= 1'b0;
      end else if (a0_valid) begin
        spare_valid <= spare_valid || emit;
      end else begin
        a0_valid <= emit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a0_go) begin
      a0_value <= spare_valid ? spare_value : candidate;
    end else if (!a0_valid) begin
      a0_value <= candidate;
    end
    if (a0_valid && !a0_go && !spare_valid) begin
      spare_value <= candidate;
    end
  end

  // a segment store's assembly register is taken when its block issues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_busy <= 1'b0;
    end else if (emit && g_assemble && g_left != 17'd0) begin
      acc_busy <= 1'b1;
    end else if (a0_go && a0_assemble && a0_block) begin
      acc_busy <= 1'b0;
    end
  end

  // issue decision
  logic [3:0] credit [4];
  logic [1:0] st_count [4];
  logic [7:0] used;
  logic [SLOT_W-1:0] lq_tail;
  logic [1:0] a0_bank;
  logic [1:0] probe_bank;
  logic credit_ok;
  logic store_ok;
  logic load_ok;
  logic a0_issue;
  logic a0_read;

  assign a0_bank = a0_addr[2:1];
  assign probe_bank = probe_line[1:0];
  assign credit_ok = credit[a0_bank] != 4'd0;
  assign load_ok = !used[7];
  assign store_ok = st_count[a0_bank] != 2'd0 && wq_ready && (a0_assemble ? acc_full : lane_block_ready);
  assign a0_go = a0_valid && (!a0_block || (credit_ok && (a0_store ? store_ok : load_ok)));
  assign a0_issue = a0_go && a0_block;
  assign a0_read = a0_issue && a0_store && !a0_assemble;
  assign q_pop = a0_go && a0_pop;

  // the access unit wins a bank only when it issues; a stalled candidate must not hold the refill-ahead unit
  // behind it, or the two lock together a few lines apart and the round trip is never hidden
  assign probe_grant = probe_valid && credit[probe_bank] != 4'd0 && !(a0_issue && a0_bank == probe_bank);

  assign slot_reserve = a0_issue && !a0_store;
  assign slot_index = lq_tail;
  assign slot_used = used;

  // the refill-ahead unit hears of new lines and pops a cycle later, which only makes it more careful
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_event <= 1'b0;
      ra_pop <= 1'b0;
    end else begin
      line_event <= a0_issue && !a0_store && a0_newline;
      ra_pop <= q_pop;
    end
  end
  assign wq_reserve = a0_issue && a0_store;
  assign acc_claim = a0_issue && a0_assemble;

  // store data queue read port, the candidate ahead of assembly
  // the read's fields follow the registered candidate, so only the read enable waits for the decision
  assign sdq_read = a0_read || asm_read;
  assign sdq_slot = a0_reads ? au_sp[SDQ_W-1:0] : au_sp[SDQ_W-1:0] + SDQ_W'(s_field);
  assign sdq_element = a0_reads ? a0_element : 1'b1;
  assign sdq_deposit = !a0_reads;
  assign sdq_first = s_dpos == 5'd0;
  assign sdq_last = s_block_end;
  assign sdq_src = a0_reads ? a0_src : s_spos;
  assign sdq_dst = s_dpos;
  assign sdq_ew = a0_reads ? a0_ew : g_ew;
  assign sdq_released = au_sp;

  for (genvar b = 0; b < 4; b++) begin : g_credit
    logic take;
    logic take_store;

    assign take = (a0_issue && a0_bank == 2'(b)) || (probe_grant && probe_bank == 2'(b));
    assign take_store = a0_issue && a0_store && a0_bank == 2'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= 4'(REQ_CREDITS);
        st_count[b] <= 2'(ST_CREDITS);
      end else begin
        credit[b] <= credit[b] + 4'(req_credit[b]) - 4'(take);
        st_count[b] <= st_count[b] + 2'(st_credit[b]) - 2'(take_store);
      end
    end
  end

  // the next command's index is kept, not added from the head, to keep the queue's mux off an adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_index <= '0;
    end else begin
      q_index <= q_index + 3'(load_cmd);
    end
  end

  // store data presence is registered against the store data queue's pointer of the cycle before, so a lane
  // block is seen a cycle after its write and the issue decision starts from flops only
  logic [SDQ_W:0] au_sp_next;
  logic [3:0] fields_next;

  always_comb begin
    au_sp_next = au_sp;
    if (a0_read && a0_last_use) begin
      au_sp_next = au_sp + 7'd1;
    end else if (asm_read && s_group_end) begin
      au_sp_next = au_sp + 7'({1'b0, g_nf} + 4'd1);
    end
  end

  // the three possible counts are compared ahead of the issue decision, which only picks one
  logic [SDQ_W:0] present_keep;
  logic [SDQ_W:0] present_one;
  logic [SDQ_W:0] present_group;
  logic lane_keep;
  logic lane_one;
  logic lane_group;
  logic group_keep;
  logic group_one;
  logic group_group;

  assign fields_next = load_cmd ? {1'b0, q_nf} + 4'd1 : {1'b0, g_nf} + 4'd1;
  assign present_keep = sdq_written - au_sp;
  assign present_one = present_keep - 7'd1;
  assign present_group = present_keep - 7'({1'b0, g_nf} + 4'd1);
  assign lane_keep = present_keep != '0;
  assign lane_one = present_one != '0;
  assign lane_group = present_group != '0;
  assign group_keep = present_keep >= 7'(fields_next);
  assign group_one = present_one >= 7'(fields_next);
  assign group_group = present_group >= 7'(fields_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      used <= '0;
      lq_tail <= '0;
      au_sp <= '0;
      lane_block_ready <= 1'b0;
      group_ready <= 1'b0;
    end else begin
      taken <= taken + 4'(load_cmd) - 4'(q_pop);
      used <= used + 8'(slot_reserve) - 8'(slot_free);
      lq_tail <= lq_tail + SLOT_W'(slot_reserve);
      au_sp <= au_sp_next;
      if (a0_read && a0_last_use) begin
        lane_block_ready <= lane_one;
        group_ready <= group_one;
      end else if (asm_read && s_group_end) begin
        lane_block_ready <= lane_group;
        group_ready <= group_group;
      end else begin
        lane_block_ready <= lane_keep;
        group_ready <= group_keep;
      end
    end
  end

  // pipeline to the issue register, aligned with the store data path
  logic a1_valid;
  logic a2_valid;
  logic a3_valid;
  logic a1_store;
  logic a2_store;
  logic a1_assemble;
  logic a2_assemble;
  logic [34:0] a1_addr;
  logic [34:0] a2_addr;
  logic [SLOT_W-1:0] a1_slot;
  logic [SLOT_W-1:0] a2_slot;
  logic [4:0] a1_low;
  logic [4:0] a2_low;
  logic [5:0] a1_count;
  logic [5:0] a2_count;
  logic p1_valid;
  logic p2_valid;
  logic probe_iss_valid;
  logic [33:0] p1_line;
  logic [33:0] p2_line;
  logic [31:0] a2_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      probe_iss_valid <= 1'b0;
      iss_select <= '0;
      probe_iss_select <= '0;
    end else begin
      a1_valid <= a0_issue;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      p1_valid <= probe_grant;
      p2_valid <= p1_valid;
      probe_iss_valid <= p2_valid;
      iss_select <= a2_valid ? 4'd1 << a2_addr[2:1] : 4'd0;
      probe_iss_select <= p2_valid ? 4'd1 << p2_line[1:0] : 4'd0;
    end
  end

  assign a2_mask = 32'((33'd1 << a2_count) - 33'd1);

  always_ff @(posedge clk) begin
    a1_store <= a0_store;
    a1_assemble <= a0_assemble;
    a1_addr <= a0_addr;
    a1_slot <= lq_tail;
    a1_low <= a0_low;
    a1_count <= a0_count;
    a2_store <= a1_store;
    a2_assemble <= a1_assemble;
    a2_addr <= a1_addr;
    a2_slot <= a1_slot;
    a2_low <= a1_low;
    a2_count <= a1_count;
    iss_store <= a2_store;
    iss_addr <= a2_addr;
    iss_slot <= a2_slot;
    iss_strb <= a2_mask << a2_low;
    p1_line <= probe_line;
    p2_line <= p1_line;
    probe_iss_line <= p2_line;
  end

  assign acc_take = a2_valid && a2_store && a2_assemble;
  assign wq_push = a3_valid && iss_store;

  // idle
  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (credit[b] != 4'(REQ_CREDITS) || st_count[b] != 2'(ST_CREDITS)) begin
        credits_home = 1'b0;
      end
    end
  end

  assign idle = !g_valid && !a0_valid && !a1_valid && !a2_valid && !a3_valid && !p1_valid && !p2_valid
                && !probe_iss_valid && used == 8'd0 && taken == 4'd0 && credits_home;

endmodule
