// Tile port comparison bench
`timescale 1ns / 1ps

// Schedule checks, bound into the original tile only
`include "tests/bench/rne_schedule_checks.sv"

module tb_beat_count;

  localparam int BEATS = 18;
  localparam int WORDS = 30;
  localparam int ROUND_CYCLES = 320;
  localparam int COLUMNS = 8;
  localparam int SHOWN = 6;

  // Every result of a round has left the tile by W_LAST = 720 cycles after
  // the scheduler's start, which is later than the tile's own start
  localparam int RESULTS_OUT = 760;

  // East tiles start their rounds at least this long after a reset, so no
  // return beat passes earlier
  localparam int RETURN_QUIET = 300;

  localparam int FEED_ORDER [BEATS] = '{0, 2, 3, 6, 7, 10, 11, 14, 15, 17, 4, 1, 8, 5, 12, 9, 16, 13};

  int    seed;
  int    column;
  int    return_percent;
  int    events;
  string replay_file;
  bit    replay;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("column=%d", column))
      column = seed % COLUMNS;
    if (!$value$plusargs("return_percent=%d", return_percent))
      return_percent = 20 * (seed % 4);
    if (!$value$plusargs("events=%d", events))
      events = 24;
    replay = $value$plusargs("replay=%s", replay_file);
  end

  // Clock and cycle count
  logic   clk = 1'b0;
  longint cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Shared inputs
  logic        scan_en = 1'b0;
  logic        rst_n_in = 1'b0;
  logic        feed_in_valid = 1'b0;
  logic        feed_in_kind = 1'b0;
  logic [3:0]  feed_in_hops = '0;
  logic [4:0]  feed_in_index = '0;
  logic [47:0] feed_in_data = '0;
  logic        res_in_valid = 1'b0;
  logic        res_in_parity = 1'b0;
  logic [1:0]  res_in_slot = '0;
  logic [1:0]  res_in_beat = '0;
  logic [3:0]  res_in_count = '0;
  logic [95:0] res_in_data = '0;
  logic [7:0]  scan_in_e = '0;
  logic [7:0]  scan_in_w = '0;

  // Outputs of both tiles, as one vector each
  typedef struct packed {
    logic        rst_n_out;
    logic        feed_out_valid;
    logic        feed_out_kind;
    logic [3:0]  feed_out_hops;
    logic [4:0]  feed_out_index;
    logic [47:0] feed_out_data;
    logic        res_out_valid;
    logic        res_out_parity;
    logic [1:0]  res_out_slot;
    logic [1:0]  res_out_beat;
    logic [3:0]  res_out_count;
    logic [95:0] res_out_data;
    logic [7:0]  scan_out_e;
    logic [7:0]  scan_out_w;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  rne_tile u_original (
    .clk(clk), .scan_en(scan_en), .rst_n_in(rst_n_in), .rst_n_out(original.rst_n_out),
    .feed_in_valid(feed_in_valid), .feed_in_kind(feed_in_kind), .feed_in_hops(feed_in_hops),
    .feed_in_index(feed_in_index), .feed_in_data(feed_in_data),
    .feed_out_valid(original.feed_out_valid), .feed_out_kind(original.feed_out_kind),
    .feed_out_hops(original.feed_out_hops), .feed_out_index(original.feed_out_index),
    .feed_out_data(original.feed_out_data),
    .res_in_valid(res_in_valid), .res_in_parity(res_in_parity), .res_in_slot(res_in_slot),
    .res_in_beat(res_in_beat), .res_in_count(res_in_count), .res_in_data(res_in_data),
    .res_out_valid(original.res_out_valid), .res_out_parity(original.res_out_parity),
    .res_out_slot(original.res_out_slot), .res_out_beat(original.res_out_beat),
    .res_out_count(original.res_out_count), .res_out_data(original.res_out_data),
    .scan_in_e(scan_in_e), .scan_out_e(original.scan_out_e), .scan_in_w(scan_in_w), .scan_out_w(original.scan_out_w)
  );

  rne_tile_mutant u_mutant (
    .clk(clk), .scan_en(scan_en), .rst_n_in(rst_n_in), .rst_n_out(mutant.rst_n_out),
    .feed_in_valid(feed_in_valid), .feed_in_kind(feed_in_kind), .feed_in_hops(feed_in_hops),
    .feed_in_index(feed_in_index), .feed_in_data(feed_in_data),
    .feed_out_valid(mutant.feed_out_valid), .feed_out_kind(mutant.feed_out_kind),
    .feed_out_hops(mutant.feed_out_hops), .feed_out_index(mutant.feed_out_index),
    .feed_out_data(mutant.feed_out_data),
    .res_in_valid(res_in_valid), .res_in_parity(res_in_parity), .res_in_slot(res_in_slot),
    .res_in_beat(res_in_beat), .res_in_count(res_in_count), .res_in_data(res_in_data),
    .res_out_valid(mutant.res_out_valid), .res_out_parity(mutant.res_out_parity),
    .res_out_slot(mutant.res_out_slot), .res_out_beat(mutant.res_out_beat),
    .res_out_count(mutant.res_out_count), .res_out_data(mutant.res_out_data),
    .scan_in_e(scan_in_e), .scan_out_e(mutant.scan_out_e), .scan_in_w(scan_in_w), .scan_out_w(mutant.scan_out_w)
  );

  // Compare every output in every cycle
  longint compared = 0;
  longint differing = 0;
  longint first_difference = -1;
  longint port_differences [string];
  int     shown = 0;

  function automatic string describe(input outputs_t o);
    return $sformatf("rst_n_out %0b, feed %0b kind %0b hops %0d index %0d, res %0b parity %0b slot %0d beat %0d count %0d data %h",
                     o.rst_n_out, o.feed_out_valid, o.feed_out_kind, o.feed_out_hops, o.feed_out_index,
                     o.res_out_valid, o.res_out_parity, o.res_out_slot, o.res_out_beat, o.res_out_count, o.res_out_data);
  endfunction

  function automatic void count_port(input string name, input bit differs);
    if (!port_differences.exists(name))
      port_differences[name] = 0;
    if (differs)
      port_differences[name]++;
  endfunction

  always @(negedge clk) begin
    compared++;
    count_port("rst_n_out", original.rst_n_out !== mutant.rst_n_out);
    count_port("feed_out", {original.feed_out_valid, original.feed_out_kind, original.feed_out_hops, original.feed_out_index,
                            original.feed_out_data} !== {mutant.feed_out_valid, mutant.feed_out_kind, mutant.feed_out_hops,
                            mutant.feed_out_index, mutant.feed_out_data});
    count_port("res_out", {original.res_out_valid, original.res_out_parity, original.res_out_slot, original.res_out_beat,
                           original.res_out_count, original.res_out_data} !== {mutant.res_out_valid, mutant.res_out_parity,
                           mutant.res_out_slot, mutant.res_out_beat, mutant.res_out_count, mutant.res_out_data});
    count_port("scan_out", {original.scan_out_e, original.scan_out_w} !== {mutant.scan_out_e, mutant.scan_out_w});
    if (original !== mutant) begin
      differing++;
      if (first_difference < 0)
        first_difference = cycle;
      if (shown < SHOWN) begin
        shown++;
        $display("compare: cycle %0d differs", cycle);
        $display("compare:   original %s", describe(original));
        $display("compare:   mutant   %s", describe(mutant));
      end
    end
  end

  // Own result beats of each tile, with their cycles
  typedef struct {
    longint      cycle;
    logic [99:0] content;
  } own_beat_t;

  own_beat_t original_beats [$];
  own_beat_t mutant_beats [$];

  always @(negedge clk) begin
    own_beat_t b;
    if (original.res_out_valid === 1'b1 && original.res_out_count === 4'd0) begin
      b.cycle = cycle;
      b.content = {original.res_out_parity, original.res_out_slot, original.res_out_beat, original.res_out_data[94:0]};
      original_beats.push_back(b);
    end
    if (mutant.res_out_valid === 1'b1 && mutant.res_out_count === 4'd0) begin
      b.cycle = cycle;
      b.content = {mutant.res_out_parity, mutant.res_out_slot, mutant.res_out_beat, mutant.res_out_data[94:0]};
      mutant_beats.push_back(b);
    end
  end

  // Round starts inside each tile, printed beside the port comparison only
  longint original_starts [$];
  longint mutant_starts [$];

  always @(posedge clk) begin
    if (u_original.u_sequencer.round_start === 1'b1)
      original_starts.push_back(cycle);
    if (u_mutant.u_sequencer.round_start === 1'b1)
      mutant_starts.push_back(cycle);
  end

  // Tile parity as the tile keeps it, for legal return slots
  logic entry_model = 1'b0;
  logic parity_model = 1'b0;

  always @(posedge clk) begin
    entry_model <= rst_n_in;
    parity_model <= entry_model ? !parity_model : 1'b0;
  end

  // Drive one cycle of inputs at the falling edge
  typedef struct packed {
    logic        valid;
    logic        kind;
    logic [3:0]  hops;
    logic [4:0]  index;
    logic [47:0] data;
  } feed_beat_t;

  longint driven = 0;
  longint release_cycle = 0;
  longint last_burst = -1;
  longint results_due = 0;
  int     bursts = 0;
  int     cut_bursts = 0;
  int     resets = 0;
  int     loads = 0;
  int     return_beats = 0;
  int     original_mark = 0;
  int     mutant_mark = 0;

  task automatic drive(input feed_beat_t beat, input bit reset_low);
    bit slot_free;
    @(negedge clk);
    slot_free = !(entry_model ? !parity_model : 1'b0);
    if (reset_low) begin
      beat.valid = 1'b0;
    end
    if (rst_n_in === 1'b0 && !reset_low) begin
      release_cycle = driven;
    end
    rst_n_in = !reset_low;
    feed_in_valid = beat.valid;
    feed_in_kind = beat.valid ? beat.kind : 1'($urandom);
    feed_in_hops = beat.valid ? beat.hops : 4'($urandom);
    feed_in_index = beat.valid ? beat.index : 5'($urandom);
    feed_in_data = beat.valid ? beat.data : {$urandom, $urandom};
    res_in_valid = !reset_low && slot_free && driven > release_cycle + RETURN_QUIET
                   && $urandom_range(0, 99) < return_percent;
    res_in_parity = 1'($urandom);
    res_in_slot = 2'($urandom);
    res_in_beat = 2'($urandom);
    res_in_count = 4'($urandom_range(0, COLUMNS - 2));
    res_in_data = {$urandom, $urandom, $urandom};
    if (res_in_valid)
      return_beats++;
    driven++;
  endtask

  task automatic idle(input longint cycles);
    for (longint k = 0; k < cycles; k++)
      drive('0, 1'b0);
  endtask

  task automatic idle_until(input longint target);
    while (driven < target)
      drive('0, 1'b0);
  endtask

  task automatic reset(input int cycles);
    for (int k = 0; k < cycles; k++)
      drive('0, 1'b1);
    if (original_beats.size() - original_mark != mutant_beats.size() - mutant_mark)
      $display("plan: core reset ending in cycle %0d, own beats since the reset before: original %0d, mutant %0d",
               cycle, original_beats.size() - original_mark, mutant_beats.size() - mutant_mark);
    original_mark = original_beats.size();
    mutant_mark = mutant_beats.size();
    last_burst = -1;
    results_due = 0;
    resets++;
  endtask

  // Send a weight image down the chain once every round has left the tile
  task automatic load_weights();
    idle_until(results_due);
    for (int a = 0; a < WORDS; a++) begin
      feed_beat_t f;
      f.valid = 1'b1;
      f.kind = 1'b1;
      f.hops = 4'($urandom);
      f.index = 5'(a);
      f.data = {20'($urandom), 28'($urandom)};
      drive(f, 1'b0);
    end
    loads++;
  endtask

  // Send the tile's own beats in the feed order, all 18 or the first few,
  // then the beats of the tiles further east as the scheduler sends them
  task automatic burst(input longint spacing, input int sent, input bit zero);
    if (last_burst >= 0)
      idle_until(last_burst + spacing);
    last_burst = driven;
    for (int k = 0; k < sent; k++) begin
      feed_beat_t f;
      f.valid = 1'b1;
      f.kind = 1'b0;
      f.hops = 4'd0;
      f.index = 5'(FEED_ORDER[k]);
      f.data = zero ? 48'd0 : {$urandom, $urandom};
      drive(f, 1'b0);
    end
    if (sent < BEATS) begin
      cut_bursts++;
      return;
    end
    bursts++;
    results_due = last_burst + RESULTS_OUT;
    for (int east = 1; east < COLUMNS - column; east++) begin
      idle(BEATS);
      for (int k = 0; k < BEATS; k++) begin
        feed_beat_t f;
        f.valid = 1'b1;
        f.kind = 1'b0;
        f.hops = 4'(east);
        f.index = 5'(FEED_ORDER[k]);
        f.data = {$urandom, $urandom};
        drive(f, 1'b0);
      end
    end
  endtask

  function automatic int reset_length();
    return $urandom_range(32, 64);
  endfunction

  // Random legal plan
  task automatic random_plan();
    $display("plan: seed %0d, tile in column %0d, return beats in %0d%% of the free slots, %0d events", seed, column,
             return_percent, events);
    reset(reset_length());
    idle($urandom_range(1, 20));
    load_weights();
    idle($urandom_range(1, 50));
    for (int e = 0; e < events; e++) begin
      int choice;
      int sent;
      choice = $urandom_range(0, 9);
      case (choice)
        0, 1, 2: begin
          burst(ROUND_CYCLES, BEATS, 1'b0);
        end
        3: begin
          burst(ROUND_CYCLES + $urandom_range(1, 700), BEATS, 1'b0);
        end
        4: begin
          burst(ROUND_CYCLES + $urandom_range(0, 100), BEATS, 1'b1);
        end
        5: begin
          load_weights();
          idle($urandom_range(0, 40));
        end
        6: begin
          // Cut a burst, often between the 12th and the 14th beat. The top
          // stops the feed and sends the reset in the same cycle, and the
          // north row's reset comes a cycle later, so the reset follows the
          // last beat at once or after one idle cycle.
          sent = $urandom_range(0, 1) ? $urandom_range(12, 13) : $urandom_range(1, 17);
          burst(ROUND_CYCLES + $urandom_range(0, 50), sent, 1'b0);
          idle($urandom_range(0, 1));
          reset(reset_length());
          idle($urandom_range(0, 3));
        end
        7: begin
          // Reset inside a round or while its results leave
          burst(ROUND_CYCLES, BEATS, 1'b0);
          idle($urandom_range(0, 1) ? $urandom_range(1, 300) : $urandom_range(300, 700));
          reset(reset_length());
          idle($urandom_range(0, 3));
        end
        8: begin
          // Reset while idle, then a burst in the first cycle after it
          idle_until(results_due);
          reset(reset_length());
        end
        default: begin
          burst(ROUND_CYCLES + $urandom_range(0, 30), BEATS, 1'b0);
        end
      endcase
    end
    idle_until(results_due);
    idle(100);
  endtask

  // Replay of a tile's ports recorded in the top-level testbench. Each line
  // holds the inputs and outputs seen at one falling edge, so the original
  // tile must give the line's outputs while it takes the line's inputs.
  longint replay_mismatches = 0;

  task automatic replay_ports();
    int          fd;
    int          fields;
    longint      lines = 0;
    logic        in_rst_n;
    logic        in_feed_valid;
    logic        in_feed_kind;
    logic [3:0]  in_feed_hops;
    logic [4:0]  in_feed_index;
    logic [47:0] in_feed_data;
    logic        in_res_valid;
    logic        in_res_parity;
    logic [1:0]  in_res_slot;
    logic [1:0]  in_res_beat;
    logic [3:0]  in_res_count;
    logic [95:0] in_res_data;
    logic        out_rst_n;
    logic        out_feed_valid;
    logic        out_feed_kind;
    logic [3:0]  out_feed_hops;
    logic [4:0]  out_feed_index;
    logic [47:0] out_feed_data;
    logic        out_res_valid;
    logic        out_res_parity;
    logic [1:0]  out_res_slot;
    logic [1:0]  out_res_beat;
    logic [3:0]  out_res_count;
    logic [95:0] out_res_data;
    outputs_t    recorded;
    fd = $fopen(replay_file, "r");
    if (fd == 0) begin
      $error("replay: cannot open %s", replay_file);
      return;
    end
    $display("replay: %s", replay_file);
    forever begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       in_rst_n, in_feed_valid, in_feed_kind, in_feed_hops, in_feed_index, in_feed_data,
                       in_res_valid, in_res_parity, in_res_slot, in_res_beat, in_res_count, in_res_data,
                       out_rst_n, out_feed_valid, out_feed_kind, out_feed_hops, out_feed_index, out_feed_data,
                       out_res_valid, out_res_parity, out_res_slot, out_res_beat, out_res_count, out_res_data);
      if (fields != 24)
        break;
      recorded = {out_rst_n, out_feed_valid, out_feed_kind, out_feed_hops, out_feed_index, out_feed_data,
                  out_res_valid, out_res_parity, out_res_slot, out_res_beat, out_res_count, out_res_data, 16'd0};
      @(negedge clk);
      if (original !== recorded) begin
        replay_mismatches++;
        if (replay_mismatches <= 3) begin
          $display("replay: cycle %0d, line %0d differs from the original tile", cycle, lines + 1);
          $display("replay:   recorded %s", describe(recorded));
          $display("replay:   original %s", describe(original));
        end
      end
      rst_n_in = in_rst_n;
      feed_in_valid = in_feed_valid;
      feed_in_kind = in_feed_kind;
      feed_in_hops = in_feed_hops;
      feed_in_index = in_feed_index;
      feed_in_data = in_feed_data;
      res_in_valid = in_res_valid;
      res_in_parity = in_res_parity;
      res_in_slot = in_res_slot;
      res_in_beat = in_res_beat;
      res_in_count = in_res_count;
      res_in_data = in_res_data;
      if (in_res_valid)
        return_beats++;
      lines++;
    end
    $fclose(fd);
    $display("replay: %0d cycles driven, %0d passing return beats", lines, return_beats);
    if (lines == 0)
      $error("replay: no line read from %s", replay_file);
  endtask

  // Summary
  task automatic summary();
    int offsets [longint];
    int same_content = 0;
    int pairs;
    string ports = "";
    foreach (port_differences[name])
      ports = {ports, $sformatf(" %s %0d,", name, port_differences[name])};
    $display("compare: %0d cycles compared, %0d differ (%s)", compared, differing, ports.substr(1, ports.len() - 2));
    if (first_difference >= 0)
      $display("compare: first difference in cycle %0d", first_difference);
    if (!replay)
      $display("plan: %0d full bursts, %0d cut bursts, %0d resets, %0d weight loads, %0d passing return beats", bursts,
               cut_bursts, resets, loads, return_beats);
    pairs = original_beats.size() < mutant_beats.size() ? original_beats.size() : mutant_beats.size();
    for (int i = 0; i < pairs; i++) begin
      longint offset;
      offset = mutant_beats[i].cycle - original_beats[i].cycle;
      if (!offsets.exists(offset))
        offsets[offset] = 0;
      offsets[offset]++;
      if (mutant_beats[i].content == original_beats[i].content)
        same_content++;
    end
    $display("own beats: original %0d, mutant %0d, %0d of %0d in order with the same parity, slot, beat and data",
             original_beats.size(), mutant_beats.size(), same_content, pairs);
    foreach (offsets[offset]) begin
      string when;
      if (offset == 0)
        when = "in the same cycle";
      else if (offset < 0)
        when = $sformatf("%0d cycles earlier by the mutant", -offset);
      else
        when = $sformatf("%0d cycles later by the mutant", offset);
      $display("own beats: %0d sent %s", offsets[offset], when);
    end
    $display("starts inside: original %0d, mutant %0d", original_starts.size(), mutant_starts.size());
    if (original_starts.size() > 0 && mutant_starts.size() > 0)
      $display("starts inside: first in cycle %0d in the original and %0d in the mutant", original_starts[0],
               mutant_starts[0]);
    if (replay) begin
      if (replay_mismatches > 0)
        $error("replay: the original tile differs from the recording in %0d cycles", replay_mismatches);
      else
        $display("replay: the original tile gives the recorded outputs in every cycle");
    end
    if (differing > 0)
      $display("RESULT outputs differ");
    else
      $display("RESULT outputs equal");
  endtask

  initial begin
    void'($urandom(seed));
    #0.1;
    if (replay)
      replay_ports();
    else
      random_plan();
    summary();
    $finish;
  end

endmodule
