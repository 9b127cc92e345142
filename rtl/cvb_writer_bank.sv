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

  logic         head_valid;
  logic         tail_valid;
  logic [127:0] head_data;
  logic [7:0]   head_address;
  logic         head_strip;
  logic         head_last;
  logic [127:0] tail_data;
  logic [7:0]   tail_address;
  logic         tail_strip;
  logic         tail_last;
  logic         write_go;
  logic         head_load;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;

  // bank write, always from the head so that the SRAM inputs come straight from registers
  assign write_go = head_valid && !full[head_strip];

  // queue of two entries
  assign head_load = (tail_valid && write_go) || (push && (!head_valid || (write_go && !tail_valid)));
  assign tail_load = push && ((head_valid && !write_go) || tail_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid || (head_valid && !write_go) || push;
      tail_valid <= tail_load || (tail_valid && !write_go);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && tail_valid && !write_go));
    end
  end

  cvb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_data <= tail_data;
      head_address <= tail_address;
      head_strip <= tail_strip;
      head_last <= tail_last;
    end else begin
      head_data <= push_data;
      head_address <= push_address;
      head_strip <= push_strip;
      head_last <= push_last;
    end
  end

  cvb_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
    tail_address <= push_address;
    tail_strip <= push_strip;
    tail_last <= push_last;
  end

  // words left in the queue after this cycle, per half (the head stays only when its half is full)
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      holds[half] = (head_valid && head_strip == 1'(half) && full[half])
                    || (tail_valid && tail_strip == 1'(half))
                    || (push && push_strip == 1'(half));
      holds_last[half] = (head_valid && head_last && head_strip == 1'(half) && full[half])
                         || (tail_valid && tail_last && tail_strip == 1'(half))
                         || (push && push_last && push_strip == 1'(half));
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
      .address      (full[half] ? read_address : head_address),
      .write_data   (head_data),
      .read_data    (read_data[half])
    );
  end

endmodule
