package cvb_model_pkg;

  import cvb_pkg::*;

  typedef logic [255:0] pixel_t;

  typedef struct {
    logic [255:0] data;
    logic first;
    logic last;
    logic [6:0] width;
    logic [7:0] offset;
    int strip;
    int block;
    int group;
    int pair;
  } cost_beat_t;

  function automatic int limit_width(int width);
    if (width == 0 || width > WIDTH_MAX)
      return WIDTH_MAX;
    return width;
  endfunction

  function automatic int limit_offset(int offset);
    if (offset > OFFSET_MAX)
      return OFFSET_MAX;
    return offset;
  endfunction

  function automatic logic [7:0] group_cost(pixel_t left, pixel_t right, int group, int scale, int shift);
    longint sum;
    longint scaled;

    sum = 0;
    for (int m = 0; m < 4; m++) begin
      int channel;
      logic signed [7:0] left_channel;
      logic signed [7:0] right_channel;
      channel = 4 * group + m;
      left_channel = left[8 * channel +: 8];
      right_channel = right[8 * channel +: 8];
      sum += longint'(left_channel) * longint'(right_channel);
    end

    scaled = sum * scale;
    if (shift > 0)
      scaled += longint'(1) << (shift - 1);
    scaled = scaled >>> shift;

    if (scaled > 127)
      scaled = 127;
    if (scaled < -128)
      scaled = -128;
    return scaled[7:0];
  endfunction

  class cvb_strip;
    int number;
    int xs;
    int width;
    int offset;
    int scale;
    int shift;
    int rowbase;
    bit complete;
    pixel_t left[WIDTH_MAX];

    function new();
      foreach (left[i])
        left[i] = '0;
      complete = 0;
    endfunction
  endclass

  class cvb_model;

    // pending configuration
    int scale;
    int shift;
    int width;
    int offset;

    // packet parser
    int packet_type;
    int remaining;
    int payload_index;
    pixel_t assembly;

    pixel_t right[$];
    cvb_strip strips[$];
    cvb_strip loading;
    int next_xs;
    int rowbase;
    int emitted;

    function new();
      scale = 1;
      shift = 0;
      width = WIDTH_MAX;
      offset = 0;
      packet_type = 0;
      remaining = 0;
      payload_index = 0;
      assembly = '0;
      next_xs = 0;
      rowbase = 0;
      emitted = 0;
    endfunction

    function void push(logic [63:0] beat);
      int pixel;

      // header
      if (remaining == 0) begin
        packet_type = int'(beat[7:0]);
        remaining = int'(beat[31:16]);
        payload_index = 0;
        if (packet_type == 2) begin
          loading = new();
          loading.number = strips.size();
          loading.width = width;
          loading.offset = offset;
          loading.scale = scale;
          loading.shift = shift;
          if (beat[8]) begin
            next_xs = 0;
            rowbase = right.size();
          end
          loading.xs = next_xs;
          loading.rowbase = rowbase;
          loading.complete = (remaining == 0);
          next_xs = next_xs + width;
          strips.push_back(loading);
        end
        return;
      end

      // payload
      case (packet_type)
        1: begin
          if (payload_index == 0) begin
            scale = int'(beat[7:0]);
            shift = int'(beat[12:8]);
            width = limit_width(int'(beat[22:16]));
            offset = limit_offset(int'(beat[31:24]));
          end
        end
        2, 3: begin
          assembly[64 * (payload_index % 4) +: 64] = beat;
          pixel = payload_index / 4;
          if (payload_index % 4 == 3) begin
            if (packet_type == 3)
              right.push_back(assembly);
            else if (pixel < loading.width)
              loading.left[pixel] = assembly;
          end
        end
        default: ;
      endcase

      payload_index++;
      remaining--;
      if (remaining == 0 && packet_type == 2)
        loading.complete = 1;
    endfunction

    // a strip waits for its left packet and for its last needed right pixel
    function bit strip_ready(cvb_strip strip);
      int last_column;
      if (!strip.complete)
        return 0;
      last_column = strip.xs + strip.width - 1 - strip.offset;
      if (last_column >= 0 && strip.rowbase + last_column >= right.size())
        return 0;
      return 1;
    endfunction

    function pixel_t right_pixel(cvb_strip strip, int column);
      if (column < 0)
        return '0;
      return right[strip.rowbase + column];
    endfunction

    function void emit(cvb_strip strip, ref cost_beat_t beats[$]);
      logic [7:0] costs[WIDTH_MAX][GROUPS][DISPARITIES];
      int pairs;
      cost_beat_t beat;

      // costs of the strip
      for (int i = 0; i < strip.width; i++)
        for (int g = 0; g < GROUPS; g++)
          for (int d = 0; d < DISPARITIES; d++)
            costs[i][g][d] = group_cost(strip.left[i], right_pixel(strip, strip.xs + i - d - strip.offset), g, strip.scale, strip.shift);

      // output order
      pairs = (strip.width + 1) / 2;
      for (int b = 0; b < BLOCKS; b++)
        for (int g = 0; g < GROUPS; g++)
          for (int p = 0; p < pairs; p++) begin
            beat.data = '0;
            for (int i = 0; i < 16; i++) begin
              beat.data[8 * i +: 8] = costs[2 * p][g][16 * b + i];
              if (2 * p + 1 < strip.width)
                beat.data[128 + 8 * i +: 8] = costs[2 * p + 1][g][16 * b + i];
            end
            beat.first = (b == 0 && g == 0 && p == 0);
            beat.last = (b == BLOCKS - 1 && g == GROUPS - 1 && p == pairs - 1);
            beat.width = strip.width[6:0];
            beat.offset = strip.offset[7:0];
            beat.strip = strip.number;
            beat.block = b;
            beat.group = g;
            beat.pair = p;
            beats.push_back(beat);
          end
    endfunction

    // appends the beats of every strip that has become ready, in order
    function int drain(ref cost_beat_t beats[$]);
      int count;
      count = 0;
      while (emitted < strips.size() && strip_ready(strips[emitted])) begin
        emit(strips[emitted], beats);
        emitted++;
        count++;
      end
      return count;
    endfunction

  endclass

endpackage
