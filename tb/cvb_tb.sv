module cvb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cvb_pkg::*;
  import cvb_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic feat_valid = 1'b0;
  logic feat_ready;
  logic [63:0] feat_data = '0;
  logic cost_valid;
  logic cost_ready = 1'b1;
  logic [255:0] cost_data;
  logic cost_first;
  logic cost_last;
  logic [6:0] cost_width;
  logic [7:0] cost_offset;

  cvb dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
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
  int unsigned random_state = 32'h2545_f491;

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

  // input stream and expected output
  logic [63:0] stream[$];
  int sent = 0;
  int accept_cycle[$];
  int strips_added = 0;
  bit header_noise = 0;

  cvb_model model;
  cost_beat_t expected[$];
  int received = 0;
  int first_beat_cycle[$];

  function automatic logic [63:0] header(int kind, bit row_start, int length);
    logic [63:0] beat;
    beat = {32'h0, length[15:0], 7'h00, row_start, kind[7:0]};
    if (header_noise) begin
      beat[63:32] = random_word();
      beat[15:9] = 7'(random_word());
    end
    return beat;
  endfunction

  function automatic logic [63:0] config_beat(int scale, int shift, int width, int offset);
    logic [63:0] beat;
    beat = {32'h0, offset[7:0], 1'b0, width[6:0], 3'b000, shift[4:0], scale[7:0]};
    if (header_noise) begin
      beat[63:32] = random_word();
      beat[23] = 1'(random_word());
      beat[15:13] = 3'(random_word());
    end
    return beat;
  endfunction

  task automatic new_stream();
    stream.delete();
    accept_cycle.delete();
    sent = 0;
    strips_added = 0;
  endtask

  task automatic add_config(int scale, int shift, int width, int offset);
    stream.push_back(header(1, 1'b0, 1));
    stream.push_back(config_beat(scale, shift, width, offset));
  endtask

  task automatic add_payload(int length);
    repeat (length)
      stream.push_back({random_word(), random_word()});
  endtask

  task automatic add_left(bit row_start, int pixels, int leftover = 0);
    stream.push_back(header(2, row_start, 4 * pixels + leftover));
    add_payload(4 * pixels + leftover);
    strips_added++;
  endtask

  task automatic add_right(int pixels, int leftover = 0);
    stream.push_back(header(3, 1'b0, 4 * pixels + leftover));
    add_payload(4 * pixels + leftover);
  endtask

  task automatic add_strip(bit row_start, int width);
    add_left(row_start, width);
    add_right(width);
  endtask

  // cycle engine state
  int cycle = -1;
  int cycle_limit = 100000;
  int errors = 0;
  bit judging = 0;
  bit input_enable = 0;
  int gap_percent = 0;
  int ready_percent = 100;
  int ready_low = 0;
  bit accepted_now = 0;
  bit force_offer = 0;
  logic reset_next = 1'b0;

  int reset_start = -1;
  int reset_end = -1;
  bit in_reset = 0;
  bit waiting_ready = 0;

  bit held = 0;
  logic [272:0] held_beat;
  bit offered = 0;
  logic [63:0] offered_beat;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("cvb_tb: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 10)
      finish_bench();
  endtask

  task automatic start_model();
    int strips;
    model = new();
    foreach (stream[k])
      model.push(stream[k]);
    expected.delete();
    strips = model.drain(expected);
    received = 0;
    first_beat_cycle.delete();
    $display("cycle %0d: stream of %0d beats, %0d strips, %0d output beats", cycle, stream.size(), strips, expected.size());
    if (strips != strips_added)
      fail($sformatf("the model completes %0d of the %0d strips in the stream", strips, strips_added));
  endtask

  task automatic take_beat();
    cost_beat_t want;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected output beat (first %0b last %0b width %0d offset %0d)", cost_first, cost_last, cost_width, cost_offset));
      return;
    end
    want = expected.pop_front();
    if (cost_data !== want.data) begin
      for (int k = 0; k < 32; k++)
        if (cost_data[8 * k +: 8] !== want.data[8 * k +: 8]) begin
          fail($sformatf("strip %0d block %0d group %0d column %0d disparity %0d: cost %h, expected %h",
                         want.strip, want.block, want.group, 2 * want.pair + k / 16, 16 * want.block + k % 16,
                         cost_data[8 * k +: 8], want.data[8 * k +: 8]));
          break;
        end
    end
    if (cost_first !== want.first || cost_last !== want.last || cost_width !== want.width || cost_offset !== want.offset)
      fail($sformatf("strip %0d block %0d group %0d pair %0d: first %b last %b width %0d offset %0d, expected %b %b %0d %0d",
                     want.strip, want.block, want.group, want.pair, cost_first, cost_last, cost_width, cost_offset,
                     want.first, want.last, want.width, want.offset));
    if (want.first)
      first_beat_cycle.push_back(cycle);
    received++;
  endtask

  // outputs of the current cycle and the transfers they make
  task automatic check_ports();
    logic [272:0] beat;
    bit top_reset;
    bit writer_reset;

    beat = {cost_data, cost_first, cost_last, cost_width, cost_offset};

    // reset windows
    if (rst_n === 1'b0 && !in_reset) begin
      in_reset = 1;
      reset_start = cycle;
      waiting_ready = 0;
    end
    if (rst_n === 1'b1 && in_reset) begin
      in_reset = 0;
      reset_end = cycle;
      waiting_ready = 1;
    end
    top_reset = reset_start >= 0 && cycle > reset_start && (in_reset || cycle <= reset_end + 2);
    writer_reset = reset_start >= 0 && cycle >= reset_start + 3 && (in_reset || cycle <= reset_end + 2);
    if (writer_reset)
      judging = 1;

    // input port
    if (top_reset && feat_ready !== 1'b0)
      fail("feat_ready is not low while a level is in reset");
    if (waiting_ready && !top_reset) begin
      if (feat_ready === 1'b1)
        waiting_ready = 0;
      else if (cycle >= reset_end + 8) begin
        fail($sformatf("feat_ready has not risen 8 cycles after the reset ended in cycle %0d", reset_end));
        waiting_ready = 0;
      end
    end
    if (judging && $isunknown(feat_ready))
      fail("feat_ready is unknown");
    if (offered && !in_reset && !top_reset && (feat_valid !== 1'b1 || feat_data !== offered_beat))
      fail("the bench changed an input beat that was not taken");
    accepted_now = feat_valid === 1'b1 && feat_ready === 1'b1;
    if (accepted_now) begin
      accept_cycle.push_back(cycle);
      sent++;
    end
    offered = feat_valid === 1'b1 && !accepted_now;
    offered_beat = feat_data;

    // output port
    if (judging) begin
      if ($isunknown(cost_valid))
        fail("cost_valid is unknown");
      if (writer_reset && cost_valid !== 1'b0)
        fail("cost_valid is high while the writer is in reset");
      if (held && !writer_reset && (cost_valid !== 1'b1 || beat !== held_beat))
        fail("the output beat changed before it was taken");
      if (cost_valid === 1'b1 && cost_ready === 1'b1)
        take_beat();
      held = cost_valid === 1'b1 && cost_ready === 1'b0;
      held_beat = beat;
    end
  endtask

  // inputs of the current cycle, applied away from the clock edge
  task automatic drive_ports();
    rst_n = reset_next;

    if (!input_enable) begin
      feat_valid = 1'b0;
      feat_data = {random_word(), random_word()};
    end
    else if (offered) begin
    end
    else if (sent < stream.size() && (force_offer || !chance(gap_percent))) begin
      feat_valid = 1'b1;
      feat_data = stream[sent];
    end
    else begin
      feat_valid = 1'b0;
      feat_data = {random_word(), random_word()};
    end
    force_offer = 0;

    if (ready_low > 0) begin
      cost_ready = 1'b0;
      ready_low--;
    end
    else
      cost_ready = chance(ready_percent);
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    drive_ports();
    check_ports();
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: %0d of %0d input beats taken, %0d output beats outstanding", sent, stream.size(), expected.size()));
      finish_bench();
    end
  endtask

  // offer the next beat in the coming cycle, whatever the gap setting
  task automatic offer_now();
    offered = 0;
    force_offer = 1;
    input_enable = 1;
  endtask

  task automatic run_stream(int budget);
    int start;
    start = cycle;
    while (sent < stream.size() || expected.size() > 0) begin
      step();
      if (cycle - start > budget) begin
        fail($sformatf("stream stuck: %0d of %0d input beats taken, %0d output beats outstanding", sent, stream.size(), expected.size()));
        finish_bench();
      end
    end

    // nothing more may leave
    repeat (64)
      step();
  endtask

  task automatic run_until_received(int count, int budget);
    int start;
    start = cycle;
    while (received < count) begin
      step();
      if (cycle - start > budget) begin
        fail($sformatf("only %0d of %0d output beats after %0d cycles", received, count, budget));
        finish_bench();
      end
    end
  endtask

  function automatic int strip_time(int width);
    return 16 * (DISPARITIES - 1 + width);
  endfunction

  task automatic test_workload();
    int width;
    int trigger;
    int latency;

    width = limit_width(64);
    new_stream();
    add_config(1, 8, width, 0);
    for (int k = 0; k < 5; k++) begin
      add_strip(k == 0, width);
      if (k == 0)
        trigger = stream.size() - 1;
    end
    add_strip(1, width);
    add_strip(0, width);
    start_model();
    run_stream(9 * strip_time(width));

    // strip 0 starts with the block idle, its trigger is its last right pixel
    latency = first_beat_cycle[0] - accept_cycle[trigger] - strip_time(width) - 4;
    $display("FIGURE strip_cycles %0d", first_beat_cycle[4] - first_beat_cycle[3]);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  task automatic test_backpressure();
    int width;

    width = limit_width(64);
    new_stream();
    add_config(7, 10, width, 3);
    add_strip(1, width);
    add_strip(0, width);
    add_strip(0, width);
    add_strip(1, width);
    start_model();
    gap_percent = 10;
    ready_percent = 70;

    // long low periods to fill both cost halves
    run_until_received(100, 3 * strip_time(width));
    ready_low = 3000;
    run_until_received(1500, 6 * strip_time(width));
    ready_low = 1200;
    run_stream(8 * strip_time(width));
  endtask

  task automatic test_reset();
    int width;

    width = limit_width(32);
    new_stream();
    add_config(2, 9, width, 0);
    for (int k = 0; k < 5; k++)
      add_strip(k == 0, width);
    start_model();
    ready_percent = 90;
    run_until_received(100, 3 * strip_time(width));

    // first cycle of reset with a beat offered
    reset_next = 1'b0;
    step();
    $display("cycle %0d: reset in mid-traffic, input beat offered %0b, taken %0b", cycle, feat_valid, accepted_now);
    if (feat_valid !== 1'b1)
      fail("no input beat offered in the first cycle of reset");
    input_enable = 0;
    repeat (5)
      step();

    // offer a header in the first cycle after the reset
    new_stream();
    add_config(3, 9, width, 6);
    add_strip(1, width);
    add_strip(0, width);
    start_model();
    reset_next = 1'b1;
    offer_now();
    run_stream(4 * strip_time(width));

    // second reset, a header held across its end
    new_stream();
    add_config(3, 9, width, 6);
    add_strip(1, width);
    add_strip(0, width);
    start_model();
    run_until_received(100, 3 * strip_time(width));
    reset_next = 1'b0;
    step();
    new_stream();
    add_config(11, 11, limit_width(16), 1);
    add_strip(1, limit_width(16));
    offer_now();
    step();
    step();
    reset_next = 1'b1;
    start_model();
    run_stream(3 * strip_time(width));
  endtask

  task automatic test_stall_reset();
    int width;
    int start;

    width = limit_width(16);
    new_stream();
    add_config(1, 7, width, 2);
    for (int k = 0; k < 5; k++)
      add_strip(k == 0, width);
    start_model();

    // three strips fill both cost halves and the third stalls
    ready_low = 1 << 30;
    start = cycle;
    while (cycle - start < 4 * strip_time(width))
      step();
    $display("cycle %0d: %0d of %0d input beats taken with cost_ready low", cycle, sent, stream.size());

    reset_next = 1'b0;
    step();
    reset_next = 1'b1;
    new_stream();
    add_config(9, 10, width, 0);
    add_strip(1, width);
    add_strip(0, width);
    offer_now();
    step();
    step();
    start_model();
    ready_low = 0;
    ready_percent = 100;
    run_stream(4 * strip_time(width));
  endtask

  // rst_n low for length cycles, then past the two cycles in which beats of the old stream may still move
  task automatic pulse_reset(int length);
    reset_next = 1'b0;
    step();
    input_enable = 0;
    repeat (length - 1)
      step();
    reset_next = 1'b1;
    repeat (2)
      step();
    ready_low = 0;
  endtask

  task automatic add_narrow_strips(int count);
    int width;

    for (int k = 0; k < count; k++) begin
      width = random_range(1, 16);
      add_config(random_range(1, 255), random_range(4, 12), width, random_range(0, 40));
      add_strip(k == 0 || chance(25), width);
    end
  endtask

  task automatic test_resets();
    string point_names[4] = '{"idle", "random cycle", "output", "cost_ready low"};
    int longest;
    int strips;
    int point;
    int start;
    int length;

    longest = strip_time(16);

    // a reset after an odd number of strips has been read
    new_stream();
    add_narrow_strips(1);
    start_model();
    run_stream(3 * longest);
    pulse_reset(1);

    // again, now with both cost halves full and a word waiting in its bank queue
    new_stream();
    add_narrow_strips(4);
    start_model();
    offer_now();
    run_until_received(BLOCKS * GROUPS * ((model.strips[0].width + 1) / 2), 3 * longest);
    ready_low = 1 << 30;
    start = cycle;
    while (cycle - start < 4 * longest)
      step();
    pulse_reset(1);

    // resets at random points
    for (int round = 0; round < 6; round++) begin
      strips = random_range(1, 3);
      new_stream();
      add_narrow_strips(strips);
      start_model();
      gap_percent = random_range(0, 20);
      ready_percent = random_range(40, 100);
      offer_now();
      point = random_range(0, 3);
      length = random_range(1, 4);
      $display("cycle %0d: round %0d, reset of %0d cycles at %s", cycle, round, length, point_names[point]);
      case (point)
        0: run_stream((strips + 2) * longest);
        1: repeat (random_range(1, (strips + 1) * longest))
             step();
        2: run_until_received(random_range(1, expected.size() - 1), (strips + 2) * longest);
        default: begin
          ready_low = 1 << 30;
          repeat (random_range(longest, (strips + 1) * longest))
            step();
        end
      endcase
      pulse_reset(length);
    end

    // every beat of the last stream is checked
    new_stream();
    add_narrow_strips(3);
    start_model();
    gap_percent = 0;
    ready_percent = 90;
    offer_now();
    run_stream(5 * longest);
  endtask

  task automatic test_config();
    new_stream();
    add_config(1, 7, 40, 0);
    add_strip(1, limit_width(40));
    add_config(200, 15, 24, 5);
    add_strip(0, limit_width(24));
    add_config(0, 3, 0, 17);
    add_strip(0, limit_width(0));
    add_config(3, 9, 100, 30);
    add_strip(0, limit_width(100));

    // two packets before one left header, the last counts
    add_config(5, 10, 24, 60);
    add_config(17, 12, 56, 2);
    add_strip(0, limit_width(56));

    // a packet between a left and its right packet belongs to the next strip
    add_config(9, 10, 32, 4);
    add_left(1, limit_width(32));
    add_config(250, 16, 48, 9);
    add_right(limit_width(32));
    add_strip(0, limit_width(48));
    start_model();
    ready_percent = 95;
    run_stream(9 * strip_time(limit_width(64)));
  endtask

  task automatic test_offset();
    int width;

    width = limit_width(64);
    new_stream();
    add_config(5, 10, width, OFFSET_MAX);
    add_strip(1, width);
    add_strip(0, width);
    add_strip(0, width);

    // above the limit, taken as OFFSET_MAX
    add_config(5, 10, width, 255);
    add_strip(0, width);
    add_strip(0, width);
    add_strip(1, width);
    start_model();
    run_stream(10 * strip_time(width));
  endtask

  task automatic test_narrow();
    new_stream();
    add_config(1, 8, 48, 0);
    add_strip(1, limit_width(48));
    add_strip(0, limit_width(48));
    add_config(1, 8, 32, 0);
    add_strip(1, 32);
    add_strip(0, 32);
    add_config(1, 8, 16, 0);
    add_strip(1, 16);
    add_strip(0, 16);
    add_strip(0, 16);
    add_config(1, 8, 32, 34);
    add_strip(1, 32);
    add_strip(0, 32);
    add_strip(0, 32);
    add_config(1, 8, 32, 100);
    add_strip(0, 32);
    start_model();
    run_stream(14 * strip_time(48));
  endtask

  task automatic test_slow_reader();
    int width;
    int first_strip_beats;

    width = limit_width(64);
    new_stream();
    add_config(4, 9, width, 0);
    add_strip(1, width);
    add_config(4, 9, 32, 0);
    add_strip(0, 32);
    add_strip(0, 32);
    start_model();
    first_strip_beats = BLOCKS * GROUPS * ((width + 1) / 2);
    ready_percent = 15;
    run_until_received(first_strip_beats, strip_time(width) + 12 * first_strip_beats);
    ready_percent = 100;
    run_stream(4 * strip_time(width));
  endtask

  task automatic test_malformed();
    new_stream();
    header_noise = 1;
    gap_percent = 30;

    // unknown types, the payload holds header-like beats
    stream.push_back(header(0, 1'b1, 3));
    stream.push_back(64'h0000_0000_0004_0102);
    stream.push_back(64'h0000_0000_0001_0001);
    stream.push_back(64'h0000_0000_0000_0003);
    stream.push_back(header(7, 1'b0, 5));
    add_payload(5);
    stream.push_back(header(255, 1'b1, 0));

    // configuration of length 0, then of three beats
    stream.push_back(header(1, 1'b0, 0));
    stream.push_back(header(1, 1'b0, 3));
    stream.push_back(config_beat(6, 9, 24, 3));
    stream.push_back(config_beat(99, 1, 8, 0));
    add_payload(1);

    // short left packet, right packet with leftover beats
    add_left(1, 10);
    add_right(24, 3);

    // long left packet with leftover beats, right pixels in two packets
    add_config(13, 11, 20, 7);
    add_left(0, 30, 2);
    stream.push_back(header(4, 1'b0, 6));
    add_payload(6);
    add_right(8);
    stream.push_back(header(3, 1'b1, 48));
    add_payload(48);

    // empty left packet
    add_config(2, 8, 16, 0);
    add_left(0, 0);
    add_right(16);

    add_config(2, 8, 32, 0);
    add_strip(1, 32);
    start_model();
    ready_percent = 80;
    run_stream(8 * strip_time(32));
  endtask

  task automatic test_odd();
    int widths[5] = '{1, 17, 33, 63, 9};
    int scales[5] = '{255, 0, 0, 1, 128};
    int shifts[5] = '{0, 5, 0, 31, 20};

    new_stream();
    scales[2] = random_range(1, 255);
    shifts[2] = random_range(0, 31);
    for (int k = 0; k < 5; k++) begin
      add_config(scales[k], shifts[k], widths[k], random_range(0, 40));
      add_strip(k == 0, limit_width(widths[k]));
    end
    start_model();
    ready_percent = 85;
    run_stream(8 * strip_time(64));
  endtask

  task automatic test_random();
    int columns;
    int width;
    int offset;

    new_stream();
    gap_percent = random_range(0, 30);
    ready_percent = random_range(50, 100);
    columns = 0;
    for (int k = 0; k < 5; k++) begin
      width = random_range(1, WIDTH_MAX);
      offset = chance(25) ? random_range(OFFSET_MAX - 20, 255) : random_range(0, 64);
      if (chance(30))
        add_config(random_range(0, 255), random_range(0, 31), random_range(0, 127), random_range(0, 255));
      add_config(random_range(1, 255), random_range(6, 14), width, offset);
      add_strip(columns == 0 || columns > 200, width);
      columns = (columns > 200) ? width : columns + width;
    end
    start_model();
    ready_low = random_range(0, 2500);
    run_stream(10 * strip_time(WIDTH_MAX));
  endtask

  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    $display("cvb_tb: test %s, UNITS %0d, period %0.3f ns", test, UNITS, period_ns);

    // reset from random state, no input offered
    // The design's assertions are gated by its reset copies, which start
    // at random in a gate-level run, so they are switched on only once the
    // reset has reached every register.
    $assertoff;
    repeat (10)
      step();
    $asserton;
    reset_next = 1'b1;
    input_enable = 1;
    repeat (10)
      step();

    case (test)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "stall_reset": test_stall_reset();
      "config": test_config();
      "offset": test_offset();
      "narrow": test_narrow();
      "slow_reader": test_slow_reader();
      "malformed": test_malformed();
      "odd": test_odd();
      "random": test_random();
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
