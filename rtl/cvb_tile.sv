module cvb_tile
  import cvb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // scan_in is read only once the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   left_step,
  input  logic [31:0]            left_slice,
  input  logic                   left_valid,
  input  logic [5:0]             left_column,
  input  logic [2:0]             left_group,
  input  logic                   left_strip,
  input  logic                   left_last,
  input  logic                   config_valid,
  input  logic                   config_set,
  input  logic [7:0]             config_scale,
  input  logic [4:0]             config_shift,
  input  logic [31:0]            right_in,
  output logic [31:0]            right_out,
  input  logic                   stall,
  output logic                   word_valid,
  output logic [8*UNITS-1:0]     word_data,
  output logic [5:0]             word_column,
  output logic [2:0]             word_group,
  output logic                   word_strip,
  output logic                   word_last
);

  typedef struct packed {
    logic [5:0] column;
    logic [2:0] group;
    logic       strip;
    logic       last;
  } tags_t;

  // reset copy
  logic reset_n;
  logic reset_active;

  cvb_reset_stage u_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  assign reset_active = !reset_n;

  // hold
  logic hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
    end else begin
      hold <= stall;
    end
  end

  // step input registers
  logic  step_in;
  logic  compute_in;
  logic  [31:0] slice_in;
  tags_t tags_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_in <= 1'b0;
      compute_in <= 1'b0;
    end else if (!hold) begin
      step_in <= left_step;
      compute_in <= left_step && left_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (left_step && left_valid && !hold) begin
      slice_in <= left_slice;
      tags_in <= '{column: left_column, group: left_group, strip: left_strip, last: left_last};
    end
  end

  // the top launches at most one step every two cycles
  always_ff @(posedge clk) begin
    if (reset_n && step_in) begin
      assert (!left_step);
    end
  end

  // configuration input registers
  logic       config_write;
  logic       config_set_in;
  logic [7:0] config_scale_in;
  logic [4:0] config_shift_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= config_valid;
    end
  end

  always_ff @(posedge clk) begin
    config_set_in <= config_set;
    config_scale_in <= config_scale;
    config_shift_in <= config_shift;
  end

  // configuration sets
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic       set_clk;
    logic [7:0] scale;
    logic [4:0] shift;

    cvb_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset_active || (config_write && config_set_in == 1'(set))),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!reset_n) begin
        scale <= 8'd1;
        shift <= 5'd0;
      end else begin
        scale <= config_scale_in;
        shift <= config_shift_in;
      end
    end
  end

  // stage strobes
  logic advance_clk;
  logic load_product_low;
  logic load_product_high;
  logic load_sum;
  logic load_scaled;
  logic load_cost;
  logic load_word;

  cvb_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (reset_active || !hold),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    if (!reset_n) begin
      load_product_low <= 1'b0;
      load_product_high <= 1'b0;
      load_sum <= 1'b0;
      load_scaled <= 1'b0;
      load_cost <= 1'b0;
      load_word <= 1'b0;
    end else begin
      load_product_low <= compute_in;
      load_product_high <= load_product_low;
      load_sum <= load_product_high;
      load_scaled <= load_sum;
      load_cost <= load_scaled;
      load_word <= load_cost;
    end
  end

  // stage enables
  logic shift_enable;
  logic word_enable;
  logic shift_open;
  logic operand_open;
  logic product_low_open;
  logic product_open;
  logic sum_open;
  logic scaled_open;
  logic cost_open;

  assign shift_enable = step_in && !hold;
  assign word_enable = load_word && !hold;

  assign shift_open = reset_active || shift_enable;
  assign operand_open = reset_active || (compute_in && !hold);
  assign product_low_open = reset_active || (load_product_low && !hold);
  assign product_open = reset_active || ((load_product_low || load_product_high) && !hold);
  assign sum_open = reset_active || (load_sum && !hold);
  assign scaled_open = reset_active || (load_scaled && !hold);
  assign cost_open = reset_active || (load_cost && !hold);

  // tag stages
  // Tags and the step's scale and shift move every other stage. A register
  // that loads once per step holds for at least two cycles, because steps are
  // at least two cycles apart, so the next stage still finds the step there.
  logic  product_tags_clk;
  logic  sum_tags_clk;
  logic  cost_tags_clk;
  tags_t product_tags;
  tags_t sum_tags;
  tags_t cost_tags;
  logic  [7:0] scale;
  logic  [4:0] shift;

  cvb_clock_gate u_product_tags_gate (
    .clk         (clk),
    .enable      (product_low_open),
    .test_enable (scan_en),
    .gated_clk   (product_tags_clk)
  );

  cvb_clock_gate u_sum_tags_gate (
    .clk         (clk),
    .enable      (sum_open),
    .test_enable (scan_en),
    .gated_clk   (sum_tags_clk)
  );

  cvb_clock_gate u_cost_tags_gate (
    .clk         (clk),
    .enable      (cost_open),
    .test_enable (scan_en),
    .gated_clk   (cost_tags_clk)
  );

  always_ff @(posedge product_tags_clk) begin
    product_tags <= tags_in;
  end

  always_ff @(posedge sum_tags_clk) begin
    sum_tags <= product_tags;
    scale <= product_tags.strip ? g_set[1].scale : g_set[0].scale;
    shift <= product_tags.strip ? g_set[1].shift : g_set[0].shift;
  end

  always_ff @(posedge cost_tags_clk) begin
    cost_tags <= sum_tags;
  end

  // disparity units and right chain
  logic [8*UNITS-1:0] costs;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [31:0] right_previous;
    logic [31:0] right;

    if (unit == 0) begin : g_first
      assign right_previous = right_in;
    end else begin : g_next
      assign right_previous = g_unit[unit-1].right;
    end

    // the chain ends are port registers and stay on the ungated clock
    if (unit == 0 || unit == UNITS - 1) begin : g_port
      always_ff @(posedge clk) begin
        if (shift_enable) begin
          right <= right_previous;
        end
      end
    end else begin : g_inner
      logic right_clk;

      cvb_clock_gate u_right_gate (
        .clk         (clk),
        .enable      (shift_open),
        .test_enable (scan_en),
        .gated_clk   (right_clk)
      );

      always_ff @(posedge right_clk) begin
        right <= right_previous;
      end
    end

    cvb_tile_unit u_unit (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .operand_open (operand_open),
      .product_open (product_open),
      .sum_open     (sum_open),
      .scaled_open  (scaled_open),
      .cost_open    (cost_open),
      .first_pair   (load_product_low),
      .left_slice   (slice_in),
      .right_slice  (right),
      .scale        (scale),
      .shift        (shift),
      .cost         (costs[8*unit+:8])
    );
  end

  assign right_out = g_unit[UNITS-1].right;

  // word registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (word_enable) begin
      word_data <= costs;
      word_column <= cost_tags.column;
      word_group <= cost_tags.group;
      word_strip <= cost_tags.strip;
      word_last <= cost_tags.last;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
