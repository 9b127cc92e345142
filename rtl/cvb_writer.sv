module cvb_writer
  import cvb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic               word0_valid,
  input  logic [8*UNITS-1:0] word0_data,
  input  logic [5:0]         word0_column,
  input  logic [2:0]         word0_group,
  input  logic               word0_strip,
  input  logic               word0_last,
  input  logic               word1_valid,
  input  logic [8*UNITS-1:0] word1_data,
  input  logic [5:0]         word1_column,
  input  logic [2:0]         word1_group,
  input  logic               word1_strip,
  input  logic               word1_last,
  input  logic               word2_valid,
  input  logic [8*UNITS-1:0] word2_data,
  input  logic [5:0]         word2_column,
  input  logic [2:0]         word2_group,
  input  logic               word2_strip,
  input  logic               word2_last,
  input  logic               word3_valid,
  input  logic [8*UNITS-1:0] word3_data,
  input  logic [5:0]         word3_column,
  input  logic [2:0]         word3_group,
  input  logic               word3_strip,
  input  logic               word3_last,
  input  logic               config_valid,
  input  logic               config_set,
  input  logic [6:0]         config_width,
  input  logic [7:0]         config_offset,
  output logic               stall,
  output logic               cost_valid,
  input  logic               cost_ready,
  output logic [255:0]       cost_data,
  output logic               cost_first,
  output logic               cost_last,
  output logic [6:0]         cost_width,
  output logic [7:0]         cost_offset
);

  logic                          reset_n;
  logic                          step_valid;
  logic                          step_strip;
  logic                          step_last;
  logic [BANKS-1:0]              push;
  logic [BANKS-1:0][127:0]       push_data;
  logic [BANKS-1:0][7:0]         push_address;
  logic [1:0]                    full;
  logic [1:0][6:0]               record_width;
  logic [1:0][7:0]               record_offset;
  logic [1:0][4:0]               record_last_pair;
  logic [1:0]                    release_half;
  logic [BANKS-1:0][1:0]         holds;
  logic [BANKS-1:0][1:0]         holds_last;
  logic [BANKS-1:0]              read_enable;
  logic                          read_half;
  logic [BANKS-1:0][7:0]         read_address;
  logic [BANKS-1:0][1:0][127:0]  read_data;
  logic                          room;
  logic                          beat_valid;
  logic [255:0]                  beat_data;
  logic                          beat_first;
  logic                          beat_last;
  logic [6:0]                    beat_width;
  logic [7:0]                    beat_offset;

  assign scan_out = '0;

  cvb_reset_stage u_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  // a copy for cost_valid alone, placed at the east edge, so the port path
  // does not cross the writer from the reset pin
  logic port_reset_n;

  cvb_reset_stage u_reset_port (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (port_reset_n)
  );

  // tiles 1 to 3 repeat the tags of tile 0
  always_ff @(posedge clk) begin
    if (reset_n && word0_valid) begin
      assert (word1_valid && word2_valid && word3_valid);
      assert ({word1_column, word1_group, word1_strip, word1_last} == {word0_column, word0_group, word0_strip, word0_last});
      assert ({word2_column, word2_group, word2_strip, word2_last} == {word0_column, word0_group, word0_strip, word0_last});
      assert ({word3_column, word3_group, word3_strip, word3_last} == {word0_column, word0_group, word0_strip, word0_last});
    end
  end

  cvb_writer_input u_input (
    .clk          (clk),
    .reset_n      (reset_n),
    .word_valid   (word0_valid),
    .word_data    ({word3_data, word2_data, word1_data, word0_data}),
    .word_column  (word0_column),
    .word_group   (word0_group),
    .word_strip   (word0_strip),
    .word_last    (word0_last),
    .step_valid   (step_valid),
    .step_strip   (step_strip),
    .step_last    (step_last),
    .push         (push),
    .push_data    (push_data),
    .push_address (push_address)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    cvb_writer_bank u_bank (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .push         (push[bank]),
      .push_data    (push_data[bank]),
      .push_address (push_address[bank]),
      .push_strip   (step_strip),
      .push_last    (step_last),
      .full         (full),
      .read_enable  (read_enable[bank]),
      .read_half    (read_half),
      .read_address (read_address[bank]),
      .read_data    (read_data[bank]),
      .holds        (holds[bank]),
      .holds_last   (holds_last[bank])
    );
  end

  cvb_writer_control u_control (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .config_valid     (config_valid),
    .config_set       (config_set),
    .config_width     (config_width),
    .config_offset    (config_offset),
    .step_valid       (step_valid),
    .step_strip       (step_strip),
    .step_last        (step_last),
    .holds            (holds),
    .holds_last       (holds_last),
    .release_half     (release_half),
    .full             (full),
    .record_width     (record_width),
    .record_offset    (record_offset),
    .record_last_pair (record_last_pair),
    .stall            (stall)
  );

  cvb_writer_reader u_reader (
    .clk              (clk),
    .reset_n          (reset_n),
    .full             (full),
    .record_width     (record_width),
    .record_offset    (record_offset),
    .record_last_pair (record_last_pair),
    .room             (room),
    .read_data        (read_data),
    .read_enable      (read_enable),
    .read_half        (read_half),
    .read_address     (read_address),
    .release_half     (release_half),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_width       (beat_width),
    .beat_offset      (beat_offset)
  );

  cvb_writer_output u_output (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (port_reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_width   (beat_width),
    .beat_offset  (beat_offset),
    .room         (room),
    .cost_valid   (cost_valid),
    .cost_ready   (cost_ready),
    .cost_data    (cost_data),
    .cost_first   (cost_first),
    .cost_last    (cost_last),
    .cost_width   (cost_width),
    .cost_offset  (cost_offset)
  );

endmodule
