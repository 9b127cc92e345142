module cvb_line_memory (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               held,

  input  logic               pixel_valid,
  input  logic               pixel_left,
  input  logic [255:0]       pixel_data,
  input  logic               pixel_half,
  input  logic [5:0]         pixel_column,
  input  logic [10:0]        pixel_sequence,
  input  logic               right_write_allowed,

  output logic               holding_valid,
  output logic               holding_left,
  output logic               holding_half,
  output logic [10:0]        holding_sequence,
  output logic               holding_write,

  input  logic [1:0]         left_read,
  input  logic [5:0]         left_address,
  input  logic [3:0]         right_read,
  input  logic [5:0]         right_address,
  output logic [1:0][255:0]  left_data,
  output logic [3:0][255:0]  right_data
);

  // holding register
  logic         holding_clock;
  logic [255:0] holding_data;
  logic [5:0]   holding_address;
  logic [5:0]   holding_target;
  logic [5:0]   pixel_target;

  always_comb begin
    pixel_target = 6'd0;
    if (pixel_left) begin
      pixel_target[{2'd0, pixel_half}] = 1'b1;
    end else begin
      pixel_target[3'd2 + {1'b0, pixel_sequence[7:6]}] = 1'b1;
    end
  end

  cvb_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (pixel_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_data <= pixel_data;
    holding_left <= pixel_left;
    holding_half <= pixel_half;
    holding_sequence <= pixel_sequence;
    holding_address <= pixel_left ? pixel_column : pixel_sequence[5:0];
    holding_target <= pixel_target;
  end

  // write only into a macro that is neither read now nor holding read data for a held step
  logic [5:0] read_request;
  logic [5:0] read_pending;
  logic [5:0] write_request;
  logic       blocked;

  assign read_request = {right_read, left_read};
  assign blocked = |(holding_target & (read_request | (read_pending & {6{held}})));
  assign holding_write = holding_valid & ~blocked & (holding_left | right_write_allowed);
  assign write_request = holding_target & {6{holding_write}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      holding_valid <= 1'b0;
      read_pending <= 6'd0;
    end else begin
      if (pixel_valid) begin
        holding_valid <= 1'b1;
      end else if (holding_write) begin
        holding_valid <= 1'b0;
      end
      if (!held) begin
        read_pending <= read_request;
      end
    end
  end

  // macros
  logic [5:0][255:0] read_data;

  for (genvar k = 0; k < 6; k++) begin : g_macro
    logic [5:0] read_address;

    assign read_address = (k < 2) ? left_address : right_address;

    cvb_sram_line u_sram (
      .clk          (clk),
      .chip_enable  (read_request[k] | write_request[k]),
      .write_enable (write_request[k]),
      .address      (read_request[k] ? read_address : holding_address),
      .write_data   (holding_data),
      .read_data    (read_data[k])
    );

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!(read_request[k] && write_request[k]));
      end
    end
  end

  assign left_data = read_data[1:0];
  assign right_data = read_data[5:2];

endmodule
