`timescale 1ns/10ps

module latency_tb;
  localparam int LIMIT = 16;
  localparam int TIMEOUT = 4000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         feat_valid = 1'b0;
  logic         feat_ready;
  logic [63:0]  feat_data = '0;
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

  // The left halves are the first two line SRAMs. A read is a cycle with
  // the chip enable high and the write enable low.
  wire [1:0] left_read = {
    dut.\u_line_memory.g_macro[1].u_sram.u_macro .ce_in & ~dut.\u_line_memory.g_macro[1].u_sram.u_macro .we_in,
    dut.\u_line_memory.g_macro[0].u_sram.u_macro .ce_in & ~dut.\u_line_memory.g_macro[0].u_sram.u_macro .we_in
  };

  // escaped names take no genvar, so each cost SRAM is named
  wire [15:0] bank_write = {
    dut.u_writer.\g_bank[7].u_bank.g_half[1].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[7].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[7].u_bank.g_half[0].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[7].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[6].u_bank.g_half[1].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[6].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[6].u_bank.g_half[0].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[6].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[5].u_bank.g_half[1].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[5].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[5].u_bank.g_half[0].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[5].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[4].u_bank.g_half[1].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[4].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[4].u_bank.g_half[0].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[4].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[3].u_bank.g_half[1].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[3].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[3].u_bank.g_half[0].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[3].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[2].u_bank.g_half[1].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[2].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[2].u_bank.g_half[0].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[2].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[1].u_bank.g_half[1].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[1].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[1].u_bank.g_half[0].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[1].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[0].u_bank.g_half[1].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[0].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[0].u_bank.g_half[0].u_sram.u_macro .ce_in & dut.u_writer.\g_bank[0].u_bank.g_half[0].u_sram.u_macro .we_in
  };

  int cycle = 0;
  int first_read = -1;
  int first_write = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && first_read < 0 && left_read !== 2'b00) begin
      first_read <= cycle;
      $display("first left line read in cycle %0d, SRAMs %b", cycle, left_read);
    end
    if (rst_n && first_write < 0 && bank_write !== 16'd0) begin
      first_write <= cycle;
      $display("first cost bank write in cycle %0d, SRAMs %b", cycle, bank_write);
    end
  end

  logic [63:0] stream [64];
  int beats;

  initial begin
    if (!$value$plusargs("beats=%d", beats)) begin
      $fatal(1, "no +beats given");
    end
    $readmemh("stream.hex", stream, 0, beats - 1);

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    for (int beat = 0; beat < beats; beat++) begin
      feat_valid <= 1'b1;
      feat_data <= stream[beat];
      do @(posedge clk); while (feat_ready !== 1'b1);
    end
    feat_valid <= 1'b0;

    while (first_write < 0 && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    @(posedge clk);

    if (first_read < 0 || first_write < 0) begin
      $error("LATENCY not measured: no %s within %0d cycles", first_read < 0 ? "left line read" : "bank write",
             TIMEOUT);
    end else begin
      $display("LATENCY %0d cycles from the left line read to the bank write, both counted, limit %0d",
               first_write - first_read + 1, LIMIT);
      if (first_write - first_read + 1 > LIMIT) begin
        $error("latency over the limit");
      end
    end
    $finish;
  end
endmodule
