`timescale 1ns/1ps

package vmu_tb_pkg;

  typedef logic [255:0] block_t;
  typedef logic [31:0] strobe_t;
  typedef longint unsigned address_t;

  typedef struct packed {
    logic [23:0] reserved_high;
    logic [31:0] stride;
    logic [39:0] base;
    logic [15:0] length;
    logic [7:0] reserved_low;
    logic [2:0] nf;
    logic [1:0] ew;
    logic [1:0] mode;
    logic op;
  } command_t;

  localparam logic OP_LOAD = 1'b0;
  localparam logic OP_STORE = 1'b1;
  localparam logic [1:0] MODE_UNIT = 2'd0;
  localparam logic [1:0] MODE_STRIDED = 2'd1;
  localparam logic [1:0] MODE_SEGMENT = 2'd2;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam address_t ADDRESS_MASK = 64'hFF_FFFF_FFFF;
  // pending-line entries per bank of this release; the netlist runs have no package to read it from
  localparam int PENDING_LINES = 24;
  // writes outstanding at once, from the AW transfer to the B response
  localparam int WRITES_OUTSTANDING = 255;
  // writes whose W is accepted without their AW, and the reverse
  localparam int DATA_LEAD = 9;
  localparam int ADDRESS_LEAD = 9;

  // buckets of the write hold: line address bits [10:6], and the 2 KB region's bits [39:11] folded by XOR
  // in groups of five. A fetch may wait while both of its buckets are marked by outstanding writes.
  function automatic logic [4:0] line_bucket(address_t address);
    return address[10:6];
  endfunction

  function automatic logic [4:0] region_bucket(address_t address);
    logic [34:0] region = 35'(address[39:11]);
    return region[4:0] ^ region[9:5] ^ region[14:10] ^ region[19:15] ^ region[24:20] ^ region[29:25] ^ region[34:30];
  endfunction

  // failure record and random numbers live in classes, so that every call is one call
  // rather than a copy of the body at each call site

  class bench_log;
    static int failures = 0;
    static string first_failure = "";
    static string current_case = "power-up";

    static function void fail(string message);
      if (failures == 0) begin
        first_failure = $sformatf("t=%0.3f ns, case %s: %s", $realtime, current_case, message);
      end
      failures++;
      if (failures <= 40) begin
        $display("FAIL t=%0.3f ns, case %s: %s", $realtime, current_case, message);
      end
    endfunction
  endclass

  // own generators, one for each process that draws, so that every simulator gives the same
  // sequences whatever order it runs processes in within one time step
  class random_source;
    longint unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = 64'h2545F4914F6CDD1D ^ (longint'(seed) * 64'h9E3779B97F4A7C15) ^
              (longint'(stream) * 64'hBF58476D1CE4E5B9);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] block();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  random_source stimulus_random = new(1, 0);
  random_source side_random = new(1, 1);
  random_source command_random = new(1, 2);
  random_source store_random = new(1, 3);
  random_source lane_random = new(1, 4);
  random_source memory_random = new(1, 5);

  function automatic void fail(string message);
    bench_log::fail(message);
  endfunction

  function automatic void seed_random(int unsigned seed);
    stimulus_random = new(seed, 0);
    side_random = new(seed, 1);
    command_random = new(seed, 2);
    store_random = new(seed, 3);
    lane_random = new(seed, 4);
    memory_random = new(seed, 5);
  endfunction

  function automatic int unsigned random32();
    return stimulus_random.next();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return stimulus_random.below(limit);
  endfunction

  function automatic block_t random_block();
    return stimulus_random.block();
  endfunction

  // initial memory contents, the same function as the reference model's

  function automatic logic [7:0] pattern_byte(address_t address);
    logic [31:0] low;
    logic [31:0] row;
    logic [31:0] value;
    low = address[31:0];
    row = address[39:8];
    value = low * 32'h9E3779B1 + row * 32'h85EBCA77;
    value = value ^ (value >> 13) ^ (value >> 24);
    return value[7:0];
  endfunction

  function automatic block_t pattern_block(address_t address);
    block_t value;
    for (int j = 0; j < 32; j++) begin
      value[8*j +: 8] = pattern_byte(address + address_t'(j));
    end
    return value;
  endfunction

  class memory_image;
    block_t blocks[address_t];

    function block_t read(address_t address);
      address_t key = (address & ADDRESS_MASK) >> 5;
      if (blocks.exists(key)) begin
        return blocks[key];
      end
      return pattern_block(key << 5);
    endfunction

    function void write(address_t address, block_t data, strobe_t strobe);
      block_t value = read(address);
      for (int j = 0; j < 32; j++) begin
        if (strobe[j]) begin
          value[8*j +: 8] = data[8*j +: 8];
        end
      end
      blocks[(address & ADDRESS_MASK) >> 5] = value;
    endfunction

    function void copy_from(memory_image other);
      blocks = other.blocks;
    endfunction
  endclass

  // address ranges that the memory answers with an error

  class error_map;
    address_t low[$];
    address_t high[$];
    logic [1:0] resp[$];
    bit second_beat_only[$];
    bit first_beat_only[$];

    function void add(address_t range_low, address_t range_high, logic [1:0] code, bit beat1_only = 0,
                      bit beat0_only = 0);
      low.push_back(range_low);
      high.push_back(range_high);
      resp.push_back(code);
      second_beat_only.push_back(beat1_only);
      first_beat_only.push_back(beat0_only);
    endfunction

    function void clear();
      low.delete();
      high.delete();
      resp.delete();
      second_beat_only.delete();
      first_beat_only.delete();
    endfunction

    function logic [1:0] lookup(address_t address, int beat = 1);
      for (int i = 0; i < low.size(); i++) begin
        if (address >= low[i] && address < high[i] && (beat == 1 || !second_beat_only[i])
            && (beat == 0 || !first_beat_only[i])) begin
          return resp[i];
        end
      end
      return RESP_OKAY;
    endfunction
  endclass

  // lane layout of a command

  function automatic int element_bytes(command_t command);
    return 1 << command.ew;
  endfunction

  function automatic int mode_of(command_t command);
    return (command.mode == 2'd3) ? MODE_UNIT : int'(command.mode);
  endfunction

  function automatic int lane_blocks(command_t command);
    int w = element_bytes(command);
    int per_block = 32 / w;
    int length = int'(command.length);
    case (mode_of(command))
      MODE_UNIT: return (length * w + 31) / 32;
      MODE_STRIDED: return (length + per_block - 1) / per_block;
      default: return (length + per_block - 1) / per_block * (int'(command.nf) + 1);
    endcase
  endfunction

  function automatic address_t stride_of(command_t command);
    longint signed stride = longint'(signed'(command.stride));
    return address_t'(stride) & ~address_t'(element_bytes(command) - 1);
  endfunction

  // memory address of every byte lane of lane block k (present marks lanes that an element fills)
  function automatic void map_block(command_t command, int k, output address_t address[32], output bit present[32]);
    int w = element_bytes(command);
    int per_block = 32 / w;
    int length = int'(command.length);
    int fields = int'(command.nf) + 1;
    address_t base;
    for (int j = 0; j < 32; j++) begin
      address[j] = 0;
      present[j] = 0;
    end
    case (mode_of(command))
      MODE_UNIT: begin
        base = address_t'(command.base) & ~address_t'(31);
        for (int j = 0; j < 32; j++) begin
          present[j] = (32 * k + j) < length * w;
          address[j] = (base + address_t'(32 * k + j)) & ADDRESS_MASK;
        end
      end
      MODE_STRIDED: begin
        base = address_t'(command.base) & ~address_t'(w - 1);
        for (int slot = 0; slot < per_block; slot++) begin
          int i = k * per_block + slot;
          if (i < length) begin
            for (int b = 0; b < w; b++) begin
              present[slot * w + b] = 1;
              address[slot * w + b] = (base + address_t'(i) * stride_of(command) + address_t'(b)) & ADDRESS_MASK;
            end
          end
        end
      end
      default: begin
        int group = k / fields;
        int field = k % fields;
        base = address_t'(command.base) & ~address_t'(31);
        for (int slot = 0; slot < per_block; slot++) begin
          int s = group * per_block + slot;
          if (s < length) begin
            for (int b = 0; b < w; b++) begin
              present[slot * w + b] = 1;
              address[slot * w + b] = (base + address_t'((s * fields + field) * w + b)) & ADDRESS_MASK;
            end
          end
        end
      end
    endcase
  endfunction

  function automatic command_t make_command(logic op, int mode, int ew, int nf, int length, address_t base,
                                            int stride = 0);
    command_t command;
    command = '0;
    command.op = op;
    command.mode = 2'(mode);
    command.ew = 2'(ew);
    command.nf = 3'(nf);
    command.length = 16'(length);
    command.base = 40'(base);
    command.stride = 32'(stride);
    return command;
  endfunction

  function automatic string describe(command_t command);
    return $sformatf("%s mode %0d ew %0d nf %0d length %0d base %010h stride %0d",
                     command.op ? "store" : "load", command.mode, command.ew, command.nf, command.length,
                     command.base, signed'(command.stride));
  endfunction

  typedef struct {
    block_t data;
    logic last;
    logic error;
    int command_number;
    int block_number;
  } lane_block_t;

  typedef struct {
    address_t address;
    strobe_t strobe;
    block_t data;
    int command_number;
  } axi_write_t;

  // scoreboard: the expected port traffic in command order

  class scoreboard;
    memory_image image;
    error_map read_errors;
    error_map write_errors;
    lane_block_t expected_lane[$];
    axi_write_t expected_writes[$];
    block_t store_data[$];
    int commands_accepted;
    int lane_blocks_checked;
    int writes_checked;

    function new(error_map reads, error_map writes);
      image = new();
      read_errors = reads;
      write_errors = writes;
      commands_accepted = 0;
      lane_blocks_checked = 0;
      writes_checked = 0;
    endfunction

    // a command transfer at the port: its place in command order is now fixed
    function void accept(command_t command);
      int count = lane_blocks(command);
      commands_accepted++;
      if (command.op == OP_LOAD) begin
        for (int k = 0; k < count; k++) begin
          expected_lane.push_back(load_block(command, k));
        end
      end else begin
        block_t data[$];
        for (int k = 0; k < count; k++) begin
          if (store_data.size() == 0) begin
            fail($sformatf("store %s has no store data in the bench", describe(command)));
            return;
          end
          data.push_back(store_data.pop_front());
        end
        store_writes(command, data);
      end
    endfunction

    function lane_block_t load_block(command_t command, int k);
      lane_block_t result;
      address_t address[32];
      bit present[32];
      address_t cached_key;
      block_t cached;
      map_block(command, k, address, present);
      result.data = '0;
      result.last = (k == lane_blocks(command) - 1);
      result.error = 0;
      result.command_number = commands_accepted;
      result.block_number = k;
      cached_key = '1;
      cached = '0;
      for (int j = 0; j < 32; j++) begin
        if (present[j]) begin
          if (read_errors.lookup(address[j] & ~address_t'(63), 0) != RESP_OKAY
              || read_errors.lookup(address[j] & ~address_t'(63), 1) != RESP_OKAY) begin
            result.error = 1;
          end
          if ((address[j] >> 5) != cached_key) begin
            cached_key = address[j] >> 5;
            cached = image.read(address[j]);
          end
          result.data[8*j +: 8] = cached[8*(address[j] % 32) +: 8];
        end
      end
      if (result.error) begin
        result.data = '0;
      end
      return result;
    endfunction

    function void store_writes(command_t command, block_t data[$]);
      axi_write_t pending[address_t];
      int w = element_bytes(command);
      for (int k = 0; k < data.size(); k++) begin
        address_t address[32];
        bit present[32];
        map_block(command, k, address, present);
        if (mode_of(command) == MODE_STRIDED) begin
          for (int slot = 0; slot < 32 / w; slot++) begin
            if (present[slot * w]) begin
              axi_write_t write;
              write.address = address[slot * w] & ~address_t'(31);
              write.strobe = '0;
              write.data = '0;
              write.command_number = commands_accepted;
              for (int b = 0; b < w; b++) begin
                int offset = int'(address[slot * w + b] % 32);
                write.strobe[offset] = 1;
                write.data[8*offset +: 8] = data[k][8*(slot * w + b) +: 8];
              end
              add_write(write);
            end
          end
        end else begin
          for (int j = 0; j < 32; j++) begin
            if (present[j]) begin
              address_t key = address[j] & ~address_t'(31);
              int offset = int'(address[j] % 32);
              if (!pending.exists(key)) begin
                pending[key].address = key;
                pending[key].strobe = '0;
                pending[key].data = '0;
                pending[key].command_number = commands_accepted;
              end
              pending[key].strobe[offset] = 1;
              pending[key].data[8*offset +: 8] = data[k][8*j +: 8];
            end
          end
        end
      end
      // ascending address order; a wrap past the top of memory is not used by any test
      foreach (pending[key]) begin
        add_write(pending[key]);
      end
    endfunction

    function void add_write(axi_write_t write);
      expected_writes.push_back(write);
      if (write_errors.lookup(write.address) == RESP_OKAY) begin
        image.write(write.address, write.data, write.strobe);
      end
    endfunction

    function void check_lane(block_t data, logic last, logic error);
      lane_block_t expected;
      if (expected_lane.size() == 0) begin
        fail($sformatf("lane load block with no load outstanding (data %h)", data));
        return;
      end
      expected = expected_lane.pop_front();
      lane_blocks_checked++;
      if (data !== expected.data || last !== expected.last || error !== expected.error) begin
        fail($sformatf("lane load block %0d of command %0d: expected last %0d error %0d data %h, seen last %0d error %0d data %h",
                       expected.block_number, expected.command_number, expected.last, expected.error,
                       expected.data, last, error, data));
      end
    endfunction

    function void check_write(address_t address, strobe_t strobe, block_t data);
      axi_write_t expected;
      if (expected_writes.size() == 0) begin
        fail($sformatf("AXI write to %010h strobes %08h with no store outstanding", address, strobe));
        return;
      end
      expected = expected_writes.pop_front();
      writes_checked++;
      if (address != expected.address || strobe !== expected.strobe) begin
        fail($sformatf("AXI write of command %0d: expected address %010h strobes %08h, seen %010h strobes %08h",
                       expected.command_number, expected.address, expected.strobe, address, strobe));
        return;
      end
      for (int j = 0; j < 32; j++) begin
        if (strobe[j] && data[8*j +: 8] !== expected.data[8*j +: 8]) begin
          fail($sformatf("AXI write of command %0d to %010h: byte %0d expected %02h, seen %02h",
                         expected.command_number, address, j, expected.data[8*j +: 8], data[8*j +: 8]));
          return;
        end
      end
    endfunction
  endclass

  // requests to the bank state checks, which builds of the bench alone may bind into every bank
  class bank_watch;
    static int bound = 0;
    static int nyr_bank = -1;
    static int nyr_set = 0;
    static logic [3:0] nyr_seen = '0;
    static logic [3:0] valid_seen = '0;
    static int answers = 0;
    // requests that waited at the tag read for an allocation's tag write
    static int tag_write_stalls[4] = '{0, 0, 0, 0};
  endclass

  // shared between the testbench and the memory model

  memory_image memory;
  error_map read_errors;
  error_map write_errors;
  scoreboard board;

  // commands and store data waiting for the port drivers

  class stimulus;
    command_t command_queue[$];
    block_t store_queue[$];
    address_t next_region = 64'h01_0000_0000;

    function void submit(command_t command);
      if (command.op == OP_STORE) begin
        for (int k = 0; k < lane_blocks(command); k++) begin
          block_t data = random_block();
          board.store_data.push_back(data);
          store_queue.push_back(data);
        end
      end
      command_queue.push_back(command);
    endfunction

    function void load(int mode, int ew, int nf, int length, address_t base, int stride = 0);
      submit(make_command(OP_LOAD, mode, ew, nf, length, base, stride));
    endfunction

    function void store(int mode, int ew, int nf, int length, address_t base, int stride = 0);
      submit(make_command(OP_STORE, mode, ew, nf, length, base, stride));
    endfunction

    // a region of memory that no earlier case touched, so its lines are cold
    function address_t fresh_region(int bytes = 65536);
      address_t region = next_region;
      next_region += address_t'((bytes + 65535) / 65536 * 65536 + 65536);
      return region;
    endfunction
  endclass

  stimulus stim;

  function automatic void bench_setup();
    memory = new();
    read_errors = new();
    write_errors = new();
    board = new(read_errors, write_errors);
    stim = new();
  endfunction

endpackage
