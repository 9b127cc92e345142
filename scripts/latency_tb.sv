`timescale 1ns/10ps

module latency_tb;
  localparam int BLOCKS = 4;
  localparam int GROUPS = 8;
  localparam int WIDTH_MAX = 64;
  localparam int STREAM_SIZE = 16384;
  localparam int INPUT_WAIT = 20000;
  localparam int IDLE_LIMIT = 4000;
  localparam int REPORTED = 5;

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

  // left halves, the first two line SRAMs
  wire [1:0] left_enable = {dut.\u_line_memory.g_macro[1].u_sram.u_macro .ce_in, dut.\u_line_memory.g_macro[0].u_sram.u_macro .ce_in};
  wire [1:0] left_write = {dut.\u_line_memory.g_macro[1].u_sram.u_macro .we_in, dut.\u_line_memory.g_macro[0].u_sram.u_macro .we_in};
  wire [5:0] left_address [2];
  assign left_address[0] = dut.\u_line_memory.g_macro[0].u_sram.u_macro .addr_in;
  assign left_address[1] = dut.\u_line_memory.g_macro[1].u_sram.u_macro .addr_in;

  // cost SRAMs, index 2 * bank + half; escaped names take no genvar, so each is named
  wire [15:0] cost_enable = {
    dut.u_writer.\g_bank[7].u_bank.g_half[1].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[7].u_bank.g_half[0].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[6].u_bank.g_half[1].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[6].u_bank.g_half[0].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[5].u_bank.g_half[1].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[5].u_bank.g_half[0].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[4].u_bank.g_half[1].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[4].u_bank.g_half[0].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[3].u_bank.g_half[1].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[3].u_bank.g_half[0].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[2].u_bank.g_half[1].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[2].u_bank.g_half[0].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[1].u_bank.g_half[1].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[1].u_bank.g_half[0].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[0].u_bank.g_half[1].u_sram.u_macro .ce_in,
    dut.u_writer.\g_bank[0].u_bank.g_half[0].u_sram.u_macro .ce_in
  };
  wire [15:0] cost_write = {
    dut.u_writer.\g_bank[7].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[7].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[6].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[6].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[5].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[5].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[4].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[4].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[3].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[3].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[2].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[2].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[1].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[1].u_bank.g_half[0].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[0].u_bank.g_half[1].u_sram.u_macro .we_in,
    dut.u_writer.\g_bank[0].u_bank.g_half[0].u_sram.u_macro .we_in
  };
  wire [7:0] cost_address [16];
  assign cost_address[ 0] = dut.u_writer.\g_bank[0].u_bank.g_half[0].u_sram.u_macro .addr_in;
  assign cost_address[ 1] = dut.u_writer.\g_bank[0].u_bank.g_half[1].u_sram.u_macro .addr_in;
  assign cost_address[ 2] = dut.u_writer.\g_bank[1].u_bank.g_half[0].u_sram.u_macro .addr_in;
  assign cost_address[ 3] = dut.u_writer.\g_bank[1].u_bank.g_half[1].u_sram.u_macro .addr_in;
  assign cost_address[ 4] = dut.u_writer.\g_bank[2].u_bank.g_half[0].u_sram.u_macro .addr_in;
  assign cost_address[ 5] = dut.u_writer.\g_bank[2].u_bank.g_half[1].u_sram.u_macro .addr_in;
  assign cost_address[ 6] = dut.u_writer.\g_bank[3].u_bank.g_half[0].u_sram.u_macro .addr_in;
  assign cost_address[ 7] = dut.u_writer.\g_bank[3].u_bank.g_half[1].u_sram.u_macro .addr_in;
  assign cost_address[ 8] = dut.u_writer.\g_bank[4].u_bank.g_half[0].u_sram.u_macro .addr_in;
  assign cost_address[ 9] = dut.u_writer.\g_bank[4].u_bank.g_half[1].u_sram.u_macro .addr_in;
  assign cost_address[10] = dut.u_writer.\g_bank[5].u_bank.g_half[0].u_sram.u_macro .addr_in;
  assign cost_address[11] = dut.u_writer.\g_bank[5].u_bank.g_half[1].u_sram.u_macro .addr_in;
  assign cost_address[12] = dut.u_writer.\g_bank[6].u_bank.g_half[0].u_sram.u_macro .addr_in;
  assign cost_address[13] = dut.u_writer.\g_bank[6].u_bank.g_half[1].u_sram.u_macro .addr_in;
  assign cost_address[14] = dut.u_writer.\g_bank[7].u_bank.g_half[0].u_sram.u_macro .addr_in;
  assign cost_address[15] = dut.u_writer.\g_bank[7].u_bank.g_half[1].u_sram.u_macro .addr_in;

  wire stall = dut.u_writer.stall;

  // expected strips and words, from the stream's packets
  logic [63:0] stream [STREAM_SIZE];
  int beats;
  int limit;
  int expected_strips = 0;
  int expected_words = 0;

  function automatic void parse_stream();
    int position = 0;
    int width = WIDTH_MAX;
    while (position < beats) begin
      logic [63:0] head = stream[position];
      int length = int'(head[31:16]);
      if (head[7:0] == 8'd1 && length >= 1 && position + 1 < beats) begin
        width = int'(stream[position + 1][22:16]);
        if (width == 0 || width > WIDTH_MAX) begin
          width = WIDTH_MAX;
        end
      end
      if (head[7:0] == 8'd2) begin
        expected_strips++;
        expected_words += BLOCKS * GROUPS * width;
      end
      position += 1 + length;
    end
  endfunction

  // left reads waiting for their words, one queue per block
  typedef struct {
    int cycle;
    int half;
    int group;
    int column;
  } read_t;

  read_t waiting [BLOCKS][$];

  int cycle = 0;
  int reads = 0;
  int strips_read = 0;
  int read_half = -1;
  int read_group = 0;
  int read_column = 0;
  int order_errors = 0;
  int writes = 0;
  int paired = 0;
  int inconsistent = 0;
  int unpaired = 0;
  int passed_over = 0;
  int largest = 0;
  int smallest = 0;
  int over = 0;
  int spread [int];
  int stall_cycles = 0;
  int unknown_samples = 0;
  int last_write = 0;

  function automatic string describe(int half, int group, int column);
    return $sformatf("parity %0d group %0d column %0d", half, group, column);
  endfunction

  // A pass starts at column 0 and steps one column a read, so the group is
  // the count of returns to column 0 since the strip's first read.
  function automatic void take_read(int half, int column);
    if (half != read_half) begin
      read_half = half;
      read_group = 0;
      strips_read++;
      if (column != 0) begin
        order_errors++;
      end
    end else if (column == 0) begin
      read_group++;
      if (read_group >= GROUPS) begin
        order_errors++;
      end
    end else if (column != read_column + 1) begin
      order_errors++;
    end
    read_column = column;
    reads++;
    for (int block = 0; block < BLOCKS; block++) begin
      waiting[block].push_back('{cycle, half, read_group, column});
    end
  endfunction

  function automatic void take_write(int bank, int half, logic [7:0] address);
    int block = bank % BLOCKS;
    int group = int'(address[7:5]);
    int column = 2 * int'(address[4:0]) + bank / BLOCKS;
    int found = -1;
    int latency;
    writes++;
    last_write = cycle;
    foreach (waiting[block][n]) begin
      if (waiting[block][n].half == half && waiting[block][n].group == group && waiting[block][n].column == column) begin
        found = n;
        break;
      end
    end
    if (found != 0 && waiting[block].size() > 0) begin
      inconsistent++;
      if (inconsistent <= REPORTED) begin
        $display("LATENCY inconsistent: write in cycle %0d to bank %0d half %0d address %02h (%s), oldest read in cycle %0d (%s)",
                 cycle, bank, half, address, describe(half, group, column), waiting[block][0].cycle,
                 describe(waiting[block][0].half, waiting[block][0].group, waiting[block][0].column));
      end
    end
    if (found < 0) begin
      unpaired++;
      if (unpaired <= REPORTED) begin
        $display("LATENCY unpaired: write in cycle %0d to bank %0d half %0d address %02h (%s) has no left read",
                 cycle, bank, half, address, describe(half, group, column));
      end
      return;
    end
    passed_over += found;
    repeat (found) begin
      void'(waiting[block].pop_front());
    end
    latency = cycle - waiting[block].pop_front().cycle + 1;
    paired++;
    if (paired == 1 || latency > largest) begin
      largest = latency;
    end
    if (paired == 1 || latency < smallest) begin
      smallest = latency;
    end
    spread[latency] = spread.exists(latency) ? spread[latency] + 1 : 1;
    if (latency > limit) begin
      over++;
      if (over <= REPORTED) begin
        $display("LATENCY over the limit: %0d cycles, read in cycle %0d, write in cycle %0d to bank %0d (%s)",
                 latency, cycle - latency + 1, cycle, bank, describe(half, group, column));
      end
    end
  endfunction

  // Pins are sampled at the falling edge, where they hold what the SRAMs
  // take at the next rising edge, clear of the clock tree's delta cycles.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({left_enable, left_write, cost_enable, cost_write, stall})) begin
        unknown_samples++;
      end
      for (int half = 0; half < 2; half++) begin
        if (left_enable[half] === 1'b1 && left_write[half] === 1'b0) begin
          unknown_samples += int'($isunknown(left_address[half]));
          take_read(half, int'(left_address[half]));
        end
      end
      for (int sram = 0; sram < 16; sram++) begin
        if (cost_enable[sram] === 1'b1 && cost_write[sram] === 1'b1) begin
          unknown_samples += int'($isunknown(cost_address[sram]));
          take_write(sram / 2, sram % 2, cost_address[sram]);
        end
      end
      if (stall !== 1'b0) begin
        stall_cycles++;
      end
    end
  end

  initial begin
    int waited;
    int input_end;
    int left_waiting;

    if (!$value$plusargs("beats=%d", beats)) begin
      $fatal(1, "no +beats given");
    end
    if (beats > STREAM_SIZE) begin
      $fatal(1, "%0d beats, more than %0d", beats, STREAM_SIZE);
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      $fatal(1, "no +limit given");
    end
    $readmemh("stream.hex", stream, 0, beats - 1);
    parse_stream();

    $display("LATENCY pairing: each cost SRAM write (chip and write enable high) is paired with the oldest left line read");
    $display("LATENCY   (chip enable high, write enable low) still waiting for a word of the write's block, bank bits 1:0.");
    $display("LATENCY   Parity, group and column are taken at both ends and must agree. The read gives them by its SRAM,");
    $display("LATENCY   by its returns to column 0 since the strip's first read, and by its address. The write gives them");
    $display("LATENCY   by its half, by address bits 7:5, and by address bits 4:0 over bank bit 2. A write that disagrees");
    $display("LATENCY   is inconsistent. It is paired with a later waiting read that agrees, and the reads ahead of that");
    $display("LATENCY   one are passed over, or it is unpaired when none agrees.");

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    for (int beat = 0; beat < beats; beat++) begin
      feat_valid <= 1'b1;
      feat_data <= stream[beat];
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (feat_ready !== 1'b1 && waited < INPUT_WAIT);
      if (feat_ready !== 1'b1) begin
        $error("LATENCY input held: beat %0d of %0d not taken within %0d cycles", beat, beats, INPUT_WAIT);
        break;
      end
    end
    feat_valid <= 1'b0;
    input_end = cycle;

    // until every word is in, or no word came for a while
    while (writes < expected_words && cycle - (last_write > input_end ? last_write : input_end) < IDLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (64) @(posedge clk);

    left_waiting = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      left_waiting += waiting[block].size();
    end

    $display("LATENCY simulated %0d cycles, input taken until cycle %0d, cost_ready held high", cycle, input_end);
    $display("LATENCY strips: %0d in the stream, %0d read, left line reads %0d, out of pass order %0d",
             expected_strips, strips_read, reads, order_errors);
    $display("LATENCY words: %0d expected, %0d measured, %0d paired, %0d inconsistent, %0d unpaired",
             expected_words, writes, paired, inconsistent, unpaired);
    $display("LATENCY reads short of a word: %0d passed over, %0d still waiting", passed_over, left_waiting);
    if (paired > 0) begin
      $display("LATENCY largest %0d cycles, smallest %0d cycles, limit %0d, the read and write cycles both counted",
               largest, smallest, limit);
      foreach (spread[latency]) begin
        $display("LATENCY %0d cycles: %0d words", latency, spread[latency]);
      end
    end
    $display("LATENCY writer stall high or unknown in %0d cycles, SRAM enables or addresses unknown in %0d samples",
             stall_cycles, unknown_samples);

    if (writes == 0) begin
      $error("LATENCY not measured: no bank write within %0d cycles of the last input beat", IDLE_LIMIT);
    end
    if (writes != expected_words) begin
      $error("LATENCY word count: %0d measured, the stream must give %0d", writes, expected_words);
    end
    if (strips_read != expected_strips) begin
      $error("LATENCY strip count: %0d read, the stream has %0d", strips_read, expected_strips);
    end
    if (inconsistent > 0 || unpaired > 0 || passed_over > 0 || left_waiting > 0 || order_errors > 0) begin
      $error("LATENCY pairing: %0d inconsistent, %0d unpaired, %0d reads short of a word, %0d out of pass order",
             inconsistent, unpaired, passed_over + left_waiting, order_errors);
    end
    if (over > 0) begin
      $error("LATENCY over the limit: %0d words over %0d cycles", over, limit);
    end
    if (stall_cycles > 0) begin
      $error("LATENCY not free of bank conflicts: stall high or unknown in %0d cycles", stall_cycles);
    end
    if (unknown_samples > 0) begin
      $error("LATENCY unknown SRAM pins in %0d samples", unknown_samples);
    end
    $finish;
  end
endmodule
