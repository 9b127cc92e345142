module cvb_writer_output (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [6:0]   beat_width,
  input  logic [7:0]   beat_offset,
  output logic         room,
  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [255:0] cost_data,
  output logic         cost_first,
  output logic         cost_last,
  output logic [6:0]   cost_width,
  output logic [7:0]   cost_offset
);

  localparam int BEAT_BITS = 256 + 1 + 1 + 7 + 8;

  localparam int SKID = 3;

  logic [BEAT_BITS-1:0]         arriving;
  logic [BEAT_BITS-1:0]         gathered;
  logic                         gathered_valid;
  logic [BEAT_BITS-1:0]         next_beat;
  logic [BEAT_BITS-3:0]         output_beat;
  logic [1:0]                   output_frame;
  logic                         output_valid;
  logic [SKID-1:0][BEAT_BITS-1:0] skid;
  logic [SKID-1:0]              skid_valid;
  logic [1:0]                   skid_write;
  logic [1:0]                   skid_read;
  logic [1:0]                   skid_count;
  logic [2:0]                   occupied;
  logic                      output_load;
  logic                      skid_push;
  logic                      skid_pop;
  logic                      skid_empty;

  // first and last are low whenever no beat arrives, so they are never
  // unknown at the port after a reset
  assign arriving = {beat_offset, beat_width, beat_last & beat_valid, beat_first & beat_valid, beat_data};

  // The read data gathered from the eight banks is registered once before the
  // east edge, since the SRAMs lie up to the whole height of the partition
  // from the output registers.
  always_ff @(posedge clk) begin
    gathered <= arriving;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gathered_valid <= 1'b0;
    end else begin
      gathered_valid <= beat_valid;
    end
  end

  assign skid_empty = skid_valid == '0;
  assign skid_count = 2'(skid_valid[0]) + 2'(skid_valid[1]) + 2'(skid_valid[2]);
  assign occupied = 3'(output_valid) + 3'(skid_count) + 3'(beat_valid) + 3'(gathered_valid);

  // Two reads can be in flight, in the SRAM read and the gather register,
  // and each needs a place whatever cost_ready does. The output register and
  // three skid entries are four places, so a read is issued while at most
  // three are taken or promised, which keeps one beat a cycle.
  assign room = occupied <= 3'd3;

  // east edge registers
  assign output_load = !output_valid || cost_ready;
  assign skid_push = gathered_valid && (!skid_empty || (output_valid && !cost_ready));
  assign skid_pop = output_load && !skid_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= !skid_empty || gathered_valid;
    end
  end

  assign next_beat = skid_empty ? gathered : skid[skid_read];

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_beat <= {next_beat[BEAT_BITS-1:258], next_beat[255:0]};
    end
  end

  // the framing bits take their reset value with cost_valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_frame <= 2'b00;
    end else if (output_load) begin
      output_frame <= next_beat[257:256];
    end
  end

  // the free entry under the write pointer copies the read data in every cycle,
  // so its enable comes from registers alone and a pushed beat is already in place
  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    always_ff @(posedge clk) begin
      if (skid_write == 2'(entry) && !skid_valid[entry]) begin
        skid[entry] <= gathered;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= '0;
      skid_write <= 2'd0;
      skid_read <= 2'd0;
    end else begin
      for (int entry = 0; entry < SKID; entry++) begin
        if (skid_push && skid_write == 2'(entry)) begin
          skid_valid[entry] <= 1'b1;
        end else if (skid_pop && skid_read == 2'(entry)) begin
          skid_valid[entry] <= 1'b0;
        end
      end
      if (skid_push) begin
        skid_write <= skid_write == 2'(SKID - 1) ? 2'd0 : skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= skid_read == 2'(SKID - 1) ? 2'd0 : skid_read + 2'd1;
      end
    end
  end

  // a beat that arrives always finds a place
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(gathered_valid && skid_valid == '1));
    end
  end

  // cost_valid closes in the first cycle of reset, from a reset copy of its own at the east edge
  assign cost_valid = output_valid && port_reset_n;
  assign {cost_offset, cost_width, cost_data} = output_beat;
  assign {cost_last, cost_first} = output_frame;

endmodule
