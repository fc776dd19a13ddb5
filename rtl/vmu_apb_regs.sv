module vmu_apb_regs (
  input  logic pclk,
  input  logic preset_sync_n,

  input  logic clk,
  input  logic rst_sync_n,
  input  logic test_mode,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  // word addresses only, and no register is wider than 8 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic cfg_valid,
  output logic cfg_ra_enable,
  output logic [7:0] cfg_ra_distance,
  output logic [4:0] cfg_ra_reserve,
  output logic apb_reset_active,

  input  logic status_idle,
  input  logic err_rd_slverr,
  input  logic err_rd_decerr,
  input  logic err_wr_slverr,
  input  logic err_wr_decerr
);

  localparam int IMAGE_W = 14;
  localparam logic [9:0] WORD_CTRL = 10'd0;
  localparam logic [9:0] WORD_DISTANCE = 10'd1;
  localparam logic [9:0] WORD_RESERVE = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_ERROR = 10'd4;
  localparam logic [9:0] WORD_ID = 10'd5;
  localparam logic [31:0] ID_VALUE = 32'h564D_5531;
  localparam logic [7:0] DISTANCE_RESET = 8'h40;
  localparam logic [4:0] RESERVE_RESET = 5'd2;

  // apb access

  logic [9:0] word;
  logic mapped;
  logic ready;
  logic write_access;
  logic [31:0] read_value;

  logic ra_enable;
  logic [7:0] ra_distance;
  logic [4:0] ra_reserve;
  logic status_landed;
  logic status_core_idle;
  logic [3:0] error_flags;
  logic image_wanted;

  assign word = apb_paddr[11:2];
  assign mapped = word <= WORD_ID;
  assign write_access = apb_psel && apb_penable && apb_pwrite && ready;

  always_comb begin
    read_value = '0;
    case (word)
      WORD_CTRL: read_value[0] = ra_enable;
      WORD_DISTANCE: read_value[7:0] = ra_distance;
      WORD_RESERVE: read_value[4:0] = ra_reserve;
      WORD_STATUS: read_value[1:0] = {status_core_idle, status_landed && !image_wanted};
      WORD_ERROR: read_value[3:0] = error_flags;
      WORD_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // read data and the error flag are registered one cycle ahead of the access phase, so that no port path
  // runs from input to output through the 5 ns budgets on both sides
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      ready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= 1'b1;
      apb_prdata <= (apb_psel && !apb_pwrite) ? read_value : '0;
      apb_pslverr <= apb_psel && !mapped;
    end
  end

  // ready clears only at the next edge, so the synchronized reset also forces it low at once
  assign apb_pready = ready && preset_sync_n;

  // control registers

  logic image_dirty;
  logic image_start;

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      ra_enable <= 1'b0;
      ra_distance <= DISTANCE_RESET;
      ra_reserve <= RESERVE_RESET;
      image_dirty <= 1'b0;
    end else begin
      if (write_access && word == WORD_CTRL) begin
        ra_enable <= apb_pwdata[0];
      end
      if (write_access && word == WORD_DISTANCE) begin
        ra_distance <= apb_pwdata[7:0];
      end
      if (write_access && word == WORD_RESERVE) begin
        ra_reserve <= apb_pwdata[4:0];
      end
      if (write_access && word <= WORD_RESERVE) begin
        image_dirty <= 1'b1;
      end else if (image_start) begin
        image_dirty <= 1'b0;
      end
    end
  end

  // image to the core: four-phase request and acknowledge, source held while the transfer is open

  logic image_request;
  logic image_ack;
  logic image_ack_seen;
  logic image_request_seen;
  logic image_open;
  logic image_capture;
  logic image_want;
  logic [IMAGE_W-1:0] image_source;

  assign image_open = image_request || image_ack_seen;
  assign image_start = preset_sync_n && !image_open && (image_dirty || image_wanted);

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      image_request <= 1'b0;
    end else if (image_start) begin
      image_request <= 1'b1;
    end else if (image_ack_seen) begin
      image_request <= 1'b0;
    end
  end

  // no reset, so that an APB reset never changes the image while the core may be taking it
  always_ff @(posedge pclk) begin
    if (image_start) begin
      image_source <= {ra_enable, ra_distance, ra_reserve};
    end
  end

  // the synchronizers of both handshakes have no reset, so that each side sees the other's true state
  // through its own reset
  vmu_sync #(.WIDTH(1)) u_image_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(image_ack),
    .q(image_ack_seen)
  );

  vmu_sync #(.WIDTH(1)) u_image_want_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(image_want),
    .q(image_wanted)
  );

  vmu_sync #(.WIDTH(1)) u_image_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(image_request),
    .q(image_request_seen)
  );

  // the acknowledge follows the request without a reset, so a core reset never cuts an open transfer short
  always_ff @(posedge clk) begin
    image_ack <= image_request_seen;
  end

  assign image_capture = image_request_seen && !image_ack;

  // apb reset seen in the core domain

  logic preset_seen;

  vmu_sync #(.WIDTH(1)) u_preset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(!preset_sync_n),
    .q(preset_seen)
  );

  // in test mode the resets come straight from their pins, and so does this one
  assign apb_reset_active = test_mode ? !preset_sync_n : preset_seen;

  // core copy of the image

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_ra_enable <= 1'b0;
      cfg_ra_distance <= DISTANCE_RESET;
      cfg_ra_reserve <= RESERVE_RESET;
    end else if (image_capture) begin
      {cfg_ra_enable, cfg_ra_distance, cfg_ra_reserve} <= image_source;
    end
  end

  // after either reset the core wants the whole image, and cfg_valid waits for it
  always_ff @(posedge clk) begin
    if (!rst_sync_n || apb_reset_active) begin
      image_want <= 1'b1;
      cfg_valid <= 1'b0;
    end else if (image_capture) begin
      image_want <= 1'b0;
      cfg_valid <= 1'b1;
    end
  end

  // status and error events to the apb side

  logic status_rst_n;
  logic status_request;
  logic status_request_seen;
  logic status_ack;
  logic status_ack_seen;
  logic status_open;
  logic status_start;
  logic status_capture;
  logic [3:0] error_events;
  logic [3:0] error_pending;
  logic [5:0] status_source;
  logic [3:0] error_landed;

  // the status handshake restarts only when both domains are in reset, because either reset alone could
  // otherwise change its source while the other side is still taking it
  assign status_rst_n = rst_sync_n || !apb_reset_active;
  assign status_open = status_request || status_ack_seen;
  assign status_start = status_rst_n && !status_open;
  assign error_events = error_pending | {err_wr_decerr, err_wr_slverr, err_rd_decerr, err_rd_slverr};

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_ack_seen) begin
      status_request <= 1'b0;
    end
  end

  // error events older than a reset of either domain are dropped
  always_ff @(posedge clk) begin
    if (!rst_sync_n || apb_reset_active || status_start) begin
      error_pending <= '0;
    end else begin
      error_pending <= error_events;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_source <= {(rst_sync_n && !apb_reset_active) ? error_events : 4'd0, status_idle, cfg_valid};
    end
  end

  vmu_sync #(.WIDTH(1)) u_status_request_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(status_request),
    .q(status_request_seen)
  );

  vmu_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(status_ack),
    .q(status_ack_seen)
  );

  always_ff @(posedge pclk) begin
    status_ack <= status_request_seen;
  end

  assign status_capture = status_request_seen && !status_ack;

  // status and error registers

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      status_landed <= 1'b0;
      status_core_idle <= 1'b0;
      error_landed <= '0;
    end else begin
      if (status_capture) begin
        {status_core_idle, status_landed} <= status_source[1:0];
      end
      error_landed <= status_capture ? status_source[5:2] : 4'd0;
    end
  end

  // an event and a clearing write in one cycle leave the bit set
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      error_flags <= '0;
    end else if (write_access && word == WORD_ERROR) begin
      error_flags <= (error_flags & ~apb_pwdata[3:0]) | error_landed;
    end else begin
      error_flags <= error_flags | error_landed;
    end
  end

endmodule
