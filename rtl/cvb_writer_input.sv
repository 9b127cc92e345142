module cvb_writer_input
  import cvb_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            word_valid,
  input  logic [TILES-1:0][8*UNITS-1:0]   word_data,
  input  logic [5:0]                      word_column,
  input  logic [2:0]                      word_group,
  input  logic                            word_strip,
  input  logic                            word_last,
  output logic                            step_valid,
  output logic                            step_strip,
  output logic                            step_last,
  output logic [BANKS-1:0]                push,
  output logic [BANKS-1:0][127:0]         push_data,
  output logic [BANKS-1:0][7:0]           push_address
);

  logic [TILES-1:0][8*UNITS-1:0] data;
  logic [5:0]                    column;
  logic [2:0]                    group;
  logic [BLOCKS-1:0][127:0]      blocks;
  logic [7:0]                    base;

  // west edge registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= word_valid;
    end
  end

  // The tiles run in step, so the valid of tile 0 marks all four words, and the
  // words are taken in every cycle. Only a cycle after a valid one reads
  // them, and an enable would load each valid with 128 register pins.
  always_ff @(posedge clk) begin
    data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      column <= word_column;
      group <= word_group;
      step_strip <= word_strip;
      step_last <= word_last;
    end
  end

  // block b holds disparities 16b to 16b+15
  assign blocks = data;

  // crossbar on m = BLOCKS * column + b
  assign base = 8'(BLOCKS * column);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [3:0] difference;
    logic [2:0] block;
    logic       carry;

    assign difference = 4'(bank) - {1'b0, base[2:0]};
    assign block = difference[2:0];
    assign carry = difference[3];
    assign push[bank] = step_valid && (int'(block) < BLOCKS);
    assign push_address[bank] = {group, base[7:3] + 5'(carry)};

    // the select only matters on a hit, so it is taken modulo BLOCKS, which leaves fixed wiring at UNITS = 16
    always_comb begin
      push_data[bank] = blocks[0];
      for (int b = 1; b < BLOCKS; b++) begin
        if (int'(block) % BLOCKS == b) begin
          push_data[bank] = blocks[b];
        end
      end
    end
  end

endmodule
