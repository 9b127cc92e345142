module cvb_sequencer
  import cvb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        held,

  input  logic        left_header,
  input  logic        left_row_start,
  input  logic        left_end,
  input  logic        pixel_valid,
  input  logic        pixel_left,
  input  logic [7:0]  pending_scale,
  input  logic [4:0]  pending_shift,
  input  logic [6:0]  pending_width,
  input  logic [7:0]  pending_offset,
  output logic        left_free,
  output logic        fill_half,
  output logic [5:0]  fill_column,
  output logic [10:0] right_count,

  input  logic        holding_valid,
  input  logic        holding_left,
  input  logic        holding_half,
  input  logic [10:0] holding_sequence,
  input  logic        holding_write,
  output logic        right_write_allowed,

  output logic [1:0]  left_read,
  output logic [5:0]  left_address,
  output logic [3:0]  right_read,
  output logic [5:0]  right_address,

  output logic        slice_load,
  output logic        slice_half,
  output logic [1:0][GROUPS-1:0] slice_left_select,
  output logic [3:0][GROUPS-1:0] slice_right_select,
  output logic        slice_valid,
  output logic [5:0]  slice_column,
  output logic [2:0]  slice_group,
  output logic        slice_last,

  output logic        config_valid,
  output logic        config_set,
  output logic [7:0]  config_scale,
  output logic [4:0]  config_shift,
  output logic [6:0]  config_width,
  output logic [7:0]  config_offset
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_LOADING = 2'd1;
  localparam logic [1:0] STATE_LOADED = 2'd2;
  localparam logic [1:0] STATE_RUNNING = 2'd3;

  localparam int REACH_FIXED = DISPARITIES - 1;
  localparam int XS_LIMIT = 511;

  // row position of the next strip
  logic        load_half;
  logic [10:0] row_base;
  logic [10:0] next_sequence;
  logic [8:0]  next_xs;
  logic [10:0] header_rowbase;
  logic [10:0] header_sequence;
  logic [8:0]  header_xs;
  logic [9:0]  header_xs_sum;
  logic [1:0]  settling_half;
  logic        settling;

  assign settling = |settling_half;
  assign header_rowbase = left_row_start ? right_count : row_base;
  assign header_sequence = left_row_start ? right_count : next_sequence;
  assign header_xs = left_row_start ? 9'd0 : next_xs;
  assign header_xs_sum = {1'b0, header_xs} + {3'd0, pending_width};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_half <= 1'b0;
      fill_half <= 1'b0;
      row_base <= 11'd0;
      next_sequence <= 11'd0;
      next_xs <= 9'd0;
    end else begin
      if (left_header) begin
        load_half <= ~load_half;
        fill_half <= load_half;
        row_base <= header_rowbase;
        next_sequence <= header_sequence + {4'd0, pending_width};
        next_xs <= header_xs_sum > 10'(XS_LIMIT) ? 9'(XS_LIMIT) : header_xs_sum[8:0];
      end
    end
  end

  // right pixel counts
  logic [10:0] right_written;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      right_count <= 11'd0;
      right_written <= 11'd0;
    end else begin
      if (pixel_valid && !pixel_left) begin
        right_count <= right_count + 11'd1;
      end
      if (holding_write && !holding_left) begin
        right_written <= right_written + 11'd1;
      end
    end
  end

  // strip records, one per left half
  typedef struct packed {
    logic [7:0]  scale;
    logic [4:0]  shift;
    logic [6:0]  width;
    logic [7:0]  offset;
    logic [5:0]  last_column;
    logic [10:0] rowbase;
    logic [10:0] column_sequence;
    logic [8:0]  xs;
    logic [8:0]  reach;
    logic [9:0]  tail;
  } record_t;

  typedef struct packed {
    logic [10:0] first_sequence;
    logic [9:0]  first_column;
    logic [10:0] floor_sequence;
    logic [10:0] last_sequence;
    logic        need_right;
  } derived_t;

  logic [1:0] state [2];
  logic [6:0] count [2];
  record_t    record [2];
  derived_t   derived [2];

  logic       active;
  logic       phase;
  logic       run_half;
  logic       start;
  logic       read_cycle;
  logic       last_step;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        header_here;
    logic [1:0]  settle;
    logic        record_clock;
    logic        derived_clock;
    record_t     record_q;
    derived_t    derived_q;
    logic [9:0]  xs_difference;
    logic [10:0] sequence_difference;

    assign header_here = left_header & (load_half == 1'(h));

    cvb_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (header_here | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (record_clock)
    );

    always_ff @(posedge record_clock) begin
      record_q.scale <= pending_scale;
      record_q.shift <= pending_shift;
      record_q.width <= pending_width;
      record_q.offset <= pending_offset;
      record_q.last_column <= 6'(pending_width - 7'd1);
      record_q.rowbase <= header_rowbase;
      record_q.column_sequence <= header_sequence;
      record_q.xs <= header_xs;
      record_q.reach <= {1'b0, pending_offset} + 9'(REACH_FIXED);
      record_q.tail <= {3'd0, pending_width} - {2'd0, pending_offset} - 10'd1;
    end

    assign record[h] = record_q;

    // derived in the two cycles after the header
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        settle <= 2'd0;
      end else begin
        settle <= {settle[0], header_here};
      end
    end

    assign settling_half[h] = |settle;
    assign xs_difference = {1'b0, record_q.xs} - {1'b0, record_q.reach};
    assign sequence_difference = record_q.column_sequence - {2'd0, record_q.reach};

    cvb_clock_gate u_derived_gate (
      .clk         (clk),
      .enable      (settling_half[h] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (derived_clock)
    );

    always_ff @(posedge derived_clock) begin
      derived_q.first_sequence <= sequence_difference;
      derived_q.first_column <= xs_difference;
      derived_q.floor_sequence <= derived_q.first_column[9] ? record_q.rowbase : derived_q.first_sequence;
      derived_q.last_sequence <= record_q.column_sequence + {record_q.tail[9], record_q.tail};
      derived_q.need_right <= ({1'b0, record_q.xs} + {3'd0, record_q.width}) > {2'd0, record_q.offset};
    end

    assign derived[h] = derived_q;

    // state and stored pixel count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state[h] <= STATE_FREE;
        count[h] <= 7'd0;
      end else begin
        if (header_here) begin
          state[h] <= left_end ? STATE_LOADED : STATE_LOADING;
        end else if (left_end && (fill_half == 1'(h)) && (state[h] == STATE_LOADING)) begin
          state[h] <= STATE_LOADED;
        end else if (start && (run_half != 1'(h))) begin
          state[h] <= STATE_RUNNING;
        end else if (read_cycle && last_step && (run_half == 1'(h))) begin
          state[h] <= STATE_FREE;
        end
        if (header_here) begin
          count[h] <= 7'd0;
        end else if (pixel_valid && pixel_left && (fill_half == 1'(h))) begin
          count[h] <= count[h] + 7'd1;
        end
      end
    end
  end

  assign left_free = state[load_half] == STATE_FREE;
  assign fill_column = count[fill_half][5:0];

  // ring write rule
  logic [1:0] slot_clear;

  for (genvar h = 0; h < 2; h++) begin : g_rule
    logic [10:0] distance;

    assign distance = holding_sequence - derived[h].floor_sequence;
    assign slot_clear[h] = (state[h] == STATE_FREE) | (distance < 11'd256) | (distance >= 11'd1024);
  end

  assign right_write_allowed = ~settling & (&slot_clear);

  // next strip ready, formed for both halves ahead of the select to keep run_half off the subtraction
  logic       next_half;
  logic [1:0] half_ready;
  logic       ready;

  for (genvar h = 0; h < 2; h++) begin : g_ready
    logic        left_done;
    logic        right_done;
    logic [10:0] remaining_sequence;

    assign left_done = ~(holding_valid & holding_left & (holding_half == 1'(h)) & ~holding_write);
    assign remaining_sequence = derived[h].last_sequence - right_written;
    assign right_done = ~derived[h].need_right | remaining_sequence[10] | ((remaining_sequence == 11'd0) & holding_write & ~holding_left);
    assign half_ready[h] = (state[h] == STATE_LOADED) & left_done & right_done;
  end

  assign next_half = ~run_half;
  assign ready = ~settling & half_ready[next_half];

  // step counters
  logic        first_step;
  logic [2:0]  group;
  logic        left_valid;
  logic [5:0]  left_column;
  logic [6:0]  fill_remaining;
  logic [7:0]  right_sequence;
  logic [9:0]  right_column;
  logic [5:0]  run_last_column;
  logic [6:0]  run_count;
  logic [7:0]  run_first_sequence;
  logic [9:0]  run_first_column;
  logic        advance;
  logic        pass_end;
  logic        step_clock;
  logic        left_keep;
  logic        right_keep;
  logic [1:0][GROUPS-1:0] read_left_select;
  logic [3:0][GROUPS-1:0] read_right_select;
  logic        read_last;

  assign read_cycle = active & ~phase & ~held;
  assign advance = active & phase & ~held;
  assign pass_end = left_valid & (left_column == run_last_column);
  assign last_step = pass_end & (group == 3'(GROUPS - 1));
  assign start = ~held & (~active | (phase & last_step)) & ready;

  cvb_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (~held | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (!reset_n) begin
      active <= 1'b0;
      phase <= 1'b0;
      run_half <= 1'b1;
      first_step <= 1'b0;
      group <= 3'd0;
      left_valid <= 1'b0;
      left_column <= 6'd0;
      fill_remaining <= 7'd0;
      right_sequence <= 8'd0;
      right_column <= 10'd0;
      run_last_column <= 6'd0;
      run_count <= 7'd0;
      run_first_sequence <= 8'd0;
      run_first_column <= 10'd0;
      read_left_select <= '0;
      read_right_select <= '0;
      read_last <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      phase <= 1'b0;
      run_half <= next_half;
      first_step <= 1'b1;
      group <= 3'd0;
      left_valid <= 1'b0;
      left_column <= 6'd0;
      fill_remaining <= 7'(DISPARITIES - 2);
      right_sequence <= derived[next_half].first_sequence[7:0];
      right_column <= derived[next_half].first_column;
      run_last_column <= record[next_half].last_column;
      run_count <= count[next_half];
      run_first_sequence <= derived[next_half].first_sequence[7:0];
      run_first_column <= derived[next_half].first_column;
    end else if (read_cycle) begin
      phase <= 1'b1;
      first_step <= 1'b0;
      read_left_select <= left_select;
      read_right_select <= right_select;
      read_last <= last_step;
    end else if (advance) begin
      phase <= 1'b0;
      if (last_step) begin
        active <= 1'b0;
      end else if (pass_end) begin
        group <= group + 3'd1;
        left_valid <= 1'b0;
        fill_remaining <= 7'(DISPARITIES - 2);
        right_sequence <= run_first_sequence;
        right_column <= run_first_column;
      end else begin
        right_sequence <= right_sequence + 8'd1;
        if (right_column[9]) begin
          right_column <= right_column + 10'd1;
        end
        if (left_valid) begin
          left_column <= left_column + 6'd1;
        end else if (fill_remaining == 7'd0) begin
          left_valid <= 1'b1;
          left_column <= 6'd0;
        end else begin
          fill_remaining <= fill_remaining - 7'd1;
        end
      end
    end
  end

  // line reads of the step, with the masks kept for the group select
  assign left_keep = left_valid & ({1'b0, left_column} < run_count);
  assign right_keep = ~right_column[9];

  assign left_read[0] = read_cycle & left_keep & ~run_half;
  assign left_read[1] = read_cycle & left_keep & run_half;
  assign left_address = left_column;

  for (genvar r = 0; r < 4; r++) begin : g_right_read
    assign right_read[r] = read_cycle & right_keep & (right_sequence[7:6] == 2'(r));
  end

  assign right_address = right_sequence[5:0];

  // The group select after the read is an AND-OR of one-hot registers, so
  // no decode of half, SRAM, group and mask sits between the SRAM output
  // and the slice registers.
  logic [1:0][GROUPS-1:0] left_select;
  logic [3:0][GROUPS-1:0] right_select;

  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    assign left_select[0][g] = left_keep & ~run_half & (group == 3'(g));
    assign left_select[1][g] = left_keep & run_half & (group == 3'(g));
    for (genvar r = 0; r < 4; r++) begin : g_right
      assign right_select[r][g] = right_keep & (right_sequence[7:6] == 2'(r)) & (group == 3'(g));
    end
  end

  // group select stage, with the read data of this step
  assign slice_load = advance;
  assign slice_half = run_half;
  assign slice_left_select = read_left_select;
  assign slice_right_select = read_right_select;
  assign slice_valid = left_valid;
  assign slice_column = left_column;
  assign slice_group = group;
  assign slice_last = read_last;

  // configuration of the strip, sent with its first read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= read_cycle & first_step;
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle && first_step) begin
      config_set <= run_half;
      config_scale <= record[run_half].scale;
      config_shift <= record[run_half].shift;
      config_width <= record[run_half].width;
      config_offset <= record[run_half].offset;
    end
  end

endmodule
