module cvb_launch
  import cvb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    held,

  input  logic                    slice_load,
  input  logic                    slice_half,
  input  logic [1:0][GROUPS-1:0]  slice_left_select,
  input  logic [3:0][GROUPS-1:0]  slice_right_select,
  input  logic                    slice_valid,
  input  logic [5:0]              slice_column,
  input  logic [2:0]              slice_group,
  input  logic                    slice_last,
  input  logic [1:0][255:0]       left_data,
  input  logic [3:0][255:0]       right_data,

  output logic [TILES-1:0]        left_step,
  output logic [TILES-1:0][31:0]  left_slice,
  output logic [TILES-1:0]        left_valid,
  output logic [TILES-1:0][5:0]   left_column,
  output logic [TILES-1:0][2:0]   left_group,
  output logic [TILES-1:0]        left_strip,
  output logic [TILES-1:0]        left_last,
  output logic [31:0]             right_launch
);

  // group select into the slice registers
  logic [31:0]  left_selected;
  logic [31:0]  right_selected;
  logic         slice_clock;
  logic [31:0]  left_slice_q;
  logic [31:0]  right_slice_q;
  logic         valid_q;
  logic [5:0]   column_q;
  logic [2:0]   group_q;
  logic         strip_q;
  logic         last_q;
  logic         slice_pending;
  logic         launch;

  always_comb begin
    left_selected = '0;
    right_selected = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int h = 0; h < 2; h++) begin
        left_selected = left_selected | (left_data[h][32 * g +: 32] & {32{slice_left_select[h][g]}});
      end
      for (int r = 0; r < 4; r++) begin
        right_selected = right_selected | (right_data[r][32 * g +: 32] & {32{slice_right_select[r][g]}});
      end
    end
  end

  cvb_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clock)
  );

  always_ff @(posedge slice_clock) begin
    left_slice_q <= left_selected;
    right_slice_q <= right_selected;
    valid_q <= slice_valid;
    column_q <= slice_column;
    group_q <= slice_group;
    strip_q <= slice_half;
    last_q <= slice_last;
  end

  // launch registers, one left copy per tile so that every tile sees the step in the same cycle
  assign launch = slice_pending & ~held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_pending <= 1'b0;
      left_step <= '0;
    end else begin
      if (slice_load) begin
        slice_pending <= 1'b1;
      end else if (launch) begin
        slice_pending <= 1'b0;
      end
      if (!held) begin
        left_step <= {TILES{launch}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      left_valid <= '0;
      left_last <= '0;
    end else if (launch) begin
      left_valid <= {TILES{valid_q}};
      left_last <= {TILES{last_q}};
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      for (int t = 0; t < TILES; t++) begin
        left_slice[t] <= left_slice_q;
        left_column[t] <= column_q;
        left_group[t] <= group_q;
        left_strip[t] <= strip_q;
      end
      right_launch <= right_slice_q;
    end
  end

endmodule
