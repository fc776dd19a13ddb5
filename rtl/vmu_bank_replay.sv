module vmu_bank_replay
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // a load that missed or merged
  input  logic push,
  input  logic [ENTRY_W-1:0] push_entry,
  input  logic [SLOT_W-1:0] push_slot,
  input  logic push_block,
  input  logic push_landed,
  output logic space,

  // its line landed
  input  logic land_valid,
  input  logic [ENTRY_W-1:0] land_entry,

  // drain
  output logic head_valid,
  output logic [ENTRY_W-1:0] head_entry,
  output logic [SLOT_W-1:0] head_slot,
  output logic head_block,
  input  logic take
);

  localparam int WORDS = 32;
  localparam int WORD_W = 5;

  logic [WORDS-1:0] used;
  logic [WORDS-1:0] ready;
  logic [ENTRY_W-1:0] owner [WORDS];
  logic [WORD_W-1:0] write_word;
  logic [WORD_W-1:0] read_word;
  logic [ENTRY_W-1:0] read_owner;
  logic [WORDS-1:0] drainable;
  logic advance;
  logic [45:0] wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits [45:8] of a word are written zero and never read
  logic [45:0] rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign space = ~&used;
  assign drainable = used & ready;

  // lowest free word and lowest word whose line has landed
  always_comb begin
    write_word = '0;
    read_word = '0;
    read_owner = '0;
    for (int i = WORDS - 1; i >= 0; i--) begin
      if (!used[i]) begin
        write_word = WORD_W'(i);
      end
      if (drainable[i]) begin
        read_word = WORD_W'(i);
        read_owner = owner[i];
      end
    end
  end

  // the head register takes the next word as the current one leaves; the word is free once read
  assign advance = (~head_valid | take) & (|drainable);
  assign wdata = {38'd0, push_slot, push_block};

  vmu_replay_ram u_words (
    .clk(clk),
    .ren(advance),
    .raddr(read_word),
    .rdata(rdata),
    .wen(push),
    .waddr(write_word),
    .wdata(wdata)
  );

  // The register file's output is defined only in the cycle after a read, and the head may wait longer,
  // so the head's word is taken into flops in that cycle.
  logic fresh;
  logic [7:0] kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh) begin
      kept <= rdata[7:0];
    end
  end

  assign head_slot = fresh ? rdata[7:1] : kept[7:1];
  assign head_block = fresh ? rdata[0] : kept[0];

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic write_here;
    logic read_here;

    assign write_here = push & (write_word == WORD_W'(i));
    assign read_here = advance & (read_word == WORD_W'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[i] <= 1'b0;
        ready[i] <= 1'b0;
        owner[i] <= '0;
      end else if (write_here) begin
        used[i] <= 1'b1;
        ready[i] <= push_landed;
        owner[i] <= push_entry;
      end else begin
        if (read_here) begin
          used[i] <= 1'b0;
        end
        if (land_valid & (owner[i] == land_entry)) begin
          ready[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_entry <= '0;
    end else if (advance) begin
      head_valid <= 1'b1;
      head_entry <= read_owner;
    end else if (take) begin
      head_valid <= 1'b0;
    end
  end

endmodule
