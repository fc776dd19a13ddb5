`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 1.25;
  localparam real PCLK_NS = 10.0;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;
  localparam int OUTPUTS = 24;

  // clocks and resets

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic preset_n = 0;

  always #(CLK_NS / 2.0) clk = ~clk;

  // pclk starts off the clk grid, so the two domains never share an edge
  initial begin
    #0.37;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // idle inputs

  logic scan_en = 0;
  logic test_mode = 0;
  logic [11:0] scan_in = '0;
  logic cmd_valid = 0;
  logic [127:0] cmd_data = '0;
  logic lane_ld_ready = 1;
  logic lane_st_valid = 0;
  logic [255:0] lane_st_data = '0;
  logic axi_arready = 1;
  logic axi_rvalid = 0;
  logic [255:0] axi_rdata = '0;
  logic [6:0] axi_rid = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 0;
  logic axi_awready = 1;
  logic axi_wready = 1;
  logic axi_bvalid = 0;
  logic [6:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // outputs

  logic [11:0] scan_out;
  logic cmd_ready;
  logic lane_ld_valid;
  logic [255:0] lane_ld_data;
  logic lane_ld_last;
  logic lane_ld_error;
  logic lane_st_ready;
  logic axi_arvalid;
  logic [39:0] axi_araddr;
  logic [6:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rready;
  logic axi_awvalid;
  logic [39:0] axi_awaddr;
  logic [6:0] axi_awid;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  vmu_top dut (.*);

  // control outputs, sampled in the middle of every clk cycle once both resets have been released

  logic [OUTPUTS-1:0] control;
  string names [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int samples = 0;
  bit watching = 0;
  string phase = "power-up";

  assign control = {scan_out, cmd_ready, lane_ld_valid, lane_ld_last, lane_ld_error, lane_st_ready,
                    axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready, apb_pready, apb_pslverr};

  initial begin
    names = '{"apb_pslverr", "apb_pready", "axi_bready", "axi_wvalid", "axi_awvalid", "axi_rready",
              "axi_arvalid", "lane_st_ready", "lane_ld_error", "lane_ld_last", "lane_ld_valid", "cmd_ready",
              "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
              "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]"};
  end

  always @(negedge clk) begin
    if (watching) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
            $display("RESET_X unknown %s at %0.3f ns (%s)", names[i], $realtime, phase);
          end
          unknown[i]++;
        end
      end
    end
  end

  // both resets for the minimum length, then each alone

  initial begin
    int total;

    #(MIN_RESET_CYCLES * PCLK_NS);
    rst_n = 1;
    preset_n = 1;
    watching = 1;
    phase = "after both resets";
    repeat (WATCH_CYCLES) @(posedge clk);

    #0.3;
    rst_n = 0;
    phase = "core reset alone";
    #(MIN_RESET_CYCLES * CLK_NS);
    rst_n = 1;
    phase = "after the core reset";
    repeat (WATCH_CYCLES) @(posedge clk);

    #0.3;
    preset_n = 0;
    phase = "APB reset alone";
    #(MIN_RESET_CYCLES * PCLK_NS);
    preset_n = 1;
    phase = "after the APB reset";
    repeat (WATCH_CYCLES) @(posedge clk);

    total = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      total += unknown[i];
      if (unknown[i] != 0) begin
        $display("RESET_X output %s unknown in %0d samples, first at %0.3f ns", names[i], unknown[i],
                 first_unknown[i]);
      end
    end
    $display("RESET_X summary outputs=%0d samples=%0d unknown=%0d", OUTPUTS, samples, total);
    if (total != 0) begin
      $error("control outputs were unknown after reset");
    end
    $finish;
  end

endmodule
