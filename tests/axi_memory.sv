`timescale 1ns/1ps

module axi_memory (
  input  logic clk,
  input  logic core_rst_n,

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
  bit write_at_response = 0;
  int write_latency = 12;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  bit w_hold = 0;
  bit aw_hold = 0;
  int early_w = 0;
  int early_w_reset = 0;
  bit r_hold = 0;
  int extra_latency[address_t];
  bit trace = 0;

  // statistics read by the tests
  longint cycle = 0;
  int ar_total = 0;
  int aw_total = 0;
  int ar_count[address_t];
  logic [6:0] ar_id[address_t];
  address_t ar_log[$];
  longint landed[address_t];
  int bank_outstanding[4];
  int bank_peak[4];
  logic [3:0] error_events = '0;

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
  } write_address_t;

  typedef struct {
    block_t data;
    strobe_t strobe;
    bit stale;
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

  read_t reads[$];
  write_address_t write_addresses[$];
  write_data_t write_datas[$];
  response_t responses[$];
  int write_lines[address_t];
  bit id_busy[128];

  int current;
  bit ar_waiting;
  logic [39:0] ar_held_addr;
  logic [6:0] ar_held_id;
  bit aw_waiting;
  logic [39:0] aw_held_addr;
  bit w_waiting;
  logic [255:0] w_held_data;
  logic [31:0] w_held_strb;

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    current = -1;
    trace = $test$plusargs("trace_axi");
    ar_waiting = 0;
    ar_held_addr = '0;
    ar_held_id = '0;
    aw_waiting = 0;
    aw_held_addr = '0;
    w_waiting = 0;
    w_held_data = '0;
    w_held_strb = '0;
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

  // a core reset alone: everything outstanding now belongs to the old core
  function automatic void core_reset();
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
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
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
    landed.delete();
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
    return (write_addresses.size() != 0 && write_addresses[0].stale) || (write_datas.size() != 0 && write_datas[0].stale);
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

  // a write whose address and data have both been accepted, in either order
  function automatic void pair_write(write_address_t target, write_data_t beat);
    response_t response;
    if (trace) $display("AXI %0t W %010h strobes %08h", $realtime, target.address, beat.strobe);
    response.line = line_of(target.address);
    response.due = cycle + longint'(write_latency);
    response.stale = target.stale || beat.stale;
    response.resp = write_errors.lookup(target.address);
    response.address = target.address;
    response.data = beat.data;
    response.strobe = '0;
    if (target.stale) begin
      if (beat.strobe != '0) begin
        fail($sformatf("W of an address accepted before core reset has strobes %08h", beat.strobe));
      end
    end else if (beat.stale) begin
      // data accepted before a core reset, address after: the store is written in full
      early_w_reset++;
      if (response.resp == RESP_OKAY) begin
        memory.write(target.address, beat.data, beat.strobe);
        board.image.write(target.address, beat.data, beat.strobe);
      end
    end else begin
      board.check_write(target.address, beat.strobe, beat.data);
      if (response.resp == RESP_OKAY && write_at_response) begin
        response.strobe = beat.strobe;
      end else if (response.resp == RESP_OKAY) begin
        memory.write(target.address, beat.data, beat.strobe);
      end
    end
    responses.push_back(response);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // read address
    if (core_rst_n && ar_waiting && !(axi_arvalid && axi_araddr == ar_held_addr && axi_arid == ar_held_id)) begin
      fail($sformatf("AR for %010h id %02h withdrawn or changed before its transfer", ar_held_addr, ar_held_id));
    end
    ar_waiting = core_rst_n && axi_arvalid && !axi_arready;
    ar_held_addr = axi_araddr;
    ar_held_id = axi_arid;
    if (axi_arvalid && axi_arready) begin
      read_t read;
      address_t line;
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
      if (live_reads_of(line_of(line)) != 0) begin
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
      read.stale = 0;
      read.first_resp = RESP_OKAY;
      reads.push_back(read);
      if (trace) $display("AXI %0t AR %010h id %02h", $realtime, read.line, read.id);
      id_busy[axi_arid] = 1;
      ar_total++;
      ar_log.push_back(read.line);
      ar_id[read.line] = axi_arid;
      if (ar_count.exists(read.line)) begin
        ar_count[read.line]++;
      end else begin
        ar_count[read.line] = 1;
      end
      bank_outstanding[read.line[7:6]]++;
      if (bank_outstanding[read.line[7:6]] > bank_peak[read.line[7:6]]) begin
        bank_peak[read.line[7:6]] = bank_outstanding[read.line[7:6]];
      end
    end
    axi_arready <= memory_random.chance(ar_ready_percent);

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
        axi_rvalid <= 1;
        axi_rid <= reads[current].id;
        axi_rlast <= reads[current].beat == 1;
        axi_rresp <= resp;
        // data is taken when the beat leaves, so a write that arrives meanwhile is seen
        axi_rdata <= (resp == RESP_OKAY) ? memory.read(reads[current].line + 32 * reads[current].beat)
                                         : memory_random.block();
      end else begin
        axi_rvalid <= 0;
      end
    end

    // write data, checked against addresses accepted at earlier edges
    if (core_rst_n && w_waiting && !(axi_wvalid && axi_wdata == w_held_data && axi_wstrb == w_held_strb)) begin
      fail("W withdrawn or changed before its transfer");
    end
    w_waiting = core_rst_n && axi_wvalid && !axi_wready;
    w_held_data = axi_wdata;
    w_held_strb = axi_wstrb;
    if (axi_wvalid && axi_wready) begin
      write_data_t beat;
      if (axi_wlast !== 1'b1) begin
        fail("W without wlast");
      end
      beat.data = axi_wdata;
      beat.strobe = axi_wstrb;
      beat.stale = 0;
      if (write_addresses.size() != 0) begin
        pair_write(write_addresses.pop_front(), beat);
      end else begin
        early_w++;
        write_datas.push_back(beat);
      end
    end
    axi_wready <= !w_hold && memory_random.chance(w_ready_percent);

    // write address
    if (core_rst_n && aw_waiting && !(axi_awvalid && axi_awaddr == aw_held_addr)) begin
      fail($sformatf("AW for %010h withdrawn or changed before its transfer", aw_held_addr));
    end
    aw_waiting = core_rst_n && axi_awvalid && !axi_awready;
    aw_held_addr = axi_awaddr;
    if (axi_awvalid && axi_awready) begin
      write_address_t target;
      if (axi_awlen != 8'd0 || axi_awsize != 3'd5 || axi_awburst != 2'd1 || axi_awid != 7'd0 ||
          axi_awaddr[4:0] != 5'd0) begin
        fail($sformatf("AW %010h with id %0d len %0d size %0d burst %0d", axi_awaddr, axi_awid, axi_awlen,
                       axi_awsize, axi_awburst));
      end
      if (live_reads_of(line_of(address_t'(axi_awaddr))) != 0) begin
        fail($sformatf("AW for %010h while a read of its line is outstanding", axi_awaddr));
      end
      target.address = address_t'(axi_awaddr);
      target.stale = 0;
      if (trace) $display("AXI %0t AW %010h", $realtime, target.address);
      if (write_datas.size() != 0) begin
        pair_write(target, write_datas.pop_front());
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
    axi_awready <= !aw_hold && memory_random.chance(aw_ready_percent);

    // write response, in order on the one ID
    if (axi_bvalid && axi_bready) begin
      response_t response;
      response = responses.pop_front();
      if (trace) $display("AXI %0t B %010h%s", $realtime, response.address, response.stale ? " stale" : "");
      write_lines[response.line]--;
      if (response.strobe != '0) begin
        memory.write(response.address, response.data, response.strobe);
      end
      if (!response.stale) begin
        if (response.resp == RESP_SLVERR) error_events[2] = 1;
        if (response.resp == RESP_DECERR) error_events[3] = 1;
      end
    end
    if (!axi_bvalid || axi_bready) begin
      if (responses.size() != 0 && cycle + 1 >= responses[0].due) begin
        axi_bvalid <= 1;
        axi_bresp <= responses[0].resp;
      end else begin
        axi_bvalid <= 0;
      end
    end
  end

endmodule
