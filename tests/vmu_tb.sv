`timescale 1ns/1ps

module vmu_tb;

  import vmu_tb_pkg::*;

  // clocks and resets

  real period_ns = 1.25;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic preset_n = 0;
  logic aresetn = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk is offset from clk so that the two domains never share an edge
  initial begin
    #0.37;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // ports

  logic cmd_valid = 0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;

  logic lane_ld_valid;
  logic lane_ld_ready = 0;
  logic [255:0] lane_ld_data;
  logic lane_ld_last;
  logic lane_ld_error;

  logic lane_st_valid = 0;
  logic lane_st_ready;
  logic [255:0] lane_st_data = '0;

  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [6:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic [6:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid;
  logic axi_awready;
  logic [39:0] axi_awaddr;
  logic [6:0] axi_awid;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [6:0] axi_bid;
  logic [1:0] axi_bresp;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  vmu_top dut (.*);

  axi_memory u_memory (.core_rst_n(rst_n), .*);

  apb_master u_apb (.*);

  // register map

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_RA_DISTANCE = 12'h004;
  localparam logic [11:0] REG_RA_RESERVE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_ID = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h564D_5531;

  // bench state

  longint cycle = 0;
  longint watchdog_cycles = 200000;
  string test_name = "basic";
  int unsigned seed = 1;
  bit checks_armed = 0;
  bit bank_checks = 0;
  // the command source and the lanes are in reset with the unit at power-up
  bit powering_up = 1;

  int command_gap_percent = 0;
  bit command_hold = 0;

  int store_gap_percent = 0;
  bit store_hold = 0;
  // store blocks the lanes may still send, or -1 for no limit
  int store_allowance = -1;
  longint store_blocks_taken = 0;
  realtime store_block_time[longint];
  bit record_store_times = 0;

  bit lanes_stalled = 0;
  int lane_ready_percent = 100;
  longint blocks_taken = 0;
  realtime block_time[longint];
  bit record_block_times = 0;
  // the lanes drop ready for stall_length cycles once they have taken block stall_at_block, or every
  // stall_period blocks
  longint stall_at_block = -1;
  int stall_period = 0;
  int stall_length = 0;
  int stall_left = 0;
  bit lane_waiting = 0;
  block_t lane_held_data = '0;
  logic lane_held_last = 0;
  logic lane_held_error = 0;

  int rst_high_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", cycle));
      finish_run();
    end
    // the log shows the first 40 failures only, so a run ends there
    if (bench_log::failures >= 40) begin
      finish_run();
    end
  end

  // no case waits anywhere near this long with work outstanding and no transfer at any port
  longint stall_cycles = 10000;
  longint last_transfer = 0;

  always @(posedge clk) begin
    if ((cmd_valid && cmd_ready) || (lane_ld_valid && lane_ld_ready) || (lane_st_valid && lane_st_ready) ||
        (axi_arvalid && axi_arready) || (axi_rvalid && axi_rready) || (axi_awvalid && axi_awready) ||
        (axi_wvalid && axi_wready) || (axi_bvalid && axi_bready) || !bench_busy()) begin
      last_transfer <= cycle;
    end else if (cycle - last_transfer > stall_cycles) begin
      fail($sformatf("watchdog: no transfer at any port for %0d cycles with work outstanding (%0d commands, %0d lane blocks, %0d writes left; memory: %s)",
                     stall_cycles, stim.command_queue.size(), board.expected_lane.size(), board.expected_writes.size(),
                     u_memory.state()));
      finish_run();
    end
  end

  // command driver

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      if (stim.command_queue.size() == 0) begin
        fail("command transfer with no command in the bench");
      end else if (!rst_n) begin
        // taken before the synchronized reset arrived, and then discarded by it
        void'(stim.command_queue.pop_front());
      end else begin
        board.accept(stim.command_queue.pop_front());
      end
    end
    if (!powering_up && stim.command_queue.size() != 0 &&
        ((cmd_valid && !cmd_ready) || (!command_hold && !command_random.chance(command_gap_percent)))) begin
      cmd_valid <= 1;
      cmd_data <= stim.command_queue[0];
    end else begin
      cmd_valid <= 0;
    end
  end

  // lane store source

  always @(posedge clk) begin
    if (lane_st_valid && lane_st_ready && stim.store_queue.size() != 0) begin
      void'(stim.store_queue.pop_front());
      if (store_allowance > 0) begin
        store_allowance--;
      end
      if (record_store_times) begin
        store_block_time[store_blocks_taken] = $realtime;
      end
      store_blocks_taken++;
    end
    if (!powering_up && stim.store_queue.size() != 0 && ((lane_st_valid && !lane_st_ready) ||
                                                         (!store_hold && store_allowance != 0 && !store_random.chance(store_gap_percent)))) begin
      lane_st_valid <= 1;
      lane_st_data <= stim.store_queue[0];
    end else begin
      lane_st_valid <= 0;
    end
  end

  // lane load sink

  always @(posedge clk) begin
    if (rst_n && lane_waiting && !(lane_ld_valid && lane_ld_data == lane_held_data &&
                                   lane_ld_last == lane_held_last && lane_ld_error == lane_held_error)) begin
      fail("lane load block withdrawn or changed before the lanes took it");
    end
    lane_waiting = rst_n && lane_ld_valid && !lane_ld_ready;
    lane_held_data = lane_ld_data;
    lane_held_last = lane_ld_last;
    lane_held_error = lane_ld_error;
    if (stall_left > 0) begin
      stall_left--;
    end
    if (lane_ld_valid && lane_ld_ready && !rst_n) begin
      $display("lane block of a discarded load taken at %0.3f ns, before the synchronized reset", $realtime);
    end else if (lane_ld_valid && lane_ld_ready) begin
      board.check_lane(lane_ld_data, lane_ld_last, lane_ld_error);
      if (record_block_times) begin
        block_time[blocks_taken] = $realtime;
      end
      blocks_taken++;
      if (blocks_taken == stall_at_block || (stall_period != 0 && blocks_taken % stall_period == 0)) begin
        stall_left = stall_length;
      end
    end
    lane_ld_ready <= !powering_up && !lanes_stalled && stall_left == 0 && lane_random.chance(lane_ready_percent);
  end

  // reads against the loads that need them

  // a read is needed while a lane block with bytes from its line has still to reach the lanes, and with k lane
  // blocks taken no access beyond those of block k and 130 more has issued, which bounds the lines reached
  bit fetch_watch = 0;
  longint fetch_base = 0;
  longint fetch_taken = 0;
  longint fetch_lanes = 0;
  longint fetch_accesses = 0;
  int fetch_distance = 0;
  longint line_need[address_t];
  address_t run_line[$];
  longint run_last[$];
  int access_run[$];
  longint accesses_through[$];
  int unneeded_reads = 0;
  int beyond_reads = 0;
  string first_unneeded = "";
  string first_beyond = "";

  function automatic void watch_start(int distance);
    if (bench_busy()) begin
      fail("fetch watch started with loads outstanding");
    end
    fetch_watch = 1;
    fetch_base = blocks_taken;
    fetch_taken = blocks_taken;
    fetch_lanes = 0;
    fetch_accesses = 0;
    fetch_distance = distance;
    line_need.delete();
    run_line.delete();
    run_last.delete();
    access_run.delete();
    accesses_through.delete();
    unneeded_reads = 0;
    beyond_reads = 0;
    first_unneeded = "";
    first_beyond = "";
  endfunction

  // unit-stride and strided loads only
  function automatic void watch_load(int mode, int ew, int length, address_t base, int stride = 0);
    command_t command = make_command(OP_LOAD, mode, ew, 0, length, base, stride);
    int per_block = 32 / element_bytes(command);
    int accesses = mode == MODE_STRIDED ? length : lane_blocks(command);
    submit(command);
    for (int j = 0; j < accesses; j++) begin
      int block = mode == MODE_STRIDED ? j / per_block : j;
      longint lane = fetch_base + fetch_lanes + longint'(block);
      address_t address;
      address_t line;
      if (mode == MODE_STRIDED) begin
        address = (base & ~address_t'(element_bytes(command) - 1)) + address_t'(j) * stride_of(command);
      end else begin
        address = (base & ~address_t'(31)) + address_t'(32 * j);
      end
      line = address & ADDRESS_MASK & ~address_t'(63);
      if (run_line.size() == 0 || run_line[$] != line) begin
        run_line.push_back(line);
        run_last.push_back(lane);
      end else begin
        run_last[$] = lane;
      end
      access_run.push_back(run_line.size() - 1);
      if (!line_need.exists(line) || line_need[line] < lane) begin
        line_need[line] = lane;
      end
      fetch_accesses++;
      if (mode != MODE_STRIDED || j % per_block == per_block - 1 || j == accesses - 1) begin
        accesses_through.push_back(fetch_accesses);
      end
    end
    fetch_lanes += longint'(lane_blocks(command));
  endfunction

  function automatic void check_fetch(address_t line);
    longint taken = fetch_taken - fetch_base;
    longint issued;
    int reached;
    int first = -1;
    if (!line_need.exists(line) || line_need[line] < fetch_taken) begin
      unneeded_reads++;
      if (first_unneeded == "") begin
        first_unneeded = $sformatf("line %010h at %0.3f ns with %0d lane blocks taken", line, $realtime, taken);
      end
      return;
    end
    foreach (run_line[r]) begin
      if (first < 0 && run_line[r] == line && run_last[r] >= fetch_taken) begin
        first = r;
      end
    end
    issued = accesses_through[taken < accesses_through.size() ? taken : accesses_through.size() - 1] + 130;
    reached = issued >= access_run.size() ? run_line.size() : access_run[issued - 1] + 1;
    if (first >= reached + fetch_distance) begin
      beyond_reads++;
      if (first_beyond == "") begin
        first_beyond = $sformatf("line %0d of the stream (%010h) at %0.3f ns, at most %0d lines reached", first,
                                 line, $realtime, reached);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (fetch_watch && rst_n && lane_ld_valid && lane_ld_ready) begin
      fetch_taken++;
    end
    if (fetch_watch && axi_arvalid && axi_arready) begin
      check_fetch(address_t'(axi_araddr));
    end
  end

  task automatic watch_finish(string where);
    fetch_watch = 0;
    $display("%s: %0d lines in the stream, %0d reads that no load needs, %0d beyond the distance", where,
             run_line.size(), unneeded_reads, beyond_reads);
    if (unneeded_reads != 0) begin
      fail($sformatf("%s: %0d reads that no load needs, the first of %s", where, unneeded_reads, first_unneeded));
    end
    if (beyond_reads != 0) begin
      fail($sformatf("%s: %0d reads beyond the run-ahead distance %0d, the first of %s", where, beyond_reads,
                     fetch_distance, first_beyond));
    end
  endtask

  // reset rules at the ports

  // The pin is sampled low at edge e and the synchronized reset is low from e + 1 to the second edge
  // after the pin is sampled high again, so the ports behind it are closed from e + 2 until then.
  // In test mode the pin bypasses the synchronizer and the ports open as soon as it rises.
  function automatic bit in_reset_window(logic pin, int low_run, int high_run, int last_low_run, bit bypass);
    return (!pin && low_run >= 3) || (pin && !bypass && high_run <= 2 && last_low_run >= 3);
  endfunction

  int rst_low_run = 0;
  int rst_high_run = 0;
  int rst_last_low_run = 0;

  always @(posedge clk) begin
    rst_high_cycles <= rst_n ? rst_high_cycles + 1 : 0;
    if (rst_n) begin
      if (rst_low_run != 0) rst_last_low_run = rst_low_run;
      rst_low_run = 0;
      rst_high_run++;
    end else begin
      rst_high_run = 0;
      rst_low_run++;
    end
    if (checks_armed && in_reset_window(rst_n, rst_low_run, rst_high_run, rst_last_low_run, test_mode) &&
        (cmd_ready || lane_ld_valid || lane_st_ready || axi_rready || axi_bready)) begin
      fail($sformatf("port open at a clk edge with the core in reset (cmd_ready %0d lane_ld_valid %0d lane_st_ready %0d rready %0d bready %0d)",
                     cmd_ready, lane_ld_valid, lane_st_ready, axi_rready, axi_bready));
    end
    if (checks_armed && rst_n && rst_high_cycles >= 8 && !axi_bready) begin
      fail("axi_bready low outside reset");
    end
  end

  int preset_low_run = 0;
  int preset_high_run = 0;
  int preset_last_low_run = 0;

  always @(posedge pclk) begin
    if (preset_n) begin
      if (preset_low_run != 0) preset_last_low_run = preset_low_run;
      preset_low_run = 0;
      preset_high_run++;
    end else begin
      preset_high_run = 0;
      preset_low_run++;
    end
    if (checks_armed && in_reset_window(preset_n, preset_low_run, preset_high_run, preset_last_low_run, test_mode) &&
        apb_pready) begin
      fail("apb_pready high at a pclk edge with the APB domain in reset");
    end
  end

  // only the synchronized reset reaches the outputs, so none of them moves between edges when a pin falls
  logic [8:0] outputs_before_reset;

  function automatic logic [8:0] handshake_outputs();
    return {cmd_ready, lane_ld_valid, lane_st_ready, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready,
            apb_pready};
  endfunction

  task automatic check_outputs_held(string which);
    logic [8:0] after = handshake_outputs();
    if (!test_mode && after != outputs_before_reset) begin
      fail($sformatf("%s pin changed outputs between clock edges: cmd_ready lane_ld_valid lane_st_ready arvalid awvalid wvalid rready bready pready %09b to %09b",
                     which, outputs_before_reset, after));
    end
  endtask

  // stimulus helpers

  function automatic address_t fresh_region(int bytes = 65536);
    return stim.fresh_region(bytes);
  endfunction

  function automatic void submit(command_t command);
    stim.submit(command);
  endfunction

  function automatic void load(int mode, int ew, int nf, int length, address_t base, int stride = 0);
    stim.load(mode, ew, nf, length, base, stride);
  endfunction

  function automatic void store(int mode, int ew, int nf, int length, address_t base, int stride = 0);
    stim.store(mode, ew, nf, length, base, stride);
  endfunction

  function automatic void load_block(address_t address);
    load(MODE_UNIT, 3, 0, 4, address);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit bench_busy();
    return stim.command_queue.size() != 0 || stim.store_queue.size() != 0 || board.expected_lane.size() != 0 ||
           board.expected_writes.size() != 0 || u_memory.busy() || cmd_valid || lane_st_valid;
  endfunction

  // one process runs every drain, so a call costs only its request
  bit drain_pending = 0;
  string drain_where = "";
  int drain_limit = 0;

  task automatic drain(string where, int limit = 30000);
    drain_where = where;
    drain_limit = limit;
    drain_pending = 1;
    wait (!drain_pending);
  endtask

  initial begin
    forever begin
      longint start;
      wait (drain_pending);
      start = cycle;
      while (bench_busy()) begin
        @(negedge clk);
        if (cycle - start > drain_limit) begin
          fail($sformatf("%s: not drained after %0d cycles (%0d commands, %0d store blocks, %0d lane blocks, %0d writes left; memory: %s)",
                         drain_where, drain_limit, stim.command_queue.size(), stim.store_queue.size(),
                         board.expected_lane.size(), board.expected_writes.size(), u_memory.state()));
          finish_run();
        end
      end
      drain_pending = 0;
    end
  end

  task automatic start_case(string name);
    $display("CASE %s at %0.3f ns", name, $realtime);
    bench_log::current_case = name;
  endtask

  // register helpers

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_config_landed(string where, int limit = 24);
    logic [31:0] status;
    int polls = 0;
    forever begin
      u_apb.read(REG_STATUS, status);
      if (status[0]) begin
        break;
      end
      polls++;
      if (polls * 3 > limit) begin
        fail($sformatf("%s: STATUS.config_landed still 0 after %0d pclk cycles", where, polls * 3));
        break;
      end
    end
  endtask

  task automatic check_error_register(string where);
    wait_pclk(20);
    u_apb.check(REG_ERROR, {28'h0, u_memory.error_events}, $sformatf("ERROR (%s)", where));
  endtask

  task automatic clear_error_bits(logic [3:0] mask);
    u_apb.write(REG_ERROR, {28'h0, mask});
    u_memory.error_events &= ~mask;
  endtask

  task automatic set_run_ahead(bit enable, int distance, int reserve);
    u_apb.write(REG_RA_DISTANCE, 32'(distance));
    u_apb.write(REG_RA_RESERVE, 32'(reserve));
    u_apb.write(REG_CTRL, {31'h0, enable});
    wait_pclk(18);
  endtask

  task automatic check_idle_status(string where);
    wait_pclk(20);
    u_apb.check(REG_STATUS, 32'h3, $sformatf("STATUS when idle (%s)", where));
  endtask

  // power-up: both resets together, then release

  task automatic power_up();
    rst_n = 0;
    preset_n = 0;
    aresetn = 0;
    repeat (2) @(posedge clk);
    checks_armed = 1;

    // The interconnect leaves its reset once both pins have been low for 4 pclk cycles, and so runs against
    // the unit's outputs while the unit is still in reset. It cannot leave earlier, because the AXI valid
    // registers are cleared only when the APB reset has crossed into the core domain, about 2 pclk and 3 clk
    // cycles after the pins fall, and until then they hold their power-up values.
    repeat (4) @(posedge pclk);
    #5.0;
    aresetn = 1;

    repeat (2) @(posedge pclk);
    #1.3;
    preset_n = 1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    powering_up = 0;
    u_apb.in_reset = 0;
    u_apb.next_wait_limit = 2;
    wait_config_landed("power-up");
  endtask

  // end of run

  task automatic finish_run();
    if (board.expected_lane.size() != 0) begin
      fail($sformatf("%0d lane load blocks never arrived", board.expected_lane.size()));
    end
    if (board.expected_writes.size() != 0) begin
      fail($sformatf("%0d AXI writes never arrived", board.expected_writes.size()));
    end
    $display("checked %0d commands, %0d lane load blocks, %0d AXI writes, %0d AXI reads in %0d cycles",
             board.commands_accepted, board.lane_blocks_checked, board.writes_checked, u_memory.ar_total, cycle);
    if (bench_log::failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures, first: %s", bench_log::failures, bench_log::first_failure);
      $error("bench failed");
    end
    $finish;
  endtask

  // refill-ahead bounds: with the lanes stalled, a unit-stride stream is fetched at most
  // 64 + RA_DISTANCE lines beyond the last block the lanes took (none here)

  task automatic check_run_ahead_bound(int distance, bit enabled, string where);
    address_t region = fresh_region(65536);
    longint highest = -1;
    lanes_stalled = 1;
    wait_cycles(4);
    u_memory.clear_counts();
    for (int c = 0; c < 4; c++) begin
      load(MODE_UNIT, 3, 0, 512, region + address_t'(c) * 4096);
    end
    wait_cycles(1500);
    foreach (u_memory.ar_log[i]) begin
      if (u_memory.ar_log[i] >= region && u_memory.ar_log[i] < region + 16384) begin
        longint index = longint'((u_memory.ar_log[i] - region) / 64);
        if (index > highest) highest = index;
      end
    end
    $display("%s: distance %0d enabled %0d, highest line fetched %0d", where, distance, enabled, highest);
    // the interface bound with no block taken: line (0 + 130) div 2 + RA_DISTANCE
    if (highest > 65 + (enabled ? distance : 0)) begin
      fail($sformatf("%s: line %0d fetched with the lanes stalled at block 0, limit %0d", where, highest,
                     65 + (enabled ? distance : 0)));
    end
    if (enabled && distance >= 2 && highest < 64) begin
      fail($sformatf("%s: refill-ahead enabled with distance %0d but nothing fetched past the load queue (line %0d)",
                     where, distance, highest));
    end
    if (highest < 0) begin
      fail($sformatf("%s: no line of the stream fetched", where));
    end
    lanes_stalled = 0;
    drain(where);
  endtask

  // basic run

  // two full groups and a tail group of every field count at every element width, loaded from memory and
  // then again from the cache
  task automatic segment_every_format();
    address_t loads = fresh_region(65536);
    address_t stores = fresh_region(65536);
    start_case("segment_load_every_format");
    u_memory.round_trip = 40;
    for (int pass = 0; pass < 2; pass++) begin
      address_t address = loads;
      for (int nf = 0; nf < 8; nf++) begin
        for (int ew = 0; ew < 4; ew++) begin
          int per_block = 32 >> ew;
          int tail = 1 + (nf + 3 * ew) % (per_block - 1);
          load(MODE_SEGMENT, ew, nf, 2 * per_block + tail, address);
          address += address_t'(32 * 3 * (nf + 1) + 32);
        end
      end
      drain(pass == 0 ? "segment_load_every_format" : "segment_load_every_format from the cache");
    end

    start_case("segment_store_every_format");
    for (int nf = 0; nf < 8; nf++) begin
      for (int ew = 0; ew < 4; ew++) begin
        int per_block = 32 >> ew;
        int tail = 1 + (2 * nf + ew) % (per_block - 1);
        store(MODE_SEGMENT, ew, nf, per_block + tail, stores);
        load(MODE_SEGMENT, ew, nf, per_block + tail, stores);
        stores += address_t'(32 * 2 * (nf + 1) + 64);
      end
    end
    drain("segment_store_every_format");
  endtask

  // the lanes drop ready for one cycle and for 40 cycles inside a group, with every line hitting
  task automatic segment_lanes_stall();
    address_t base = fresh_region(65536);
    int formats[2][2] = '{'{7, 0}, '{2, 1}};
    start_case("segment_lanes_stall_in_group");
    u_memory.round_trip = 40;
    load(MODE_UNIT, 3, 0, 4 * 96, base);
    drain("segment_lanes_stall_in_group warm-up");
    foreach (formats[i]) begin
      int fields = formats[i][0] + 1;
      int per_block = 32 >> formats[i][1];
      longint start = blocks_taken;
      stall_at_block = start + fields + fields / 2;
      stall_length = 1;
      load(MODE_SEGMENT, formats[i][1], formats[i][0], 6 * per_block, base);
      for (int waited = 0; waited < 400 && blocks_taken <= stall_at_block; waited++) @(negedge clk);
      stall_at_block = start + 3 * fields + fields - 2;
      stall_length = 40;
      drain("segment_lanes_stall_in_group");
      if (blocks_taken != start + 6 * fields) begin
        fail($sformatf("segment_lanes_stall_in_group: %0d lane blocks, expected %0d", blocks_taken - start, 6 * fields));
      end
    end
    stall_at_block = -1;
  endtask

  // reads held in the read pipeline by lane stalls
  task automatic lanes_stall_in_read_pipeline();
    address_t base = fresh_region(65536);
    int lengths[5] = '{1, 2, 3, 5, 9};
    string where = "lanes_stall_in_read_pipeline";
    start_case(where);
    u_memory.round_trip = 40;
    read_errors.add(base + 1024, base + 1088, RESP_SLVERR);
    load(MODE_STRIDED, 3, 0, 128, base, 64);
    drain({where, " warm-up"});
    stall_period = 7;
    foreach (lengths[i]) begin
      stall_length = lengths[i];
      load(MODE_UNIT, 3, 0, 4 * 64, base);
      load(MODE_UNIT, 0, 0, 32 * 40 - 5, base + 2048);
      load(MODE_STRIDED, 3, 0, 64, base + 8, 40);
      load(MODE_STRIDED, 2, 0, 72, base + 4, 36);
      load(MODE_SEGMENT, 1, 2, 48, base + 4096);
      load(MODE_SEGMENT, 3, 0, 32, base + 960);
      drain(where, 4000);
    end
    stall_period = 0;
    read_errors.clear();
    check_error_register(where);
    clear_error_bits(4'hF);
  endtask

  // replay words held at the head of the replay queue
  task automatic replay_head_waits();
    address_t base = fresh_region(65536);
    string where = "replay_head_waits";
    int round_trip = u_memory.round_trip;
    start_case(where);
    u_memory.round_trip = 60;
    u_memory.clear_counts();
    for (int i = 0; i < 8; i++) begin
      for (int bank = 0; bank < 4; bank++) begin
        load_block(base + 64 * address_t'(bank) + 32 * address_t'(i % 2));
      end
    end
    drain(where, 3000);
    for (int bank = 0; bank < 4; bank++) begin
      address_t warm = base + 16384 + 64 * address_t'(bank);
      address_t line = base + 4096 + 64 * address_t'(bank);
      load(MODE_STRIDED, 3, 0, 24, warm, 256);
      drain({where, " warm-up"});
      u_memory.round_trip = 30;
      for (int i = 0; i < 5; i++) begin
        load_block(line + 32 * address_t'(i % 2));
      end
      load(MODE_STRIDED, 3, 0, 48, warm, 256);
      for (int i = 0; i < 5; i++) begin
        load_block(line + 32 * address_t'(i % 2));
        load(MODE_STRIDED, 3, 0, 4, warm + 256, 256);
      end
      drain(where, 3000);
      u_memory.round_trip = 60;
    end
    for (int bank = 0; bank < 4; bank++) begin
      check_reads(base + 64 * address_t'(bank), 1, where);
      check_reads(base + 4096 + 64 * address_t'(bank), 1, where);
    end
    u_memory.round_trip = round_trip;
  endtask

  // lines k and l of one bank come back as k0 x0 x1 k1 l0 l1 on R, x of another bank, while loads that hit
  // read block 0 of the bank in two cycles of every three. k1 then lands in the first beat register, l0 in
  // the second, and l1 in the first again while l0 waits for its macro pair, so l1 must still be written
  // once l0 is, with no beat behind it. The due cycles are swept against the hits.
  task automatic refill_beats_split();
    u_memory.interleave = 1;
    for (int bank = 0; bank < 4; bank++) begin
      address_t warm = fresh_region(65536) + 64 * address_t'(bank);
      u_memory.round_trip = 40;
      load(MODE_STRIDED, 3, 0, 40, warm, 256);
      drain("refill_beats_split warm-up");
      for (int offset = 0; offset < 4; offset++) begin
        address_t base = fresh_region(65536);
        address_t lines[3] = '{base + 64 * address_t'((bank + 1) % 4), base + 256 * 62 + 64 * address_t'(bank),
                               base + 256 * 63 + 64 * address_t'(bank)};
        int delay[3] = '{1, 0, 3};
        longint start;
        u_memory.round_trip = 400;
        u_memory.clear_counts();
        foreach (lines[i]) begin
          load(MODE_STRIDED, 3, 0, 1, lines[i], 256);
        end
        load(MODE_STRIDED, 3, 0, 40, warm, 256);
        for (int waited = 0; waited < 200 && u_memory.reads.size() < 3; waited++) @(negedge clk);
        // x goes ahead of k and l in the memory's pick order
        start = u_memory.cycle + 10 + offset;
        foreach (lines[i]) begin
          if (!u_memory.schedule_read(lines[i], start + longint'(delay[i]))) begin
            fail($sformatf("refill_beats_split bank %0d: no read of line %010h to schedule", bank, lines[i]));
          end
        end
        drain($sformatf("refill_beats_split bank %0d offset %0d", bank, offset), 2000);
      end
    end
    u_memory.interleave = 0;
    u_memory.round_trip = 40;
  endtask

  task automatic test_basic();
    address_t region = fresh_region(65536);
    address_t other = fresh_region(65536);

    start_case("unit_stride_miss_then_hit");
    u_memory.round_trip = 40;
    load(MODE_UNIT, 3, 0, 128, region);
    load(MODE_UNIT, 3, 0, 128, region);
    drain("unit_stride_miss_then_hit");
    u_memory.clear_counts();
    load(MODE_UNIT, 2, 0, 64, region + 256);
    drain("hits");
    if (u_memory.ar_total != 0 && u_memory.ar_log.size() != 0) begin
      fail($sformatf("hits: %0d reads for lines that were loaded before", u_memory.ar_log.size()));
    end

    start_case("merges_and_replays");
    for (int i = 0; i < 6; i++) begin
      load_block(region + 4096 + address_t'(32 * (i % 2)));
    end
    load(MODE_UNIT, 0, 0, 64, region + 4096);
    drain("merges_and_replays");
    if (u_memory.ar_count[region + 4096] != 1) begin
      fail($sformatf("merges: line fetched %0d times", u_memory.ar_count[region + 4096]));
    end

    replay_head_waits();

    start_case("partial_blocks_and_tails");
    load(MODE_UNIT, 0, 0, 45, region + 8192 + 7);
    load(MODE_UNIT, 1, 0, 3, region + 8192 + 64);
    load(MODE_UNIT, 2, 0, 9, region + 8192 + 128);
    load(MODE_UNIT, 3, 0, 5, region + 8192 + 192);
    load(3, 3, 0, 6, region + 8192 + 320, 4096);
    drain("partial_blocks_and_tails");

    start_case("length_zero");
    load(MODE_UNIT, 3, 0, 0, region);
    load(MODE_STRIDED, 2, 0, 0, region, 64);
    store(MODE_SEGMENT, 1, 3, 0, region);
    load(MODE_UNIT, 0, 0, 1, region + 12288);
    store(MODE_UNIT, 3, 0, 0, region);
    load(MODE_SEGMENT, 0, 7, 0, region);
    drain("length_zero");

    start_case("strided_loads");
    load(MODE_STRIDED, 3, 0, 10, region + 16384, 64);
    load(MODE_STRIDED, 2, 0, 17, region + 16384 + 3, 200);
    load(MODE_STRIDED, 1, 0, 33, region + 20480, -34);
    load(MODE_STRIDED, 0, 0, 70, region + 24576, 5);
    load(MODE_STRIDED, 3, 0, 9, region + 16384, 0);
    load(MODE_STRIDED, 2, 0, 12, region + 28672, 4096);
    load(MODE_STRIDED, 3, 0, 8, other, 16);
    drain("strided_loads");

    start_case("segment_loads");
    load(MODE_SEGMENT, 0, 1, 40, region + 32768);
    load(MODE_SEGMENT, 1, 2, 20, region + 33792);
    load(MODE_SEGMENT, 2, 7, 9, region + 34816);
    load(MODE_SEGMENT, 3, 0, 7, region + 36864);
    load(MODE_SEGMENT, 3, 4, 5, region + 37888);
    load(MODE_SEGMENT, 2, 3, 8, region + 38912 + 17);
    drain("segment_loads");

    segment_every_format();
    segment_lanes_stall();
    lanes_stall_in_read_pipeline();

    start_case("unit_stride_stores");
    store(MODE_UNIT, 3, 0, 8, region);
    load(MODE_UNIT, 3, 0, 8, region);
    store(MODE_UNIT, 0, 0, 13, region + 64 + 5);
    load(MODE_UNIT, 3, 0, 8, region + 64);
    store(MODE_UNIT, 1, 0, 40, other + 1024);
    load(MODE_UNIT, 1, 0, 48, other + 1024);
    drain("unit_stride_stores");

    start_case("strided_stores");
    store(MODE_STRIDED, 3, 0, 6, region + 16384, 64);
    load(MODE_STRIDED, 3, 0, 6, region + 16384, 64);
    store(MODE_STRIDED, 0, 0, 40, region + 20480, 3);
    load(MODE_UNIT, 0, 0, 128, region + 20480);
    store(MODE_STRIDED, 2, 0, 5, other + 8192, -4);
    store(MODE_STRIDED, 3, 0, 4, other + 9000, 0);
    load(MODE_UNIT, 3, 0, 8, other + 8192 - 32);
    load(MODE_UNIT, 3, 0, 4, other + 8992);
    drain("strided_stores");

    start_case("segment_stores");
    store(MODE_SEGMENT, 2, 2, 10, region + 32768);
    load(MODE_SEGMENT, 2, 2, 10, region + 32768);
    load(MODE_UNIT, 2, 0, 30, region + 32768);
    store(MODE_SEGMENT, 0, 6, 3, other + 16384);
    load(MODE_UNIT, 0, 0, 21, other + 16384);
    store(MODE_SEGMENT, 3, 1, 5, other + 20480);
    load(MODE_SEGMENT, 3, 1, 5, other + 20480);
    drain("segment_stores");

    start_case("refill_beats_split");
    refill_beats_split();

    start_case("stalls_and_gaps");
    lane_ready_percent = 40;
    command_gap_percent = 30;
    store_gap_percent = 50;
    u_memory.ar_ready_percent = 60;
    u_memory.aw_ready_percent = 50;
    u_memory.w_ready_percent = 50;
    u_memory.reorder = 1;
    u_memory.jitter = 20;
    for (int i = 0; i < 24; i++) begin
      address_t base = region + address_t'(random_below(8192));
      case (random_below(6))
        0: load(MODE_UNIT, int'(random_below(4)), 0, 1 + int'(random_below(100)), base);
        1: load(MODE_STRIDED, int'(random_below(4)), 0, 1 + int'(random_below(40)), base, int'(random_below(300)) - 150);
        2: load(MODE_SEGMENT, int'(random_below(4)), int'(random_below(8)), 1 + int'(random_below(20)), base);
        3: store(MODE_UNIT, int'(random_below(4)), 0, 1 + int'(random_below(100)), base);
        4: store(MODE_STRIDED, int'(random_below(4)), 0, 1 + int'(random_below(20)), base, int'(random_below(300)) - 150);
        default: store(MODE_SEGMENT, int'(random_below(4)), int'(random_below(8)), 1 + int'(random_below(12)), base);
      endcase
    end
    drain("stalls_and_gaps");
    lane_ready_percent = 100;
    command_gap_percent = 0;
    store_gap_percent = 0;
    u_memory.ar_ready_percent = 100;
    u_memory.aw_ready_percent = 100;
    u_memory.w_ready_percent = 100;
    u_memory.reorder = 0;
    u_memory.jitter = 0;
    check_idle_status("basic");
  endtask

  // ordering run

  task automatic wait_for_read(address_t line, int limit = 2000);
    int waited = 0;
    while (!u_memory.ar_count.exists(line)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no read of line %010h after %0d cycles", line, limit));
        break;
      end
    end
  endtask

  task automatic check_reads(address_t line, int expected, string where);
    int seen = u_memory.ar_count.exists(line) ? u_memory.ar_count[line] : 0;
    if (seen != expected) begin
      fail($sformatf("%s: line %010h read %0d times, expected %0d", where, line, seen, expected));
    end
  endtask

  // the last fetch of a line came after the B response of the last write to it
  task automatic check_fetch_after_response(address_t line, string where);
    if (!u_memory.ar_cycle.exists(line)) begin
      fail($sformatf("%s: line %010h never fetched", where, line));
    end else if (!u_memory.b_cycle.exists(line)) begin
      fail($sformatf("%s: line %010h fetched at cycle %0d with its write still unanswered", where, line,
                     u_memory.ar_cycle[line]));
    end else if (u_memory.ar_cycle[line] <= u_memory.b_cycle[line]) begin
      fail($sformatf("%s: line %010h fetched at cycle %0d, its write's B response at cycle %0d", where, line,
                     u_memory.ar_cycle[line], u_memory.b_cycle[line]));
    end
  endtask

  task automatic wait_writes_outstanding(int count, string where, int limit = 2000);
    for (int waited = 0; u_memory.writes_outstanding < count; waited++) begin
      if (waited > limit) begin
        fail($sformatf("%s: %0d writes outstanding after %0d cycles, expected %0d", where,
                       u_memory.writes_outstanding, limit, count));
        return;
      end
      @(negedge clk);
    end
  endtask

  // the first count transfers of one channel came in consecutive cycles, and with exact no others came
  task automatic check_every_cycle(longint cycles[$], int count, bit exact, string where, string channel);
    if (cycles.size() < count || (exact && cycles.size() != count)) begin
      fail($sformatf("%s: %0d %s transfers, expected %s%0d", where, cycles.size(), channel, exact ? "" : "at least ",
                     count));
    end
    for (int i = 1; i < cycles.size() && i < count; i++) begin
      if (cycles[i] != cycles[i - 1] + 1) begin
        fail($sformatf("%s: %s transfer %0d came %0d cycles after the one before", where, channel, i,
                       cycles[i] - cycles[i - 1]));
        return;
      end
    end
  endtask

  // a fetch held by the write hold goes out soon after the response that releases it
  task automatic check_released_by(address_t line, address_t written, string where, int limit = 16);
    if (!u_memory.ar_cycle.exists(line) || !u_memory.b_cycle.exists(written)) begin
      fail($sformatf("%s: line %010h fetched %0d times, line %010h answered %0d", where, line,
                     u_memory.ar_cycle.exists(line), written, u_memory.b_cycle.exists(written)));
    end else if (u_memory.ar_cycle[line] <= u_memory.b_cycle[written] ||
                 u_memory.ar_cycle[line] > u_memory.b_cycle[written] + limit) begin
      fail($sformatf("%s: line %010h fetched at cycle %0d, the B response of the write to %010h at cycle %0d", where,
                     line, u_memory.ar_cycle[line], written, u_memory.b_cycle[written]));
    end
  endtask

  // a full set of outstanding writes, one block to each line, with every B response held back, and loads
  // that miss on the line of the oldest write and on that of the youngest. The oldest write's line is
  // alone in its 2 KB region and the youngest is the last write of its region and line bucket, so each
  // fetch is released by its own write's response.
  task automatic fetch_behind_write_set();
    address_t base = fresh_region(65536);
    address_t oldest = base;
    address_t youngest = base + 2048 + 64 * address_t'(WRITES_OUTSTANDING - 2);
    int responses;
    start_case("fetch_behind_oldest_write");
    u_memory.round_trip = 40;
    u_memory.write_round_trip = 20;
    u_memory.clear_counts();
    u_memory.b_hold = 1;
    store(MODE_UNIT, 3, 0, 4, oldest);
    for (int i = 1; i < WRITES_OUTSTANDING; i++) begin
      store(MODE_UNIT, 3, 0, 4, base + 2048 + 64 * address_t'(i - 1) + 32 * address_t'(i % 2));
    end
    load(MODE_UNIT, 3, 0, 8, oldest);
    load(MODE_UNIT, 3, 0, 8, youngest);
    wait_writes_outstanding(WRITES_OUTSTANDING, "fetch_behind_oldest_write");
    wait_cycles(60);
    check_reads(oldest, 0, "fetch_behind_oldest_write, every B held");
    check_reads(youngest, 0, "fetch_behind_youngest_write, every B held");
    responses = u_memory.b_total;
    u_memory.b_allowance = 1;
    u_memory.b_hold = 0;
    for (int waited = 0; waited < 200 && u_memory.b_total == responses; waited++) @(negedge clk);
    wait_cycles(60);
    check_reads(youngest, 0, "fetch_behind_youngest_write, only the oldest B sent");
    check_released_by(oldest, oldest, "fetch_behind_oldest_write");

    start_case("fetch_behind_youngest_write");
    u_memory.b_allowance = -1;
    drain("fetch_behind_youngest_write");
    check_released_by(youngest, youngest, "fetch_behind_youngest_write");
    check_reads(oldest, 1, "fetch_behind_oldest_write");
    check_reads(youngest, 1, "fetch_behind_youngest_write");
    u_memory.write_round_trip = 12;
  endtask

  // a write marks both buckets of a fetch's line, or two writes mark one each, with B held. The fetch
  // waits although no write is to its line, and goes out after the first response that clears a bucket.
  task automatic fetch_held_by_bucket();
    address_t base = (fresh_region(262144) + 131071) & ~address_t'(131071);
    // one region up and 32 regions up fold to the same bucket, and the line bits stay
    address_t written = base + 64 * 9;
    address_t held = written + 2048 + 65536;
    address_t line_mate = base + 4096 + 64 * 20;
    address_t region_mate = base + 2048 * 5 + 64 * 3;
    address_t held_twice = base + 2048 * 5 + 64 * 20;
    string where = "fetch_held_by_bucket";
    start_case(where);
    if (line_bucket(held) != line_bucket(written) || region_bucket(held) != region_bucket(written) ||
        line_bucket(held_twice) != line_bucket(line_mate) || region_bucket(held_twice) != region_bucket(region_mate) ||
        region_bucket(held_twice) == region_bucket(line_mate) || line_bucket(held_twice) == line_bucket(region_mate)) begin
      fail($sformatf("%s: lines chosen with the wrong buckets", where));
    end
    u_memory.round_trip = 40;
    u_memory.write_round_trip = 20;
    u_memory.clear_counts();
    u_memory.b_hold = 1;
    store(MODE_UNIT, 3, 0, 4, written);
    // the marks are made when the master takes the address, so the load follows the AW transfer
    wait_writes_outstanding(1, where);
    wait_cycles(4);
    load(MODE_UNIT, 3, 0, 8, held);
    wait_cycles(120);
    check_reads(held, 0, {where, ", one write marks both buckets"});
    u_memory.b_hold = 0;
    drain(where);
    check_released_by(held, written, where);

    u_memory.clear_counts();
    u_memory.b_hold = 1;
    store(MODE_UNIT, 3, 0, 4, line_mate);
    store(MODE_UNIT, 3, 0, 4, region_mate + 32);
    wait_writes_outstanding(2, where);
    wait_cycles(4);
    load(MODE_UNIT, 3, 0, 8, held_twice);
    wait_cycles(120);
    check_reads(held_twice, 0, {where, ", two writes mark one bucket each"});
    u_memory.b_allowance = 1;
    u_memory.b_hold = 0;
    for (int waited = 0; waited < 300 && !u_memory.ar_cycle.exists(held_twice); waited++) @(negedge clk);
    check_released_by(held_twice, line_mate, {where, ", two writes"});
    u_memory.b_allowance = -1;
    drain(where);
    u_memory.write_round_trip = 12;
  endtask

  // single-block loads, with a full store in their middle, issued in every cycle from well
  // before to well after the line's last R beat
  task automatic landing_race(address_t line, int latency, bit strided);
    u_memory.round_trip = latency;
    load_block(line);
    wait_for_read(line);
    wait_cycles(latency - 24);
    if (strided) begin
      load(MODE_STRIDED, 3, 0, 24, line + 32, 0);
      store(MODE_UNIT, 3, 0, 8, line);
      load(MODE_STRIDED, 3, 0, 24, line, 32);
    end else begin
      for (int i = 0; i < 48; i++) begin
        if (i == 24) begin
          store(MODE_UNIT, 3, 0, 4, line + 32);
        end
        load_block(line + address_t'(32 * (i % 2)));
      end
    end
    drain("landing_race");
    check_reads(line, 1, "landing_race");
  endtask

  // line 24 of the walk finds its set full of unread prefetched lines and is retried. Held store data
  // stop the access unit before the walk and again once it has read those four lines, and the retried
  // line and the four lines behind it must be fetched before it moves on.
  task automatic probe_retry_resend();
    set_run_ahead(1, 40, 2);
    u_memory.round_trip = 60;
    for (int bank = 0; bank < 4; bank++) begin
      address_t base = fresh_region(131072);
      address_t store_line = base + 64 * address_t'((bank + 2) % 4);
      address_t set_line = base + 256 * 5 + 64 * address_t'(bank);
      address_t retried = set_line + 4 * 16384;
      address_t behind = base + 256 * 35 + 64 * address_t'(bank);
      u_memory.clear_counts();
      store_allowance = 0;
      store(MODE_UNIT, 3, 0, 4, store_line + 256 * 40);
      load(MODE_STRIDED, 3, 0, 16, base + 256 * 6 + 64 * address_t'(bank), 256);
      load(MODE_STRIDED, 3, 0, 4, set_line, 16384);
      store(MODE_UNIT, 3, 0, 4, store_line + 256 * 41);
      load(MODE_STRIDED, 3, 0, 4, base + 256 * 25 + 64 * address_t'(bank), 256);
      load_block(retried);
      load(MODE_STRIDED, 3, 0, 4, behind, 256);
      wait_cycles(250);
      check_reads(retried, 0, $sformatf("probe_retry_resend bank %0d, set full of unread lines", bank));
      store_allowance = 1;
      wait_cycles(300);
      check_reads(retried, 1, $sformatf("probe_retry_resend bank %0d, retried line", bank));
      for (int i = 0; i < 4; i++) begin
        check_reads(behind + 256 * address_t'(i), 1, $sformatf("probe_retry_resend bank %0d, line behind it", bank));
      end
      store_allowance = -1;
      drain("probe_retry_resend");
    end
    set_run_ahead(0, 64, 2);
  endtask

  // probes waiting on a bank that a one-set strided load keeps busy
  task automatic probe_outlives_line();
    string where = "probe_outlives_line";
    start_case(where);
    set_run_ahead(1, 47, 1);
    u_memory.round_trip = 20;
    u_memory.jitter = 140;
    watch_start(47);
    for (int round = 0; round < 8; round++) begin
      address_t other = fresh_region(4096);
      for (int i = 0; i < 6; i++) begin
        watch_load(MODE_UNIT, 3, 4 * (1 + i % 3), other + 512 * address_t'(i));
      end
      watch_load(MODE_STRIDED, 0, 58, 64'h84_895a_d3e3 + 256 * address_t'(round), 16384);
      drain(where, 4000);
    end
    watch_finish(where);
    u_memory.jitter = 0;
    set_run_ahead(0, 64, 2);
  endtask

  // a probe waiting behind a stride-256 stream to its bank
  task automatic probe_long_wait();
    string where = "probe_long_wait";
    address_t base = fresh_region(262144);
    start_case(where);
    set_run_ahead(1, 40, 1);
    u_memory.round_trip = 60;
    watch_start(40);
    watch_load(MODE_STRIDED, 3, 36, base, 256);
    watch_load(MODE_STRIDED, 3, 400, base + 131072 + 64, 256);
    for (int i = 0; i < 4; i++) begin
      watch_load(MODE_UNIT, 3, 8, base + 65536 + 1024 * address_t'(i));
    end
    drain(where, 20000);
    watch_finish(where);
    set_run_ahead(0, 64, 2);
  endtask

  // a waiting probe once an image that stops refill-ahead has landed
  task automatic probe_waiting_when_stopped(string how);
    address_t base = fresh_region(65536);
    address_t held = base + 64;
    address_t later[5] = '{base + 4096, base + 4096 + 64, base + 4096 + 128, base + 8192 + 64, base + 8192};
    string where = {"probe_waiting_when_", how};
    int reads[5];
    int round_trip = u_memory.round_trip;
    start_case(where);
    set_run_ahead(1, 47, 1);
    u_memory.round_trip = 40;
    u_memory.extra_latency[held] = 1200;
    u_memory.clear_counts();

    // loads of one slow line keep the credits of bank 1, and a store without data holds the access unit, so
    // only a probe can read the later lines
    store_allowance = 0;
    load(MODE_STRIDED, 3, 0, 48, held, 0);
    store(MODE_UNIT, 3, 0, 4, base + 12288 + 192);
    foreach (later[i]) begin
      load_block(later[i]);
    end
    wait_for_read(held);
    wait_cycles(100);
    if (how == "disabled") begin
      u_apb.write(REG_CTRL, 32'h0);
      wait_pclk(18);
    end else if (how == "distance_zero") begin
      u_apb.write(REG_RA_DISTANCE, 32'h0);
      wait_pclk(18);
    end else begin
      assert_apb_reset();
      release_apb_reset();
      wait_config_landed(where);
    end
    foreach (later[i]) begin
      reads[i] = u_memory.ar_count.exists(later[i]) ? u_memory.ar_count[later[i]] : 0;
    end
    for (int waited = 0; waited < 2000 && !u_memory.landed.exists(held); waited++) @(negedge clk);
    wait_cycles(300);
    foreach (later[i]) begin
      check_reads(later[i], reads[i], {where, ", access unit held behind a store"});
    end
    store_allowance = -1;
    drain(where);
    u_memory.extra_latency.delete(held);
    u_memory.round_trip = round_trip;
    set_run_ahead(0, 64, 2);
  endtask

  // A load of 129 blocks with the lanes stalled finds the 128 load data queue slots taken at its last
  // block, and the one-block store behind it waits in a candidate register, its lane block not yet read.
  // The segment store behind that must not assemble from the store data queue's read pointer until the
  // store has read its own. The lengths either side put the store elsewhere in the pipeline.
  task automatic segment_store_behind_waiting_store();
    address_t region = fresh_region(65536);
    int formats[3][2] = '{'{0, 2}, '{1, 7}, '{3, 1}};
    start_case("segment_store_behind_waiting_store");
    u_memory.round_trip = 40;
    for (int round = 0; round < 3; round++) begin
      address_t stores = region + 32768 + 4096 * address_t'(round);
      lanes_stalled = 1;
      load(MODE_UNIT, 3, 0, 4 * (128 + round), region);
      store(MODE_UNIT, 3, 0, 4, stores);
      store(MODE_SEGMENT, formats[round][0], formats[round][1], 40, stores + 96);
      wait_cycles(400);
      lanes_stalled = 0;
      drain("segment_store_behind_waiting_store");
      load(MODE_UNIT, 3, 0, 4 * 24, stores);
      drain("segment_store_behind_waiting_store reload");
    end
  endtask

  task automatic test_ordering();
    address_t region = fresh_region(65536);
    address_t line;
    int reserves[8] = '{0, 2, 6, 10, 14, 18, 22, PENDING_LINES};

    start_case("landing_race");
    for (int step = 0; step < 5; step++) begin
      landing_race(region + address_t'(64 * step), 48 + step, 0);
      landing_race(region + 4096 + address_t'(64 * step), 48 + step, step % 2 == 1);
    end

    start_case("store_after_pending_load");
    u_memory.round_trip = 200;
    u_memory.write_round_trip = 2;
    u_memory.reorder = 1;
    for (int i = 0; i < 4; i++) begin
      line = region + 8192 + address_t'(64 * i);
      load_block(line);
      if (i % 2 == 0) begin
        store(MODE_UNIT, 3, 0, 4, line);
      end else begin
        store(MODE_UNIT, 1, 0, 5, line + 6);
      end
      load(MODE_UNIT, 3, 0, 8, line);
    end
    line = region + 9216;
    load_block(line);
    store(MODE_UNIT, 3, 0, 4, line + 32);
    load(MODE_UNIT, 3, 0, 8, line);
    drain("store_after_pending_load");
    u_memory.reorder = 0;

    start_case("fetch_after_store");
    u_memory.round_trip = 20;
    u_memory.write_round_trip = 300;
    for (int i = 0; i < 4; i++) begin
      line = region + 10240 + address_t'(64 * i);
      if (i % 2 == 0) begin
        store(MODE_UNIT, 3, 0, 4, line + 32 * address_t'(i / 2));
      end else begin
        store(MODE_STRIDED, 2, 0, 3, line + 4, 12);
      end
      load(MODE_UNIT, 3, 0, 8, line);
    end
    drain("fetch_after_store");
    u_memory.write_round_trip = 12;

    start_case("partial_store_hit");
    u_memory.round_trip = 40;
    line = region + 11264;
    load(MODE_UNIT, 3, 0, 8, line);
    drain("partial_store_hit warm-up");
    store(MODE_UNIT, 0, 0, 5, line + 32);
    load(MODE_UNIT, 3, 0, 8, line);
    drain("partial_store_hit");
    check_reads(line, 2, "partial_store_hit");

    start_case("store_after_store");
    line = region + 12288;
    load(MODE_UNIT, 3, 0, 8, line);
    store(MODE_UNIT, 3, 0, 8, line);
    store(MODE_UNIT, 0, 0, 40, line + 4);
    store(MODE_STRIDED, 3, 0, 5, line + 16, 0);
    load(MODE_UNIT, 3, 0, 8, line);
    store(MODE_SEGMENT, 1, 1, 16, line);
    store(MODE_UNIT, 3, 0, 8, line);
    load(MODE_UNIT, 3, 0, 8, line);
    drain("store_after_store");

    segment_store_behind_waiting_store();

    start_case("refill_error_store");
    line = region + 13312;
    read_errors.add(line, line + 64, RESP_SLVERR, 1);
    load_block(line);
    load_block(line + 32);
    store(MODE_UNIT, 3, 0, 8, line);
    drain("refill_error_store");
    read_errors.clear();
    load(MODE_UNIT, 3, 0, 8, line);
    drain("refill_error_store reload");
    check_reads(line, 2, "refill_error_store");
    check_error_register("refill_error_store");
    clear_error_bits(4'hF);

    start_case("evict_before_drain");
    u_memory.round_trip = 60;
    line = region + 14336;
    lanes_stalled = 1;
    load_block(line);
    load_block(line + 32);
    load_block(line + 16384);
    store(MODE_UNIT, 1, 0, 3, line + 8);
    wait_cycles(300);
    lanes_stalled = 0;
    drain("evict_before_drain");

    start_case("replays_with_lanes_stalled");
    line = region + 15360;
    lanes_stalled = 1;
    load(MODE_UNIT, 3, 0, 64, region + 20480);
    load_block(line);
    for (int i = 0; i < 5; i++) begin
      load_block(line + address_t'(32 * (i % 2)));
    end
    for (int i = 1; i <= 4; i++) begin
      load_block(line + address_t'(16384 * i));
      load(MODE_UNIT, 3, 0, 8, region + 20480 + address_t'(64 * i));
    end
    wait_cycles(600);
    lanes_stalled = 0;
    drain("replays_with_lanes_stalled");
    check_reads(line, 1, "replays_with_lanes_stalled");

    start_case("returns_out_of_order");
    u_memory.round_trip = 30;
    u_memory.jitter = 60;
    u_memory.reorder = 1;
    u_memory.interleave = 1;
    lane_ready_percent = 70;
    load(MODE_UNIT, 3, 0, 256, region + 24576);
    load(MODE_STRIDED, 2, 0, 24, region + 32768, 192);
    load(MODE_SEGMENT, 1, 3, 30, region + 36864);
    drain("returns_out_of_order");
    lane_ready_percent = 100;
    u_memory.jitter = 0;
    u_memory.interleave = 0;

    start_case("writes_ahead_of_older_reads");
    u_memory.round_trip = 150;
    u_memory.write_round_trip = 1;
    for (int i = 0; i < 40; i++) begin
      address_t base = region + 40960 + address_t'(64 * random_below(8)) + address_t'(random_below(64));
      case (random_below(4))
        0: store(MODE_UNIT, int'(random_below(4)), 0, 1 + int'(random_below(12)), base);
        1: store(MODE_STRIDED, 3, 0, 1 + int'(random_below(4)), base, 64);
        default: load(MODE_UNIT, int'(random_below(4)), 0, 1 + int'(random_below(40)), base);
      endcase
    end
    drain("writes_ahead_of_older_reads");
    u_memory.reorder = 0;
    u_memory.write_round_trip = 12;

    start_case("probe_retry_resend");
    probe_retry_resend();

    start_case("prefetch_set_full");
    u_memory.round_trip = 80;
    set_run_ahead(1, 128, 2);
    line = region + 49152 + 256;
    u_memory.extra_latency[line] = 500;
    load_block(line);
    for (int i = 1; i <= 4; i++) begin
      load_block(line + address_t'(16384 * i));
    end
    drain("prefetch_set_full");
    line = region + 49152 + 512;
    load(MODE_UNIT, 3, 0, 256, region + 20480);
    drain("prefetch_set_full warm-up");
    u_memory.extra_latency[line] = 500;
    lanes_stalled = 1;
    load_block(line);
    load(MODE_UNIT, 3, 0, 252, region + 20480);
    load(MODE_STRIDED, 3, 0, 12, line + 16384, 16384);
    load(MODE_STRIDED, 3, 0, 12, line + 32, 16384);
    wait_cycles(400);
    lanes_stalled = 0;
    drain("prefetch_set_full after a stall");

    start_case("probe_pending_line");
    u_memory.clear_counts();
    for (int distance = 1; distance <= 4; distance *= 2) begin
      address_t lines = fresh_region(65536);
      set_run_ahead(1, distance, 2);
      u_memory.round_trip = 100;
      for (int i = 0; i < 24; i++) begin
        load_block(lines + address_t'(64 * i));
        if (i > 0) begin
          load_block(lines + address_t'(64 * (i - 1)) + 32);
        end
      end
      drain("probe_pending_line");
      for (int i = 0; i < 24; i++) begin
        check_reads(lines + address_t'(64 * i), 1, "probe_pending_line");
      end
    end

    start_case("run_ahead_distance");
    u_memory.round_trip = 40;
    set_run_ahead(1, 8, 2);
    check_run_ahead_bound(8, 1, "run_ahead_distance");
    set_run_ahead(1, 0, 2);
    check_run_ahead_bound(0, 1, "run_ahead_distance_zero");

    // with the access unit held, each bank's walk fills every entry that the reserve leaves, the last
    // four with lines of one set, and the next line of that set then finds only unread lines there. The
    // reserves put the last free entries in each group of four.
    start_case("run_ahead_reserve");
    foreach (reserves[i]) begin
      set_run_ahead(1, 64, reserves[i]);
      u_memory.round_trip = 80;
      for (int bank = 0; bank < 4; bank++) begin
        address_t lines = fresh_region(131072) + 64 * address_t'(bank);
        address_t retried = lines + 256 * 40 + 4 * 16384;
        int expected = reserves[i] < PENDING_LINES ? PENDING_LINES - reserves[i] : 0;
        u_memory.clear_counts();
        store_hold = 1;
        store(MODE_UNIT, 3, 0, 4, lines - 64 * address_t'(bank) + 64 * address_t'((bank + 1) % 4) + 256 * 60);
        wait_cycles(20);
        u_memory.clear_peaks();
        if (expected > 4) begin
          load(MODE_STRIDED, 3, 0, expected - 4, lines, 256);
        end
        load(MODE_STRIDED, 3, 0, 4, lines + 256 * 40, 16384);
        load_block(retried);
        wait_cycles(250);
        $display("run_ahead_reserve: reserve %0d, peak reads in bank %0d %0d", reserves[i], bank, u_memory.bank_peak[bank]);
        if (u_memory.bank_peak[bank] != expected) begin
          fail($sformatf("run_ahead_reserve: %0d reads of bank %0d outstanding with the access unit stopped, reserve %0d, expected %0d",
                         u_memory.bank_peak[bank], bank, reserves[i], expected));
        end
        check_reads(retried, 0, $sformatf("run_ahead_reserve bank %0d, reserve %0d, set full of unread lines", bank, reserves[i]));
        store_hold = 0;
        drain("run_ahead_reserve");
        if (reserves[i] >= PENDING_LINES) break;
      end
    end
    set_run_ahead(0, 64, 2);

    probe_outlives_line();
    probe_long_wait();
    probe_waiting_when_stopped("disabled");
    probe_waiting_when_stopped("distance_zero");

    fetch_behind_write_set();
    fetch_held_by_bucket();
    u_memory.round_trip = 128;
  endtask

  // capacity run

  // B responses held until the outstanding limit is reached, then AWREADY held low for 200 cycles while
  // they return. W may run ahead of the held addresses up to its bound meanwhile.
  task automatic write_limit_then_address_held();
    address_t base = fresh_region(65536);
    int blocks = 2 * WRITES_OUTSTANDING + 2 * ADDRESS_LEAD + 16;
    string where = "write_limit_then_address_held";
    start_case(where);
    u_memory.write_round_trip = 128;
    u_memory.b_hold = 1;
    store(MODE_UNIT, 3, 0, 4 * blocks, base);
    wait_writes_outstanding(WRITES_OUTSTANDING, where);
    wait_cycles(40);
    u_memory.aw_hold = 1;
    u_memory.b_hold = 0;
    wait_cycles(200);
    if (u_memory.write_datas.size() != DATA_LEAD) begin
      fail($sformatf("%s: W of %0d writes taken with AWREADY low, expected %0d", where, u_memory.write_datas.size(),
                     DATA_LEAD));
    end
    u_memory.aw_hold = 0;
    drain(where);
    load(MODE_UNIT, 3, 0, 4 * blocks, base);
    drain(where);
    u_memory.write_round_trip = 12;
  endtask

  // both write channels held while the master takes more stores than the bound, then one released: it
  // takes exactly the bound, one per cycle, and the other channel follows at one per cycle once released
  task automatic channel_run_ahead(bit data_first);
    address_t base = fresh_region(65536);
    int lead = data_first ? DATA_LEAD : ADDRESS_LEAD;
    int blocks = lead + 8;
    string where = data_first ? "w_ahead_of_address_bound" : "address_ahead_of_w_bound";
    start_case(where);
    u_memory.write_round_trip = 12;
    u_memory.aw_hold = 1;
    u_memory.w_hold = 1;
    store(MODE_UNIT, 3, 0, 4 * blocks, base);
    wait_cycles(100 + blocks);
    u_memory.clear_write_cycles();
    u_memory.record_write_cycles = 1;
    if (data_first) begin
      u_memory.w_hold = 0;
    end else begin
      u_memory.aw_hold = 0;
    end
    wait_cycles(lead + 40);
    if (data_first) begin
      check_every_cycle(u_memory.w_cycles, lead, 1, where, "W");
    end else begin
      check_every_cycle(u_memory.aw_cycles, lead, 1, where, "AW");
    end
    u_memory.clear_write_cycles();
    u_memory.aw_hold = 0;
    u_memory.w_hold = 0;
    wait_cycles(lead + 20);
    if (data_first) begin
      check_every_cycle(u_memory.aw_cycles, lead, 0, {where, ", then"}, "AW");
    end else begin
      check_every_cycle(u_memory.w_cycles, lead, 0, {where, ", then"}, "W");
    end
    u_memory.record_write_cycles = 0;
    drain(where);
    load(MODE_UNIT, 3, 0, 4 * blocks, base);
    drain(where);
  endtask

  // every set of every bank starts empty, so lines 0 to 3 take ways 0 to 3. Round w loads the lines of
  // the other three ways, the one in way w's half first, which leaves way w both least recently used and
  // pointed at by the tree bits, so line 4 + w must evict line w. A wrong victim is read a second time.
  task automatic victim_order();
    address_t base = fresh_region(131072);
    u_memory.round_trip = 40;
    u_memory.clear_counts();
    // sets of even and odd bit count are filled apart, so that a set that takes another's fills shows
    for (int parity = 0; parity < 2; parity++) begin
      for (int line = 0; line < 4; line++) begin
        for (int set = 0; set < 64; set++) begin
          if ($countones(set) % 2 == parity) begin
            load(MODE_STRIDED, 3, 0, 4, base + 16384 * address_t'(line) + 256 * address_t'(set), 64);
          end
        end
      end
      drain("victim_order fill");
      if (parity == 0) begin
        for (int line = 0; line < 4; line++) begin
          for (int set = 0; set < 64; set++) begin
            if ($countones(set) % 2 == 0) begin
              load(MODE_STRIDED, 3, 0, 4, base + 16384 * address_t'(line) + 256 * address_t'(set), 64);
            end
          end
        end
      end
    end
    for (int way = 0; way <= 4; way++) begin
      int others[$];
      if (way < 4) begin
        others = '{way ^ 1, (way ^ 2) & 2, ((way ^ 2) & 2) + 1};
      end else begin
        others = '{0, 1, 2, 3};
      end
      foreach (others[i]) begin
        int line = others[i] < way ? 4 + others[i] : others[i];
        load(MODE_STRIDED, 3, 0, 256, base + 16384 * address_t'(line), 64);
      end
      if (way < 4) begin
        load(MODE_STRIDED, 3, 0, 256, base + 16384 * address_t'(4 + way), 64);
      end
      drain($sformatf("victim_order way %0d", way));
    end
    for (int line = 0; line < 8; line++) begin
      for (int i = 0; i < 256; i++) begin
        check_reads(base + 16384 * address_t'(line) + 64 * address_t'(i), 1,
                    $sformatf("victim_order bank %0d set %0d", i % 4, i / 4));
      end
    end
  endtask

  // load issue up to the 128 slots, with every R beat held
  task automatic load_issue_up_to_slots(int commands, int blocks);
    address_t base = fresh_region(65536);
    int lines = blocks == 1 ? commands : commands * blocks / 2;
    string where = $sformatf("load_issue_up_to_slots, %0d loads of %0d block%s", commands, blocks, blocks == 1 ? "" : "s");
    start_case("load_issue_up_to_slots");
    u_memory.round_trip = 40;
    u_memory.clear_counts();
    u_memory.r_hold = 1;
    for (int c = 0; c < commands; c++) begin
      if (blocks == 1) begin
        load_block(base + 256 * address_t'(c / 4) + 64 * address_t'(c % 4));
      end else begin
        load(MODE_UNIT, 3, 0, 4 * blocks, base + 32 * address_t'(blocks * c));
      end
    end
    wait_cycles(commands * blocks + 200);
    if (u_memory.ar_log.size() != lines || u_memory.reads.size() != lines) begin
      fail($sformatf("%s: %0d of %0d reads issued with every R beat held", where, u_memory.ar_log.size(), lines));
    end
    u_memory.r_hold = 0;
    drain(where);
    for (int i = 0; i < lines; i++) begin
      address_t line = blocks == 1 ? base + 256 * address_t'(i / 4) + 64 * address_t'(i % 4)
                                   : base + 64 * address_t'(i);
      check_reads(line, 1, where);
    end
  endtask

  // all entries of every bank in use at once. Line k of each bank is its k-th miss into an empty table,
  // so it takes entry k. Each round gives two entries merged loads and a full store that must wait for
  // the release, and two others a failed refill, in rows where no other bank fails.
  task automatic every_pending_entry();
    u_memory.round_trip = 200;
    for (int round = 0; round < PENDING_LINES / 2; round++) begin
      address_t base = fresh_region(65536);
      int merged[2] = '{PENDING_LINES - 2 - 2 * round, PENDING_LINES - 1 - 2 * round};
      u_memory.clear_counts();
      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 2; i++) begin
          int entry = (PENDING_LINES + 2 - 2 * round - i + 6 * bank) % PENDING_LINES;
          address_t line = base + 256 * address_t'(entry) + 64 * address_t'(bank);
          read_errors.add(line, line + 64, RESP_SLVERR);
        end
      end
      load(MODE_STRIDED, 3, 0, 4 * PENDING_LINES, base, 64);
      foreach (merged[i]) begin
        for (int bank = 0; bank < 4; bank++) begin
          load(MODE_STRIDED, 3, 0, 4, base + 256 * address_t'(merged[i]) + 64 * address_t'(bank), 0);
        end
      end
      foreach (merged[i]) begin
        for (int bank = 0; bank < 4; bank++) begin
          store(MODE_UNIT, 3, 0, 4, base + 256 * address_t'(merged[i]) + 64 * address_t'(bank));
        end
      end
      store(MODE_STRIDED, 3, 0, 4 * PENDING_LINES, base + 8, 64);
      drain($sformatf("every_pending_entry round %0d", round));
      read_errors.clear();
      for (int i = 0; i < 4 * PENDING_LINES; i++) begin
        address_t line = base + 64 * address_t'(i);
        logic [6:0] id = {2'(i % 4), 5'(i / 4)};
        if (!u_memory.ar_id.exists(line) || u_memory.ar_id[line] != id) begin
          fail($sformatf("every_pending_entry round %0d: line %010h read with id %02h, expected entry %0d of bank %0d (id %02h)",
                         round, line, u_memory.ar_id.exists(line) ? u_memory.ar_id[line] : 7'h7F, i / 4, i % 4, id));
        end
      end
    end
    check_error_register("every_pending_entry");
    clear_error_bits(4'hF);
  endtask

  // every entry of one bank allocated by a load, then a stream of hits to the bank that keeps its return
  // credits below the two that a replay needs, then misses to new lines. The lines land while the hits
  // run, and no entry may be released, or taken by a new miss, before its replay has read the line.
  task automatic replays_behind_hits();
    for (int bank = 0; bank < 4; bank++) begin
      address_t base = fresh_region(65536) + 64 * address_t'(bank);
      address_t warm = base + 16384 + 256 * 24;
      string where = $sformatf("replays_behind_hits bank %0d", bank);
      u_memory.round_trip = 40;
      load(MODE_STRIDED, 3, 0, 40, warm, 256);
      drain({where, " warm-up"});
      u_memory.clear_counts();
      load(MODE_STRIDED, 3, 0, PENDING_LINES, base, 256);
      for (int pass = 0; pass < 3; pass++) begin
        load(MODE_STRIDED, 3, 0, pass < 2 ? 40 : 20, warm, 256);
      end
      load(MODE_STRIDED, 3, 0, 4, base + 32768, 256);
      drain(where);
      for (int line = 0; line < PENDING_LINES; line++) begin
        check_reads(base + 256 * address_t'(line), 1, where);
      end
    end
  endtask

  // four lines of one set take its four ways in each bank, and loading them again must hit. Their tags
  // are all ones or all zeros but for two bits that tell them apart, so every tag bit of every way is
  // stored and compared as a one and as a zero.
  task automatic tag_bits();
    u_memory.round_trip = 40;
    for (int round = 0; round < 4; round++) begin
      address_t ones = round % 2 == 0 ? address_t'(26'h3FF_FFFF) : 0;
      int low = round < 2 ? 0 : 2;
      u_memory.clear_counts();
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 4; k++) begin
          address_t tag = (ones & ~(address_t'(3) << low)) | (address_t'(k) << low);
          load(MODE_STRIDED, 3, 0, 4, (tag << 14) + 256 * 9, 64);
        end
        drain("tag_bits");
      end
      for (int k = 0; k < 4; k++) begin
        for (int bank = 0; bank < 4; bank++) begin
          address_t tag = (ones & ~(address_t'(3) << low)) | (address_t'(k) << low);
          check_reads((tag << 14) + 256 * 9 + 64 * address_t'(bank), 1, $sformatf("tag_bits bank %0d", bank));
        end
      end
    end
  endtask

  task automatic test_capacity();
    address_t region = fresh_region(65536);
    address_t line;

    start_case("victim_order");
    victim_order();

    load_issue_up_to_slots(60, 1);
    load_issue_up_to_slots(30, 4);
    load_issue_up_to_slots(16, 8);

    start_case("every_pending_entry");
    every_pending_entry();

    start_case("replays_behind_hits");
    replays_behind_hits();

    start_case("tag_bits");
    tag_bits();

    start_case("every_block_in_one_bank");
    u_memory.round_trip = 100;
    load(MODE_STRIDED, 3, 0, 96, region, 256);
    for (int i = 0; i < 48; i++) begin
      load_block(region + 32768 + address_t'(256 * i) + address_t'(32 * (i % 2)));
    end
    load(MODE_STRIDED, 0, 0, 64, region + 1, 256);
    drain("every_block_in_one_bank");
    store(MODE_STRIDED, 3, 0, 40, region + 8, 256);
    load(MODE_STRIDED, 3, 0, 40, region + 8, 256);
    drain("every_block_in_one_bank stores");

    start_case("forty_loads_one_pending_line");
    line = region + 49152 + 64;
    for (int i = 0; i < 40; i++) begin
      load_block(line + address_t'(32 * (i % 2)));
    end
    load(MODE_STRIDED, 3, 0, 40, line + 16384 + 32, 0);
    drain("forty_loads_one_pending_line");
    check_reads(line, 1, "forty_loads_one_pending_line");
    check_reads(line + 16384, 1, "forty_loads_one_pending_line");

    start_case("victim_reserved");
    u_memory.round_trip = 60;
    line = fresh_region(131072) + 128;
    u_memory.r_hold = 1;
    u_memory.newest_first = 1;
    for (int i = 0; i < 5; i++) begin
      load_block(line + address_t'(16384 * i));
    end
    for (int waited = 0; waited < 200 && u_memory.reads.size() < 4; waited++) @(negedge clk);
    wait_cycles(70);
    u_memory.r_hold = 0;
    drain("victim_reserved");
    u_memory.newest_first = 0;
    for (int i = 0; i < 5; i++) begin
      check_reads(line + address_t'(16384 * i), 1, "victim_reserved");
    end

    start_case("reserved_set_wait");
    u_memory.round_trip = 120;
    line = fresh_region(131072) + 192;
    load_block(line + 7 * 16384);
    drain("reserved_set_wait warm-up");
    for (int i = 0; i < 6; i++) begin
      load_block(line + address_t'(16384 * i));
      load_block(line + 7 * 16384 + 32);
    end
    for (int i = 0; i < 6; i++) begin
      load_block(line + address_t'(16384 * i) + 32);
    end
    drain("reserved_set_wait");
    u_memory.reorder = 1;
    u_memory.jitter = 50;
    for (int i = 0; i < 8; i++) begin
      load(MODE_UNIT, 3, 0, 8, line + 65536 + address_t'(16384 * i));
    end
    drain("reserved_set_wait reordered");
    u_memory.reorder = 0;
    u_memory.jitter = 0;

    start_case("load_queue_full");
    u_memory.round_trip = 40;
    lanes_stalled = 1;
    load(MODE_UNIT, 3, 0, 600, fresh_region(65536));
    load(MODE_SEGMENT, 2, 2, 40, region + 20480);
    wait_cycles(500);
    lanes_stalled = 0;
    drain("load_queue_full");

    start_case("store_queue_full");
    store_hold = 1;
    for (int i = 0; i < 6; i++) begin
      store(MODE_UNIT, 3, 0, 64, region + 24576 + address_t'(512 * i));
    end
    wait_cycles(50);
    store_hold = 0;
    for (int i = 0; i < 6; i++) begin
      load(MODE_UNIT, 3, 0, 64, region + 24576 + address_t'(512 * i));
    end
    drain("store_queue_full");

    write_limit_then_address_held();
    channel_run_ahead(1);
    channel_run_ahead(0);
  endtask

  // core reset run

  task automatic assert_core_reset(bit keep_command);
    $display("rst_n asserted at %0.3f ns", $realtime);
    outputs_before_reset = handshake_outputs();
    rst_n = 0;
    board.image.copy_from(memory);
    u_memory.core_reset();
    board.expected_lane.delete();
    board.expected_writes.delete();
    board.store_data.delete();
    stim.store_queue.delete();
    if (!keep_command) begin
      stim.command_queue.delete();
    end
    #0.01;
    check_outputs_held("rst_n");
  endtask

  task automatic release_core_reset();
    int waited = 0;
    repeat (6) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1;
    $display("rst_n released at %0.3f ns", $realtime);
    while (!(cmd_ready && lane_st_ready)) begin
      @(posedge clk);
      #0.01;
      waited++;
      if (waited > 8) begin
        fail($sformatf("cmd_ready %0d lane_st_ready %0d still low 8 cycles after rst_n rose", cmd_ready,
                       lane_st_ready));
        break;
      end
    end
  endtask

  // a store that the unit took before the reset completes later with its own data, which the loads
  // submitted next must see
  task automatic wait_old_writes(string where, int limit = 400);
    for (int waited = 0; u_memory.stale_write_owed(); waited++) begin
      if (waited > limit) begin
        fail($sformatf("%s: a write from before the core reset still owed after %0d cycles", where, limit));
        break;
      end
      @(negedge clk);
    end
  endtask

  // a core reset while the lanes take a segment group, and a segment load presented from the reset on, so
  // that it is taken in the first cycle of cmd_ready
  task automatic segment_reset_in_group();
    address_t base = fresh_region(65536);
    longint start;
    int accepted;
    start_case("segment_core_reset_in_group");
    u_memory.round_trip = 40;
    load(MODE_UNIT, 3, 0, 4 * 128, base);
    drain("segment_core_reset_in_group warm-up");
    start = blocks_taken;
    load(MODE_SEGMENT, 0, 7, 32 * 8, base);
    load(MODE_SEGMENT, 2, 4, 8 * 8, base + 2048);
    for (int waited = 0; waited < 400 && blocks_taken < start + 19; waited++) @(negedge clk);
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset(0);
    repeat (2) @(posedge clk);
    #0.01;
    load(MODE_SEGMENT, 1, 2, 16 * 3, base + 1024);
    release_core_reset();
    accepted = board.commands_accepted;
    @(posedge clk);
    #0.01;
    if (board.commands_accepted != accepted + 1) begin
      fail("segment_core_reset_in_group: load held valid from the release not taken in the first cycle of cmd_ready");
    end
    drain("segment_core_reset_in_group");
    load(MODE_SEGMENT, 0, 7, 32 * 2, base);
    drain("segment_core_reset_in_group, group again");
  endtask

  task automatic test_core_reset();
    address_t region = fresh_region(65536);
    address_t written = region + 4096;
    address_t orphan = region + 8192;
    address_t failing = region + 12288;
    address_t after = region + 16384;
    int accepted;
    int aw_before;

    start_case("core_reset_with_reads_and_writes_outstanding");
    set_run_ahead(1, 16, 2);
    u_memory.round_trip = 60;
    load(MODE_UNIT, 3, 0, 128, region);
    drain("core_reset warm-up");
    read_errors.add(failing, failing + 64, RESP_SLVERR);
    u_memory.round_trip = 250;
    u_memory.write_round_trip = 400;
    aw_before = u_memory.aw_total;
    store(MODE_UNIT, 3, 0, 4, written);
    while (u_memory.aw_total == aw_before || u_memory.write_addresses.size() != 0) @(negedge clk);
    u_memory.w_hold = 1;
    store(MODE_UNIT, 3, 0, 4, orphan);
    while (u_memory.aw_total < aw_before + 2) @(negedge clk);
    load(MODE_UNIT, 3, 0, 64, region + 20480);
    load_block(failing);
    load(MODE_UNIT, 3, 0, 32, region);
    wait_cycles(40);
    if (u_memory.reads.size() < 4) begin
      fail($sformatf("core_reset: only %0d reads outstanding before the reset", u_memory.reads.size()));
    end

    // reset falls between edges while a command transfer is pending
    load_block(after);
    forever begin
      @(negedge clk);
      if (cmd_valid && cmd_ready) break;
    end
    assert_core_reset(1);
    // a transfer at the edges before the synchronized reset is discarded with the rest
    repeat (2) @(posedge clk);
    #0.01;
    if (stim.command_queue.size() == 0) begin
      load_block(after);
    end
    release_core_reset();
    accepted = board.commands_accepted;
    @(posedge clk);
    #0.01;
    if (board.commands_accepted != accepted + 1 && stim.command_queue.size() != 0) begin
      fail("command held valid from the reset release was not taken in the first cycle of cmd_ready");
    end
    u_memory.w_hold = 0;
    drain("core_reset first command");

    // stale responses set no error bit
    while (u_memory.stale_busy()) @(negedge clk);
    check_error_register("stale responses after core reset");
    u_apb.check(REG_CTRL, 32'h1, "CTRL after core reset");
    u_apb.check(REG_RA_DISTANCE, 32'd16, "RA_DISTANCE after core reset");
    u_apb.check(REG_RA_RESERVE, 32'd2, "RA_RESERVE after core reset");
    u_apb.check(REG_ID, ID_VALUE, "ID after core reset");
    check_idle_status("after core reset");

    start_case("core_reset_every_later_load");
    u_memory.round_trip = 60;
    u_memory.write_round_trip = 12;
    load(MODE_UNIT, 3, 0, 24, written - 32);
    load(MODE_UNIT, 3, 0, 24, orphan - 32);
    load(MODE_UNIT, 3, 0, 64, region + 20480);
    load(MODE_UNIT, 3, 0, 128, region);
    load(MODE_UNIT, 3, 0, 4, failing);
    drain("core_reset_every_later_load");
    check_error_register("after core reset");
    clear_error_bits(4'hF);

    start_case("core_reset_in_stream");
    for (int round = 0; round < 3; round++) begin
      u_memory.round_trip = 40 + 50 * round;
      u_memory.reorder = round == 1;
      lane_ready_percent = 60;
      store_gap_percent = 20;
      for (int i = 0; i < 12; i++) begin
        address_t base = region + 32768 + address_t'(random_below(8192));
        case (random_below(4))
          0: store(MODE_UNIT, 3, 0, 1 + int'(random_below(32)), base);
          1: store(MODE_STRIDED, 2, 0, 1 + int'(random_below(16)), base, 72);
          2: load(MODE_SEGMENT, 1, 2, 1 + int'(random_below(40)), base);
          default: load(MODE_UNIT, 3, 0, 1 + int'(random_below(200)), base);
        endcase
      end
      wait_cycles(60 + int'(random_below(200)));
      @(posedge clk);
      #(period_ns * (0.1 + 0.2 * round));
      assert_core_reset(0);
      release_core_reset();
      lane_ready_percent = 100;
      store_gap_percent = 0;
      wait_old_writes("core_reset_in_stream");
      load(MODE_UNIT, 3, 0, 1024, region + 32768);
      load(MODE_STRIDED, 3, 0, 32, region + 32768 + 8, 200);
      drain("core_reset_in_stream");
    end
    u_memory.reorder = 0;

    // test_mode takes the reset straight from the pin, and the unit then runs as usual
    start_case("core_reset_in_test_mode");
    u_memory.round_trip = 60;
    load(MODE_UNIT, 3, 0, 256, region + 32768);
    wait_cycles(100);
    test_mode = 1;
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset(0);
    release_core_reset();
    load(MODE_UNIT, 3, 0, 256, region + 32768);
    store(MODE_UNIT, 2, 0, 30, region + 33000);
    load(MODE_SEGMENT, 2, 1, 20, region + 32768);
    drain("core_reset_in_test_mode");
    test_mode = 0;

    // one full store to a cached block of each bank after each of two resets. Whatever count of
    // stores an unreset store register pointer kept, one of the two rounds starts it wrong. The reset
    // discards the cache, so the second round fetches the lines of the first again.
    start_case("core_reset_store_registers");
    for (int round = 0; round < 2; round++) begin
      @(posedge clk);
      #(period_ns * 0.3);
      assert_core_reset(0);
      release_core_reset();
      u_memory.clear_counts();
      for (int bank = 0; bank < 4; bank++) begin
        load_block(region + 49152 + 64 * address_t'(bank));
        store(MODE_UNIT, 3, 0, 4, region + 49152 + 64 * address_t'(bank));
        load_block(region + 49152 + 64 * address_t'(bank));
      end
      drain("core_reset_store_registers");
      for (int bank = 0; bank < 4; bank++) begin
        check_reads(region + 49152 + 64 * address_t'(bank), 1, "core_reset_store_registers");
      end
    end
    set_run_ahead(0, 64, 2);

    test_w_first();
    segment_reset_in_group();
  endtask

  // APB reset run

  task automatic check_defaults(string where);
    u_apb.check(REG_CTRL, 32'h0, {"CTRL ", where});
    u_apb.check(REG_RA_DISTANCE, 32'h40, {"RA_DISTANCE ", where});
    u_apb.check(REG_RA_RESERVE, 32'h2, {"RA_RESERVE ", where});
    u_apb.check(REG_ERROR, 32'h0, {"ERROR ", where});
    u_apb.check(REG_ID, ID_VALUE, {"ID ", where});
  endtask

  task automatic assert_apb_reset();
    $display("preset_n asserted at %0.3f ns", $realtime);
    outputs_before_reset = handshake_outputs();
    preset_n = 0;
    u_memory.error_events = '0;
    #0.01;
    check_outputs_held("preset_n");
  endtask

  // In test mode the bypass releases the APB domain with the pin, so the first access gets no wait state.
  task automatic release_apb_reset();
    repeat (5) @(posedge pclk);
    #3.0;
    preset_n = 1;
    u_apb.next_wait_limit = test_mode ? 0 : 2;
  endtask

  task automatic background_traffic(address_t region, int commands);
    for (int i = 0; i < commands; i++) begin
      address_t base = region + address_t'(random_below(16384));
      while (stim.command_queue.size() > 4) @(negedge clk);
      case (random_below(5))
        0: store(MODE_UNIT, 3, 0, 1 + int'(random_below(32)), base);
        1: load(MODE_STRIDED, int'(random_below(4)), 0, 1 + int'(random_below(24)), base, int'(random_below(512)) - 256);
        2: load(MODE_SEGMENT, int'(random_below(4)), int'(random_below(8)), 1 + int'(random_below(24)), base);
        default: load(MODE_UNIT, 3, 0, 1 + int'(random_below(256)), base);
      endcase
      wait_cycles(int'(random_below(20)));
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    address_t region = fresh_region(65536);

    start_case("register_defaults");
    check_defaults("after power-up");
    u_apb.check(REG_STATUS, 32'h3, "STATUS after power-up");
    u_apb.read(12'h018, data, 1);
    if (data !== 32'h0) fail($sformatf("unmapped read returned %08h", data));
    u_apb.read(12'hFFC, data, 1);
    u_apb.write(12'h020, 32'hFFFF_FFFF, 1);
    u_apb.write(REG_STATUS, 32'hFFFF_FFFF);
    u_apb.write(REG_ID, 32'h0);
    u_apb.write(REG_CTRL, 32'hFFFF_FFFE);
    u_apb.write(REG_RA_DISTANCE, 32'hFFFF_FF40);
    u_apb.write(REG_RA_RESERVE, 32'hFFFF_FFE2);
    check_defaults("after writes of unused bits");
    u_apb.write(REG_CTRL, 32'hFFFF_FFFF);
    u_apb.write(REG_RA_DISTANCE, 32'hFFFF_FFFF);
    u_apb.write(REG_RA_RESERVE, 32'hFFFF_FFFF);
    u_apb.check(REG_CTRL, 32'h1, "CTRL written with ones");
    u_apb.check(REG_RA_DISTANCE, 32'hFF, "RA_DISTANCE written with ones");
    u_apb.check(REG_RA_RESERVE, 32'h1F, "RA_RESERVE written with ones");
    u_apb.write(12'h001, 32'h0);
    u_apb.check(12'h003, 32'h0, "CTRL through paddr[1:0] ignored");

    start_case("apb_reset_mid_traffic");
    set_run_ahead(1, 32, 3);
    lane_ready_percent = 70;
    fork
      background_traffic(region, 40);
      begin
        wait_cycles(300);
        @(negedge pclk);
        #2.0;
        assert_apb_reset();
        release_apb_reset();
        u_apb.check(REG_CTRL, 32'h0, "CTRL in the first access after preset_n");
        $display("first APB access after preset_n took %0d wait states", u_apb.last_wait_states);
        check_defaults("after preset_n alone");
        wait_config_landed("APB reset");
      end
    join
    lane_ready_percent = 100;
    drain("apb_reset_mid_traffic");

    start_case("apb_reset_restores_default_image");
    check_run_ahead_bound(64, 0, "apb_reset_restores_default_image");

    start_case("apb_reset_during_register_write");
    fork
      u_apb.write(REG_RA_DISTANCE, 32'h10);
      begin
        wait (apb_penable === 1'b1);
        #1.0;
        u_apb.abort = 1;
        assert_apb_reset();
      end
    join
    release_apb_reset();
    u_apb.abort = 0;
    check_defaults("after preset_n during a write");

    start_case("apb_reset_during_image_transfer");
    u_apb.write(REG_RA_DISTANCE, 32'h20);
    u_apb.write(REG_CTRL, 32'h1);
    wait_pclk(1);
    #2.0;
    assert_apb_reset();
    release_apb_reset();
    wait_config_landed("APB reset during transfer");
    check_defaults("after preset_n during a transfer");
    check_run_ahead_bound(64, 0, "apb_reset_during_image_transfer");

    probe_waiting_when_stopped("apb_reset");

    start_case("apb_reset_error_bits");
    read_errors.add(region + 65536 - 64, region + 65536, RESP_DECERR);
    load_block(region + 65536 - 64);
    drain("apb_reset_error_bits");
    check_error_register("before preset_n");
    assert_apb_reset();
    release_apb_reset();
    check_defaults("after preset_n with error bits set");

    // the first access after each release is a read of a written register, then a write
    start_case("apb_reset_in_test_mode");
    test_mode = 1;
    for (int round = 0; round < 2; round++) begin
      u_apb.write(REG_RA_DISTANCE, 32'h11);
      u_apb.write(REG_RA_RESERVE, 32'h7);
      @(negedge pclk);
      #2.0;
      assert_apb_reset();
      release_apb_reset();
      if (round == 0) begin
        u_apb.check(REG_RA_DISTANCE, 32'h40, "RA_DISTANCE in the first access after preset_n in test mode");
      end else begin
        u_apb.write(REG_RA_DISTANCE, 32'h23);
        u_apb.check(REG_RA_DISTANCE, 32'h23, "RA_DISTANCE written in the first access after preset_n in test mode");
      end
      u_apb.check(REG_RA_RESERVE, 32'h2, "RA_RESERVE after preset_n in test mode");
      wait_config_landed("APB reset in test mode");
    end
    test_mode = 0;
    assert_apb_reset();
    release_apb_reset();
    check_defaults("after preset_n following test mode");
  endtask

  // AXI errors run

  // B responses with SLVERR, then DECERR, then both, among writes at one block per cycle
  task automatic write_errors_in_stream();
    address_t base = fresh_region(65536);
    address_t streams[3] = '{base, base + 16384, base + 32768};
    logic [3:0] expected[3] = '{4'h4, 4'h8, 4'hC};
    start_case("write_errors_in_stream");
    u_memory.write_round_trip = 128;
    write_errors.add(streams[0] + 32 * 20, streams[0] + 32 * 24, RESP_SLVERR);
    write_errors.add(streams[1] + 32 * 41, streams[1] + 32 * 42, RESP_DECERR);
    write_errors.add(streams[2] + 32 * 3, streams[2] + 32 * 4, RESP_SLVERR);
    write_errors.add(streams[2] + 32 * 60, streams[2] + 32 * 64, RESP_DECERR);
    foreach (streams[i]) begin
      store(MODE_UNIT, 3, 0, 256, streams[i]);
      drain("write_errors_in_stream");
      if (u_memory.error_events != expected[i]) begin
        fail($sformatf("write_errors_in_stream: error responses %04b sent, expected %04b", u_memory.error_events,
                       expected[i]));
      end
      check_error_register($sformatf("write_errors_in_stream %0d", i));
      clear_error_bits(4'hF);
    end
    foreach (streams[i]) begin
      load(MODE_UNIT, 3, 0, 256, streams[i]);
    end
    drain("write_errors_in_stream loads");
    u_memory.write_round_trip = 12;
  endtask

  // one failed line in segment loads: the line of block 3F, which for an odd F holds the last block of
  // group 2 and the first of group 3. Only the groups with a block in that line carry lane_ld_error.
  // ten misses of one bank in flight together, each refilled with an error on its first beat alone, so
  // that every entry from 0 to 9 of that bank's pending-line table keeps a failed flag past a good beat
  task automatic failed_line_every_entry();
    address_t base = fresh_region(65536);
    start_case("failed_line_every_entry");
    u_memory.round_trip = 100;
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 10; k++) begin
        address_t line = base + address_t'(256 * k + 64 * bank);
        read_errors.add(line, line + 64, k % 2 == 0 ? RESP_SLVERR : RESP_DECERR, 0, 1);
        load_block(line + 32 * address_t'(k % 2));
      end
      drain($sformatf("failed_line_every_entry bank %0d", bank));
      check_error_register($sformatf("failed_line_every_entry bank %0d", bank));
      clear_error_bits(4'h3);
      read_errors.clear();
    end
    u_memory.round_trip = 128;
  endtask

  task automatic segment_refill_error();
    address_t base = fresh_region(65536);
    int formats[6][2] = '{'{0, 3}, '{2, 0}, '{4, 2}, '{5, 1}, '{6, 3}, '{7, 0}};
    address_t address = base;
    start_case("segment_refill_error_in_group");
    u_memory.round_trip = 60;
    foreach (formats[i]) begin
      int fields = formats[i][0] + 1;
      int per_block = 32 >> formats[i][1];
      address_t line = (address + address_t'(32 * 3 * fields)) & ~address_t'(63);
      read_errors.add(line, line + 64, i % 2 == 0 ? RESP_SLVERR : RESP_DECERR);
      load(MODE_SEGMENT, formats[i][1], formats[i][0], 6 * per_block - per_block / 2, address);
      address += address_t'(32 * 6 * fields + 511) & ~address_t'(255);
    end
    drain("segment_refill_error_in_group");
    check_error_register("segment_refill_error_in_group");
    clear_error_bits(4'h3);
    read_errors.clear();
    address = base;
    foreach (formats[i]) begin
      int fields = formats[i][0] + 1;
      int per_block = 32 >> formats[i][1];
      load(MODE_SEGMENT, formats[i][1], formats[i][0], 6 * per_block - per_block / 2, address);
      address += address_t'(32 * 6 * fields + 511) & ~address_t'(255);
    end
    drain("segment_refill_error_in_group, failed lines fetched again");
  endtask

  task automatic test_axi_errors();
    address_t region = fresh_region(65536);
    address_t slverr = region + 4096;
    address_t decerr = region + 8192;
    address_t second_beat = region + 12288;
    address_t mixed = region + 16384;
    address_t write_slverr = region + 20480;
    address_t write_decerr = region + 24576;
    address_t every_slot = region + 32768;

    read_errors.add(slverr, slverr + 128, RESP_SLVERR);
    read_errors.add(decerr, decerr + 64, RESP_DECERR);
    read_errors.add(second_beat, second_beat + 64, RESP_SLVERR, 1);
    read_errors.add(mixed, mixed + 64, RESP_SLVERR, 1);
    read_errors.add(mixed, mixed + 64, RESP_DECERR);
    read_errors.add(every_slot, every_slot + 4160, RESP_SLVERR);
    write_errors.add(write_slverr, write_slverr + 4096, RESP_SLVERR);
    write_errors.add(write_decerr, write_decerr + 4096, RESP_DECERR);
    u_memory.round_trip = 60;

    start_case("read_slverr");
    load(MODE_UNIT, 3, 0, 32, slverr - 64);
    drain("read_slverr");
    check_error_register("read SLVERR");
    clear_error_bits(4'h1);
    check_error_register("read SLVERR cleared");

    start_case("read_decerr");
    load(MODE_UNIT, 0, 0, 100, decerr);
    drain("read_decerr");
    check_error_register("read DECERR");

    start_case("read_error_on_second_beat");
    load_block(second_beat);
    load(MODE_UNIT, 3, 0, 8, second_beat);
    drain("read_error_on_second_beat");
    check_error_register("read error on beat 1");

    start_case("read_error_codes_differ");
    clear_error_bits(4'h3);
    load_block(mixed + 32);
    drain("read_error_codes_differ");
    check_error_register("DECERR and SLVERR on one line");

    start_case("failed_line_merged_and_refetched");
    u_memory.clear_counts();
    for (int i = 0; i < 6; i++) begin
      load_block(slverr + 64 + address_t'(32 * (i % 2)));
    end
    drain("failed_line_merged");
    check_reads(slverr + 64, 1, "failed_line_merged");
    load_block(slverr + 64);
    drain("failed_line_refetched");
    check_reads(slverr + 64, 2, "failed_line_refetched");

    start_case("read_error_in_strided_and_segment_loads");
    load(MODE_STRIDED, 3, 0, 8, slverr - 256 + 8, 64);
    load(MODE_STRIDED, 0, 0, 40, decerr - 600, 30);
    load(MODE_SEGMENT, 2, 1, 16, decerr - 64);
    load(MODE_SEGMENT, 3, 3, 3, decerr + 32);
    drain("read_error_in_strided_and_segment_loads");
    check_error_register("strided and segment");

    // 130 failing blocks in a row take every one of the 128 load data queue slots
    start_case("read_error_in_every_slot");
    clear_error_bits(4'h3);
    load(MODE_UNIT, 3, 0, 520, every_slot);
    drain("read_error_in_every_slot");
    check_error_register("every slot failed");

    start_case("write_slverr");
    store(MODE_UNIT, 3, 0, 8, write_slverr);
    store(MODE_STRIDED, 2, 0, 3, write_slverr + 256, 64);
    drain("write_slverr");
    check_error_register("write SLVERR");

    start_case("write_decerr");
    store(MODE_SEGMENT, 0, 2, 10, write_decerr);
    drain("write_decerr");
    check_error_register("write DECERR");

    start_case("error_register_write_one_to_clear");
    clear_error_bits(4'h4);
    check_error_register("bit 2 cleared");
    u_apb.write(REG_ERROR, 32'h0);
    check_error_register("write of zero");
    clear_error_bits(4'hF);
    check_error_register("all cleared");

    start_case("read_and_write_errors_in_traffic");
    u_memory.reorder = 1;
    u_memory.jitter = 30;
    lane_ready_percent = 60;
    for (int i = 0; i < 30; i++) begin
      address_t base = region + address_t'(random_below(28672));
      if (base >= write_slverr && base < write_decerr + 4096) begin
        store(MODE_UNIT, 3, 0, 1 + int'(random_below(16)), base);
      end else begin
        load(int'(random_below(3)), int'(random_below(4)), int'(random_below(4)), 1 + int'(random_below(40)),
             base, 40);
      end
    end
    drain("read_and_write_errors_in_traffic");
    check_error_register("mixed traffic");
    clear_error_bits(4'hF);
    lane_ready_percent = 100;
    u_memory.reorder = 0;
    u_memory.jitter = 0;

    write_errors_in_stream();
    segment_refill_error();
    failed_line_every_entry();
  endtask

  // APB traffic run

  task automatic test_apb_traffic();
    address_t region = fresh_region(65536);
    int distances[8] = '{1, 4, 16, 128, 255, 0, 32, 64};
    int reserves[8] = '{0, 1, 3, 8, 15, 16, 4, 2};

    start_case("apb_writes_in_traffic");
    u_memory.round_trip = 100;
    lane_ready_percent = 80;
    fork
      begin
        background_traffic(region, 60);
        for (int c = 0; c < 6; c++) begin
          load(MODE_UNIT, 3, 0, 512, fresh_region(16384));
        end
      end
      begin
        for (int i = 0; i < 8; i++) begin
          u_apb.write(REG_CTRL, {31'h0, i % 3 != 2});
          u_apb.write(REG_RA_DISTANCE, 32'(distances[i]));
          u_apb.write(REG_RA_RESERVE, 32'(reserves[i]));
          u_apb.check(REG_RA_DISTANCE, 32'(distances[i]), "RA_DISTANCE in traffic");
          u_apb.check(REG_RA_RESERVE, 32'(reserves[i]), "RA_RESERVE in traffic");
          u_apb.check(REG_CTRL, {31'h0, i % 3 != 2}, "CTRL in traffic");
          u_apb.check(REG_ID, ID_VALUE, "ID in traffic");
          wait_pclk(10 + int'(side_random.below(30)));
        end
      end
    join
    drain("apb_writes_in_traffic");
    lane_ready_percent = 100;
    check_idle_status("apb_traffic");

    start_case("status_busy_while_lanes_stalled");
    lanes_stalled = 1;
    load(MODE_UNIT, 3, 0, 16, region);
    wait_pclk(24);
    u_apb.check(REG_STATUS, 32'h1, "STATUS with a load waiting for the lanes");
    lanes_stalled = 0;
    drain("status_busy_while_lanes_stalled");
    check_idle_status("after stall");
    set_run_ahead(0, 64, 2);
  endtask

  // workload run

  task automatic stream(address_t base, int commands, int blocks_per_command, longint first, longint last,
                        string figure);
    realtime start;
    realtime stop;
    longint offset = blocks_taken;
    real mbps;
    for (int c = 0; c < commands; c++) begin
      load(MODE_UNIT, 3, 0, blocks_per_command * 4, base + address_t'(32 * blocks_per_command * c));
    end
    block_time.delete();
    record_block_times = 1;
    drain(figure, 20 * commands * blocks_per_command + 2000);
    record_block_times = 0;
    if (!block_time.exists(offset + first) || !block_time.exists(offset + last)) begin
      fail($sformatf("%s: blocks %0d and %0d were not timed", figure, first, last));
      return;
    end
    start = block_time[offset + first];
    stop = block_time[offset + last];
    mbps = real'((last - first) * 32) / (stop - start) * 1000.0;
    $display("FIGURE %s %0d", figure, longint'(mbps));
    $display("FIGURE %s_from_ns %0d", figure, longint'(start));
    $display("FIGURE %s_to_ns %0d", figure, longint'(stop));
  endtask

  // MB/s at a lane port between two blocks of a timed stream
  function automatic longint port_rate(realtime times[longint], longint offset, longint first, longint last,
                                       string where);
    if (!times.exists(offset + first) || !times.exists(offset + last)) begin
      fail($sformatf("%s: blocks %0d and %0d were not timed", where, first, last));
      return 0;
    end
    return longint'(real'((last - first) * 32) / (times[offset + last] - times[offset + first]) * 1000.0);
  endfunction

  // field counts 1 to 8 for segment stores, with every element width twice and 8 fields at 8 bits
  function automatic int figure_width(int fields);
    return 3 - (fields - 1) % 4;
  endfunction

  task automatic store_stream_figure();
    address_t base = fresh_region(262144);
    longint offset = store_blocks_taken;
    start_case("sustained_store_stream");
    u_memory.write_round_trip = 128;
    store_block_time.delete();
    record_store_times = 1;
    for (int c = 0; c < 4; c++) begin
      store(MODE_UNIT, 3, 0, 8192, base + 65536 * address_t'(c));
    end
    drain("sustained_store_stream", 40 * 8192 + 4000);
    record_store_times = 0;
    $display("FIGURE sustained_store_mbps %0d", port_rate(store_block_time, offset, 2048, 6144, "sustained_store_stream"));

    // the same stream against a memory that takes each address only after its data
    base = fresh_region(262144);
    offset = store_blocks_taken;
    start_case("store_stream_address_after_data");
    u_memory.aw_after_w = 1;
    store_block_time.delete();
    record_store_times = 1;
    for (int c = 0; c < 4; c++) begin
      store(MODE_UNIT, 3, 0, 8192, base + 65536 * address_t'(c));
    end
    drain("store_stream_address_after_data", 40 * 8192 + 4000);
    record_store_times = 0;
    u_memory.aw_after_w = 0;
    $display("FIGURE store_mbps_address_after_data %0d",
             port_rate(store_block_time, offset, 2048, 6144, "store_stream_address_after_data"));
  endtask

  task automatic segment_load_figure();
    longint lowest = -1;
    start_case("segment_load_formats");
    u_memory.round_trip = 128;
    for (int fields = 1; fields <= 8; fields++) begin
      for (int ew = 0; ew < 4; ew++) begin
        int groups = (768 + fields - 1) / fields;
        longint offset = blocks_taken;
        longint mbps;
        block_time.delete();
        record_block_times = 1;
        load(MODE_SEGMENT, ew, fields - 1, groups * (32 >> ew), fresh_region(32 * fields * groups));
        drain("segment_load_formats", 40 * groups * fields + 4000);
        record_block_times = 0;
        mbps = port_rate(block_time, offset, 256, groups * fields - 1, "segment_load_formats");
        $display("segment load of %0d fields of %0d bits: %0d MB/s", fields, 8 << ew, mbps);
        if (lowest < 0 || mbps < lowest) lowest = mbps;
      end
    end
    $display("FIGURE segment_load_mbps %0d", lowest);
  endtask

  task automatic segment_store_figure();
    longint lowest = -1;
    start_case("segment_store_formats");
    u_memory.write_round_trip = 128;
    for (int fields = 1; fields <= 8; fields++) begin
      int ew = figure_width(fields);
      int groups = (256 + fields - 1) / fields;
      longint offset = store_blocks_taken;
      longint mbps;
      store_block_time.delete();
      record_store_times = 1;
      store(MODE_SEGMENT, ew, fields - 1, groups * (32 >> ew), fresh_region(32 * fields * groups));
      drain("segment_store_formats", 40 * groups * fields + 4000);
      record_store_times = 0;
      mbps = port_rate(store_block_time, offset, 128, groups * fields - 1, "segment_store_formats");
      $display("segment store of %0d fields of %0d bits: %0d MB/s", fields, 8 << ew, mbps);
      if (lowest < 0 || mbps < lowest) lowest = mbps;
    end
    $display("FIGURE segment_store_mbps %0d", lowest);
  endtask

  // segment loads of changing formats, back to back from lines that all hit. A group's lane blocks leave in
  // consecutive cycles, and the port may idle before a group only while the group's memory blocks are
  // read, for as many cycles as it touches more blocks than the group before it has lane blocks.
  task automatic segment_back_to_back();
    address_t base = fresh_region(65536);
    int formats[10][2] = '{'{7, 0}, '{0, 3}, '{3, 1}, '{6, 2}, '{1, 0}, '{5, 3}, '{2, 2}, '{4, 1}, '{0, 0}, '{7, 3}};
    address_t address = base;
    int allowed[$];
    int previous_lanes = 0;
    longint offset;
    int idle = 0;
    start_case("segment_back_to_back");
    u_memory.round_trip = 40;
    foreach (formats[i]) begin
      int fields = formats[i][0] + 1;
      int width = 1 << formats[i][1];
      int per_block = 32 / width;
      int length = 4 * per_block - (i % 3) * (per_block / 4);
      for (int group = 0; group * per_block < length; group++) begin
        int segments = length - group * per_block < per_block ? length - group * per_block : per_block;
        int touched = (segments * fields * width + 31) / 32;
        allowed.push_back(previous_lanes != 0 && touched > previous_lanes ? touched - previous_lanes : 0);
        for (int f = 1; f < fields; f++) begin
          allowed.push_back(0);
        end
        previous_lanes = fields;
      end
    end
    load(MODE_UNIT, 3, 0, 4 * allowed.size(), base);
    drain("segment_back_to_back warm-up");
    u_memory.clear_counts();
    offset = blocks_taken;
    block_time.delete();
    record_block_times = 1;
    foreach (formats[i]) begin
      int per_block = 32 >> formats[i][1];
      load(MODE_SEGMENT, formats[i][1], formats[i][0], 4 * per_block - (i % 3) * (per_block / 4), address);
      address += address_t'(32 * 4 * (formats[i][0] + 1));
    end
    drain("segment_back_to_back");
    record_block_times = 0;
    if (u_memory.ar_log.size() != 0) begin
      fail($sformatf("segment_back_to_back: %0d lines fetched, expected all to hit", u_memory.ar_log.size()));
    end
    for (int k = 1; k < allowed.size(); k++) begin
      longint cycles;
      if (!block_time.exists(offset + k) || !block_time.exists(offset + k - 1)) begin
        fail($sformatf("segment_back_to_back: lane block %0d not timed", k));
        break;
      end
      cycles = longint'((block_time[offset + k] - block_time[offset + k - 1]) / period_ns);
      idle += int'(cycles) - 1;
      if (cycles - 1 > allowed[k]) begin
        fail($sformatf("segment_back_to_back: lane block %0d of %0d came after %0d idle cycles, at most %0d allowed", k,
                       allowed.size(), cycles - 1, allowed[k]));
      end
    end
    $display("segment_back_to_back: %0d lane blocks with %0d idle cycles between them", allowed.size(), idle);
  endtask

  // loads that hit in one bank alone are paced by its four return credits: two blocks every three cycles
  // in a near bank and one every two in a far bank. Each strided element is a block of its own, so a lane
  // block carries four of them.
  task automatic one_bank_hit_rate();
    int bank_order[2] = '{1, 0};
    foreach (bank_order[i]) begin
      int bank = bank_order[i];
      address_t base = fresh_region(65536) + 64 * address_t'(bank);
      longint offset;
      real cycles;
      real expected = bank == 1 ? 96.0 : 128.0;
      string where = $sformatf("one_bank_hit_rate bank %0d", bank);
      u_memory.round_trip = 40;
      load(MODE_STRIDED, 3, 0, 96, base, 256);
      drain({where, " warm-up"});
      offset = blocks_taken;
      block_time.delete();
      record_block_times = 1;
      load(MODE_STRIDED, 3, 0, 96, base, 256);
      drain(where);
      record_block_times = 0;
      if (!block_time.exists(offset + 4) || !block_time.exists(offset + 20)) begin
        fail($sformatf("%s: lane blocks 4 and 20 were not timed", where));
        continue;
      end
      // 64 blocks between lane blocks 4 and 20
      cycles = (block_time[offset + 20] - block_time[offset + 4]) / period_ns;
      $display("%s: 64 hits in %0.1f cycles, expected %0.1f", where, cycles, expected);
      if (cycles < expected - 3.0 || cycles > expected + 3.0) begin
        fail($sformatf("%s: 64 hits took %0.1f cycles, expected %0.1f", where, cycles, expected));
      end
    end
  endtask

  task automatic test_workload();
    longint start_cycle;
    int command_blocks;
    watchdog_cycles = 600000;
    set_run_ahead(1, 128, 2);
    u_memory.round_trip = 128;
    u_memory.ar_ready_percent = 100;
    lane_ready_percent = 100;
    start_case("sustained_unit_stride_stream");
    start_cycle = cycle;
    // +command_blocks=N cuts the stream into commands of N lane blocks and ends the run there
    if ($value$plusargs("command_blocks=%d", command_blocks)) begin
      stream(fresh_region(262144), (8192 + command_blocks - 1) / command_blocks, command_blocks, 2048, 6144,
             "load_mbps_short_commands");
      return;
    end
    stream(fresh_region(262144), 4, 2048, 2048, 6144, "sustained_load_mbps");
    $display("FIGURE cycles %0d", cycle - start_cycle);

    // round trips that move the refill beats against the hit reads
    start_case("stream_at_shifted_round_trips");
    for (int shift = 1; shift <= 3; shift++) begin
      u_memory.round_trip = 128 + shift;
      stream(fresh_region(65536), 1, 1024, 256, 1024 - 1, $sformatf("sustained_load_mbps_rt%0d", 128 + shift));
    end

    segment_back_to_back();
    store_stream_figure();
    segment_load_figure();
    segment_store_figure();

    start_case("one_bank_hit_rate");
    one_bank_hit_rate();
  endtask

  // random run

  task automatic test_random();
    address_t region = fresh_region(262144);
    read_errors.add(region + 4096, region + 4160, RESP_SLVERR);
    for (int phase = 0; phase < 6; phase++) begin
      start_case($sformatf("random_phase_%0d", phase));
      u_memory.round_trip = 20 + int'(random_below(140));
      u_memory.jitter = int'(random_below(60));
      u_memory.reorder = random_below(2) == 1;
      u_memory.interleave = random_below(2) == 1;
      u_memory.write_round_trip = 1 + int'(random_below(80));
      u_memory.ar_ready_percent = 50 + int'(random_below(51));
      u_memory.aw_ready_percent = 50 + int'(random_below(51));
      u_memory.w_ready_percent = 50 + int'(random_below(51));
      lane_ready_percent = 30 + int'(random_below(71));
      command_gap_percent = int'(random_below(40));
      store_gap_percent = int'(random_below(40));
      fork
        for (int i = 0; i < 80; i++) begin
          address_t base = region + address_t'(16384 * random_below(5)) + address_t'(random_below(6144));
          int length = random_below(10) == 0 ? 0 : 1 + int'(random_below(64));
          int stride = int'(random_below(400)) - 200;
          while (stim.command_queue.size() > 6) @(negedge clk);
          submit(make_command(random_below(3) == 0 ? OP_STORE : OP_LOAD, int'(random_below(4)),
                              int'(random_below(4)), int'(random_below(8)), length, base, stride));
          if (random_below(8) == 0) begin
            lanes_stalled = 1;
            wait_cycles(int'(random_below(200)));
            lanes_stalled = 0;
          end
        end
        begin
          u_apb.write(REG_RA_DISTANCE, side_random.below(64));
          u_apb.write(REG_RA_RESERVE, side_random.below(6));
          u_apb.write(REG_CTRL, side_random.below(2));
        end
      join
      drain($sformatf("random_phase_%0d", phase), 60000);
    end
    command_gap_percent = 0;
    store_gap_percent = 0;
    lane_ready_percent = 100;
    check_error_register("random");
  endtask

  // write data ahead of its address, as AXI4 allows, also across a core reset
  task automatic test_w_first();
    address_t region = fresh_region(65536);
    axi_write_t owed[$];
    address_t line;
    int early;
    int paired;

    start_case("w_first_stall");
    set_run_ahead(1, 16, 2);
    u_memory.round_trip = 40;
    u_memory.aw_hold = 1;
    store(MODE_UNIT, 3, 0, 16, region);
    wait_cycles(80);
    if (u_memory.early_w == 0) begin
      fail("no W accepted ahead of its address");
    end
    u_memory.aw_hold = 0;
    drain("w_first_stall");
    load(MODE_UNIT, 3, 0, 16, region);
    drain("w_first_stall load");

    start_case("w_first_core_reset");
    early = u_memory.early_w;
    paired = u_memory.early_w_reset;
    load(MODE_UNIT, 3, 0, 64, region + 8192);
    u_memory.aw_hold = 1;
    store(MODE_UNIT, 3, 0, 16, region + 4096);
    while (u_memory.early_w == early) @(negedge clk);
    // the W channel stops at its bound or at the last of the four writes
    wait_cycles(10);
    for (int i = 0; i < u_memory.write_datas.size() + int'(axi_wvalid) && i < board.expected_writes.size(); i++) begin
      owed.push_back(board.expected_writes[i]);
      $display("owed write %010h strobes %08h", owed[i].address, owed[i].strobe);
    end
    line = owed[0].address & ~address_t'(63);
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset(0);
    // the stores whose data went before the reset are still written in full
    foreach (owed[i]) begin
      board.image.write(owed[i].address, owed[i].data, owed[i].strobe);
    end
    release_core_reset();
    load(MODE_UNIT, 3, 0, 8, line);
    load(MODE_UNIT, 3, 0, 32, region + 12288);
    wait_cycles(60);
    if (u_memory.ar_count.exists(line)) begin
      fail($sformatf("line %010h fetched while the write whose data went before the reset waits for AW", line));
    end
    u_memory.aw_hold = 0;
    drain("w_first_core_reset");
    while (u_memory.stale_busy()) @(negedge clk);
    if (u_memory.early_w_reset - paired != owed.size()) begin
      fail($sformatf("%0d writes paired across the reset, expected %0d", u_memory.early_w_reset - paired, owed.size()));
    end
    foreach (owed[i]) begin
      if (memory.read(owed[i].address) != board.image.read(owed[i].address)) begin
        fail($sformatf("write to %010h owed across the reset not in memory", owed[i].address));
      end
    end
    check_error_register("w_first");
    load(MODE_UNIT, 3, 0, 64, region + 4096);
    drain("w_first after");
    check_idle_status("w_first");
  endtask

  // victim race run

  // line a fills way 0 of a set of bank 0 and is made least recently used, then line x misses into the set
  // and evicts it. The refill of x lands at the shortest round trip while the bank takes a lookup in
  // almost every cycle, and loads of a follow at a swept distance behind x. They must miss and return a's
  // own data, never x's, which a way made valid under a's old tag would give.
  task automatic fill_set_for_race(address_t a);
    load(MODE_STRIDED, 3, 0, 4, a, 16384);
    drain("tag_write_race fill");
    load(MODE_STRIDED, 3, 0, 3, a + 16384, 16384);
    drain("tag_write_race touch");
  endtask

  task automatic tag_write_race(address_t region, int first_set, string kind);
    int stalls = 0;
    for (int step = 0; step < 12; step++) begin
      address_t a = region + 256 * address_t'(first_set + step);
      address_t x = a + 4 * 16384;
      address_t others = region + 8 * 16384 + 256 * address_t'(first_set + step);
      u_memory.round_trip = 1;
      fill_set_for_race(a);
      stalls -= bank_watch::tag_write_stalls[0];
      u_memory.clear_counts();
      if (kind == "probe") begin
        // the access unit waits for store data, so that the refill-ahead unit probes x and then a
        store_allowance = 0;
        store(MODE_UNIT, 3, 0, 4, others + 64);
        load_block(x);
        store(MODE_STRIDED, 3, 0, 8, others + 16384, 256);
        load(MODE_STRIDED, 3, 0, 24, a, 0);
        wait_for_read(x, 200);
        wait_cycles(step);
        store_allowance = -1;
      end else begin
        load_block(x);
        if (kind == "stores") begin
          if (step != 0) store(MODE_STRIDED, 3, 0, step, others, 256);
        end else if (step != 0) begin
          load(MODE_STRIDED, 3, 0, step, a + 16384, 0);
        end
        load(MODE_STRIDED, 3, 0, 24, a, 0);
      end
      drain($sformatf("tag_write_race %s step %0d", kind, step));
      stalls += bank_watch::tag_write_stalls[0];
      check_reads(x, 1, $sformatf("tag_write_race %s step %0d, line x", kind, step));
      check_reads(a, 1, $sformatf("tag_write_race %s step %0d, line a evicted and fetched again", kind, step));
    end
    if (bank_watch::bound != 0) begin
      $display("tag_write_race %s: %0d requests of bank 0 waited for a tag write after x", kind, stalls);
      // the refill-ahead unit keeps its probes off the bank of the access unit's next access, so the probe
      // variant is not made to meet the tag write and is kept for its data alone
      if (stalls == 0 && kind != "probe") begin
        fail($sformatf("tag_write_race %s: no request of bank 0 met a tag write", kind));
      end
    end
  endtask

  task automatic nyr_state(int bank, int set, output logic [3:0] nyr, output logic [3:0] valid);
    int answers = bank_watch::answers;
    nyr = 'x;
    valid = 'x;
    if (bank_watch::bound == 0) begin
      $display("bank state checks are not bound in this build: not-yet-read flops of bank %0d set %0d not read", bank, set);
      return;
    end
    bank_watch::nyr_set = set;
    bank_watch::nyr_bank = bank;
    for (int waited = 0; bank_watch::answers == answers; waited++) begin
      if (waited > 4) begin
        fail($sformatf("bank state checks gave no answer for bank %0d", bank));
        return;
      end
      @(negedge clk);
    end
    nyr = bank_watch::nyr_seen;
    valid = bank_watch::valid_seen;
  endtask

  // a strided load puts eight lines into one set with the access unit held: probes take the four ways and
  // the fifth finds none. Once every load has been read and the unit is idle, no way of the set may stay
  // not-yet-read, and a later walk of the set must still get its probes allocated.
  task automatic probe_without_way(int bank, int set);
    address_t base = fresh_region(262144);
    address_t line = base + 256 * address_t'(set) + 64 * address_t'(bank);
    address_t holder = base + 64 * address_t'((bank + 1) % 4);
    logic [3:0] nyr;
    logic [3:0] valid;
    string where = $sformatf("probe_without_way bank %0d set %0d", bank, set);
    u_memory.round_trip = 60;
    u_memory.clear_counts();
    store_allowance = 0;
    store(MODE_UNIT, 3, 0, 4, holder);
    load(MODE_STRIDED, 3, 0, 8, line, 16384);
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      check_reads(line + 16384 * address_t'(i), i < 4 ? 1 : 0, {where, ", access unit held"});
    end
    nyr_state(bank, set, nyr, valid);
    if (bank_watch::bound != 0 && nyr != 4'b1111) begin
      fail($sformatf("%s: four probed lines unread, not-yet-read flops %04b", where, nyr));
    end
    store_allowance = -1;
    drain(where, 4000);
    for (int i = 0; i < 8; i++) begin
      check_reads(line + 16384 * address_t'(i), 1, where);
    end
    wait_cycles(40);
    check_idle_status(where);
    nyr_state(bank, set, nyr, valid);
    if (bank_watch::bound != 0 && nyr != 4'b0000) begin
      fail($sformatf("%s: not-yet-read flops %04b (valid %04b) with every load read and the unit idle", where, nyr,
                     valid));
    end

    // a later walk of the set, again ahead of a held access unit
    u_memory.clear_counts();
    store_allowance = 0;
    store(MODE_UNIT, 3, 0, 4, holder + 256);
    load(MODE_STRIDED, 3, 0, 4, line + 8 * 16384, 16384);
    wait_cycles(300);
    for (int i = 0; i < 4; i++) begin
      check_reads(line + 16384 * address_t'(8 + i), 1, {where, ", later walk with the access unit held"});
    end
    store_allowance = -1;
    drain(where, 4000);
  endtask

  // the walk of probe_without_way in every set of banks 1 to 3 at once, one set at a time because each bank
  // keeps a single retried probe. The held store sits in bank 0, whose probes it blocks.
  task automatic probe_without_way_every_set();
    address_t base = fresh_region(131072);
    address_t holder = fresh_region(65536);
    u_memory.round_trip = 20;
    for (int set = 0; set < 64; set++) begin
      string where = $sformatf("probe_without_way_every_set set %0d", set);
      u_memory.clear_counts();
      store_allowance = 0;
      store(MODE_UNIT, 3, 0, 4, holder + 256 * address_t'(set));
      for (int bank = 1; bank < 4; bank++) begin
        load(MODE_STRIDED, 3, 0, 5, base + 256 * address_t'(set) + 64 * address_t'(bank), 16384);
      end
      // four probes land, then the fifth is sent again twice
      wait_cycles(110);
      for (int bank = 1; bank < 4; bank++) begin
        for (int i = 0; i < 5; i++) begin
          check_reads(base + 256 * address_t'(set) + 64 * address_t'(bank) + 16384 * address_t'(i), i < 4 ? 1 : 0,
                      $sformatf("%s bank %0d, access unit held", where, bank));
        end
      end
      store_allowance = -1;
      drain(where, 4000);
      for (int bank = 1; bank < 4; bank++) begin
        for (int i = 0; i < 5; i++) begin
          check_reads(base + 256 * address_t'(set) + 64 * address_t'(bank) + 16384 * address_t'(i), 1,
                      $sformatf("%s bank %0d", where, bank));
        end
      end
    end
  endtask

  // A load that misses right behind an allocating miss of its bank waits in the lookup through the tag
  // write, and its set's tags are read again before it decides. Its line has tag 0, so a compare with
  // the zeros of a tag macro left unread would hit in every valid way of the set.
  task automatic held_through_tag_write(int bank, int set);
    address_t first;
    address_t held;
    for (int tag = 1; tag <= 3; tag++) begin
      load_block(address_t'(tag) << 14 | address_t'(set) << 8 | address_t'(bank) << 6);
    end
    drain($sformatf("held_through_tag_write bank %0d fill", bank));
    first = address_t'(4) << 14 | address_t'((set + 1) % 64) << 8 | address_t'(bank) << 6;
    held = address_t'(set) << 8 | address_t'(bank) << 6;
    u_memory.clear_counts();
    // reads held on AR fill the AXI master's address path and the bank's fetch buffer, so that the first
    // miss keeps the fetch register and the second waits in the lookup
    u_memory.ar_hold = 1;
    for (int k = 2; k < 6; k++) begin
      load_block(address_t'(3 + k) << 14 | address_t'((set + k) % 64) << 8 | address_t'(bank) << 6);
    end
    wait_cycles(30);
    load(MODE_STRIDED, 3, 0, 2, first, int'(held) - int'(first));
    wait_cycles(40);
    u_memory.ar_hold = 0;
    drain($sformatf("held_through_tag_write bank %0d", bank));
    check_reads(held, 1, $sformatf("held_through_tag_write bank %0d, tag 0 line", bank));
  endtask

  task automatic test_victim_race();
    address_t region = fresh_region(262144);

    start_case("tag_write_race_stores");
    tag_write_race(region, 0, "stores");
    start_case("tag_write_race_hits");
    tag_write_race(region, 12, "hits");
    start_case("tag_write_race_probe");
    set_run_ahead(1, 8, 2);
    tag_write_race(region, 24, "probe");

    start_case("held_through_tag_write");
    for (int bank = 0; bank < 4; bank++) begin
      held_through_tag_write(bank, 9 + bank);
    end

    start_case("probe_without_way");
    set_run_ahead(1, 16, 2);
    for (int bank = 0; bank < 4; bank++) begin
      probe_without_way(bank, 40 + bank);
    end

    start_case("probe_without_way_every_set");
    set_run_ahead(1, 32, 2);
    probe_without_way_every_set();
    set_run_ahead(0, 64, 2);
  endtask

  // reset AXI hold run

  // assert rst_n 50 ps before the next clk edge at which both halves of a handshake stand
  task automatic reset_before_handshake(string channel, string where, int limit = 2000);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk);
      #(period_ns - 0.05);
      if ((channel == "AR" && axi_arvalid && axi_arready) || (channel == "W" && axi_wvalid && axi_wready)) begin
        $display("%s: %s handshake due at the next edge, arid %02h", where, channel, axi_arid);
        assert_core_reset(0);
        return;
      end
    end
    fail($sformatf("%s: no %s handshake within %0d cycles", where, channel, limit));
  endtask

  // reads and writes are counts since the case began, or -1 where the case does not fix them
  task automatic check_old_transfers(string where, int reads_before, int reads, int writes_before, int writes);
    while (u_memory.stale_busy()) @(negedge clk);
    if (u_memory.old_transfers_owed() != 0) begin
      fail($sformatf("%s: %0d AXI transfers from before the reset never completed", where, u_memory.old_transfers_owed()));
    end
    if (reads >= 0 && u_memory.stale_reads - reads_before != reads) begin
      fail($sformatf("%s: %0d reads of the old core accepted, expected %0d", where, u_memory.stale_reads - reads_before,
                     reads));
    end
    if (writes >= 0 && u_memory.stale_writes - writes_before != writes) begin
      fail($sformatf("%s: %0d writes of the old core completed, expected %0d", where,
                     u_memory.stale_writes - writes_before, writes));
    end
  endtask

  // new stores to other addresses after a core reset, read back through the cache
  task automatic stores_after_reset(address_t base, string where);
    store(MODE_UNIT, 3, 0, 16, base);
    store(MODE_STRIDED, 2, 0, 6, base + 1024, 96);
    store(MODE_UNIT, 0, 0, 40, base + 2048 + 3);
    drain(where);
    load(MODE_UNIT, 3, 0, 16, base);
    load(MODE_UNIT, 3, 0, 32, base + 1024);
    load(MODE_UNIT, 3, 0, 8, base + 2048);
    drain(where);
  endtask

  task automatic check_memory_block(address_t address, string where);
    if (memory.read(address) != board.image.read(address)) begin
      fail($sformatf("%s: memory block %010h holds %h, expected %h", where, address, memory.read(address),
                     board.image.read(address)));
    end
  endtask

  // AWREADY low with W of some writes taken, or WREADY low with AW of some taken, across a core reset.
  // Every write completes after it with its own address, data and strobes, ahead of new writes. The
  // leading channel is then held as well and two more stores follow. Below the bound the first is raised
  // on that channel and kept, and a store raised on neither channel is discarded and never written.
  task automatic reset_with_writes_half_sent(bit data_first, int count);
    address_t base = fresh_region(65536);
    string where = data_first ? $sformatf("reset_with_%0d_w_ahead_of_aw", count)
                              : $sformatf("reset_with_%0d_aw_ahead_of_w", count);
    int lead = data_first ? DATA_LEAD : ADDRESS_LEAD;
    int sent = data_first ? u_memory.w_total : u_memory.aw_total;
    int stale_writes = u_memory.stale_writes;
    int kept;
    start_case(where);
    u_memory.round_trip = 40;
    if (data_first) begin
      u_memory.aw_hold = 1;
    end else begin
      u_memory.w_hold = 1;
    end
    for (int i = 0; i < count; i++) begin
      store(MODE_UNIT, 3, 0, 4, base + 320 * address_t'(i));
    end
    for (int waited = 0; waited < 300 && (data_first ? u_memory.w_total : u_memory.aw_total) - sent < count; waited++) begin
      @(negedge clk);
    end
    u_memory.aw_hold = 1;
    u_memory.w_hold = 1;
    store(MODE_UNIT, 3, 0, 4, base + 320 * address_t'(count));
    store(MODE_UNIT, 3, 0, 4, base + 320 * address_t'(count + 1));
    wait_cycles(40);
    sent = (data_first ? u_memory.w_total : u_memory.aw_total) - sent;
    if (sent < count || sent > lead) begin
      fail($sformatf("%s: %0d writes sent on one channel before the reset, expected %0d to %0d", where, sent, count,
                     lead));
    end
    if (sent < lead && !(data_first ? axi_wvalid : axi_awvalid)) begin
      fail($sformatf("%s: write %0d not presented on the leading channel, below its bound", where, sent));
    end
    kept = sent < lead ? sent + 1 : sent;
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset(0);
    release_core_reset();
    wait_cycles(10);
    u_memory.aw_hold = 0;
    u_memory.w_hold = 0;
    stores_after_reset(base + 32768, where);
    check_old_transfers(where, 0, -1, stale_writes, kept);
    for (int i = 0; i < count + 2; i++) begin
      check_memory_block(base + 320 * address_t'(i), where);
      load(MODE_UNIT, 3, 0, 8, base + 320 * address_t'(i));
    end
    drain({where, " read back"});
  endtask

  task automatic test_reset_axi_hold();
    address_t region = fresh_region(131072);
    address_t owed;
    int owed_count;
    int stale_reads;
    int stale_writes;
    u_memory.round_trip = 40;

    // write data taken, its address held back by AWREADY across the reset
    start_case("reset_with_address_owed");
    stale_writes = u_memory.stale_writes;
    u_memory.aw_hold = 1;
    store(MODE_UNIT, 3, 0, 8, region);
    for (int waited = 0; waited < 200 && u_memory.early_w == 0; waited++) @(negedge clk);
    if (u_memory.early_w == 0) fail("reset_with_address_owed: no W accepted ahead of its address");
    wait_cycles(10);
    owed_count = u_memory.write_datas.size() + int'(axi_wvalid);
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset(0);
    release_core_reset();
    wait_cycles(10);
    u_memory.aw_hold = 0;
    stores_after_reset(region + 8192, "reset_with_address_owed");
    check_old_transfers("reset_with_address_owed", 0, -1, stale_writes, owed_count);
    check_memory_block(region, "reset_with_address_owed");
    check_memory_block(region + 32, "reset_with_address_owed");
    load(MODE_UNIT, 3, 0, 8, region);
    drain("reset_with_address_owed read back");

    // neither half taken: the write is still presented and completes in full
    start_case("reset_with_write_owed");
    stale_writes = u_memory.stale_writes;
    u_memory.aw_hold = 1;
    u_memory.w_hold = 1;
    store(MODE_UNIT, 3, 0, 8, region + 16384);
    for (int waited = 0; waited < 200 && !(axi_awvalid && axi_wvalid); waited++) @(negedge clk);
    owed = board.expected_writes.size() != 0 ? board.expected_writes[0].address : region;
    wait_cycles(3);
    @(posedge clk);
    #(period_ns * 0.6);
    assert_core_reset(0);
    release_core_reset();
    wait_cycles(6);
    u_memory.w_hold = 0;
    wait_cycles(6);
    u_memory.aw_hold = 0;
    stores_after_reset(region + 24576, "reset_with_write_owed");
    check_old_transfers("reset_with_write_owed", 0, -1, stale_writes, 1);
    check_memory_block(owed, "reset_with_write_owed");
    load(MODE_UNIT, 3, 0, 8, region + 16384);
    drain("reset_with_write_owed read back");

    // an AR held back by ARREADY across the reset is still presented, and its beats dropped
    start_case("reset_with_read_address_owed");
    stale_reads = u_memory.stale_reads;
    u_memory.ar_hold = 1;
    u_memory.extra_latency[region + 32768] = 300;
    load(MODE_UNIT, 3, 0, 8, region + 32768);
    for (int waited = 0; waited < 200 && !axi_arvalid; waited++) @(negedge clk);
    wait_cycles(4);
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset(0);
    release_core_reset();
    wait_cycles(10);
    u_memory.ar_hold = 0;
    // misses of the same bank take its lowest entries again, whose IDs the old read may still hold
    load(MODE_STRIDED, 3, 0, 8, region + 40960, 256);
    load(MODE_UNIT, 3, 0, 8, region + 32768);
    drain("reset_with_read_address_owed");
    check_old_transfers("reset_with_read_address_owed", stale_reads, 1, 0, -1);

    // rst_n falls 50 ps before an edge at which an AR transfer happens
    start_case("reset_at_read_handshake");
    stale_reads = u_memory.stale_reads;
    u_memory.round_trip = 300;
    load(MODE_STRIDED, 3, 0, 6, region + 49152, 64);
    reset_before_handshake("AR", "reset_at_read_handshake");
    release_core_reset();
    u_memory.round_trip = 30;
    for (int bank = 0; bank < 4; bank++) begin
      load(MODE_STRIDED, 3, 0, 8, region + 57344 + 64 * address_t'(bank), 256);
    end
    drain("reset_at_read_handshake");
    check_old_transfers("reset_at_read_handshake", 0, -1, 0, -1);
    if (u_memory.stale_reads <= stale_reads) begin
      fail("reset_at_read_handshake: the AR at the reset's first edge was not accepted as a read of the old core");
    end

    // rst_n falls 50 ps before an edge at which a W transfer happens
    start_case("reset_at_write_handshake");
    stale_writes = u_memory.stale_writes;
    u_memory.round_trip = 40;
    store(MODE_UNIT, 3, 0, 8, region + 65536);
    reset_before_handshake("W", "reset_at_write_handshake");
    release_core_reset();
    stores_after_reset(region + 73728, "reset_at_write_handshake");
    check_old_transfers("reset_at_write_handshake", 0, -1, 0, -1);
    if (u_memory.stale_writes <= stale_writes) begin
      fail("reset_at_write_handshake: the W at the reset's first edge did not complete as a write of the old core");
    end
    load(MODE_UNIT, 3, 0, 8, region + 65536);
    drain("reset_at_write_handshake read back");

    // every count up to the bound, which also leaves the write-through queue's heads at each entry in turn
    for (int count = 1; count <= DATA_LEAD; count++) begin
      reset_with_writes_half_sent(1, count);
    end
    for (int count = 1; count <= ADDRESS_LEAD; count++) begin
      reset_with_writes_half_sent(0, count);
    end
    check_error_register("reset_axi_hold");
    check_idle_status("reset_axi_hold");
  endtask

  // reset write order run

  // the most writes outstanding with their B responses held, and a core reset. Each line is then loaded,
  // which misses because the reset discards the cache, and must wait for its own write's response.
  task automatic reset_with_writes_outstanding();
    address_t base = fresh_region(64 * WRITES_OUTSTANDING);
    string where = "core_reset_with_writes_outstanding";
    start_case(where);
    u_memory.round_trip = 20;
    u_memory.clear_counts();
    u_memory.b_hold = 1;
    for (int i = 0; i < WRITES_OUTSTANDING; i++) begin
      store(MODE_UNIT, 3, 0, 4, base + 64 * address_t'(i) + 32 * address_t'(i % 2));
    end
    wait_writes_outstanding(WRITES_OUTSTANDING, where);
    wait_cycles(10);
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset(0);
    repeat (2) @(posedge clk);
    #0.01;
    for (int i = 0; i < WRITES_OUTSTANDING; i++) begin
      load(MODE_UNIT, 3, 0, 8, base + 64 * address_t'(i));
    end
    release_core_reset();
    wait_cycles(80);
    for (int i = 0; i < WRITES_OUTSTANDING; i++) begin
      check_reads(base + 64 * address_t'(i), 0, {where, ", B responses held"});
    end
    u_memory.b_hold = 0;
    drain(where);
    for (int i = 0; i < WRITES_OUTSTANDING; i++) begin
      check_reads(base + 64 * address_t'(i), 1, where);
      check_fetch_after_response(base + 64 * address_t'(i), where);
    end
  endtask

  // a store's address and data are taken and its B response held back; a core reset alone follows, and
  // the first load after it misses on the store's line. The memory applies a write only when it sends the
  // B response, so a fetch that went ahead of the response would return the old data.
  task automatic test_reset_write_order();
    address_t region = fresh_region(65536);
    u_memory.round_trip = 20;
    for (int round = 0; round < 4; round++) begin
      address_t line = region + 4096 * address_t'(round) + 64 * address_t'(round);
      string where = $sformatf("fetch_after_reset_waits_for_b round %0d", round);
      start_case(where);
      if (round % 2 == 1) begin
        load(MODE_UNIT, 3, 0, 8, line);
        drain({where, " warm-up"});
      end
      u_memory.clear_counts();
      u_memory.b_hold = 1;
      if (round < 2) begin
        store(MODE_UNIT, 3, 0, 4, line + 32);
      end else begin
        store(MODE_STRIDED, 2, 0, 3, line + 4, 20);
      end
      for (int waited = 0; waited < 200 && (u_memory.responses.size() == 0 || board.expected_writes.size() != 0); waited++) begin
        @(negedge clk);
      end
      if (u_memory.responses.size() == 0) fail({where, ": store never reached the memory"});
      wait_cycles(2 + round);
      @(posedge clk);
      #(period_ns * 0.3);
      assert_core_reset(0);
      // presented from the third edge on, so that it waits for the release rather than being taken and discarded
      repeat (2) @(posedge clk);
      #0.01;
      load(MODE_UNIT, 3, 0, 8, line);
      release_core_reset();
      wait_cycles(80);
      check_reads(line, 0, {where, ", B response held"});
      u_memory.b_hold = 0;
      drain(where);
      check_reads(line, 1, where);
      load(MODE_UNIT, 3, 0, 8, line);
      load_block(line + 32);
      drain({where, " later loads"});
    end
    reset_with_writes_outstanding();
    check_error_register("reset_write_order");
    check_idle_status("reset_write_order");
  endtask

  // entry

  initial begin
    bench_setup();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    bank_checks = $test$plusargs("bank_checks");
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    power_up();
    if (bank_checks && bank_watch::bound != 4) begin
      fail($sformatf("bank state checks asked for, but bound into %0d banks", bank_watch::bound));
    end
    case (test_name)
      "basic": test_basic();
      "ordering": test_ordering();
      "capacity": test_capacity();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "axi_errors": test_axi_errors();
      "apb_traffic": test_apb_traffic();
      "workload": test_workload();
      "random": test_random();
      "victim_race": test_victim_race();
      "reset_axi_hold": test_reset_axi_hold();
      "reset_write_order": test_reset_write_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain("end of run");
    finish_run();
  end

endmodule
