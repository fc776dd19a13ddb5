`timescale 1ns/1ps

module axi_memory (
  input  logic clk,
  input  logic core_rst_n,
  input  logic aresetn,

  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [39:0] axi_araddr,
  input  logic [6:0] axi_arid,
  input  logic [7:0] axi_arlen,
  input  logic [2:0] axi_arsize,
  input  logic [1:0] axi_arburst,

  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [255:0] axi_rdata,
  output logic [6:0] axi_rid,
  output logic [1:0] axi_rresp,
  output logic axi_rlast,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [39:0] axi_awaddr,
  input  logic [6:0] axi_awid,
  input  logic [7:0] axi_awlen,
  input  logic [2:0] axi_awsize,
  input  logic [1:0] axi_awburst,

  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0] axi_wstrb,
  input  logic axi_wlast,

  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [6:0] axi_bid,
  output logic [1:0] axi_bresp
);

  import vmu_tb_pkg::*;

  // settings, changed by the tests
  int round_trip = 128;
  int jitter = 0;
  bit reorder = 0;
  bit newest_first = 0;
  bit interleave = 0;
  // cycles from an AW transfer to its B response, and never before the cycle after its W
  int write_round_trip = 12;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  bit w_hold = 0;
  bit aw_hold = 0;
  // each write address accepted no earlier than the cycle after its data
  bit aw_after_w = 0;
  bit ar_hold = 0;
  bit b_hold = 0;
  // B responses still allowed, or -1 for no limit
  int b_allowance = -1;
  int early_w = 0;
  int early_w_reset = 0;
  bit r_hold = 0;
  int extra_latency[address_t];
  bit trace = 0;

  // statistics read by the tests
  longint cycle = 0;
  int ar_total = 0;
  int aw_total = 0;
  int w_total = 0;
  int b_total = 0;
  int writes_outstanding = 0;
  longint ar_cycle[address_t];
  longint b_cycle[address_t];
  bit record_write_cycles = 0;
  longint aw_cycles[$];
  longint w_cycles[$];
  int ar_count[address_t];
  logic [6:0] ar_id[address_t];
  address_t ar_log[$];
  longint landed[address_t];
  int bank_outstanding[4];
  int bank_peak[4];
  logic [3:0] error_events = '0;
  int stale_reads = 0;
  int stale_writes = 0;
  logic [6:0] stale_read_ids[$];
  int withdrawn = 0;

  typedef struct {
    logic [6:0] id;
    address_t line;
    longint due;
    int beat;
    bit stale;
    logic [1:0] first_resp;
  } read_t;

  typedef struct {
    address_t address;
    bit stale;
    longint taken;
  } write_address_t;

  typedef struct {
    block_t data;
    strobe_t strobe;
    bit stale;
    longint taken;
  } write_data_t;

  typedef struct {
    address_t line;
    longint due;
    logic [1:0] resp;
    bit stale;
    address_t address;
    block_t data;
    strobe_t strobe;
  } response_t;

  // the interconnect's reset holds its readies and valids low at once, not from the next edge
  logic ar_ready;
  logic aw_ready;
  logic w_ready;
  logic r_valid;
  logic b_valid;

  assign axi_arready = aresetn && ar_ready;
  assign axi_awready = aresetn && aw_ready;
  assign axi_wready = aresetn && w_ready;
  assign axi_rvalid = aresetn && r_valid;
  assign axi_bvalid = aresetn && b_valid;

  read_t reads[$];
  write_address_t write_addresses[$];
  write_data_t write_datas[$];
  response_t responses[$];
  int write_lines[address_t];
  bit id_busy[128];

  // stores that the bench expected at the last core reset and had not seen; a write presented before the
  // reset must still be one of them, in order, with its own address, data and strobes
  axi_write_t reset_writes[$];

  int current;
  bit ar_waiting;
  logic [59:0] ar_held;
  bit aw_waiting;
  logic [59:0] aw_held;
  bit w_waiting;
  logic [288:0] w_held;
  // a transfer presented before or during a core reset belongs to the old core
  bit ar_old;
  bit aw_old;
  bit w_old;

  initial begin
    ar_ready = 0;
    r_valid = 0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    aw_ready = 0;
    w_ready = 0;
    b_valid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    current = -1;
    trace = $test$plusargs("trace_axi");
    ar_waiting = 0;
    ar_held = '0;
    aw_waiting = 0;
    aw_held = '0;
    w_waiting = 0;
    w_held = '0;
    ar_old = 0;
    aw_old = 0;
    w_old = 0;
    for (int b = 0; b < 4; b++) begin
      bank_outstanding[b] = 0;
      bank_peak[b] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      id_busy[i] = 0;
    end
  end

  function automatic address_t line_of(address_t address);
    return address & ~address_t'(63);
  endfunction

  function automatic int live_reads_of(address_t line);
    int count = 0;
    foreach (reads[i]) begin
      if (reads[i].line == line && !reads[i].stale) begin
        count++;
      end
    end
    return count;
  endfunction

  // a core reset alone: everything outstanding now belongs to the old core. Valids stay as they are, because the
  // unit holds them through the reset. Call it before the bench forgets its expected writes, with the bench's
  // image already copied from memory: writes that take effect at their B response go into the image here.
  function automatic void core_reset();
    if (!stale_write_owed()) begin
      reset_writes.delete();
    end
    foreach (board.expected_writes[i]) begin
      reset_writes.push_back(board.expected_writes[i]);
    end
    foreach (responses[i]) begin
      if (responses[i].strobe != '0) begin
        board.image.write(responses[i].address, responses[i].data, responses[i].strobe);
      end
    end
    ar_old = ar_old || axi_arvalid;
    aw_old = aw_old || axi_awvalid;
    w_old = w_old || axi_wvalid;
    foreach (reads[i]) begin
      if (!reads[i].stale) begin
        bank_outstanding[reads[i].line[7:6]]--;
      end
      reads[i].stale = 1;
    end
    foreach (write_addresses[i]) begin
      write_addresses[i].stale = 1;
    end
    foreach (write_datas[i]) begin
      write_datas[i].stale = 1;
    end
    foreach (responses[i]) begin
      responses[i].stale = 1;
    end
  endfunction

  // an address or data of the old core not yet transferred
  function automatic bit stale_write_owed();
    return aw_old || w_old || (write_addresses.size() != 0 && write_addresses[0].stale) ||
           (write_datas.size() != 0 && write_datas[0].stale);
  endfunction

  function automatic int old_transfers_owed();
    return int'(ar_old) + int'(aw_old) + int'(w_old);
  endfunction

  // the interconnect's own reset, which comes only with both of the unit's resets: every transaction is
  // dropped, and the checks of a running interconnect start afresh at its release
  function automatic void interconnect_reset();
    reads.delete();
    write_addresses.delete();
    write_datas.delete();
    responses.delete();
    write_lines.delete();
    reset_writes.delete();
    current = -1;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_old = 0;
    aw_old = 0;
    w_old = 0;
    writes_outstanding = 0;
    for (int b = 0; b < 4; b++) begin
      bank_outstanding[b] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      id_busy[i] = 0;
    end
  endfunction

  function automatic void clear_peaks();
    for (int b = 0; b < 4; b++) begin
      bank_peak[b] = bank_outstanding[b];
    end
  endfunction

  function automatic void clear_counts();
    ar_count.delete();
    ar_id.delete();
    ar_log.delete();
    ar_cycle.delete();
    b_cycle.delete();
    landed.delete();
  endfunction

  function automatic void clear_write_cycles();
    aw_cycles.delete();
    w_cycles.delete();
  endfunction

  function automatic bit busy();
    return reads.size() != 0 || write_addresses.size() != 0 || write_datas.size() != 0 || responses.size() != 0;
  endfunction

  function automatic bit stale_busy();
    foreach (reads[i]) begin
      if (reads[i].stale) return 1;
    end
    foreach (responses[i]) begin
      if (responses[i].stale) return 1;
    end
    return stale_write_owed() || ar_old;
  endfunction

  function automatic string state();
    string text = $sformatf("%0d reads, %0d write addresses without data, %0d responses outstanding",
                            reads.size(), write_addresses.size(), responses.size());
    foreach (reads[i]) begin
      if (i < 4) begin
        text = {text, $sformatf("; read id %02h line %010h beat %0d due %0d%s", reads[i].id, reads[i].line,
                                reads[i].beat, reads[i].due, reads[i].stale ? " stale" : "")};
      end
    end
    return text;
  endfunction

  // sets when an outstanding read starts to return and moves it behind the others in the pick order
  function automatic bit schedule_read(address_t line, longint due);
    if (current >= 0) begin
      return 0;
    end
    foreach (reads[i]) begin
      if (reads[i].line == line && !reads[i].stale && reads[i].beat == 0) begin
        read_t read = reads[i];
        read.due = due;
        reads.delete(i);
        reads.push_back(read);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int pick_read();
    int eligible[$];
    foreach (reads[i]) begin
      if (cycle + 1 >= reads[i].due + longint'(reads[i].beat)) begin
        eligible.push_back(i);
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    if (newest_first) begin
      return eligible[eligible.size() - 1];
    end
    if (reorder) begin
      return eligible[memory_random.below(eligible.size())];
    end
    return eligible[0];
  endfunction

  function automatic void check_reset_write(address_t address, write_data_t beat);
    axi_write_t expected;
    if (reset_writes.size() == 0) begin
      fail($sformatf("write to %010h strobes %08h from before a core reset, with no store outstanding then",
                     address, beat.strobe));
      return;
    end
    expected = reset_writes.pop_front();
    if (address != expected.address || beat.strobe !== expected.strobe) begin
      fail($sformatf("write from before a core reset: expected the store of command %0d to %010h strobes %08h, seen %010h strobes %08h",
                     expected.command_number, expected.address, expected.strobe, address, beat.strobe));
      return;
    end
    for (int j = 0; j < 32; j++) begin
      if (beat.strobe[j] && beat.data[8*j +: 8] !== expected.data[8*j +: 8]) begin
        fail($sformatf("write from before a core reset to %010h: byte %0d expected %02h, seen %02h", address, j,
                       expected.data[8*j +: 8], beat.data[8*j +: 8]));
        return;
      end
    end
  endfunction

  // a write whose address and data have both been accepted, in either order
  function automatic void pair_write(write_address_t target, write_data_t beat, bit data_first);
    response_t response;
    if (trace) $display("AXI %0t W %010h strobes %08h", $realtime, target.address, beat.strobe);
    response.line = line_of(target.address);
    response.due = target.taken + longint'(write_round_trip);
    if (response.due <= cycle) begin
      response.due = cycle + 1;
    end
    response.stale = target.stale || beat.stale;
    response.resp = write_errors.lookup(target.address);
    response.address = target.address;
    response.data = beat.data;
    response.strobe = '0;
    if (response.stale) begin
      // a write of the old core completes as its own store, in full
      stale_writes++;
      if (data_first && beat.stale) begin
        early_w_reset++;
      end
      check_reset_write(target.address, beat);
      if (response.resp == RESP_OKAY) begin
        board.image.write(target.address, beat.data, beat.strobe);
      end
    end else begin
      board.check_write(target.address, beat.strobe, beat.data);
    end
    // memory takes the data at the B response, so a read that went ahead of it returns the old bytes
    if (response.resp == RESP_OKAY) begin
      response.strobe = beat.strobe;
    end
    responses.push_back(response);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // an interconnect in reset takes no transfer and checks nothing
    if (!aresetn) begin
      interconnect_reset();
      ar_ready <= 0;
      aw_ready <= 0;
      w_ready <= 0;
      r_valid <= 0;
      b_valid <= 0;
    end else begin
      // a valid stays high with its payload until its transfer, through a core reset too
      if (ar_waiting && !(axi_arvalid && {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst} == ar_held)) begin
        fail($sformatf("AR for %010h id %02h withdrawn or changed before its transfer (rst_n %0d)", ar_held[59:20],
                       ar_held[19:13], core_rst_n));
        withdrawn++;
      end
      ar_waiting = axi_arvalid && !axi_arready;
      ar_held = {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst};
      if (!core_rst_n && axi_arvalid) begin
        ar_old = 1;
      end
      if (!axi_arvalid) begin
        ar_old = 0;
      end
      if (axi_arvalid && axi_arready) begin
        read_t read;
        address_t line;
        bit stale;
        stale = ar_old;
        ar_old = 0;
        line = address_t'(axi_araddr);
        if (axi_arlen != 8'd1 || axi_arsize != 3'd5 || axi_arburst != 2'd1 || axi_araddr[5:0] != 6'd0) begin
          fail($sformatf("AR %010h with len %0d size %0d burst %0d", axi_araddr, axi_arlen, axi_arsize, axi_arburst));
        end
        if (axi_arid[6:5] != axi_araddr[7:6] || axi_arid[4:0] >= 5'(PENDING_LINES)) begin
          fail($sformatf("AR %010h with id %02h outside its bank's entries", axi_araddr, axi_arid));
        end
        if (id_busy[axi_arid]) begin
          fail($sformatf("AR %010h reuses id %02h while its read is outstanding", axi_araddr, axi_arid));
        end
        if (!stale && live_reads_of(line_of(line)) != 0) begin
          fail($sformatf("second AR for line %010h while it is being fetched", line));
        end
        if (write_lines.exists(line_of(line)) && write_lines[line_of(line)] != 0) begin
          fail($sformatf("AR for line %010h while a write to it is outstanding", line));
        end
        read.id = axi_arid;
        read.line = line_of(line);
        read.due = cycle + longint'(round_trip) - 1 + longint'(memory_random.below(jitter + 1));
        if (extra_latency.exists(read.line)) begin
          read.due += longint'(extra_latency[read.line]);
        end
        read.beat = 0;
        read.stale = stale;
        read.first_resp = RESP_OKAY;
        reads.push_back(read);
        if (stale) begin
          stale_reads++;
          stale_read_ids.push_back(axi_arid);
        end
        if (trace) $display("AXI %0t AR %010h id %02h%s", $realtime, read.line, read.id, stale ? " stale" : "");
        id_busy[axi_arid] = 1;
        ar_total++;
        ar_log.push_back(read.line);
        ar_id[read.line] = axi_arid;
        ar_cycle[read.line] = cycle;
        if (ar_count.exists(read.line)) begin
          ar_count[read.line]++;
        end else begin
          ar_count[read.line] = 1;
        end
        if (!stale) begin
          bank_outstanding[read.line[7:6]]++;
          if (bank_outstanding[read.line[7:6]] > bank_peak[read.line[7:6]]) begin
            bank_peak[read.line[7:6]] = bank_outstanding[read.line[7:6]];
          end
        end
      end
      ar_ready <= !ar_hold && memory_random.chance(ar_ready_percent);

      // read data
      if (axi_rvalid && axi_rready) begin
        logic [1:0] resp;
        resp = read_errors.lookup(reads[current].line, reads[current].beat);
        if (!reads[current].stale) begin
          if (resp == RESP_SLVERR) error_events[0] = 1;
          if (resp == RESP_DECERR) error_events[1] = 1;
        end
        if (trace) $display("AXI %0t R %010h id %02h beat %0d%s", $realtime, reads[current].line, reads[current].id,
                            reads[current].beat, reads[current].stale ? " stale" : "");
        if (reads[current].beat == 1) begin
          id_busy[reads[current].id] = 0;
          landed[reads[current].line] = cycle;
          if (!reads[current].stale) begin
            bank_outstanding[reads[current].line[7:6]]--;
          end
          reads.delete(current);
          current = -1;
        end else begin
          reads[current].beat = 1;
          if (interleave) begin
            current = -1;
          end
        end
      end
      if (!axi_rvalid || axi_rready) begin
        if (current < 0 && !r_hold) begin
          current = pick_read();
        end
        if (current >= 0 && cycle + 1 >= reads[current].due + longint'(reads[current].beat)) begin
          logic [1:0] resp;
          resp = read_errors.lookup(reads[current].line, reads[current].beat);
          r_valid <= 1;
          axi_rid <= reads[current].id;
          axi_rlast <= reads[current].beat == 1;
          axi_rresp <= resp;
          // data is taken when the beat leaves, so a write that arrives meanwhile is seen. The old core's
          // reads get inverted data, which shows wherever such a beat is not dropped
          if (reads[current].stale) begin
            axi_rdata <= ~memory.read(reads[current].line + 32 * reads[current].beat);
          end else begin
            axi_rdata <= (resp == RESP_OKAY) ? memory.read(reads[current].line + 32 * reads[current].beat)
                                             : memory_random.block();
          end
        end else begin
          r_valid <= 0;
        end
      end

      // write data, checked against addresses accepted at earlier edges
      if (w_waiting && !(axi_wvalid && {axi_wdata, axi_wstrb, axi_wlast} == w_held)) begin
        fail($sformatf("W with strobes %08h withdrawn or changed before its transfer (rst_n %0d)", w_held[32:1],
                       core_rst_n));
        withdrawn++;
      end
      w_waiting = axi_wvalid && !axi_wready;
      w_held = {axi_wdata, axi_wstrb, axi_wlast};
      if (!core_rst_n && axi_wvalid) begin
        w_old = 1;
      end
      if (!axi_wvalid) begin
        w_old = 0;
      end
      if (axi_wvalid && axi_wready) begin
        write_data_t beat;
        if (axi_wlast !== 1'b1) begin
          fail("W without wlast");
        end
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.stale = w_old;
        beat.taken = cycle;
        w_old = 0;
        w_total++;
        if (record_write_cycles) w_cycles.push_back(cycle);
        if (write_addresses.size() != 0) begin
          pair_write(write_addresses.pop_front(), beat, 0);
        end else begin
          early_w++;
          write_datas.push_back(beat);
        end
      end
      w_ready <= !w_hold && memory_random.chance(w_ready_percent);

      // write address
      if (aw_waiting && !(axi_awvalid && {axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst} == aw_held)) begin
        fail($sformatf("AW for %010h withdrawn or changed before its transfer (rst_n %0d)", aw_held[59:20], core_rst_n));
        withdrawn++;
      end
      aw_waiting = axi_awvalid && !axi_awready;
      aw_held = {axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst};
      if (!core_rst_n && axi_awvalid) begin
        aw_old = 1;
      end
      if (!axi_awvalid) begin
        aw_old = 0;
      end
      if (axi_awvalid && axi_awready) begin
        write_address_t target;
        if (axi_awlen != 8'd0 || axi_awsize != 3'd5 || axi_awburst != 2'd1 || axi_awid != 7'd0 ||
            axi_awaddr[4:0] != 5'd0) begin
          fail($sformatf("AW %010h with id %0d len %0d size %0d burst %0d", axi_awaddr, axi_awid, axi_awlen,
                         axi_awsize, axi_awburst));
        end
        if (!aw_old && live_reads_of(line_of(address_t'(axi_awaddr))) != 0) begin
          fail($sformatf("AW for %010h while a read of its line is outstanding", axi_awaddr));
        end
        target.address = address_t'(axi_awaddr);
        target.stale = aw_old;
        target.taken = cycle;
        aw_old = 0;
        writes_outstanding++;
        if (record_write_cycles) aw_cycles.push_back(cycle);
        if (trace) $display("AXI %0t AW %010h", $realtime, target.address);
        if (write_datas.size() != 0) begin
          pair_write(target, write_datas[0], write_datas[0].taken != cycle);
          void'(write_datas.pop_front());
        end else begin
          write_addresses.push_back(target);
        end
        aw_total++;
        if (write_lines.exists(line_of(target.address))) begin
          write_lines[line_of(target.address)]++;
        end else begin
          write_lines[line_of(target.address)] = 1;
        end
      end
      aw_ready <= !aw_hold && memory_random.chance(aw_ready_percent) && (!aw_after_w || write_datas.size() != 0);

      // the unit's own limits on writes, counted at the port
      if (writes_outstanding > WRITES_OUTSTANDING) begin
        fail($sformatf("%0d writes outstanding, more than %0d", writes_outstanding, WRITES_OUTSTANDING));
      end
      if (write_datas.size() > DATA_LEAD) begin
        fail($sformatf("W of %0d writes accepted ahead of their addresses, more than %0d", write_datas.size(), DATA_LEAD));
      end
      if (write_addresses.size() > ADDRESS_LEAD) begin
        fail($sformatf("AW of %0d writes accepted ahead of their data, more than %0d", write_addresses.size(),
                       ADDRESS_LEAD));
      end

      // write response, in order on the one ID
      if (axi_bvalid && axi_bready) begin
        response_t response;
        response = responses.pop_front();
        if (trace) $display("AXI %0t B %010h%s", $realtime, response.address, response.stale ? " stale" : "");
        write_lines[response.line]--;
        writes_outstanding--;
        b_total++;
        b_cycle[response.line] = cycle;
        if (b_allowance > 0) b_allowance--;
        if (response.strobe != '0) begin
          memory.write(response.address, response.data, response.strobe);
        end
        if (!response.stale) begin
          if (response.resp == RESP_SLVERR) error_events[2] = 1;
          if (response.resp == RESP_DECERR) error_events[3] = 1;
        end
      end
      if (!axi_bvalid || axi_bready) begin
        if (responses.size() != 0 && cycle + 1 >= responses[0].due && !b_hold && b_allowance != 0) begin
          b_valid <= 1;
          axi_bresp <= responses[0].resp;
        end else begin
          b_valid <= 0;
        end
      end
    end
  end

endmodule
