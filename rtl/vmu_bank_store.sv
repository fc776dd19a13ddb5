module vmu_bank_store
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic req_valid,
  input  logic [1:0] req_op,
  input  logic [31:0] req_strb,
  input  logic [255:0] req_wdata,

  output logic [255:0] head_data,
  input  logic done,

  output logic st_credit
);

  localparam int PTR_W = $clog2(ST_CREDITS);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(ST_CREDITS - 1);

  logic arrive;
  logic [255:0] datas [ST_CREDITS];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;

  // every store takes a register in order, but only a full store loads its data
  assign arrive = req_valid & (req_op == OP_STORE);

  for (genvar i = 0; i < ST_CREDITS; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [255:0] data;

    assign load = (arrive & (&req_strb) & (write_ptr == PTR_W'(i))) | ~rst_n;

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= req_wdata;
      end
    end

    assign datas[i] = data;
  end

  assign head_data = datas[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      st_credit <= 1'b0;
    end else begin
      if (arrive) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (done) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      st_credit <= done;
    end
  end

endmodule
