module vmu_cmd_queue
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cmd_valid,
  output logic cmd_ready,
  // reserved fields of the command are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0] count,
  input  logic pop,
  output logic empty,

  // access unit port
  input  logic [2:0] au_index,
  output logic au_op,
  output logic au_strided,
  output logic au_segment,
  output logic [1:0] au_ew,
  output logic [2:0] au_nf,
  output logic [15:0] au_length,
  output logic [39:0] au_addr,
  output logic [31:0] au_stride,
  output logic [16:0] au_blocks,
  output logic [4:0] au_tail,
  output logic au_has_blocks,

  // refill-ahead port
  input  logic [2:0] ra_index,
  output logic ra_op,
  output logic ra_strided,
  output logic [39:0] ra_addr,
  output logic [31:0] ra_stride,
  output logic [16:0] ra_blocks,
  output logic ra_has_blocks
);

  localparam int DEPTH = 8;

  logic accept;
  logic [3:0] reserved;
  logic [3:0] reserved_next;
  logic ready_q;

  assign accept = cmd_valid & ready_q;
  assign cmd_ready = ready_q;

  // room counts commands in the decode stages too
  assign reserved_next = reserved + {3'd0, accept} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      ready_q <= 1'b0;
    end else begin
      reserved <= reserved_next;
      ready_q <= reserved_next < 4'(DEPTH);
    end
  end

  // decode stage 1: raw fields
  logic s1_valid;
  logic s1_op;
  logic s1_strided;
  logic s1_segment;
  logic [1:0] s1_ew;
  logic [2:0] s1_fields_minus_one;
  logic [15:0] s1_length;
  logic [39:0] s1_base;
  logic [31:0] s1_stride;
  logic s1_clk;

  vmu_clock_gate u_gate_s1 (
    .clk(clk),
    .enable(accept | !rst_n),
    .scan_en(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op <= cmd_data[0];
    s1_strided <= cmd_data[2:1] == 2'd1;
    s1_segment <= cmd_data[2:1] == 2'd2 && cmd_data[7:5] != 3'd0;
    s1_fields_minus_one <= cmd_data[2:1] == 2'd2 ? cmd_data[7:5] : 3'd0;
    s1_ew <= cmd_data[4:3];
    s1_length <= cmd_data[31:16];
    s1_base <= cmd_data[71:32];
    s1_stride <= cmd_data[103:72];
  end

  // decode stage 2: mode, fields product, alignment
  logic [39:0] s1_align_mask;
  logic [39:0] s1_addr;
  logic [31:0] s1_stride_aligned;

  // bytes = length x fields x width, as two shifted copies of the length here (fields of 3, 5, 6 and 7 are
  // 2 + 1, 4 + 1, 4 + 2 and 8 - 1) and their sum in the next stage
  logic [21:0] s1_length_bytes;
  logic [21:0] s1_part_first;
  logic [21:0] s1_part_second;
  logic s1_part_subtract;

  assign s1_length_bytes = 22'(s1_length) << s1_ew;

  always_comb begin
    s1_part_second = '0;
    s1_part_subtract = 1'b0;
    case (s1_fields_minus_one)
      3'd0: s1_part_first = s1_length_bytes;
      3'd1: s1_part_first = s1_length_bytes << 1;
      3'd2: begin
        s1_part_first = s1_length_bytes << 1;
        s1_part_second = s1_length_bytes;
      end
      3'd3: s1_part_first = s1_length_bytes << 2;
      3'd4: begin
        s1_part_first = s1_length_bytes << 2;
        s1_part_second = s1_length_bytes;
      end
      3'd5: begin
        s1_part_first = s1_length_bytes << 2;
        s1_part_second = s1_length_bytes << 1;
      end
      3'd6: begin
        s1_part_first = s1_length_bytes << 3;
        s1_part_second = ~s1_length_bytes;
        s1_part_subtract = 1'b1;
      end
      default: s1_part_first = s1_length_bytes << 3;
    endcase
  end
  assign s1_align_mask = s1_strided ? ~((40'd1 << s1_ew) - 40'd1) : ~40'd31;
  assign s1_addr = s1_base & s1_align_mask;
  assign s1_stride_aligned = s1_stride & s1_align_mask[31:0];

  logic s2_valid;
  logic s2_op;
  logic s2_strided;
  logic s2_segment;
  logic [1:0] s2_ew;
  logic [2:0] s2_nf;
  logic [15:0] s2_length;
  logic [39:0] s2_addr;
  logic [31:0] s2_stride;
  logic [21:0] s2_part_first;
  logic [21:0] s2_part_second;
  logic s2_part_subtract;
  logic s2_clk;

  vmu_clock_gate u_gate_s2 (
    .clk(clk),
    .enable(s1_valid | !rst_n),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_op <= s1_op;
    s2_strided <= s1_strided;
    s2_segment <= s1_segment;
    s2_ew <= s1_ew;
    s2_nf <= s1_fields_minus_one;
    s2_length <= s1_length;
    s2_addr <= s1_addr;
    s2_stride <= s1_stride_aligned;
    s2_part_first <= s1_part_first;
    s2_part_second <= s1_part_second;
    s2_part_subtract <= s1_part_subtract;
  end

  // decode stage 3: bytes of the memory range, added in two halves whose upper half is ready for either carry
  logic [11:0] s2_sum_low;
  logic [10:0] s2_sum_high_zero;
  logic [10:0] s2_sum_high_one;
  logic [10:0] s2_sum_high;

  assign s2_sum_low = {1'b0, s2_part_first[10:0]} + {1'b0, s2_part_second[10:0]} + 12'(s2_part_subtract);
  assign s2_sum_high_zero = s2_part_first[21:11] + s2_part_second[21:11];
  assign s2_sum_high_one = s2_part_first[21:11] + s2_part_second[21:11] + 11'd1;
  assign s2_sum_high = s2_sum_low[11] ? s2_sum_high_one : s2_sum_high_zero;

  logic s3_valid;
  logic s3_op;
  logic s3_strided;
  logic s3_segment;
  logic [1:0] s3_ew;
  logic [2:0] s3_nf;
  logic [15:0] s3_length;
  logic [39:0] s3_addr;
  logic [31:0] s3_stride;
  logic [21:0] s3_bytes;
  logic s3_clk;

  vmu_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(s2_valid | !rst_n),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_op <= s2_op;
    s3_strided <= s2_strided;
    s3_segment <= s2_segment;
    s3_ew <= s2_ew;
    s3_nf <= s2_nf;
    s3_length <= s2_length;
    s3_addr <= s2_addr;
    s3_stride <= s2_stride;
    s3_bytes <= {s2_sum_high, s2_sum_low[10:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // blocks and tail, written into the entry
  logic [16:0] s3_blocks;
  logic [4:0] s3_tail;

  assign s3_blocks = s3_strided ? 17'(s3_length) : s3_bytes[21:5] + 17'(|s3_bytes[4:0]);
  assign s3_tail = s3_strided ? 5'd0 : s3_bytes[4:0];

  // entries
  localparam int ENTRY_BITS = 119;

  logic [2:0] tail_index;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  assign s3_entry = {s3_op, s3_strided, s3_segment, s3_ew, s3_nf, s3_length, s3_addr, s3_stride, s3_blocks, s3_tail,
                    s3_length != 16'd0};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] value;

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable((s3_valid && tail_index == 3'(i)) | !rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= s3_entry;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_index <= '0;
      count <= '0;
    end else begin
      tail_index <= tail_index + 3'(s3_valid);
      count <= count + 4'(s3_valid) - 4'(pop);
    end
  end

  assign empty = reserved == 4'd0;

  // read ports
  logic [ENTRY_BITS-1:0] au_entry;
  logic [ENTRY_BITS-1:0] ra_entry;

  assign au_entry = entry[au_index];
  assign ra_entry = entry[ra_index];
  assign {au_op, au_strided, au_segment, au_ew, au_nf, au_length, au_addr, au_stride, au_blocks, au_tail, au_has_blocks} = au_entry;

  // the refill-ahead unit has no use for the layout fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic ra_segment;
  logic [1:0] ra_ew;
  logic [2:0] ra_nf;
  logic [15:0] ra_length;
  logic [4:0] ra_tail;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {ra_op, ra_strided, ra_segment, ra_ew, ra_nf, ra_length, ra_addr, ra_stride, ra_blocks, ra_tail, ra_has_blocks} = ra_entry;

endmodule
