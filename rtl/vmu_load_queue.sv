module vmu_load_queue
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // write port from the return arbiter
  input  logic wr_valid,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [255:0] wr_data,
  input  logic wr_error,

  // a slot is reserved by the access unit
  input  logic reserve,
  input  logic [SLOT_W-1:0] reserve_slot,

  // read port and slot state for the read side
  input  logic rd_valid,
  input  logic [SLOT_W-1:0] rd_slot,
  output logic [255:0] rd_data,
  output logic [LQ_SLOTS-1:0] slot_filled,
  output logic [LQ_SLOTS-1:0] slot_failed
);

  logic [LQ_SLOTS-1:0] filled;
  logic [LQ_SLOTS-1:0] failed;

  for (genvar m = 0; m < 4; m++) begin : g_ram
    vmu_ldq_ram u_ram (
      .clk(clk),
      .ren(rd_valid),
      .raddr(rd_slot),
      .rdata(rd_data[64*m +: 64]),
      .wen(wr_valid),
      .waddr(wr_slot),
      .wdata(wr_data[64*m +: 64])
    );
  end

  // the filled bit follows the write by a cycle, which keeps the 128 slot decoders out of the arbiter's cycle
  logic marked_valid;
  logic [SLOT_W-1:0] marked_slot;
  logic marked_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked_valid <= 1'b0;
    end else begin
      marked_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    marked_slot <= wr_slot;
    marked_error <= wr_error;
  end

  // a slot is reserved long after its last read, and written long after its reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int i = 0; i < LQ_SLOTS; i++) begin
        if (marked_valid && marked_slot == SLOT_W'(i)) begin
          filled[i] <= 1'b1;
        end else if (reserve && reserve_slot == SLOT_W'(i)) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LQ_SLOTS; i++) begin
      if (marked_valid && marked_slot == SLOT_W'(i)) begin
        failed[i] <= marked_error;
      end
    end
  end

  assign slot_filled = filled;
  assign slot_failed = failed;

endmodule
