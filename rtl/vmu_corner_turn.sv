module vmu_corner_turn (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // memory blocks of a group, in address order
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [255:0] fill_data,
  input  logic [2:0] fill_row,
  input  logic [4:0] fill_rotate,
  input  logic fill_error,
  input  logic fill_end,
  input  logic [2:0] fill_nf,
  input  logic [1:0] fill_ew,
  input  logic [4:0] fill_segments,
  input  logic fill_last,

  // lane blocks of the group, in field order
  output logic turn_valid,
  input  logic turn_take,
  output logic [255:0] turn_data,
  output logic turn_error,
  output logic turn_last,

  output logic busy,
  output logic idle
);

  // A group of E segments is an E by F matrix of elements, stored row by row in F memory blocks, and lane
  // block f is its column f. Memory block m is kept as row m, rotated up by m / RUN elements, where RUN is
  // F over gcd(E, F). A lane block then takes each byte column from one row, and the columns become lane
  // order by a rotation of f elements and a gather that depends on the format alone.
  function automatic int run_segments(int nf, int ew);
    int elements;
    int common;
    elements = 32 >> ew;
    common = 1;
    while (common < elements && (nf + 1) % (2 * common) == 0) begin
      common = common * 2;
    end
    return elements / common;
  endfunction

  // byte of the rotated columns that lane byte p takes
  function automatic int gather_source(int p, int nf, int ew);
    int segment;
    segment = p >> ew;
    return (((segment * (nf + 1) + segment / run_segments(nf, ew)) << ew) + (p & ((1 << ew) - 1))) % 32;
  endfunction

  // row that lane block 0 takes at byte column c
  function automatic int first_row(int c, int nf, int ew);
    int elements;
    int row;
    elements = 32 >> ew;
    row = 0;
    for (int segment = 0; segment < elements; segment++) begin
      if ((segment * (nf + 1) + segment / run_segments(nf, ew)) % elements == (c >> ew)) begin
        row = (segment * (nf + 1)) / elements;
      end
    end
    return row;
  endfunction

  // formats, numbered {nf, ew}, in which lane byte p takes rotated byte q
  function automatic logic [31:0] gather_formats(int p, int q);
    logic [31:0] formats;
    formats = '0;
    for (int format = 0; format < 32; format++) begin
      formats[format] = gather_source(p, format >> 2, format & 3) == q;
    end
    return formats;
  endfunction

  // formats in which bit b of the first row at column c is set
  function automatic logic [31:0] first_row_formats(int c, int b);
    logic [31:0] formats;
    formats = '0;
    for (int format = 0; format < 32; format++) begin
      formats[format] = 1'((first_row(c, format >> 2, format & 3) >> b) & 1);
    end
    return formats;
  endfunction

  // byte c takes byte c - amount
  function automatic logic [255:0] rotate_up(logic [255:0] data, logic [4:0] amount);
    logic [255:0] value;
    value = data;
    for (int k = 0; k < 5; k++) begin
      if (amount[k]) begin
        value = (value << (8 << k)) | (value >> (256 - (8 << k)));
      end
    end
    return value;
  endfunction

  // byte c takes byte c + amount
  function automatic logic [255:0] rotate_down(logic [255:0] data, logic [4:0] amount);
    logic [255:0] value;
    value = data;
    for (int k = 0; k < 5; k++) begin
      if (amount[k]) begin
        value = (value >> (8 << k)) | (value << (256 - (8 << k)));
      end
    end
    return value;
  endfunction

  // rows that a lane block takes an element from; with four segments a group a field can skip a row
  function automatic logic lane_error(logic [7:0] errors, logic [2:0] nf, logic [1:0] ew, logic [4:0] segments,
                                      logic [2:0] field);
    logic error;
    logic [8:0] last_element;
    logic [2:0] last_row;
    error = 1'b0;
    if (ew == 2'd3) begin
      for (int segment = 0; segment < 4; segment++) begin
        if (3'(segment) <= segments[2:0]) begin
          error = error | errors[3'((5'(segment) * (5'(nf) + 5'd1) + 5'(field)) >> 2)];
        end
      end
    end else begin
      last_element = 9'(segments) * (9'(nf) + 9'd1) + 9'(field);
      last_row = 3'(last_element >> (3'd5 - 3'(ew)));
      for (int row = 0; row < 8; row++) begin
        if (3'(row) <= last_row) begin
          error = error | errors[row];
        end
      end
    end
    return error;
  endfunction

  // segments of a run take whole blocks: one block a run, two (8 fields of 8 bytes), three (6 fields), or
  // the whole group (an odd count of fields)
  function automatic logic [1:0] run_kind(logic [2:0] nf, logic [1:0] ew);
    logic [1:0] kind;
    case (nf)
      3'd2, 3'd4, 3'd6: kind = 2'd3;
      3'd5: kind = 2'd2;
      3'd7: kind = ew == 2'd3 ? 2'd1 : 2'd0;
      default: kind = 2'd0;
    endcase
    return kind;
  endfunction

  // fill side
  logic fill_take;
  logic copy;
  logic a_full;
  logic a_started;
  logic [2:0] a_nf;
  logic [1:0] a_ew;
  logic [4:0] a_segments;
  logic a_last;
  logic [7:0] a_error;
  logic [255:0] a_row [8];
  logic [255:0] fill_rotated;

  logic b_valid;
  logic b_ending;

  assign copy = a_full && (!b_valid || (turn_take && b_ending));
  assign fill_ready = !a_full || copy;
  assign fill_take = fill_valid && fill_ready;
  assign fill_rotated = rotate_up(fill_data, fill_rotate);

  for (genvar m = 0; m < 8; m++) begin : g_fill
    logic row_clk;
    logic write;
    logic [255:0] value;

    assign write = fill_take && fill_row == 3'(m);

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable(write | !rst_n),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= fill_rotated;
    end

    always_ff @(posedge clk) begin
      if (write) begin
        a_error[m] <= fill_error;
      end
    end

    assign a_row[m] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_full <= 1'b0;
      a_started <= 1'b0;
    end else begin
      if (fill_take && fill_end) begin
        a_full <= 1'b1;
      end else if (copy) begin
        a_full <= 1'b0;
      end
      if (fill_take) begin
        a_started <= !fill_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take && fill_end) begin
      a_nf <= fill_nf;
      a_ew <= fill_ew;
      a_segments <= fill_segments;
      a_last <= fill_last;
    end
  end

  // drain side: the group in B, its current lane block and the row each byte column takes
  logic [255:0] b_row [8];
  logic [7:0] b_error;
  logic [2:0] b_nf;
  logic [1:0] b_ew;
  logic [4:0] b_segments;
  logic b_last;
  logic [1:0] b_run;
  logic [2:0] d_field;
  logic [4:0] d_shift;
  logic d_error;
  logic [2:0] select [32];

  // B keeps the complement of A. The kit's flops have only an inverted output, so the copy then needs no
  // inverter on each of its 2,048 bits.
  for (genvar m = 0; m < 8; m++) begin : g_copy
    logic row_clk;
    logic [255:0] value;

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable(copy | !rst_n),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= ~a_row[m];
    end

    assign b_row[m] = ~value;
  end

  assign b_ending = d_field == b_nf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (copy) begin
      b_valid <= 1'b1;
    end else if (turn_take && b_ending) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      b_error <= a_error;
      b_nf <= a_nf;
      b_ew <= a_ew;
      b_segments <= a_segments;
      b_last <= a_last;
      b_run <= run_kind(a_nf, a_ew);
    end
  end

  // format lines of both groups
  logic [31:0] a_format;
  logic [31:0] b_format;

  assign a_format = 32'd1 << {a_nf, a_ew};
  assign b_format = 32'd1 << {b_nf, b_ew};

  // next lane block: each byte column takes the row of the column one element below it, one row further
  // where that element was the last of its row
  logic [2:0] select_first [32];
  logic [2:0] select_stepped [32];
  logic [2:0] select_step [32];
  logic [2:0] select_next [32];
  logic step_error;
  logic first_error;

  for (genvar c = 0; c < 32; c++) begin : g_select
    logic [2:0] row;
    logic [2:0] run;
    logic [4:0] row_end;
    logic ends;

    assign row = select[c];

    always_comb begin
      case (b_run)
        2'd0: run = row;
        2'd1: run = row >> 1;
        2'd2: run = 3'(row >= 3'd3);
        default: run = 3'd0;
      endcase
    end

    assign row_end = (5'(run) - 5'd1) & 5'(6'd31 >> b_ew);
    assign ends = 5'(c >> b_ew) == row_end;
    assign select_stepped[c] = row + 3'(ends);

    for (genvar b = 0; b < 3; b++) begin : g_bit
      localparam logic [31:0] FORMATS = first_row_formats(c, b);

      assign select_first[c][b] = |(a_format & FORMATS);
    end
  end

  for (genvar c = 0; c < 32; c++) begin : g_step
    always_comb begin
      case (b_ew)
        2'd0: select_step[c] = select_stepped[(c + 31) % 32];
        2'd1: select_step[c] = select_stepped[(c + 30) % 32];
        2'd2: select_step[c] = select_stepped[(c + 28) % 32];
        default: select_step[c] = select_stepped[(c + 24) % 32];
      endcase
    end

    assign select_next[c] = copy ? select_first[c] : select_step[c];
  end

  assign first_error = lane_error(a_error, a_nf, a_ew, a_segments, 3'd0);
  assign step_error = lane_error(b_error, b_nf, b_ew, b_segments, d_field + 3'd1);

  logic drain_clk;

  vmu_clock_gate u_gate_drain (
    .clk(clk),
    .enable(copy | turn_take | !rst_n),
    .scan_en(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    select <= select_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_field <= '0;
      d_shift <= '0;
      d_error <= 1'b0;
    end else if (copy) begin
      d_field <= '0;
      d_shift <= '0;
      d_error <= first_error;
    end else if (turn_take) begin
      d_field <= d_field + 3'd1;
      d_shift <= d_shift + (5'd1 << b_ew);
      d_error <= step_error;
    end
  end

  // lane block: row per byte column, rotation by the field, gather by the format
  logic [255:0] columns;
  logic [255:0] rotated;
  logic [255:0] gathered;
  logic [31:0] present;

  // absent segments of a short last group read as zero
  assign present = 32'((64'd1 << (7'({1'b0, b_segments} + 6'd1) << b_ew)) - 64'd1);

  for (genvar c = 0; c < 32; c++) begin : g_column
    assign columns[8*c +: 8] = b_row[select[c]][8*c +: 8];
  end

  assign rotated = rotate_down(columns, d_shift);

  for (genvar p = 0; p < 32; p++) begin : g_lane
    logic [31:0] pick;
    logic [7:0] value;
    logic keep;

    for (genvar q = 0; q < 32; q++) begin : g_source
      localparam logic [31:0] FORMATS = gather_formats(p, q);

      assign pick[q] = |(b_format & FORMATS);
    end

    always_comb begin
      value = '0;
      for (int q = 0; q < 32; q++) begin
        value = value | ({8{pick[q]}} & rotated[8*q +: 8]);
      end
    end

    assign keep = present[p] && !d_error;
    assign gathered[8*p +: 8] = keep ? value : 8'd0;
  end

  assign turn_valid = b_valid;
  assign turn_data = gathered;
  assign turn_error = d_error;
  assign turn_last = b_last && b_ending;

  assign busy = a_full || b_valid;
  assign idle = !a_full && !a_started && !b_valid;

endmodule
