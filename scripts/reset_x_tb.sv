`timescale 1ns/10ps

module reset_x_tb;
  localparam int RESET_CYCLES = 10;
  localparam int CYCLES = 1500;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         feat_valid = 1'b0;
  logic         feat_ready;
  logic [63:0]  feat_data = 'x;
  logic         cost_valid;
  logic [255:0] cost_data;
  logic         cost_first;
  logic         cost_last;
  logic [6:0]   cost_width;
  logic [7:0]   cost_offset;
  logic [15:0]  scan_out;

  always #0.4445 clk = ~clk;

  cvb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .feat_valid  (feat_valid),
    .feat_ready  (feat_ready),
    .feat_data   (feat_data),
    .cost_valid  (cost_valid),
    .cost_ready  (1'b1),
    .cost_data   (cost_data),
    .cost_first  (cost_first),
    .cost_last   (cost_last),
    .cost_width  (cost_width),
    .cost_offset (cost_offset)
  );

  // control outputs, with the partitions' own where the top has no port
  wire [9:0] control = {
    feat_ready, cost_valid, cost_first, cost_last,
    dut.u_tile0.word_valid, dut.u_tile1.word_valid, dut.u_tile2.word_valid, dut.u_tile3.word_valid,
    dut.u_writer.stall, dut.held
  };
  string names [10] = '{"feat_ready", "cost_valid", "cost_first", "cost_last", "u_tile0.word_valid",
                        "u_tile1.word_valid", "u_tile2.word_valid", "u_tile3.word_valid", "u_writer.stall",
                        "held"};

  // The partitions leave reset three cycles after the first low rst_n, so
  // the check starts one cycle later.
  int cycle = 0;
  int unknown = 0;
  int first_known = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (first_known < 0 && !$isunknown(control)) begin
      first_known <= cycle;
    end
    if (cycle >= 4) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        if ($isunknown(control[9 - bit_index])) begin
          if (unknown < 10) begin
            $display("cycle %0d: %s is %b", cycle, names[bit_index], control[9 - bit_index]);
          end
          unknown++;
        end
      end
    end
  end

  logic [63:0] stream [64];
  int beats;
  int strips = 0;

  always @(posedge clk) begin
    if (cost_valid === 1'b1 && cost_last === 1'b1) begin
      strips++;
    end
  end

  initial begin
    if (!$value$plusargs("beats=%d", beats)) begin
      $fatal(1, "no +beats given");
    end
    $readmemh("stream.hex", stream, 0, beats - 1);

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    // a short stream, so that every control output also moves
    for (int beat = 0; beat < beats; beat++) begin
      feat_valid <= 1'b1;
      feat_data <= stream[beat];
      do @(posedge clk); while (feat_ready !== 1'b1);
    end
    feat_valid <= 1'b0;
    feat_data <= 'x;

    while (cycle < CYCLES) begin
      @(posedge clk);
    end

    $display("RESET control outputs known from cycle %0d, %0d unknown samples after cycle 4, %0d strips out",
             first_known, unknown, strips);
    if (unknown != 0) begin
      $error("a control output is unknown after reset");
    end
    if (strips == 0) begin
      $error("the stream gave no strip, so the outputs did not move");
    end
    $finish;
  end
endmodule
