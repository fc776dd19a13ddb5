module vmu_store_queue
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // lane store port
  input  logic st_valid,
  output logic st_ready,
  input  logic [255:0] st_data,

  // queue pointers
  output logic [SDQ_W:0] written,
  input  logic [SDQ_W:0] released,

  // read port of the access unit
  input  logic rd_valid,
  input  logic [SDQ_W-1:0] rd_slot,
  input  logic rd_element,
  input  logic rd_deposit,
  input  logic rd_first,
  input  logic rd_last,
  input  logic [4:0] rd_src,
  input  logic [4:0] rd_dst,
  input  logic [1:0] rd_ew,

  // segment stores: a memory block assembled from the group's lane blocks
  input  logic acc_claim,
  input  logic acc_take,
  output logic acc_full,

  // formatted store data, aligned with the issue register
  output logic [255:0] issue_data,

  output logic idle
);

  // lane blocks are taken whenever there is room, with or without their command
  logic accept;
  logic [SDQ_W:0] written_next;
  logic [SDQ_W:0] occupied_next;

  assign accept = st_valid && st_ready;
  assign written_next = written + (SDQ_W+1)'(accept);
  assign occupied_next = written_next - released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      st_ready <= 1'b0;
    end else begin
      written <= written_next;
      st_ready <= occupied_next != (SDQ_W+1)'(SDQ_SLOTS);
    end
  end

  logic [255:0] rd_data;

  for (genvar m = 0; m < 4; m++) begin : g_ram
    vmu_sdq_ram u_ram (
      .clk(clk),
      .ren(rd_valid),
      .raddr(rd_slot),
      .rdata(rd_data[64*m +: 64]),
      .wen(accept),
      .waddr(written[SDQ_W-1:0]),
      .wdata(st_data[64*m +: 64])
    );
  end

  // read pipeline: tags, then the registered queue output
  logic t1_valid;
  logic t1_element;
  logic t1_deposit;
  logic t1_first;
  logic t1_last;
  logic [4:0] t1_src;
  logic [4:0] t1_dst;
  logic [1:0] t1_ew;
  logic t2_valid;
  logic t2_element;
  logic t2_deposit;
  logic t2_first;
  logic t2_last;
  logic [4:0] t2_src;
  logic [4:0] t2_dst;
  logic [1:0] t2_ew;
  logic [255:0] t2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      t1_valid <= rd_valid;
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_element <= rd_element;
    t1_deposit <= rd_deposit;
    t1_first <= rd_first;
    t1_last <= rd_last;
    t1_src <= rd_src;
    t1_dst <= rd_dst;
    t1_ew <= rd_ew;
    t2_element <= t1_element;
    t2_deposit <= t1_deposit;
    t2_first <= t1_first;
    t2_last <= t1_last;
    t2_src <= t1_src;
    t2_dst <= t1_dst;
    t2_ew <= t1_ew;
  end

  logic t2_clk;

  vmu_clock_gate u_gate_t2 (
    .clk(clk),
    .enable(t1_valid | !rst_n),
    .scan_en(scan_en),
    .gated_clk(t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_data <= rd_data;
  end

  // element of a lane block, repeated across the memory block
  logic [63:0] quarter;
  logic [63:0] element;
  logic [255:0] spread;

  assign quarter = t2_data[64*t2_src[4:3] +: 64];
  assign element = quarter >> {t2_src[2:0], 3'd0};

  always_comb begin
    case (t2_ew)
      2'd0: spread = {32{element[7:0]}};
      2'd1: spread = {16{element[15:0]}};
      2'd2: spread = {8{element[31:0]}};
      default: spread = {4{element[63:0]}};
    endcase
  end

  // assembly register of a segment store's memory block
  logic [255:0] acc;
  logic deposit;

  assign deposit = t2_valid && t2_deposit;

  for (genvar p = 0; p < 32; p++) begin : g_lane
    logic hit;
    logic lane_clk;
    logic [7:0] stored;

    assign hit = (5'(p) & ~5'((6'd1 << t2_ew) - 6'd1)) == t2_dst;

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable((deposit && (t2_first || hit)) | !rst_n),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      stored <= hit ? spread[8*p +: 8] : 8'd0;
    end

    assign acc[8*p +: 8] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_full <= 1'b0;
    end else if (acc_claim) begin
      acc_full <= 1'b0;
    end else if (deposit && t2_last) begin
      acc_full <= 1'b1;
    end
  end

  // formatted data register
  logic issue_read;
  logic data_clk;

  assign issue_read = t2_valid && !t2_deposit;

  vmu_clock_gate u_gate_data (
    .clk(clk),
    .enable(issue_read | acc_take | !rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (acc_take) begin
      issue_data <= acc;
    end else begin
      issue_data <= t2_element ? spread : t2_data;
    end
  end

  assign idle = written == released;

endmodule
