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
  input  logic [SLOT_W-1:0] look_slot,
  output logic look_ready,
  output logic look_error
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

  // a slot is reserved long after its last read, and written long after its reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int i = 0; i < LQ_SLOTS; i++) begin
        if (wr_valid && wr_slot == SLOT_W'(i)) begin
          filled[i] <= 1'b1;
        end else if (reserve && reserve_slot == SLOT_W'(i)) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LQ_SLOTS; i++) begin
      if (wr_valid && wr_slot == SLOT_W'(i)) begin
        failed[i] <= wr_error;
      end
    end
  end

  assign look_ready = filled[look_slot];
  assign look_error = failed[look_slot];

endmodule
