module vmu_access_unit
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // command queue
  input  logic [2:0] q_head,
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

  // issue register
  output logic iss_valid,
  output logic iss_store,
  output logic [34:0] iss_addr,
  output logic [SLOT_W-1:0] iss_slot,
  output logic [31:0] iss_strb,
  output logic probe_iss_valid,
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
  logic a0_accept;
  logic emit;
  logic load_cmd;
  logic q_avail;
  logic q_load_blocks;
  logic g_last;
  logic [5:0] g_width;

  assign q_index = q_head + taken[2:0];
  assign q_avail = taken < q_count;
  assign q_load_blocks = !q_op && q_blocks != 17'd0;
  assign g_last = g_left <= 17'd1;
  assign g_width = 6'd1 << g_ew;
  assign a0_accept = !a0_valid | a0_go;

  // segment store assembly
  logic s_ready;
  logic [15:0] s_left;
  logic [2:0] s_field;
  logic [4:0] s_seg;
  logic [4:0] s_spos;
  logic [4:0] s_dpos;
  logic [SDQ_W:0] au_sp;
  logic [5:0] s_elements;
  logic [5:0] s_group;
  logic s_group_end;
  logic s_block_end;
  logic [SDQ_W:0] sdq_present;
  logic asm_read;
  logic acc_free;
  logic a0_reads;
  logic a0_block;
  logic a0_store;
  logic a0_assemble;

  assign s_elements = 6'd32 >> g_ew;
  assign s_group = s_left <= 16'(s_elements) ? s_left[5:0] : s_elements;
  assign s_group_end = s_seg == 5'(s_group - 6'd1) && s_field == g_nf;
  assign s_block_end = s_dpos == 5'(6'd32 - g_width) || s_group_end;
  assign sdq_present = sdq_written - au_sp;
  assign acc_free = !(a0_valid && a0_assemble) || a0_go;
  assign a0_reads = a0_valid && a0_block && a0_store && !a0_assemble;
  assign asm_read = g_valid && g_assemble && g_left != 17'd0 && !s_ready && acc_free && !a0_reads
                    && sdq_present >= 7'({1'b0, g_nf} + 4'd1);

  assign emit = g_valid && a0_accept && !(g_assemble && g_left != 17'd0 && !s_ready);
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

  // generator fields carry no reset: g_valid qualifies them
  always_ff @(posedge clk) begin
    if (load_cmd) begin
      g_op <= q_op;
      g_strided <= q_strided;
      g_assemble <= q_op && q_segment;
      g_ew <= q_ew;
      g_nf <= q_nf;
      g_addr <= q_addr;
      g_stride <= q_stride;
      g_left <= q_blocks;
      g_tail <= q_tail;
      g_pos <= '0;
      g_first <= 1'b1;
      s_left <= q_length;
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
      if (asm_read) begin
        s_dpos <= s_dpos + g_width[4:0];
        if (s_group_end) begin
          s_left <= s_left - 16'(s_group);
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

  // candidate register
  logic a0_pop;
  logic [34:0] a0_addr;
  logic [4:0] a0_low;
  logic [5:0] a0_count;
  logic [4:0] a0_src;
  logic [1:0] a0_ew;
  logic a0_element;
  logic a0_last_use;
  logic a0_newline;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_valid <= 1'b0;
    end else if (a0_accept) begin
      a0_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      a0_block <= g_left != 17'd0;
      a0_pop <= g_last;
      a0_store <= g_op;
      a0_assemble <= g_assemble;
      a0_addr <= g_addr[39:5];
      a0_low <= g_strided ? g_addr[4:0] : 5'd0;
      a0_count <= g_strided ? g_width : (g_left == 17'd1 && g_tail != 5'd0) ? {1'b0, g_tail} : 6'd32;
      a0_src <= g_pos;
      a0_ew <= g_ew;
      a0_element <= g_strided;
      a0_last_use <= !g_strided || g_pos == 5'(6'd32 - g_width) || g_left == 17'd1;
      a0_newline <= g_first || g_addr[39:6] != g_prev_line;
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
  assign store_ok = st_count[a0_bank] != 2'd0 && wq_ready && (a0_assemble ? acc_full : sdq_written != au_sp);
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
  assign line_event = a0_issue && !a0_store && a0_newline;
  assign wq_reserve = a0_issue && a0_store;
  assign acc_claim = a0_issue && a0_assemble;

  // store data queue read port, the candidate ahead of assembly
  assign sdq_read = a0_read || asm_read;
  assign sdq_slot = a0_read ? au_sp[SDQ_W-1:0] : au_sp[SDQ_W-1:0] + SDQ_W'(s_field);
  assign sdq_element = a0_read ? a0_element : 1'b1;
  assign sdq_deposit = !a0_read;
  assign sdq_first = s_dpos == 5'd0;
  assign sdq_last = s_block_end;
  assign sdq_src = a0_read ? a0_src : s_spos;
  assign sdq_dst = s_dpos;
  assign sdq_ew = a0_read ? a0_ew : g_ew;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      used <= '0;
      lq_tail <= '0;
      au_sp <= '0;
    end else begin
      taken <= taken + 4'(load_cmd) - 4'(q_pop);
      used <= used + 8'(slot_reserve) - 8'(slot_free);
      lq_tail <= lq_tail + SLOT_W'(slot_reserve);
      if (a0_read && a0_last_use) begin
        au_sp <= au_sp + 7'd1;
      end else if (asm_read && s_group_end) begin
        au_sp <= au_sp + 7'({1'b0, g_nf} + 4'd1);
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
    end else begin
      a1_valid <= a0_issue;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      p1_valid <= probe_grant;
      p2_valid <= p1_valid;
      probe_iss_valid <= p2_valid;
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

  assign iss_valid = a3_valid;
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
