module cvb_model_check;

  import cvb_pkg::*;
  import cvb_model_pkg::*;

  string case_name;
  int errors = 0;

  logic [63:0] stream[$];
  cost_beat_t beats[$];
  cvb_model model;

  // expected costs, zero where the case lists none
  logic [7:0] costs[int][WIDTH_MAX][GROUPS][DISPARITIES];
  int widths[int];
  int offsets[int];

  task automatic read_stream(string path);
    int file;
    string line;
    logic [63:0] beat;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 16 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", beat) == 1)
        stream.push_back(beat);
    end
    $fclose(file);
  endtask

  task automatic read_expected(string path);
    int file;
    string line;
    string word;
    int strip;
    int column;
    int group;
    int disparity;
    int value;
    int width;
    int offset;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s", word) != 1 || word == "#")
        continue;
      if (word == "strip" && $sscanf(line, "strip %d width %d offset %d", strip, width, offset) == 3) begin
        widths[strip] = width;
        offsets[strip] = offset;
        for (int i = 0; i < WIDTH_MAX; i++)
          for (int g = 0; g < GROUPS; g++)
            for (int d = 0; d < DISPARITIES; d++)
              costs[strip][i][g][d] = '0;
      end
      else if (word == "cost" && $sscanf(line, "cost %d %d %d %d %d", strip, column, group, disparity, value) == 5)
        costs[strip][column][group][disparity] = value[7:0];
      else if (word == "every" && $sscanf(line, "every %d %d %d %d", strip, column, disparity, value) == 4)
        for (int g = 0; g < GROUPS; g++)
          costs[strip][column][g][disparity] = value[7:0];
      else begin
        $display("MODEL FAIL unread line in %s: %s", path, line);
        errors++;
      end
    end
    $fclose(file);
  endtask

  task automatic check_beat(cost_beat_t beat);
    int strip;
    int pairs;
    strip = beat.strip;
    if (!widths.exists(strip)) begin
      $display("MODEL FAIL strip %0d is not in the case", strip);
      errors++;
      return;
    end
    pairs = (widths[strip] + 1) / 2;
    if (beat.width != widths[strip] || beat.offset != offsets[strip]) begin
      $display("MODEL FAIL strip %0d width %0d offset %0d, expected %0d and %0d", strip, beat.width, beat.offset, widths[strip], offsets[strip]);
      errors++;
    end
    if (beat.first != (beat.block == 0 && beat.group == 0 && beat.pair == 0) || beat.last != (beat.block == BLOCKS - 1 && beat.group == GROUPS - 1 && beat.pair == pairs - 1)) begin
      $display("MODEL FAIL strip %0d beat %0d/%0d/%0d first %0b last %0b", strip, beat.block, beat.group, beat.pair, beat.first, beat.last);
      errors++;
    end
    for (int half = 0; half < 2; half++) begin
      int column;
      column = 2 * beat.pair + half;
      for (int i = 0; i < 16; i++) begin
        logic [7:0] want;
        want = (column < widths[strip]) ? costs[strip][column][beat.group][16 * beat.block + i] : 8'h00;
        if (beat.data[128 * half + 8 * i +: 8] !== want) begin
          $display("MODEL FAIL strip %0d column %0d group %0d disparity %0d: %0d, expected %0d", strip, column, beat.group, 16 * beat.block + i, $signed(beat.data[128 * half + 8 * i +: 8]), $signed(want));
          errors++;
        end
      end
    end
  endtask

  initial begin
    int strips;
    int count;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("MODEL FAIL no +case=PATH");
      $finish;
    end
    read_stream({case_name, ".hex"});
    read_expected({case_name, ".txt"});

    model = new();
    foreach (stream[k])
      model.push(stream[k]);
    strips = model.drain(beats);

    // beat count and content
    count = 0;
    foreach (widths[strip])
      count += BLOCKS * GROUPS * ((widths[strip] + 1) / 2);
    if (strips != widths.num() || beats.size() != count) begin
      $display("MODEL FAIL %0d strips in %0d beats, expected %0d strips in %0d beats", strips, beats.size(), widths.num(), count);
      errors++;
    end
    foreach (beats[k])
      check_beat(beats[k]);

    if (errors == 0)
      $display("MODEL PASS %s: %0d strips, %0d beats", case_name, strips, beats.size());
    else
      $display("MODEL FAIL %s: %0d errors", case_name, errors);
    $finish;
  end

endmodule
