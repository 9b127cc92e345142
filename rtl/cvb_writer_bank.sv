module cvb_writer_bank (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [127:0]      push_data,
  input  logic [7:0]        push_address,
  input  logic              push_strip,
  input  logic              push_last,
  input  logic [1:0]        full,
  input  logic              read_enable,
  input  logic              read_half,
  input  logic [7:0]        read_address,
  output logic [1:0][127:0] read_data,
  output logic [1:0]        holds,
  output logic [1:0]        holds_last
);

  logic [1:0]        entry_valid;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0][127:0] entry_data;
  logic [1:0][7:0]   entry_address;
  logic [1:0]        entry_strip;
  logic [1:0]        entry_last;
  logic              head_strip;
  logic              write_go;
  logic [1:0]        valid_next;
  logic [1:0]        strip_next;
  logic [1:0]        last_next;

  // queue entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic load;
    logic pop;
    logic entry_clk;

    assign load = push && (write_pointer == 1'(entry));
    assign pop = write_go && (read_pointer == 1'(entry));
    assign valid_next[entry] = load || (entry_valid[entry] && !pop);

    cvb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] data;
    logic [7:0]   address;
    logic         strip;
    logic         last;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      address <= push_address;
      strip <= push_strip;
      last <= push_last;
    end

    assign entry_data[entry] = data;
    assign entry_address[entry] = address;
    assign entry_strip[entry] = strip;
    assign entry_last[entry] = last;

    assign strip_next[entry] = load ? push_strip : entry_strip[entry];
    assign last_next[entry] = load ? push_last : entry_last[entry];
  end

  // bank write
  assign head_strip = entry_strip[read_pointer];
  assign write_go = entry_valid[read_pointer] && !full[head_strip];

  // queue pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && entry_valid == 2'b11 && !write_go));
    end
  end

  // queue contents after this cycle, per half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      holds[half] = 1'b0;
      holds_last[half] = 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        if (valid_next[entry] && strip_next[entry] == 1'(half)) begin
          holds[half] = 1'b1;
          holds_last[half] = holds_last[half] || last_next[entry];
        end
      end
    end
  end

  // cost halves
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic write;
    logic read;

    assign write = write_go && (head_strip == 1'(half));
    assign read = read_enable && (read_half == 1'(half));

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!(write && read));
      end
    end

    cvb_sram_cost u_sram (
      .clk          (clk),
      .chip_enable  (write || read),
      .write_enable (write),
      .address      (full[half] ? read_address : entry_address[read_pointer]),
      .write_data   (entry_data[read_pointer]),
      .read_data    (read_data[half])
    );
  end

endmodule
