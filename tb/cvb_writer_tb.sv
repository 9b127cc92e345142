module cvb_writer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cvb_pkg::*;

  localparam int WORD_BITS = 8 * UNITS;
  localparam int STEP_BITS = TILES * WORD_BITS;

  // a read beat can sit in the east edge registers for a while, but never this many
  localparam int EDGE_BEATS = 8;

  // last word offered to the first beat of its strip, when the reader is idle: queue entry,
  // bank write, then four cycles to the first beat
  localparam int LAST_WORD_TO_BEAT = 6;

  localparam int STRIP_CYCLES = 16 * (DISPARITIES - 1 + WIDTH_MAX);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [TILES-1:0] word_valid = '0;
  logic [TILES-1:0][WORD_BITS-1:0] word_data = '0;
  logic [TILES-1:0][5:0] word_column = '0;
  logic [TILES-1:0][2:0] word_group = '0;
  logic [TILES-1:0] word_strip = '0;
  logic [TILES-1:0] word_last = '0;
  logic config_valid = 1'b0;
  logic config_set = 1'b0;
  logic [6:0] config_width = '0;
  logic [7:0] config_offset = '0;
  logic stall;
  logic cost_valid;
  logic cost_ready = 1'b1;
  logic [255:0] cost_data;
  logic cost_first;
  logic cost_last;
  logic [6:0] cost_width;
  logic [7:0] cost_offset;

  cvb_writer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .word0_valid(word_valid[0]),
    .word0_data(word_data[0]),
    .word0_column(word_column[0]),
    .word0_group(word_group[0]),
    .word0_strip(word_strip[0]),
    .word0_last(word_last[0]),
    .word1_valid(word_valid[1]),
    .word1_data(word_data[1]),
    .word1_column(word_column[1]),
    .word1_group(word_group[1]),
    .word1_strip(word_strip[1]),
    .word1_last(word_last[1]),
    .word2_valid(word_valid[2]),
    .word2_data(word_data[2]),
    .word2_column(word_column[2]),
    .word2_group(word_group[2]),
    .word2_strip(word_strip[2]),
    .word2_last(word_last[2]),
    .word3_valid(word_valid[3]),
    .word3_data(word_data[3]),
    .word3_column(word_column[3]),
    .word3_group(word_group[3]),
    .word3_strip(word_strip[3]),
    .word3_last(word_last[3]),
    .config_valid(config_valid),
    .config_set(config_set),
    .config_width(config_width),
    .config_offset(config_offset),
    .stall(stall),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_data(cost_data),
    .cost_first(cost_first),
    .cost_last(cost_last),
    .cost_width(cost_width),
    .cost_offset(cost_offset)
  );

  // clock
  real period_ns = 0.889;
  real high_ns = 0.444;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // stimulus random source
  int unsigned random_state = 32'h7f4a_7c15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_word() % 100 < percent;
  endfunction

  function automatic logic [STEP_BITS-1:0] random_step_data();
    logic [STEP_BITS-1:0] data;
    for (int k = 0; k < STEP_BITS / 32; k++)
      data[32 * k +: 32] = random_word();
    return data;
  endfunction

  // strips, steps and beats of the stream since the last reset
  typedef enum int {ORDER_TOP, ORDER_PARITY, ORDER_COLUMN, ORDER_SHUFFLE} order_t;
  typedef enum int {ACTION_STEP, ACTION_FILL, ACTION_CONFIG, ACTION_WAIT} action_kind_t;

  typedef struct {
    int width;
    int offset;
    int beats;
    int taken;
    int last_cycle;
    int last_offered;
    int first_cycle;
  } strip_t;

  typedef struct {
    action_kind_t kind;
    int strip;
    int column;
    int group;
    bit last;
  } action_t;

  typedef struct {
    logic [255:0] data;
    bit first;
    bit last;
    int width;
    int offset;
    int strip;
    int block;
    int group;
    int pair;
  } beat_t;

  strip_t strips[$];
  action_t actions[$];
  beat_t expected[$];
  logic [STEP_BITS-1:0] step_words[int];
  int received = 0;

  function automatic int word_key(int strip, int column, int group);
    return strip * 4096 + group * 64 + column;
  endfunction

  task automatic new_stream();
    strips.delete();
    actions.delete();
    expected.delete();
    step_words.delete();
    received = 0;
  endtask

  task automatic add_strip(int width, int offset, order_t order, int first_column = -1, bit fill = 0);
    int index;
    int start;
    int position;
    int column_list[$];
    int group_list[$];
    int swap;
    int fill_steps;
    int pairs;
    action_t action;
    beat_t beat;
    logic [STEP_BITS-1:0] lower;
    logic [STEP_BITS-1:0] upper;

    index = strips.size();
    strips.push_back('{width: width, offset: offset, beats: BLOCKS * GROUPS * ((width + 1) / 2), taken: 0, last_cycle: -1,
                      last_offered: -1, first_cycle: -1});

    // step order
    case (order)
      ORDER_TOP: begin
        for (int g = 0; g < GROUPS; g++)
          for (int i = 0; i < width; i++) begin
            column_list.push_back(i);
            group_list.push_back(g);
          end
      end
      ORDER_PARITY: begin
        start = first_column < 0 ? random_range(0, 1) : first_column % 2;
        for (int g = 0; g < GROUPS; g++)
          for (int half = 0; half < 2; half++)
            for (int i = (start + half) % 2; i < width; i += 2) begin
              column_list.push_back(i);
              group_list.push_back(g);
            end
      end
      ORDER_COLUMN: begin
        start = first_column < 0 ? random_range(0, width - 1) : first_column;
        for (int k = 0; k < width; k++)
          for (int g = 0; g < GROUPS; g++) begin
            column_list.push_back((start + k) % width);
            group_list.push_back(g);
          end
      end
      default: begin
        for (int g = 0; g < GROUPS; g++)
          for (int i = 0; i < width; i++) begin
            column_list.push_back(i);
            group_list.push_back(g);
          end
        for (int k = column_list.size() - 1; k > 0; k--) begin
          position = random_range(0, k);
          swap = column_list[k];
          column_list[k] = column_list[position];
          column_list[position] = swap;
          swap = group_list[k];
          group_list[k] = group_list[position];
          group_list[position] = swap;
        end
      end
    endcase

    // the step tagged last closes the strip, so it always goes at the end
    for (int k = 0; k < column_list.size(); k++)
      if (column_list[k] == width - 1 && group_list[k] == GROUPS - 1) begin
        column_list.delete(k);
        group_list.delete(k);
        break;
      end
    column_list.push_back(width - 1);
    group_list.push_back(GROUPS - 1);

    // the set is written during the last steps of the previous strip, as the top's first launch does
    action = '{kind: ACTION_CONFIG, strip: index, column: 0, group: 0, last: 1'b0};
    position = actions.size();
    if (index > 0)
      position -= random_range(0, 4);
    actions.insert(position, action);

    // a pass of the top starts with D - 1 fill steps, which give no word
    fill_steps = fill ? DISPARITIES - 1 : 0;
    foreach (column_list[k]) begin
      if (k == 0 || group_list[k] != group_list[k - 1])
        for (int j = 0; j < fill_steps; j++)
          actions.push_back('{kind: ACTION_FILL, strip: index, column: 0, group: 0, last: 1'b0});
      step_words[word_key(index, column_list[k], group_list[k])] = random_step_data();
      actions.push_back('{kind: ACTION_STEP, strip: index, column: column_list[k], group: group_list[k],
                          last: k == column_list.size() - 1});
    end

    // beats in the order block, group, column pair
    pairs = (width + 1) / 2;
    for (int n = 0; n < strips[index].beats; n++) begin
      beat.block = n / (GROUPS * pairs);
      beat.group = n / pairs % GROUPS;
      beat.pair = n % pairs;
      lower = step_words[word_key(index, 2 * beat.pair, beat.group)];
      upper = (2 * beat.pair + 1 < width) ? step_words[word_key(index, 2 * beat.pair + 1, beat.group)] : '0;
      beat.data = {upper[128 * beat.block +: 128], lower[128 * beat.block +: 128]};
      beat.first = n == 0;
      beat.last = n == strips[index].beats - 1;
      beat.width = width;
      beat.offset = offset;
      beat.strip = index;
      expected.push_back(beat);
    end
  endtask

  function automatic order_t random_order();
    return order_t'(random_range(0, 3));
  endfunction

  function automatic int random_width();
    case (random_range(0, 5))
      0: return 1;
      1: return random_range(2, 4);
      2: return random_range(5, 9);
      3: return random_range(10, 24);
      4: return random_range(25, WIDTH_MAX - 1);
      default: return WIDTH_MAX;
    endcase
  endfunction

  // cycle engine state
  int cycle = -1;
  int cycle_limit = 200000;
  int errors = 0;
  bit judging = 0;
  int gap_percent = 0;
  int ready_percent = 100;
  int ready_low = 0;
  int ready_burst_percent = 0;
  int ready_burst_length = 0;
  bit released = 0;
  bit steady = 0;
  logic reset_next = 1'b0;

  // histories, index 1 for the previous cycle and 2 for the one before
  logic stall_1 = 1'b0;
  logic stall_2 = 1'b0;
  logic rst_1 = 1'b0;
  logic rst_2 = 1'b0;
  int offered_1 = -1;
  int offered_2 = -1;
  int offered_now = -1;
  int since_load = 2;

  bit held = 0;
  logic [272:0] held_beat;
  int blocking = -1;
  bit low_seen = 0;
  int stall_rises = 0;

  task automatic finish_bench();
    $display("cvb_writer_tb: %0d cycles, %0d stall rises, %0d errors", cycle, stall_rises, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("cvb_writer_tb: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 10)
      finish_bench();
  endtask

  // names the step whose block the bench sent with this data, to tell a lost word from a repeated one
  function automatic string find_word(int strip, int block, logic [127:0] data);
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < strips[strip].width; i++)
        if (step_words[word_key(strip, i, g)][128 * block +: 128] === data)
          return $sformatf("column %0d group %0d", i, g);
    return "no word sent";
  endfunction

  task automatic take_beat();
    beat_t want;
    logic [127:0] half_data;
    int column;

    if (expected.size() == 0) begin
      fail($sformatf("unexpected output beat (first %0b last %0b width %0d offset %0d)", cost_first, cost_last, cost_width, cost_offset));
      return;
    end
    want = expected.pop_front();
    for (int half = 0; half < 2; half++) begin
      half_data = cost_data[128 * half +: 128];
      column = 2 * want.pair + half;
      if (half_data !== want.data[128 * half +: 128]) begin
        if (column >= strips[want.strip].width)
          fail($sformatf("strip %0d block %0d group %0d pair %0d: upper half not zero for odd width %0d",
                         want.strip, want.block, want.group, want.pair, strips[want.strip].width));
        else
          fail($sformatf("strip %0d block %0d group %0d column %0d: word of %s", want.strip, want.block, want.group,
                         column, find_word(want.strip, want.block, half_data)));
      end
    end
    if (cost_first !== want.first || cost_last !== want.last || cost_width !== 7'(want.width) || cost_offset !== 8'(want.offset))
      fail($sformatf("strip %0d block %0d group %0d pair %0d: first %b last %b width %0d offset %0d, expected %b %b %0d %0d",
                     want.strip, want.block, want.group, want.pair, cost_first, cost_last, cost_width, cost_offset,
                     want.first, want.last, want.width, want.offset));

    if (want.first) begin
      strips[want.strip].first_cycle = cycle;
      if (steady && cycle - strips[want.strip].last_offered != LAST_WORD_TO_BEAT)
        fail($sformatf("first beat of strip %0d %0d cycles after its last word, expected %0d", want.strip,
                       cycle - strips[want.strip].last_offered, LAST_WORD_TO_BEAT));
    end

    // a half is read before its last beat leaves, so stall must have fallen by now
    strips[want.strip].taken++;
    if (want.last) begin
      strips[want.strip].last_cycle = cycle;
      if (want.strip == blocking) begin
        if (!low_seen)
          fail($sformatf("stall still high when the last beat of strip %0d, which held it, left", want.strip));
        blocking = -1;
      end
    end
    received++;
  endtask

  // inputs of the current cycle, applied away from the clock edge
  task automatic drive_ports();
    bit tile_ready;
    action_t action;

    rst_n = reset_next;
    offered_now = -1;

    config_valid = 1'b0;
    config_set = 1'(random_word());
    config_width = 7'(random_word());
    config_offset = 8'(random_word());
    word_valid = '0;
    word_data = random_step_data();
    for (int tile = 0; tile < TILES; tile++) begin
      word_column[tile] = 6'(random_word());
      word_group[tile] = 3'(random_word());
      word_strip[tile] = 1'(random_word());
      word_last[tile] = 1'(random_word());
    end

    // the tiles and the top are out of reset in this and the previous cycle
    tile_ready = rst_1 === 1'b1 && rst_2 === 1'b1;
    if (!tile_ready)
      since_load = 2;

    // the top's configuration write ignores the hold
    if (actions.size() > 0 && actions[0].kind == ACTION_CONFIG && rst_1 === 1'b1) begin
      action = actions.pop_front();
      config_valid = 1'b1;
      config_set = 1'(action.strip);
      config_width = 7'(strips[action.strip].width);
      config_offset = 8'(strips[action.strip].offset);
    end
    if (actions.size() > 0 && actions[0].kind == ACTION_WAIT && released)
      void'(actions.pop_front());

    // word registers load in unheld cycles, steps two unheld cycles apart, and are offered one cycle later
    if (stall_2 !== 1'b1)
      since_load++;
    if (tile_ready && stall_2 !== 1'b1 && since_load >= 2 && actions.size() > 0 && actions[0].kind == ACTION_FILL) begin
      void'(actions.pop_front());
      since_load = 0;
    end
    else if (tile_ready && stall_2 !== 1'b1 && since_load >= 2 && actions.size() > 0 && actions[0].kind == ACTION_STEP
             && !chance(gap_percent)) begin
      action = actions.pop_front();
      since_load = 0;
      offered_now = action.strip;
      if (action.last)
        strips[action.strip].last_offered = cycle;
      word_valid = '1;
      word_data = step_words[word_key(action.strip, action.column, action.group)];
      for (int tile = 0; tile < TILES; tile++) begin
        word_column[tile] = 6'(action.column);
        word_group[tile] = 3'(action.group);
        word_strip[tile] = 1'(action.strip);
        word_last[tile] = action.last;
      end
    end

    if (ready_low == 0 && chance(ready_burst_percent))
      ready_low = random_range(1, ready_burst_length);
    if (ready_low > 0) begin
      cost_ready = 1'b0;
      ready_low--;
    end
    else
      cost_ready = chance(ready_percent);
  endtask

  // stall rule, from the words offered two cycles ago and the beats that have left
  task automatic check_stall();
    int owner;

    if (!judging)
      return;
    if (rst_1 !== 1'b1) begin
      if (stall !== 1'b0)
        fail("stall is not low while the writer's reset copy is low");
      return;
    end
    if ($isunknown(stall)) begin
      fail("stall is unknown");
      return;
    end

    owner = offered_2 >= 2 ? offered_2 - 2 : -1;
    if (stall === 1'b1 && stall_1 !== 1'b1) begin
      stall_rises++;
      if (steady)
        fail("stall rose with the reader free and cost_ready high");
      if (offered_2 < 0)
        fail("stall rose with no word entering a queue in the cycle before");
      else if (owner < 0)
        fail($sformatf("stall rose for strip %0d, whose cost half no earlier strip holds", offered_2));
      else if (strips[owner].last_cycle >= 0 && strips[owner].last_cycle <= cycle - 2)
        fail($sformatf("stall rose for strip %0d after strip %0d had left its cost half", offered_2, owner));
      else begin
        blocking = owner;
        low_seen = 0;
      end
    end
    if (stall === 1'b0 && owner >= 0 && strips[owner].beats - strips[owner].taken > EDGE_BEATS)
      fail($sformatf("stall did not rise for strip %0d while %0d beats of strip %0d were still to leave its cost half",
                     offered_2, strips[owner].beats - strips[owner].taken, owner));
    if (stall === 1'b0)
      low_seen = 1;
  endtask

  // outputs of the current cycle and the transfers they make
  task automatic check_ports();
    logic [272:0] beat;
    bit writer_reset;

    beat = {cost_data, cost_first, cost_last, cost_width, cost_offset};
    writer_reset = rst_1 !== 1'b1;
    if (writer_reset && cycle > 0)
      judging = 1;

    check_stall();

    if (judging) begin
      if ($isunknown(cost_valid))
        fail("cost_valid is unknown");
      if (writer_reset && cost_valid !== 1'b0)
        fail("cost_valid is high while the writer's reset copy is low");
      if (held && !writer_reset && (cost_valid !== 1'b1 || beat !== held_beat))
        fail("the output beat changed before it was taken");
      if (cost_valid === 1'b1 && cost_ready === 1'b1)
        take_beat();
      held = cost_valid === 1'b1 && cost_ready === 1'b0;
      held_beat = beat;
    end

    stall_2 = stall_1;
    stall_1 = stall;
    rst_2 = rst_1;
    rst_1 = rst_n;
    offered_2 = offered_1;
    offered_1 = offered_now;
  endtask

  // The cycle's work runs in one process that the tests wait on, because the
  // compiler copies a task with a wait into every caller.
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    drive_ports();
    check_ports();
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: %0d steps and %0d beats outstanding", actions.size(), expected.size()));
      finish_bench();
    end
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_stream(int budget);
    int start;

    start = cycle;
    while (actions.size() > 0 || expected.size() > 0) begin
      step();
      if (cycle - start > budget) begin
        fail($sformatf("stream stuck: %0d actions and %0d beats outstanding, stall %b", actions.size(), expected.size(), stall));
        finish_bench();
      end
    end

    // nothing more may leave
    repeat (32)
      step();
  endtask

  task automatic run_until(int beats, int budget);
    int start;

    start = cycle;
    while (received < beats) begin
      step();
      if (cycle - start > budget) begin
        fail($sformatf("only %0d of %0d beats after %0d cycles", received, beats, budget));
        finish_bench();
      end
    end
  endtask

  // rst_n low for length cycles; the beat of the first cycle still belongs to the old stream
  task automatic pulse_reset(int length);
    reset_next = 1'b0;
    step();
    new_stream();
    held = 0;
    blocking = -1;
    offered_1 = -1;
    offered_2 = -1;
    repeat (length - 1)
      step();
    reset_next = 1'b1;
    ready_low = 0;
    ready_burst_percent = 0;
    released = 0;
    repeat (2)
      step();
  endtask

  function automatic int stream_budget();
    int budget;
    budget = 1000;
    foreach (strips[k])
      budget += 40 * strips[k].beats;
    return budget;
  endfunction

  task automatic test_stream();
    int widths[7] = '{WIDTH_MAX, 63, 1, 33, 2, 17, 48};

    new_stream();
    foreach (widths[k])
      add_strip(widths[k] > WIDTH_MAX ? WIDTH_MAX : widths[k], k == 3 ? OFFSET_MAX : random_range(0, OFFSET_MAX), ORDER_TOP);
    gap_percent = 10;
    ready_percent = 85;
    run_stream(stream_budget());
  endtask

  // full strips at the top's own rate, fill steps included, for a steady power figure
  task automatic test_workload();
    new_stream();
    for (int k = 0; k < 6; k++)
      add_strip(WIDTH_MAX, k == 5 ? OFFSET_MAX : random_range(0, OFFSET_MAX), ORDER_TOP, -1, 1);
    steady = 1;
    run_stream(stream_budget() + strips.size() * STRIP_CYCLES);
    steady = 0;

    for (int k = 1; k < strips.size(); k++)
      if (strips[k].first_cycle - strips[k - 1].first_cycle != STRIP_CYCLES)
        fail($sformatf("strip %0d began %0d cycles after strip %0d, expected %0d", k,
                       strips[k].first_cycle - strips[k - 1].first_cycle, k - 1, STRIP_CYCLES));
    $display("FIGURE strip_cycles %0d", strips[4].first_cycle - strips[3].first_cycle);
  endtask

  // a slow reader fills both halves, so the first steps of nearly every strip meet a full half
  task automatic test_queues();
    new_stream();
    for (int k = 0; k < 40; k++)
      add_strip(k % 8 == 7 ? random_width() : random_range(1, 6), random_range(0, OFFSET_MAX), random_order());
    gap_percent = random_range(0, 25);
    ready_percent = random_range(20, 50);
    ready_burst_percent = 2;
    ready_burst_length = 300;
    run_stream(stream_budget());
  endtask

  // the half is released at a sweep of points around the arrival of the next strip's first steps
  task automatic test_release();
    int delay;

    for (int round = 0; round < 64; round++) begin
      pulse_reset(1);
      add_strip(2, random_range(0, OFFSET_MAX), ORDER_TOP);
      add_strip(random_range(1, 3), random_range(0, OFFSET_MAX), ORDER_TOP);
      actions.push_back('{kind: ACTION_WAIT, strip: 0, column: 0, group: 0, last: 1'b0});
      add_strip(3, random_range(0, OFFSET_MAX), ORDER_COLUMN, round % 2);

      // both halves full, then the reader runs free and the third strip starts near the end of the first
      ready_low = 1 << 30;
      while (actions[0].kind != ACTION_WAIT)
        step();
      repeat (20)
        step();
      ready_low = 0;
      ready_percent = 100;
      delay = strips[0].beats - 16 + round / 2;
      repeat (delay)
        step();
      released = 1;
      run_stream(stream_budget());
    end
  endtask

  task automatic test_resets();
    string point_names[5] = '{"stall high", "random cycle", "output", "cost_ready low", "idle"};
    int point;
    int length;
    int count;

    for (int round = 0; round < 16; round++) begin
      new_stream();
      count = random_range(3, 5);
      for (int k = 0; k < count; k++)
        add_strip(random_range(1, 12), random_range(0, OFFSET_MAX), random_order());
      gap_percent = random_range(0, 20);
      ready_percent = random_range(20, 100);
      point = round < 5 ? round : random_range(0, 4);
      length = random_range(1, 4);
      $display("cycle %0d: round %0d, reset of %0d cycles at %s", cycle, round, length, point_names[point]);
      case (point)
        0: begin
          ready_low = 1 << 30;
          while (stall !== 1'b1 && actions.size() > 0)
            step();
          repeat (random_range(0, 4))
            step();
        end
        1: repeat (random_range(1, stream_budget() / 8))
             step();
        2: run_until(random_range(1, expected.size() - 1), stream_budget());
        3: begin
          ready_low = 1 << 30;
          repeat (random_range(50, 600))
            step();
        end
        default: run_stream(stream_budget());
      endcase
      pulse_reset(length);
    end

    // every beat of the last stream is checked
    new_stream();
    for (int k = 0; k < 4; k++)
      add_strip(random_width(), random_range(0, OFFSET_MAX), random_order());
    ready_percent = 70;
    run_stream(stream_budget());
  endtask

  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "stream";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h7f4a_7c15 ^ (seed * 32'h9e37_79b9);
    $display("cvb_writer_tb: test %s, UNITS %0d, period %0.3f ns", test, UNITS, period_ns);

    // reset from a random state, nothing offered
    // The design's assertions are gated by its reset copies, which start
    // at random in a gate-level run, so they are switched on only once the
    // reset has reached every register.
    $assertoff;
    repeat (6)
      step();
    $asserton;
    reset_next = 1'b1;
    repeat (4)
      step();

    case (test)
      "workload": test_workload();
      "stream": test_stream();
      "queues": test_queues();
      "release": test_release();
      "resets": test_resets();
      default: fail({"unknown test ", test});
    endcase
    finish_bench();
  end

  // time watchdog in case the clock stops
  initial begin
    #1ms;
    fail("time watchdog");
    finish_bench();
  end

endmodule
