module cvb_writer_control
  import cvb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      config_valid,
  input  logic                      config_set,
  input  logic [6:0]                config_width,
  input  logic [7:0]                config_offset,
  input  logic                      step_valid,
  input  logic                      step_strip,
  input  logic                      step_last,
  input  logic [BANKS-1:0][1:0]     holds,
  input  logic [BANKS-1:0][1:0]     holds_last,
  input  logic [1:0]                release_half,
  output logic [1:0]                full,
  output logic [1:0][6:0]           record_width,
  output logic [1:0][7:0]           record_offset,
  output logic [1:0][4:0]           record_last_pair,
  output logic                      stall
);

  logic [1:0][6:0] set_width;
  logic [1:0][7:0] set_offset;
  logic [1:0]      last_entered;
  logic [1:0]      complete;
  logic [1:0]      full_next;
  logic [1:0]      queued;
  logic [1:0]      queued_last;
  logic            stall_register;

  // queued words per half, over all banks
  always_comb begin
    queued = 2'b00;
    queued_last = 2'b00;
    for (int bank = 0; bank < BANKS; bank++) begin
      queued = queued | holds[bank];
      queued_last = queued_last | holds_last[bank];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic record_clk;

    // configuration set, loaded from the west edge
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        set_width[half] <= 7'(WIDTH_MAX);
        set_offset[half] <= 8'd0;
      end else if (config_valid && config_set == 1'(half)) begin
        set_width[half] <= config_width;
        set_offset[half] <= config_offset;
      end
    end

    // strip completion
    assign complete[half] = last_entered[half] && !queued_last[half];
    assign full_next[half] = complete[half] || (full[half] && !release_half[half]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_entered[half] <= 1'b0;
        full[half] <= 1'b0;
      end else begin
        if (step_valid && step_last && step_strip == 1'(half)) begin
          last_entered[half] <= 1'b1;
        end else if (complete[half]) begin
          last_entered[half] <= 1'b0;
        end
        full[half] <= full_next[half];
      end
    end

    // reader record
    cvb_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (complete[half] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [6:0] width;
    logic [7:0] offset;
    logic [4:0] last_pair;

    // the index of the last column pair is kept beside the width to shorten the reader's issue path
    always_ff @(posedge record_clk) begin
      if (!reset_n) begin
        width <= 7'(WIDTH_MAX);
        offset <= 8'd0;
        last_pair <= 5'((WIDTH_MAX - 1) / 2);
      end else begin
        width <= set_width[half];
        offset <= set_offset[half];
        last_pair <= 5'((set_width[half] - 7'd1) >> 1);
      end
    end

    assign record_width[half] = width;
    assign record_offset[half] = offset;
    assign record_last_pair[half] = last_pair;
  end

  // the top limits width and offset before they reach the writer
  always_ff @(posedge clk) begin
    if (reset_n && config_valid) begin
      assert (config_width != 7'd0 && int'(config_width) <= WIDTH_MAX);
      assert (int'(config_offset) <= OFFSET_MAX);
    end
  end

  // back-pressure
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_register <= 1'b0;
    end else begin
      stall_register <= |(queued & full_next);
    end
  end

  assign stall = stall_register && reset_n;

endmodule
