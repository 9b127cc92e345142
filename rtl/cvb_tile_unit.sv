module cvb_tile_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        operand_open,
  input  logic        product_open,
  input  logic        sum_open,
  input  logic        scaled_open,
  input  logic        cost_open,
  input  logic        first_pair,
  input  logic [31:0] left_slice,
  input  logic [31:0] right_slice,
  input  logic [7:0]  scale,
  input  logic [4:0]  shift,
  output logic [7:0]  cost
);

  function automatic logic signed [15:0] multiply(input logic [7:0] a, input logic [7:0] b);
    return $signed({{8{a[7]}}, a}) * $signed({{8{b[7]}}, b});
  endfunction

  // stage clocks
  logic operand_clk;
  logic product_clk;
  logic sum_clk;
  logic scaled_clk;
  logic cost_clk;

  cvb_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_open),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  cvb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_open),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  cvb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_open),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  cvb_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (scaled_open),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  cvb_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (cost_open),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  // left operand copy
  logic [31:0] left_operand;

  always_ff @(posedge operand_clk) begin
    left_operand <= left_slice;
  end

  // channel products
  logic        second_pair;
  logic [15:0] left_pair;
  logic [15:0] right_pair;
  logic signed [15:0] product_even;
  logic signed [15:0] product_odd;
  logic signed [16:0] pair_sum;

  // each unit keeps its own pair select so that one tile-wide select does
  // not fan out ahead of every multiplier
  always_ff @(posedge product_clk) begin
    if (!reset_n) begin
      second_pair <= 1'b0;
    end else begin
      second_pair <= first_pair;
    end
  end

  assign left_pair = second_pair ? left_operand[31:16] : left_operand[15:0];
  assign right_pair = second_pair ? right_slice[31:16] : right_slice[15:0];

  // pair_sum also loads in the first product cycle, from the previous step's
  // products, and is overwritten with channels 0 and 1 before it is used
  always_ff @(posedge product_clk) begin
    product_even <= multiply(left_pair[7:0], right_pair[7:0]);
    product_odd <= multiply(left_pair[15:8], right_pair[15:8]);
    pair_sum <= 17'(product_even) + 17'(product_odd);
  end

  // group sum
  logic signed [17:0] group_sum;

  always_ff @(posedge sum_clk) begin
    group_sum <= 18'(pair_sum) + 18'(product_even) + 18'(product_odd);
  end

  // scaled sum
  logic signed [25:0] scaled;

  always_ff @(posedge scaled_clk) begin
    scaled <= 26'(group_sum) * $signed({18'd0, scale});
  end

  // round, shift and saturate
  // Shifting 2P right by s and then halving with a carry-in of 1 gives
  // floor((P + 2^(s-1)) / 2^s) for s > 0 and P for s = 0, so no adder sits
  // ahead of the shifter.
  logic signed [26:0] shifted;
  logic signed [26:0] rounded;

  assign shifted = $signed({scaled, 1'b0}) >>> shift;
  assign rounded = (shifted + 27'sd1) >>> 1;

  always_ff @(posedge cost_clk) begin
    if (rounded > 27'sd127) begin
      cost <= 8'h7f;
    end else if (rounded < -27'sd128) begin
      cost <= 8'h80;
    end else begin
      cost <= rounded[7:0];
    end
  end

endmodule
