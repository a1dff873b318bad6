// Tile port testbench
`timescale 1ns / 1ps

module rne_tile_port_tb;
  import rne_ref_pkg::*;

  localparam int BEATS = 18;
  localparam int START_BEAT = 14;
  localparam int ROUND_CYCLES = 320;
  localparam int RESET_CYCLES = 32;
  localparam int WORDS = 30;
  localparam int RESULT_BEATS = 16;
  localparam int FEED_ORDER [BEATS] = '{0, 2, 3, 6, 7, 10, 11, 14, 15, 17, 4, 1, 8, 5, 12, 9, 16, 13};

  // Round start after the 14th own beat on feed_in, and the first return
  // slot and last result write after the start
  localparam int START_DELAY = 3;
  localparam int FIRST_SLOT = 338;
  localparam int LAST_WRITE = 335;

  // Settings
  int unsigned seed = 1;
  int          events = 24;
  real         period_ns = 0.889;
  int          watchdog;

  // Clock at the sign-off's period
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog = 4000 + 900 * events;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // Own generator, so that a seed gives the same plan in every simulator
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  // Device under test
  logic        scan_en = 1'b0;
  logic        rst_n_in = 1'b0;
  logic        rst_n_out;
  logic        feed_in_valid = 1'b0;
  logic        feed_in_kind = 1'b0;
  logic [3:0]  feed_in_hops = '0;
  logic [4:0]  feed_in_index = '0;
  logic [47:0] feed_in_data = '0;
  logic        feed_out_valid;
  logic        feed_out_kind;
  logic [3:0]  feed_out_hops;
  logic [4:0]  feed_out_index;
  logic [47:0] feed_out_data;
  logic        res_in_valid = 1'b0;
  logic        res_in_parity = 1'b0;
  logic [1:0]  res_in_slot = '0;
  logic [1:0]  res_in_beat = '0;
  logic [3:0]  res_in_count = '0;
  logic [95:0] res_in_data = '0;
  logic        res_out_valid;
  logic        res_out_parity;
  logic [1:0]  res_out_slot;
  logic [1:0]  res_out_beat;
  logic [3:0]  res_out_count;
  logic [95:0] res_out_data;
  logic [7:0]  scan_in_e = '0;
  logic [7:0]  scan_out_e;
  logic [7:0]  scan_in_w = '0;
  logic [7:0]  scan_out_w;

  rne_tile dut (.*);

  // Failure count
  int failed = 0;

  function automatic void fail(input int cycle, input string what);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Inputs that the plan asks for in the next cycle
  logic        next_reset_n = 1'b0;
  logic        next_feed_valid = 1'b0;
  logic        next_feed_kind = 1'b0;
  logic [3:0]  next_feed_hops = '0;
  logic [4:0]  next_feed_index = '0;
  logic [47:0] next_feed_data = '0;
  int          return_percent = 0;

  // Expected outputs
  typedef struct packed {
    logic        kind;
    logic [3:0]  hops;
    logic [4:0]  index;
    logic [47:0] data;
  } feed_beat_t;

  typedef struct packed {
    logic        parity;
    logic [1:0]  slot;
    logic [1:0]  beat;
    logic [3:0]  count;
    logic [95:0] data;
  } return_beat_t;

  typedef logic [95:0] round_beats_t [4][4];

  typedef struct {
    int           number;
    int           start;
    int           ready;
    bit           parity;
    bit           complete;
    round_beats_t beats;
    bit   [15:0]  sent;
    int           sent_count;
    int           first_sent;
  } round_t;

  feed_beat_t   feed_expect [int];
  return_beat_t return_expect [int];
  round_t       rounds [$];
  bit           reset_seen [int];

  // Port model state
  int          cycle = 0;
  int          origin = -1;
  int          own_count = 0;
  int          started = 0;
  int          round_number = 0;
  logic [47:0] samples [BEATS];
  image_t      image = '0;

  // Statistics
  int own_beats = 0;
  int passing_beats = 0;
  int rounds_sent = 0;
  int rounds_lost = 0;
  int resets = 0;
  int late_slots = 0;

  // Compute a round's 16 beats from its 18 sample beats

  function automatic round_beats_t expected_beats();
    rne_weights   weights;
    logic [287:0] window_beats;
    logic [383:0] results;
    round_beats_t beats;
    weights = new(image);
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 6; i++) begin
        window_beats[48 * i +: 48] = samples[4 * j + i];
      end
      results = weights.window(window_beats);
      for (int b = 0; b < 4; b++) begin
        beats[j][b] = results[96 * b +: 96];
      end
    end
    return beats;
  endfunction

  // Return slot of the tile: an even number of cycles after the release
  function automatic bit return_slot(input int at);
    return origin >= 0 && at >= origin + 2 && ((at - origin) % 2) == 0;
  endfunction

  // Check the outputs, drive the inputs and update the model, once a cycle
  always @(negedge clk) begin
    feed_beat_t   feed;
    return_beat_t passing;
    bit           own_due;

    // Reset chain
    if (cycle >= 2 && rst_n_out !== (reset_seen.exists(cycle - 2) ? 1'b0 : 1'b1)) begin
      fail(cycle, $sformatf("rst_n_out %b, rst_n_in two cycles earlier %b", rst_n_out, !reset_seen.exists(cycle - 2)));
    end

    // A reset that has reached the sender loses the rounds in flight
    if (reset_seen.exists(cycle - 2) && rounds.size() > 0) begin
      rounds_lost += rounds.size();
      rounds.delete();
    end

    // Feed output
    if (cycle >= 2) begin
      if (feed_expect.exists(cycle)) begin
        feed = feed_expect[cycle];
        feed_expect.delete(cycle);
        if (feed_out_valid !== 1'b1 || feed_out_kind !== feed.kind || feed_out_hops !== feed.hops || feed_out_index !== feed.index || feed_out_data !== feed.data) begin
          fail(cycle, $sformatf("feed beat kind %0d hops %0d index %0d not forwarded", feed.kind, feed.hops, feed.index));
        end
      end else if (feed_out_valid !== 1'b0) begin
        fail(cycle, "feed_out_valid with no beat to forward");
      end
    end

    // Return output: passing beats first, then own beats in free slots
    own_due = rounds.size() > 0 && rounds[0].ready <= cycle && return_slot(cycle) && !return_expect.exists(cycle);
    if (cycle < 2) begin
    end else if (return_expect.exists(cycle)) begin
      passing = return_expect[cycle];
      return_expect.delete(cycle);
      if (rounds.size() > 0 && rounds[0].ready <= cycle) begin
        late_slots++;
      end
      if (res_out_valid !== 1'b1 || {res_out_parity, res_out_slot, res_out_beat, res_out_count, res_out_data} !== passing) begin
        fail(cycle, $sformatf("passing beat slot %0d beat %0d count %0d not forwarded", passing.slot, passing.beat, passing.count));
      end
    end else if (own_due) begin
      int position;
      if (res_out_valid !== 1'b1) begin
        fail(cycle, $sformatf("round %0d: own beat %0d due (start %0d, first slot %0d) but res_out_valid is %b",
                              rounds[0].number, rounds[0].sent_count, rounds[0].start, rounds[0].ready, res_out_valid));
      end else begin
        position = 4 * int'(res_out_slot) + int'(res_out_beat);
        if (!rounds[0].complete) begin
          fail(cycle, $sformatf("round %0d: own beat before its 18th sample beat", rounds[0].number));
        end
        if (res_out_count !== 4'd0) begin
          fail(cycle, $sformatf("round %0d: own beat with count %0d", rounds[0].number, res_out_count));
        end
        if (res_out_parity !== rounds[0].parity) begin
          fail(cycle, $sformatf("round %0d: parity %0d, expected %0d", rounds[0].number, res_out_parity, rounds[0].parity));
        end
        if (rounds[0].sent[position]) begin
          fail(cycle, $sformatf("round %0d: slot %0d beat %0d sent twice", rounds[0].number, res_out_slot, res_out_beat));
        end else if (rounds[0].complete && res_out_data !== rounds[0].beats[res_out_slot][res_out_beat]) begin
          fail(cycle, $sformatf("round %0d: slot %0d beat %0d data %h, expected %h", rounds[0].number, res_out_slot, res_out_beat,
                                res_out_data, rounds[0].beats[res_out_slot][res_out_beat]));
        end
        if (rounds[0].sent_count == 0) begin
          rounds[0].first_sent = cycle;
        end
        rounds[0].sent[position] = 1'b1;
        rounds[0].sent_count++;
        own_beats++;
        if (rounds[0].sent_count == RESULT_BEATS) begin
          $display("cycle %6d: round %0d sent, start %0d, first beat %0d and last beat %0d cycles after the start",
                   cycle, rounds[0].number, rounds[0].start, rounds[0].first_sent - rounds[0].start, cycle - rounds[0].start);
          rounds_sent++;
          void'(rounds.pop_front());
        end
      end
    end else if (res_out_valid !== 1'b0) begin
      fail(cycle, $sformatf("res_out_valid with no beat due (slot %0d beat %0d count %0d)", res_out_slot, res_out_beat, res_out_count));
    end

    // Drive the next cycle's inputs
    if (next_reset_n && !rst_n_in) begin
      origin = cycle;
    end
    rst_n_in <= next_reset_n;
    feed_in_valid <= next_feed_valid;
    feed_in_kind <= next_feed_valid ? next_feed_kind : 1'(random_word());
    feed_in_hops <= next_feed_valid ? next_feed_hops : 4'(random_word());
    feed_in_index <= next_feed_valid ? next_feed_index : 5'(random_word());
    feed_in_data <= next_feed_valid ? next_feed_data : {random_word(), random_word()};
    passing = {1'(random_word()), 2'(random_word()), 2'(random_word()), 4'(random_range(0, 6)), random_word(), random_word(), random_word()};
    if (next_reset_n && return_slot(cycle + 2) && random_range(0, 99) < return_percent) begin
      res_in_valid <= 1'b1;
      return_expect[cycle + 2] = '{passing.parity, passing.slot, passing.beat, passing.count + 4'd1, passing.data};
      passing_beats++;
    end else begin
      res_in_valid <= 1'b0;
    end
    res_in_parity <= passing.parity;
    res_in_slot <= passing.slot;
    res_in_beat <= passing.beat;
    res_in_count <= passing.count;
    res_in_data <= passing.data;

    // Follow the inputs: reset, forwarded beats, own beats and weights
    if (!next_reset_n) begin
      reset_seen[cycle] = 1'b1;
      own_count = 0;
      started = 0;
    end else if (next_feed_valid) begin
      if (next_feed_kind || next_feed_hops != 4'd0) begin
        feed.kind = next_feed_kind;
        feed.hops = next_feed_kind ? next_feed_hops : next_feed_hops - 4'd1;
        feed.index = next_feed_index;
        feed.data = next_feed_data;
        feed_expect[cycle + 2] = feed;
      end
      if (next_feed_kind) begin
        image[28 * int'(next_feed_index) +: 28] = next_feed_data[27:0];
      end else if (next_feed_hops == 4'd0) begin
        samples[next_feed_index] = next_feed_data;
        own_count++;
        if (own_count == START_BEAT) begin
          round_t round;
          round.number = round_number;
          round.start = cycle + START_DELAY;
          round.ready = round.start + FIRST_SLOT;
          round.parity = 1'(started);
          round.complete = 1'b0;
          round.sent = '0;
          round.sent_count = 0;
          round.first_sent = 0;
          rounds.push_back(round);
          round_number++;
          started++;
        end
        if (own_count == BEATS) begin
          own_count = 0;
          if (rounds.size() > 0) begin
            rounds[rounds.size() - 1].beats = expected_beats();
            rounds[rounds.size() - 1].complete = 1'b1;
          end
        end
      end
    end

    cycle++;
    if (cycle > watchdog) begin
      $display("watchdog: %0d cycles, %0d rounds outstanding", cycle, rounds.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Plan, one cycle a call
  int last_burst = -ROUND_CYCLES;
  int base_percent = 0;
  int foreign_percent = 20;

  task automatic idle_cycle();
    next_feed_valid = 1'b0;
    if (next_reset_n && random_range(0, 99) < foreign_percent) begin
      next_feed_valid = 1'b1;
      next_feed_kind = 1'b0;
      next_feed_hops = 4'(random_range(1, 7));
      next_feed_index = 5'(random_range(0, BEATS - 1));
      next_feed_data = {random_word(), random_word()};
    end
    @(posedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) idle_cycle();
  endtask

  task automatic idle_until(input int target);
    while (cycle < target) idle_cycle();
  endtask

  // Own beats in 18 consecutive cycles in the feed order, or the first few
  task automatic burst(input int length, input bit zero);
    last_burst = cycle;
    for (int k = 0; k < length; k++) begin
      next_feed_valid = 1'b1;
      next_feed_kind = 1'b0;
      next_feed_hops = 4'd0;
      next_feed_index = 5'(FEED_ORDER[k]);
      next_feed_data = zero ? 48'd0 : {random_word(), random_word()};
      @(posedge clk);
    end
  endtask

  // Core reset; the count restarts, so the next burst may follow at once
  task automatic core_reset(input int cycles);
    resets++;
    next_reset_n = 1'b0;
    next_feed_valid = 1'b0;
    repeat (cycles) @(posedge clk);
    next_reset_n = 1'b1;
    last_burst = cycle - ROUND_CYCLES;
  endtask

  // Weight load of 30 words, once the last round has written its results
  task automatic load_weights();
    idle_until(last_burst + START_BEAT - 1 + START_DELAY + LAST_WRITE + 1 + random_range(0, 40));
    for (int a = 0; a < WORDS; a++) begin
      next_feed_valid = 1'b1;
      next_feed_kind = 1'b1;
      next_feed_hops = 4'(random_range(0, 7));
      next_feed_index = 5'(a);
      next_feed_data = {random_word(), random_word()};
      @(posedge clk);
    end
  endtask

  function automatic int round_spacing();
    return last_burst + ROUND_CYCLES;
  endfunction

  // Test sequence
  initial begin
    int kind;
    int lead;
    int length;
    @(posedge clk);
    random_state = 32'h9e3779b9 ^ seed;
    void'(random_word());

    $display("seed %0d: reset for %0d cycles, weights, then %0d random events", seed, RESET_CYCLES, events);
    core_reset(RESET_CYCLES);
    idle(3);
    load_weights();
    for (int e = 0; e < events; e++) begin
      kind = random_range(0, 9);
      base_percent = 10 * random_range(0, 5);
      return_percent = base_percent;
      case (kind)
        0, 1, 2: begin
          $display("cycle %6d: round back to back, passing beats in %0d%% of the slots", cycle, return_percent);
          idle_until(round_spacing());
          burst(BEATS, random_range(0, 9) == 0);
        end
        3: begin
          lead = random_range(1, 500);
          $display("cycle %6d: round after a gap of %0d cycles", cycle, lead);
          idle_until(round_spacing() + lead);
          burst(BEATS, 1'b0);
        end
        4: begin
          $display("cycle %6d: weight load", cycle);
          load_weights();
        end
        5: begin
          length = random_range(0, 1) ? random_range(12, 14) : random_range(1, 17);
          $display("cycle %6d: burst cut after %0d beats, then a core reset", cycle, length);
          idle_until(round_spacing() + random_range(0, 60));
          burst(length, 1'b0);
          if (random_range(0, 1)) begin
            idle_cycle();
          end
          core_reset(RESET_CYCLES + random_range(0, 8));
        end
        6: begin
          lead = random_range(0, 1) ? random_range(320, 372) : random_range(0, 400);
          $display("cycle %6d: round, then a core reset %0d cycles after its last beat", cycle, lead);
          idle_until(round_spacing());
          burst(BEATS, 1'b0);
          idle(lead);
          core_reset(RESET_CYCLES + random_range(0, 8));
        end
        7: begin
          $display("cycle %6d: core reset while idle, then a round in the first cycle after it", cycle);
          idle_until(round_spacing() + random_range(0, 100));
          core_reset(RESET_CYCLES);
          burst(BEATS, 1'b0);
        end
        8: begin
          lead = random_range(-10, 10);
          $display("cycle %6d: round, then every slot taken for 40 cycles from %0d cycles after the first slot", cycle, lead);
          idle_until(round_spacing());
          burst(BEATS, 1'b0);
          idle_until(last_burst + START_BEAT - 1 + START_DELAY + FIRST_SLOT + lead);
          return_percent = 100;
          idle(40);
          return_percent = base_percent;
          idle_until(last_burst + ROUND_CYCLES + 120);
        end
        default: begin
          lead = random_range(1, 200);
          $display("cycle %6d: idle for %0d cycles", cycle, lead);
          idle(lead);
        end
      endcase
    end

    // Let the last round's beats leave
    return_percent = base_percent;
    idle_until(last_burst + ROUND_CYCLES + 200);
    return_percent = 0;
    foreign_percent = 0;
    idle(20);
    if (rounds.size() != 0) begin
      fail(cycle, $sformatf("%0d rounds not sent", rounds.size()));
    end
    if (feed_expect.size() != 0 || return_expect.size() != 0) begin
      fail(cycle, $sformatf("%0d feed and %0d return beats not forwarded", feed_expect.size(), return_expect.size()));
    end
    $display("%0d cycles: %0d rounds sent, %0d lost to %0d resets, %0d own beats, %0d passing beats, %0d own slots taken by passing beats",
             cycle, rounds_sent, rounds_lost, resets, own_beats, passing_beats, late_slots);
    if (rounds_sent == 0) begin
      fail(cycle, "no round sent");
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failed);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
