module cvb_writer_reader
  import cvb_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic [1:0]                      full,
  input  logic [1:0][6:0]                 record_width,
  input  logic [1:0][7:0]                 record_offset,
  input  logic [1:0][4:0]                 record_last_pair,
  input  logic                            room,
  input  logic [BANKS-1:0][1:0][127:0]    read_data,
  output logic [BANKS-1:0]                read_enable,
  output logic                            read_half,
  output logic [BANKS-1:0][7:0]           read_address,
  output logic [1:0]                      release_half,
  output logic                            beat_valid,
  output logic [255:0]                    beat_data,
  output logic                            beat_first,
  output logic                            beat_last,
  output logic [6:0]                      beat_width,
  output logic [7:0]                      beat_offset
);

  localparam logic [7:0] STRIDE = 8'(BLOCKS);
  localparam int SELECT_COPIES = 4;
  localparam int COPY_BITS = 128 / SELECT_COPIES;

  logic [2:0]                 block;
  logic [2:0]                 group;
  logic [4:0]                 pair;
  logic [7:0]                 lower_index;
  logic [7:0]                 upper_index;
  logic                       issue;
  logic                       pair_end;
  logic                       group_end;
  logic                       block_end;
  logic                       first;
  logic                       last;
  logic                       upper_empty;
  logic [BANKS-1:0]           lower_select;
  logic [BANKS-1:0]           upper_select;
  logic [SELECT_COPIES-1:0][BANKS-1:0] lower_select_register;
  logic [SELECT_COPIES-1:0][BANKS-1:0] upper_select_register;
  logic [SELECT_COPIES-1:0]            half_register;

  // read position
  assign issue = full[read_half] && room;
  assign pair_end = pair == record_last_pair[read_half];
  assign group_end = group == 3'(GROUPS - 1);
  assign block_end = block == 3'(BLOCKS - 1);
  assign first = block == 3'd0 && group == 3'd0 && pair == 5'd0;
  assign last = pair_end && group_end && block_end;
  assign upper_empty = pair_end && record_width[read_half][0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_half <= 1'b0;
      block <= 3'd0;
      group <= 3'd0;
      pair <= 5'd0;
      lower_index <= 8'd0;
      upper_index <= STRIDE;
    end else if (issue) begin
      if (!pair_end) begin
        pair <= pair + 5'd1;
        lower_index <= lower_index + 2 * STRIDE;
        upper_index <= upper_index + 2 * STRIDE;
      end else if (!group_end) begin
        pair <= 5'd0;
        group <= group + 3'd1;
        lower_index <= 8'(block);
        upper_index <= 8'(block) + STRIDE;
      end else if (!block_end) begin
        pair <= 5'd0;
        group <= 3'd0;
        block <= block + 3'd1;
        lower_index <= 8'(block) + 8'd1;
        upper_index <= 8'(block) + 8'd1 + STRIDE;
      end else begin
        pair <= 5'd0;
        group <= 3'd0;
        block <= 3'd0;
        lower_index <= 8'd0;
        upper_index <= STRIDE;
        read_half <= !read_half;
      end
    end
  end

  assign release_half[0] = issue && last && !read_half;
  assign release_half[1] = issue && last && read_half;

  // the two words of a beat lie in different banks
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_enable[bank] = 1'b0;
      read_address[bank] = {group, upper_index[7:3]};
      if (lower_index[2:0] == 3'(bank)) begin
        read_enable[bank] = issue;
        read_address[bank] = {group, lower_index[7:3]};
      end else if (upper_index[2:0] == 3'(bank)) begin
        read_enable[bank] = issue && !upper_empty;
      end
      lower_select[bank] = issue && lower_index[2:0] == 3'(bank);
      upper_select[bank] = issue && !upper_empty && upper_index[2:0] == 3'(bank);
    end
  end

  // read data stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
    end
  end

  // each select is registered four times, one copy for every 32 data bits, to keep
  // its fan-out beside the SRAM pins, and synthesis must keep the copies apart
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      lower_select_register[copy] <= lower_select;
      upper_select_register[copy] <= upper_select;
      half_register[copy] <= read_half;
    end
    beat_first <= first;
    beat_last <= last;
  end

  always_comb begin
    beat_data = '0;
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int half = 0; half < 2; half++) begin
          if (half_register[copy] == 1'(half)) begin
            beat_data[copy * COPY_BITS +: COPY_BITS] = beat_data[copy * COPY_BITS +: COPY_BITS]
              | ({COPY_BITS{lower_select_register[copy][bank]}} & read_data[bank][half][copy * COPY_BITS +: COPY_BITS]);
            beat_data[128 + copy * COPY_BITS +: COPY_BITS] = beat_data[128 + copy * COPY_BITS +: COPY_BITS]
              | ({COPY_BITS{upper_select_register[copy][bank]}} & read_data[bank][half][copy * COPY_BITS +: COPY_BITS]);
          end
        end
      end
    end
  end

  assign beat_width = record_width[half_register[0]];
  assign beat_offset = record_offset[half_register[0]];

endmodule
