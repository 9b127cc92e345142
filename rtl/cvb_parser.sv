module cvb_parser
  import cvb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         release_n,
  input  logic         reset_port_n,
  input  logic         scan_en,

  input  logic         feat_valid,
  input  logic [63:0]  feat_data,
  output logic         ready,

  input  logic         left_free,
  input  logic         holding_valid,

  output logic         left_header,
  output logic         left_row_start,
  output logic         left_end,
  output logic         pixel_valid,
  output logic         pixel_left,
  output logic [255:0] pixel_data,

  output logic [7:0]   pending_scale,
  output logic [4:0]   pending_shift,
  output logic [6:0]   pending_width,
  output logic [7:0]   pending_offset
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_LEFT = 2'd1;
  localparam logic [1:0] KIND_RIGHT = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;

  // two-beat input queue at the west edge
  logic [63:0] head;
  logic [63:0] second;
  logic [1:0]  entry_count;
  logic        ready_q;
  logic        accept;
  logic        consume;
  logic        head_valid;
  logic [1:0]  count_next;

  assign ready = ready_q & reset_port_n;
  assign accept = feat_valid & ready;
  assign head_valid = entry_count != 2'd0;
  assign count_next = entry_count + {1'b0, accept} - {1'b0, consume};

  always_ff @(posedge clk) begin
    if (consume && (entry_count == 2'd2)) begin
      head <= second;
    end else if (accept && (consume || (entry_count == 2'd0))) begin
      head <= feat_data;
    end
    if (accept && (count_next == 2'd2)) begin
      second <= feat_data;
    end
  end

  // ready is only offered while a beat arriving next cycle can be stored unread
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      entry_count <= count_next;
      ready_q <= release_n & (count_next != 2'd2);
    end
  end

  // packet state
  logic        in_payload;
  logic [1:0]  kind;
  logic [15:0] remaining;
  logic        config_first;
  logic [1:0]  beat_index;
  logic [6:0]  pixel_index;
  logic [6:0]  load_width;

  logic [7:0]  header_type;
  logic [15:0] header_length;
  logic        header_left;
  logic        pixel_kept;
  logic        completes_pixel;
  logic        blocked;
  logic        payload_beat;
  logic        last_beat;

  assign header_type = head[7:0];
  assign header_length = head[31:16];
  assign header_left = header_type == 8'd2;
  assign pixel_kept = (kind == KIND_RIGHT) || ((kind == KIND_LEFT) && (pixel_index < load_width));
  assign completes_pixel = (beat_index == 2'd3) && pixel_kept;
  assign blocked = in_payload ? (completes_pixel & holding_valid) : (header_left & ~left_free);
  assign consume = head_valid & ~blocked;
  assign payload_beat = consume & in_payload;
  assign last_beat = remaining == 16'd1;

  assign left_header = consume & ~in_payload & header_left;
  assign left_row_start = head[8];
  assign left_end = (left_header & (header_length == 16'd0)) | (payload_beat & (kind == KIND_LEFT) & last_beat);
  assign pixel_valid = payload_beat & completes_pixel;
  assign pixel_left = kind == KIND_LEFT;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_payload <= 1'b0;
      kind <= KIND_DROP;
      remaining <= 16'd0;
      config_first <= 1'b0;
      beat_index <= 2'd0;
      pixel_index <= 7'd0;
      load_width <= 7'd0;
    end else if (consume) begin
      if (!in_payload) begin
        in_payload <= header_length != 16'd0;
        remaining <= header_length;
        config_first <= 1'b1;
        beat_index <= 2'd0;
        pixel_index <= 7'd0;
        load_width <= pending_width;
        case (header_type)
          8'd1: kind <= KIND_CONFIG;
          8'd2: kind <= KIND_LEFT;
          8'd3: kind <= KIND_RIGHT;
          default: kind <= KIND_DROP;
        endcase
      end else begin
        in_payload <= ~last_beat;
        remaining <= remaining - 16'd1;
        config_first <= 1'b0;
        beat_index <= beat_index + 2'd1;
        if (completes_pixel && (kind == KIND_LEFT)) begin
          pixel_index <= pixel_index + 7'd1;
        end
      end
    end
  end

  // pending configuration
  logic [6:0] beat_width;
  logic [7:0] beat_offset;

  assign beat_width = head[22:16];
  assign beat_offset = head[31:24];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_scale <= 8'd1;
      pending_shift <= 5'd0;
      pending_width <= 7'(WIDTH_MAX);
      pending_offset <= 8'd0;
    end else if (payload_beat && (kind == KIND_CONFIG) && config_first) begin
      pending_scale <= head[7:0];
      pending_shift <= head[12:8];
      if ((beat_width == 7'd0) || (beat_width > 7'(WIDTH_MAX))) begin
        pending_width <= 7'(WIDTH_MAX);
      end else begin
        pending_width <= beat_width;
      end
      if (beat_offset > 8'(OFFSET_MAX)) begin
        pending_offset <= 8'(OFFSET_MAX);
      end else begin
        pending_offset <= beat_offset;
      end
    end
  end

  // pixel assembly
  logic [2:0][63:0] beat_data;

  for (genvar k = 0; k < 3; k++) begin : g_beat
    logic        beat_enable;
    logic        beat_clock;
    logic [63:0] beat_q;

    assign beat_enable = (payload_beat & (beat_index == 2'(k)) & ((kind == KIND_LEFT) | (kind == KIND_RIGHT))) | ~reset_n;

    cvb_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_enable),
      .test_enable (scan_en),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat_q <= head;
    end

    assign beat_data[k] = beat_q;
  end

  assign pixel_data = {head, beat_data};

endmodule
