module vmu_bank_data
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // refill beats
  input  logic refill_valid,
  input  logic [ENTRY_W-1:0] refill_entry,
  input  logic refill_beat,
  input  logic [255:0] refill_data,
  input  logic refill_error,
  input  logic [7:0] refill_row,
  output logic refill_credit,

  // beat written, to the pending-line table
  output logic written_valid,
  output logic [ENTRY_W-1:0] written_entry,
  output logic [7:0] written_row,
  output logic written_error,

  // hit read or store write from the lookup
  input  logic array_read,
  input  logic array_write,
  input  logic array_block,
  input  logic [7:0] array_row,
  input  logic [255:0] store_data,

  // replay read
  input  logic replay_valid,
  input  logic replay_block,
  input  logic [7:0] replay_row,
  input  logic replay_error,
  input  logic replay_ready,
  output logic replay_take,

  output logic [511:0] array_rdata
);

  // beat registers
  logic [1:0] beat_valid;
  logic older;
  logic [ENTRY_W-1:0] beat_entry [2];
  logic beat_block [2];
  logic beat_error [2];
  logic [7:0] beat_row [2];
  logic [255:0] beat_data [2];
  logic [1:0] capture;
  logic [1:0] ready;
  logic [1:0] grant;

  // pair use
  logic [1:0] lookup_use;
  logic [1:0] lookup_write;
  logic [1:0] refill_use;
  logic [1:0] replay_use;
  logic [1:0] pair_ce;
  logic [1:0] pair_we;
  logic [7:0] pair_addr [2];
  logic [255:0] pair_wdata [2];

  // capture
  // the top sends a beat only with a credit, so one register is free by its flop state
  assign capture[0] = refill_valid & ~beat_valid[0];
  assign capture[1] = refill_valid & beat_valid[0];

  for (genvar k = 0; k < 2; k++) begin : g_beat
    logic beat_clk;
    logic [ENTRY_W-1:0] entry;
    logic block;
    logic error;
    logic [7:0] row;
    logic [255:0] data;

    vmu_clock_gate u_gate (
      .clk(clk),
      .enable(capture[k] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (!rst_n) begin
        {entry, block, error, row, data} <= '0;
      end else begin
        {entry, block, error, row, data} <= {refill_entry, refill_beat, refill_error, refill_row, refill_data};
      end
    end

    assign beat_entry[k] = entry;
    assign beat_block[k] = block;
    assign beat_error[k] = error;
    assign beat_row[k] = row;
    assign beat_data[k] = data;
  end

  // pair arbitration: lookup, then replay read, then refill write
  assign lookup_use[0] = (array_read | array_write) & ~array_block;
  assign lookup_use[1] = (array_read | array_write) & array_block;
  assign lookup_write[0] = array_write & ~array_block;
  assign lookup_write[1] = array_write & array_block;

  // replays follow hits on the return path; a failed line is not read
  assign replay_take = replay_valid & replay_ready & ~array_read & (replay_error | ~lookup_use[replay_block]);
  assign replay_use[0] = replay_take & ~replay_error & ~replay_block;
  assign replay_use[1] = replay_take & ~replay_error & replay_block;

  // one beat written per cycle, the older first, so that one credit pulse suffices
  assign ready[0] = beat_valid[0] & ~lookup_use[beat_block[0]] & ~replay_use[beat_block[0]];
  assign ready[1] = beat_valid[1] & ~lookup_use[beat_block[1]] & ~replay_use[beat_block[1]];
  assign grant[0] = ready[0] & (~older | ~ready[1]);
  assign grant[1] = ready[1] & ~grant[0];

  assign refill_use[0] = (grant[0] & ~beat_block[0]) | (grant[1] & ~beat_block[1]);
  assign refill_use[1] = (grant[0] & beat_block[0]) | (grant[1] & beat_block[1]);

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_ce[p] = lookup_use[p] | refill_use[p] | replay_use[p];
    assign pair_we[p] = lookup_write[p] | refill_use[p];

    always_comb begin
      if (lookup_use[p]) begin
        pair_addr[p] = array_row;
      end else if (replay_use[p]) begin
        pair_addr[p] = replay_row;
      end else begin
        pair_addr[p] = written_row;
      end
    end

    // one-hot select, so that the wide data sees a single and-or level
    assign pair_wdata[p] = ({256{lookup_write[p]}} & store_data) | ({256{grant[0] & (beat_block[0] == p[0])}} & beat_data[0]) | ({256{grant[1] & (beat_block[1] == p[0])}} & beat_data[1]);

    for (genvar h = 0; h < 2; h++) begin : g_half
      vmu_data_ram u_data (
        .clk(clk),
        .ce(pair_ce[p]),
        .we(pair_we[p]),
        .addr(pair_addr[p]),
        .wdata(pair_wdata[p][128*h +: 128]),
        .rdata(array_rdata[256*p + 128*h +: 128])
      );
    end
  end

  // written beat
  assign written_valid = grant[0] | grant[1];
  assign written_entry = grant[1] ? beat_entry[1] : beat_entry[0];
  assign written_row = grant[1] ? beat_row[1] : beat_row[0];
  assign written_error = grant[1] ? beat_error[1] : beat_error[0];

  // older is 1 while register 1 holds the older beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 2'b00;
      older <= 1'b0;
      refill_credit <= 1'b0;
    end else begin
      beat_valid <= (beat_valid & ~grant) | capture;
      if (capture[0]) begin
        older <= beat_valid[1] & ~grant[1];
      end else if (capture[1]) begin
        older <= ~(beat_valid[0] & ~grant[0]);
      end
      refill_credit <= written_valid;
    end
  end

endmodule
