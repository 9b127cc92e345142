module cvb
  import cvb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [63:0]  feat_data,

  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [255:0] cost_data,
  output logic         cost_first,
  output logic         cost_last,
  output logic [6:0]   cost_width,
  output logic [7:0]   cost_offset
);

  // reset distribution
  logic reset_n;
  logic partition_reset_n;
  logic release_n;

  cvb_reset_stage u_reset_top (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  cvb_reset_stage u_reset_partition (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .reset_out_n (partition_reset_n)
  );

  // matches the partitions' own pin stage, so the input opens only after every level has left reset
  cvb_reset_stage u_reset_release (
    .clk         (clk),
    .reset_in_n  (partition_reset_n),
    .reset_out_n (release_n)
  );

  // every stage of the chain must be released, since a short reset leaves the
  // partitions in reset after the top's own copy has risen again
  logic levels_released_n;

  assign levels_released_n = partition_reset_n & release_n;

  // a copy of the top's stage that gates feat_ready alone, so the port path does not carry the reset tree
  logic reset_port_n;

  cvb_reset_stage u_reset_port (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_port_n)
  );

  // stall edge register
  logic writer_stall;
  logic held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= 1'b0;
    end else begin
      held <= writer_stall;
    end
  end

  // packet parser and pixel assembly
  logic         left_free;
  logic         holding_valid;
  logic         left_header;
  logic         left_row_start;
  logic         left_end;
  logic         pixel_valid;
  logic         pixel_left;
  logic [255:0] pixel_data;
  logic [7:0]   pending_scale;
  logic [4:0]   pending_shift;
  logic [6:0]   pending_width;
  logic [7:0]   pending_offset;

  cvb_parser u_parser (
    .clk            (clk),
    .reset_n        (reset_n),
    .release_n      (levels_released_n),
    .reset_port_n   (reset_port_n),
    .scan_en        (scan_en),
    .feat_valid     (feat_valid),
    .feat_data      (feat_data),
    .ready          (feat_ready),
    .left_free      (left_free),
    .holding_valid  (holding_valid),
    .left_header    (left_header),
    .left_row_start (left_row_start),
    .left_end       (left_end),
    .pixel_valid    (pixel_valid),
    .pixel_left     (pixel_left),
    .pixel_data     (pixel_data),
    .pending_scale  (pending_scale),
    .pending_shift  (pending_shift),
    .pending_width  (pending_width),
    .pending_offset (pending_offset)
  );

  // strip records and read sequencer
  logic              fill_half;
  logic [5:0]        fill_column;
  logic [10:0]       right_count;
  logic              holding_left;
  logic              holding_half;
  logic [10:0]       holding_sequence;
  logic              holding_write;
  logic              right_write_allowed;
  logic [1:0]        left_read;
  logic [5:0]        left_address;
  logic [3:0]        right_read;
  logic [5:0]        right_address;
  logic              slice_load;
  logic              slice_half;
  logic [1:0][GROUPS-1:0] slice_left_select;
  logic [3:0][GROUPS-1:0] slice_right_select;
  logic              slice_valid;
  logic [5:0]        slice_column;
  logic [2:0]        slice_group;
  logic              slice_last;
  logic              config_valid;
  logic              config_set;
  logic [7:0]        config_scale;
  logic [4:0]        config_shift;
  logic [6:0]        config_width;
  logic [7:0]        config_offset;

  cvb_sequencer u_sequencer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .held                (held),
    .left_header         (left_header),
    .left_row_start      (left_row_start),
    .left_end            (left_end),
    .pixel_valid         (pixel_valid),
    .pixel_left          (pixel_left),
    .pending_scale       (pending_scale),
    .pending_shift       (pending_shift),
    .pending_width       (pending_width),
    .pending_offset      (pending_offset),
    .left_free           (left_free),
    .fill_half           (fill_half),
    .fill_column         (fill_column),
    .right_count         (right_count),
    .holding_valid       (holding_valid),
    .holding_left        (holding_left),
    .holding_half        (holding_half),
    .holding_sequence    (holding_sequence),
    .holding_write       (holding_write),
    .right_write_allowed (right_write_allowed),
    .left_read           (left_read),
    .left_address        (left_address),
    .right_read          (right_read),
    .right_address       (right_address),
    .slice_load          (slice_load),
    .slice_half          (slice_half),
    .slice_left_select   (slice_left_select),
    .slice_right_select  (slice_right_select),
    .slice_valid         (slice_valid),
    .slice_column        (slice_column),
    .slice_group         (slice_group),
    .slice_last          (slice_last),
    .config_valid        (config_valid),
    .config_set          (config_set),
    .config_scale        (config_scale),
    .config_shift        (config_shift),
    .config_width        (config_width),
    .config_offset       (config_offset)
  );

  // line memories
  logic [1:0][255:0] left_data;
  logic [3:0][255:0] right_data;

  cvb_line_memory u_line_memory (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .held                (held),
    .pixel_valid         (pixel_valid),
    .pixel_left          (pixel_left),
    .pixel_data          (pixel_data),
    .pixel_half          (fill_half),
    .pixel_column        (fill_column),
    .pixel_sequence      (right_count),
    .right_write_allowed (right_write_allowed),
    .holding_valid       (holding_valid),
    .holding_left        (holding_left),
    .holding_half        (holding_half),
    .holding_sequence    (holding_sequence),
    .holding_write       (holding_write),
    .left_read           (left_read),
    .left_address        (left_address),
    .right_read          (right_read),
    .right_address       (right_address),
    .left_data           (left_data),
    .right_data          (right_data)
  );

  // slice and launch registers
  logic [TILES-1:0]       left_step;
  logic [TILES-1:0][31:0] left_slice;
  logic [TILES-1:0]       left_valid;
  logic [TILES-1:0][5:0]  left_column;
  logic [TILES-1:0][2:0]  left_group;
  logic [TILES-1:0]       left_strip;
  logic [TILES-1:0]       left_last;
  logic [31:0]            right_launch;

  cvb_launch u_launch (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .held             (held),
    .slice_load       (slice_load),
    .slice_half       (slice_half),
    .slice_left_select  (slice_left_select),
    .slice_right_select (slice_right_select),
    .slice_valid      (slice_valid),
    .slice_column     (slice_column),
    .slice_group      (slice_group),
    .slice_last       (slice_last),
    .left_data        (left_data),
    .right_data       (right_data),
    .left_step        (left_step),
    .left_slice       (left_slice),
    .left_valid       (left_valid),
    .left_column      (left_column),
    .left_group       (left_group),
    .left_strip       (left_strip),
    .left_last        (left_last),
    .right_launch     (right_launch)
  );

  // correlation tiles
  // the last tile's right slice leaves the chain unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES:0][31:0]           right_chain;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES:0][SCAN_CHAINS-1:0] scan_chain;
  logic [TILES-1:0]               word_valid;
  logic [TILES-1:0][8*UNITS-1:0]  word_data;
  logic [TILES-1:0][5:0]          word_column;
  logic [TILES-1:0][2:0]          word_group;
  logic [TILES-1:0]               word_strip;
  logic [TILES-1:0]               word_last;

  assign right_chain[0] = right_launch;
  assign scan_chain[0] = scan_in;

  cvb_tile u_tile0 (
    .clk           (clk),
    .rst_n         (partition_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .left_step     (left_step[0]),
    .left_slice    (left_slice[0]),
    .left_valid    (left_valid[0]),
    .left_column   (left_column[0]),
    .left_group    (left_group[0]),
    .left_strip    (left_strip[0]),
    .left_last     (left_last[0]),
    .config_valid  (config_valid),
    .config_set    (config_set),
    .config_scale  (config_scale),
    .config_shift  (config_shift),
    .right_in      (right_chain[0]),
    .right_out     (right_chain[1]),
    .stall         (writer_stall),
    .word_valid    (word_valid[0]),
    .word_data     (word_data[0]),
    .word_column   (word_column[0]),
    .word_group    (word_group[0]),
    .word_strip    (word_strip[0]),
    .word_last     (word_last[0])
  );

  cvb_tile u_tile1 (
    .clk           (clk),
    .rst_n         (partition_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .left_step     (left_step[1]),
    .left_slice    (left_slice[1]),
    .left_valid    (left_valid[1]),
    .left_column   (left_column[1]),
    .left_group    (left_group[1]),
    .left_strip    (left_strip[1]),
    .left_last     (left_last[1]),
    .config_valid  (config_valid),
    .config_set    (config_set),
    .config_scale  (config_scale),
    .config_shift  (config_shift),
    .right_in      (right_chain[1]),
    .right_out     (right_chain[2]),
    .stall         (writer_stall),
    .word_valid    (word_valid[1]),
    .word_data     (word_data[1]),
    .word_column   (word_column[1]),
    .word_group    (word_group[1]),
    .word_strip    (word_strip[1]),
    .word_last     (word_last[1])
  );

  cvb_tile u_tile2 (
    .clk           (clk),
    .rst_n         (partition_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3]),
    .left_step     (left_step[2]),
    .left_slice    (left_slice[2]),
    .left_valid    (left_valid[2]),
    .left_column   (left_column[2]),
    .left_group    (left_group[2]),
    .left_strip    (left_strip[2]),
    .left_last     (left_last[2]),
    .config_valid  (config_valid),
    .config_set    (config_set),
    .config_scale  (config_scale),
    .config_shift  (config_shift),
    .right_in      (right_chain[2]),
    .right_out     (right_chain[3]),
    .stall         (writer_stall),
    .word_valid    (word_valid[2]),
    .word_data     (word_data[2]),
    .word_column   (word_column[2]),
    .word_group    (word_group[2]),
    .word_strip    (word_strip[2]),
    .word_last     (word_last[2])
  );

  cvb_tile u_tile3 (
    .clk           (clk),
    .rst_n         (partition_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4]),
    .left_step     (left_step[3]),
    .left_slice    (left_slice[3]),
    .left_valid    (left_valid[3]),
    .left_column   (left_column[3]),
    .left_group    (left_group[3]),
    .left_strip    (left_strip[3]),
    .left_last     (left_last[3]),
    .config_valid  (config_valid),
    .config_set    (config_set),
    .config_scale  (config_scale),
    .config_shift  (config_shift),
    .right_in      (right_chain[3]),
    .right_out     (right_chain[4]),
    .stall         (writer_stall),
    .word_valid    (word_valid[3]),
    .word_data     (word_data[3]),
    .word_column   (word_column[3]),
    .word_group    (word_group[3]),
    .word_strip    (word_strip[3]),
    .word_last     (word_last[3])
  );

  // cost-volume writer
  logic [SCAN_CHAINS-1:0] writer_scan_out;

  cvb_writer u_writer (
    .clk           (clk),
    .rst_n         (partition_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[4]),
    .scan_out      (writer_scan_out),
    .word0_valid   (word_valid[0]),
    .word0_data    (word_data[0]),
    .word0_column  (word_column[0]),
    .word0_group   (word_group[0]),
    .word0_strip   (word_strip[0]),
    .word0_last    (word_last[0]),
    .word1_valid   (word_valid[1]),
    .word1_data    (word_data[1]),
    .word1_column  (word_column[1]),
    .word1_group   (word_group[1]),
    .word1_strip   (word_strip[1]),
    .word1_last    (word_last[1]),
    .word2_valid   (word_valid[2]),
    .word2_data    (word_data[2]),
    .word2_column  (word_column[2]),
    .word2_group   (word_group[2]),
    .word2_strip   (word_strip[2]),
    .word2_last    (word_last[2]),
    .word3_valid   (word_valid[3]),
    .word3_data    (word_data[3]),
    .word3_column  (word_column[3]),
    .word3_group   (word_group[3]),
    .word3_strip   (word_strip[3]),
    .word3_last    (word_last[3]),
    .config_valid  (config_valid),
    .config_set    (config_set),
    .config_width  (config_width),
    .config_offset (config_offset),
    .stall         (writer_stall),
    .cost_valid    (cost_valid),
    .cost_ready    (cost_ready),
    .cost_data     (cost_data),
    .cost_first    (cost_first),
    .cost_last     (cost_last),
    .cost_width    (cost_width),
    .cost_offset   (cost_offset)
  );

  assign scan_out = writer_scan_out;

endmodule
