// RNE top testbench

`timescale 1ns / 1ps

module rne_tb;
  import rne_ref_pkg::*;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ROUND_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_MEM_TEST = 16'h0014;
  localparam logic [15:0] ADDR_WEIGHT = 16'h0100;
  localparam logic [15:0] ADDR_STAGE = 16'h1000;
  localparam logic [15:0] ADDR_REORDER = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h524E_0001;

  localparam int STATUS_LOAD_BUSY = 0;
  localparam int STATUS_ACTIVE = 1;
  localparam int STATUS_LOADED = 2;
  localparam int STATUS_MEM_READY = 3;
  localparam int STATUS_OVERFLOW = 8;
  localparam int STATUS_MEM_REFUSED = 9;

  // Interface rules
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 4;
  localparam int ROUND_CYCLES = 320;
  localparam int FIRST_RESULT = 340;
  localparam int LAST_RESULT = 720;

  // Limits of the bench itself
  localparam int REG_TIMEOUT = 2000;
  localparam int MAX_REPORTS = 12;

  // Run settings
  string test_name;
  int seed;
  real clk_period;
  real reg_period;
  real reg_phase;
  real clk_high;
  real clk_low;
  real reg_high;
  real reg_low;
  int watchdog_us;

  // A wrong expected value for the beat with this number, only to show that
  // the bench fails on it (+flip_expected=N); no run of the list sets it.
  int flip_beat;

  // Ports
  logic clk;
  logic rst_n;
  logic smp_valid;
  logic [47:0] smp_data;
  logic llr_valid;
  logic [95:0] llr_data;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  rne_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Results
  int errors = 0;
  longint checked_beats = 0;
  int checked_rounds = 0;
  int partial_rounds = 0;
  longint ignored_beats = 0;

  function automatic void note(string message);
    $display("%7d  %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Model cases
  // Arrays carry one bit above the data, which $readmemh clears on every
  // line that it fills, to find the end of each file.
  logic [28:0] case_weights[IMAGE_WORDS];
  logic [48:0] case_input[4096];
  logic [96:0] case_output[4096];
  int case_input_count = 0;
  int case_output_count = 0;
  int case_stream = -1;
  int case_next = 0;
  int case_mismatches = 0;

  // Random numbers
  // The bench keeps its own generator so that every simulator draws the same
  // traffic and weights from one seed.
  logic [63:0] rng_state;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic logic [47:0] rand_beat();
    logic [63:0] bits;
    bits = {rand32(), rand32()};
    return bits[47:0];
  endfunction

  // Clocks and edge bookkeeping
  longint cycle = 0;
  realtime reg_next_edge = 0;
  realtime clk_fall_time = 0;
  realtime reg_last_edge = 0;

  task automatic run_clk();
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
      clk_fall_time = $realtime;
    end
  endtask

  task automatic run_reg_clk();
    reg_next_edge = reg_phase;
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      reg_last_edge = $realtime;
      reg_next_edge = $realtime + reg_high;
      #(reg_high);
      reg_clk = 1'b0;
      reg_last_edge = $realtime;
      reg_next_edge = $realtime + reg_low;
      #(reg_low);
    end
  endtask

  // Wait to a point far from every edge of both clocks
  task automatic quiet_point();
    @(negedge clk);
    #0.05;
    while (reg_next_edge - $realtime < 0.03 || $realtime - reg_last_edge < 0.03) begin
      @(negedge clk);
      #0.05;
    end
  endtask

  // Stream model
  // Every beat that the block may accept is queued here with the newest
  // weight epoch in force when it arrived; a drain adds a marker.
  logic [47:0] pend_data[$];
  bit pend_marker[$];
  int pend_epoch[$];
  longint pend_cycle[$];
  int pend_free[$];
  longint input_count = 0;

  int stream_sent = 0;
  logic [47:0] stream_prev = '0;
  int stream_round = 0;
  int sent_streams = 0;
  int resolved_streams = 0;
  int next_drops[$];
  int max_drop = 0;
  longint drops_since_reset = 0;
  int rounds_since_reset = 0;
  int reset_generation = 0;

  // Weight epochs, one for each load
  rne_weights images[$];
  int acked_epoch = -1;
  int last_epoch = -1;
  bit load_pending = 1'b0;
  logic [27:0] weight_model[64];
  bit weight_known[64] = '{default: 1'b0};

  // Round log for the figures
  longint round_first_cycle[$];
  realtime round_first_time[$];
  longint round_ready_cycle[$];
  int round_epoch[$];

  // Accepted beats in order, kept while a run asks for them
  logic [47:0] accepted_beats[$];
  bit keep_accepted = 1'b0;

  function automatic void push_beat(logic [47:0] data);
    pend_data.push_back(data);
    pend_marker.push_back(1'b0);
    pend_epoch.push_back(acked_epoch);
    pend_cycle.push_back(cycle);
    pend_free.push_back(0);
    if (keep_accepted)
      accepted_beats.push_back(data);
    stream_sent++;
    input_count++;
  endfunction

  function automatic void push_marker(int epoch);
    push_end(epoch, 0);
  endfunction

  // A stream end whose last beats may have been dropped instead, because
  // the end took effect at an unknown edge while they arrived
  function automatic void push_end(int epoch, int free);
    pend_data.push_back('0);
    pend_marker.push_back(1'b1);
    pend_epoch.push_back(epoch);
    pend_cycle.push_back(cycle);
    pend_free.push_back(free);
    stream_sent = 0;
    sent_streams++;
  endfunction

  function automatic void pop_items(int count);
    for (int k = 0; k < count; k++) begin
      void'(pend_data.pop_front());
      void'(pend_marker.pop_front());
      void'(pend_epoch.pop_front());
      void'(pend_cycle.pop_front());
      void'(pend_free.pop_front());
    end
  endfunction

  function automatic int beats_before_marker();
    for (int k = 0; k < pend_marker.size(); k++)
      if (pend_marker[k])
        return k;
    return pend_marker.size();
  endfunction

  function automatic int pending_beats();
    int count;
    count = 0;
    for (int k = 0; k < pend_marker.size(); k++)
      if (!pend_marker[k])
        count++;
    return count;
  endfunction

  // Input recorder
  // A beat counts from the third rising edge of clk after rst_n rises. While
  // ENABLE is written, a beat may end its stream or be dropped; after that,
  // until ENABLE is cleared, every beat is dropped.
  int core_edges = 0;
  realtime core_out_time = 0;

  localparam int INPUT_STREAM = 0;
  localparam int INPUT_ENTRY = 1;
  localparam int INPUT_DROP = 2;
  int input_mode = INPUT_STREAM;
  int entry_beats = 0;
  longint mode_drops = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_edges = 0;
    end else if (core_edges < 1000000) begin
      core_edges++;
      if (core_edges == 2)
        core_out_time = $realtime;
    end
    if (smp_valid === 1'b1) begin
      if (!rst_n || core_edges < 3) begin
        ignored_beats++;
      end else if (input_mode == INPUT_DROP) begin
        drops_since_reset++;
        mode_drops++;
      end else begin
        push_beat(smp_data);
        if (input_mode == INPUT_ENTRY)
          entry_beats++;
      end
    end
  end

  // Output collection
  logic [95:0] out_beats[256];
  int out_count = 0;
  int run_length = 0;
  int round_top_epoch = -1;
  int edges_since_fall = 0;
  bit flush_pending = 1'b0;
  bit core_reset_acted = 1'b0;

  always @(negedge rst_n) begin
    edges_since_fall = 0;
    flush_pending = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n && edges_since_fall < 1000000)
      edges_since_fall++;
  end

  always @(negedge clk) begin
    if (core_reset_acted && $isunknown(llr_valid))
      fail("llr_valid is unknown");

    if (!rst_n && edges_since_fall >= 2) begin
      core_reset_acted = 1'b1;
      if (llr_valid !== 1'b0)
        fail("llr_valid is not 0 from the second clk edge of a core reset");
      if (flush_pending) begin
        if (out_count > 0)
          resolve_round(out_count);
        flush_stream();
        flush_pending = 1'b0;
      end
    end else if (core_reset_acted && llr_valid === 1'b1) begin
      if ($isunknown(llr_data))
        fail("llr_data is unknown while llr_valid is high");
      if (out_count == 0) begin
        round_first_cycle.push_back(cycle);
        round_first_time.push_back($realtime);
        round_top_epoch = images.size() - 1;
      end
      out_beats[out_count] = llr_data;
      out_count++;
      run_length++;
      if (out_count == ROUND_BEATS) begin
        resolve_round(ROUND_BEATS);
        out_count = 0;
      end
    end else if (run_length > 0) begin
      if (rst_n && run_length % ROUND_BEATS != 0)
        fail($sformatf("llr_valid ran for %0d beats, not whole rounds of 256", run_length));
      run_length = 0;
    end
  end

  function automatic void flush_stream();
    pop_items(pend_data.size());
    resolved_streams = sent_streams;
    stream_sent = 0;
    stream_prev = '0;
    stream_round = 0;
    next_drops.delete();
    drops_since_reset = 0;
    rounds_since_reset = 0;
    out_count = 0;
    run_length = 0;
    load_pending = 1'b0;
    reset_generation++;
    input_mode = INPUT_STREAM;
    memory_core_reset();
  endfunction

  // Reference of one window from a candidate alignment
  function automatic logic [383:0] window_of(rne_weights weights, logic [47:0] beats[258], int window);
    logic [287:0] samples;
    for (int k = 0; k < 6; k++)
      samples[48*k +: 48] = beats[4*window + k];
    return weights.window(samples);
  endfunction

  function automatic bit window_matches(logic [383:0] expected, int window, int received);
    for (int b = 0; b < 4; b++)
      if (4 * window + b < received && out_beats[4 * window + b] !== expected[96*b +: 96])
        return 1'b0;
    return 1'b1;
  endfunction

  // Round resolution
  // The interface says which beats are dropped only by its staging rule, so
  // the bench infers them: a round's staging SRAM is free once the round's
  // first beat is accepted, which puts every drop at a round's first
  // position. Each round start therefore takes the first drop count (0 to
  // max_drop) that explains both the first window of the round and the last
  // window of the round before it. The drop total must then equal
  // DROP_COUNT. Likewise a round may use the weights of any load issued
  // before its output began, but none older than a load acknowledged before
  // one of its beats arrived.
  function automatic void explain_round(int received);
    logic [47:0] beats[258];
    logic [383:0] expected;
    for (int offset = 0; offset + 5 < pend_data.size() && offset < 4096; offset++) begin
      beats[0] = (offset == 0) ? stream_prev : pend_data[offset - 1];
      for (int k = 0; k < 5; k++)
        beats[k + 1] = pend_data[offset + k];
      for (int e = images.size() - 1; e >= 0; e--) begin
        expected = window_of(images[e], beats, 0);
        if (window_matches(expected, 0, received)) begin
          $display("  note: the first window matches queued beat %0d (of %0d, %0d before the next drain) with epoch %0d",
                   offset, pend_data.size(), beats_before_marker(), e);
          return;
        end
        beats[0] = '0;
        expected = window_of(images[e], beats, 0);
        if (window_matches(expected, 0, received)) begin
          $display("  note: the first window matches queued beat %0d after zeros (of %0d, %0d before the next drain) with epoch %0d",
                   offset, pend_data.size(), beats_before_marker(), e);
          return;
        end
        beats[0] = (offset == 0) ? stream_prev : pend_data[offset - 1];
      end
    end
    $display("  note: the first window matches no queued beat");
  endfunction

  // A stream can lose every beat when it follows a drain too closely; that
  // is taken only when no drop count explains the round by the stream
  // itself and the next stream's first beats do.
  function automatic bit whole_stream_dropped(int received);
    logic [47:0] beats[258];
    logic [383:0] expected;
    int available;
    int next;
    available = beats_before_marker();
    if (available == 0 || available > max_drop || available == pend_marker.size())
      return 1'b0;
    beats[0] = '0;
    for (int e = images.size() - 1; e >= 0 && e >= last_epoch; e--)
      for (int d = 0; d < available; d++) begin
        beats[0] = (d == 0) ? stream_prev : '0;
        for (int k = 0; k < 5; k++)
          beats[k + 1] = (d + k < available) ? pend_data[d + k] : '0;
        expected = window_of(images[e], beats, 0);
        if (window_matches(expected, 0, received))
          return 1'b0;
      end
    next = available + 1;
    if (next + 5 > pend_data.size())
      return 1'b0;
    beats[0] = '0;
    for (int k = 0; k < 5; k++)
      beats[k + 1] = pend_marker[next + k] ? '0 : pend_data[next + k];
    for (int e = images.size() - 1; e >= 0 && e >= last_epoch; e--) begin
      expected = window_of(images[e], beats, 0);
      if (window_matches(expected, 0, received))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Number of beats, from low to high, after which a stream ended: the only
  // count whose zero padding explains every window that the choice changes
  function automatic int stream_end(int first, int low, int high, int epoch, int received);
    logic [47:0] beats[258];
    logic [383:0] expected;
    int from;
    int to;
    int found;
    int explained;
    bit good;
    if (low < 1)
      low = 1;
    from = (low >= 4) ? (low - 4 + 3) / 4 : 0;
    to = (high / 4 > 63) ? 63 : high / 4;
    found = -1;
    explained = 0;
    for (int c = low; c <= high; c++) begin
      beats[0] = stream_prev;
      for (int k = 0; k < ROUND_BEATS; k++)
        beats[k + 1] = (k < c) ? pend_data[first + k] : '0;
      beats[257] = '0;
      good = 1'b1;
      for (int j = from; j <= to && good; j++) begin
        expected = window_of(images[epoch], beats, j);
        good = window_matches(expected, j, received);
      end
      if (good) begin
        if (found < 0)
          found = c;
        explained++;
      end
    end
    if (found < 0) begin
      fail($sformatf("round %0d of the stream: no stream end from %0d to %0d beats explains windows %0d to %0d",
                     stream_round, low, high, from, to));
      return high;
    end
    if (explained > 1)
      fail($sformatf("round %0d of the stream: %0d stream ends from %0d to %0d beats explain the round", stream_round,
                     explained, low, high));
    return found;
  endfunction

  function automatic void resolve_round(int received);
    logic [47:0] beats[258];
    logic [383:0] expected;
    logic [95:0] expected_beat;
    int drops[$];
    int available;
    int chosen_drop;
    int chosen_epoch;
    int low_epoch;
    int need_epoch;
    int count;
    int tail;
    int overlap_index;
    bit found;
    bit ends;
    bit may_end;
    int mismatches;
    int free;
    bit cut;

    // Skip drains that found an empty stream, and streams whose every beat
    // was dropped (their drains found an empty stream too)
    while (pend_marker.size() > 0 && pend_marker[0] && stream_round == 0) begin
      pop_items(1);
      resolved_streams++;
    end
    while (stream_round == 0 && whole_stream_dropped(received)) begin
      available = beats_before_marker();
      $display("  a stream of %0d beats was dropped whole", available);
      drops_since_reset += available;
      pop_items(available + 1);
      resolved_streams++;
    end

    available = beats_before_marker();
    if (available == 0) begin
      fail($sformatf("a round of output came with no input beat left to explain it (%0d beats)", received));
      checked_beats += received;
      return;
    end
    if (round_top_epoch < 0) begin
      fail("output came before any weight load was issued");
      return;
    end

    drops = next_drops;
    if (drops.size() == 0)
      for (int d = 0; d <= max_drop && d < available; d++)
        drops.push_back(d);
    low_epoch = (last_epoch > 0) ? last_epoch : 0;

    // Choose the drop count and the epoch
    found = 1'b0;
    chosen_drop = drops[0];
    chosen_epoch = round_top_epoch;
    foreach (drops[n]) begin
      if (!found && drops[n] < available) begin
        count = (available - drops[n] < ROUND_BEATS) ? available - drops[n] : ROUND_BEATS;
        need_epoch = -1;
        for (int k = drops[n]; k <= drops[n] + count && k < pend_epoch.size(); k++)
          if (pend_epoch[k] > need_epoch)
            need_epoch = pend_epoch[k];
        beats[0] = stream_prev;
        for (int k = 0; k < 5; k++)
          beats[k + 1] = (k < count) ? pend_data[drops[n] + k] : '0;
        for (int e = round_top_epoch; e >= low_epoch && e >= need_epoch && !found; e--) begin
          expected = window_of(images[e], beats, 0);
          if (window_matches(expected, 0, received)) begin
            found = 1'b1;
            chosen_drop = drops[n];
            chosen_epoch = e;
          end
        end
      end
    end
    if (!found) begin
      fail($sformatf("round %0d of the stream: no drop count of %0d candidates and no weight epoch in %0d..%0d explains its first window",
                     stream_round, drops.size(), low_epoch, round_top_epoch));
      explain_round(received);
      if (chosen_drop >= available)
        chosen_drop = 0;
    end

    // Fill the round buffer, up to the stream end that explains the round
    // where that end is uncertain
    count = (available - chosen_drop < ROUND_BEATS) ? available - chosen_drop : ROUND_BEATS;
    free = (available < pend_free.size()) ? pend_free[available] : 0;
    cut = 1'b0;
    if (free > 0 && available - chosen_drop - free < ROUND_BEATS) begin
      if (available - chosen_drop > ROUND_BEATS) begin
        fail($sformatf("round %0d of the stream: the beats that its end may have dropped straddle two rounds", stream_round));
      end else begin
        count = stream_end(chosen_drop, available - chosen_drop - free, available - chosen_drop, chosen_epoch, received);
        cut = 1'b1;
        $display("  round %0d of the stream: the stream ended after %0d beats of the round, %0d of %0d uncertain beats dropped",
                 stream_round, count, available - chosen_drop - count, free);
      end
    end
    beats[0] = stream_prev;
    for (int k = 0; k < ROUND_BEATS; k++)
      beats[k + 1] = (k < count) ? pend_data[chosen_drop + k] : '0;

    // Find the beats that may follow the round
    tail = available - chosen_drop - count;
    ends = (tail == 0) || cut;
    may_end = 1'b0;
    next_drops.delete();
    beats[257] = '0;
    if (ends) begin
      if (available == pend_marker.size())
        fail($sformatf("round %0d of the stream was sent before its next beat or a drain", stream_round));
    end else begin
      for (int t = 0; t <= max_drop && t < tail; t++) begin
        beats[257] = pend_data[chosen_drop + count + t];
        expected = window_of(images[chosen_epoch], beats, 63);
        if (received < ROUND_BEATS || window_matches(expected, 63, received))
          next_drops.push_back(t);
      end
      if (tail <= max_drop && available < pend_marker.size()) begin
        beats[257] = '0;
        expected = window_of(images[chosen_epoch], beats, 63);
        may_end = window_matches(expected, 63, received);
      end
      if (next_drops.size() == 0 && may_end) begin
        ends = 1'b1;
      end else if (next_drops.size() == 0) begin
        fail($sformatf("round %0d of the stream: no following beat explains its last window", stream_round));
        next_drops.push_back(0);
      end
      beats[257] = ends ? '0 : pend_data[chosen_drop + count + next_drops[0]];
    end

    // Check every beat
    mismatches = 0;
    for (int j = 0; 4 * j < received; j++) begin
      expected = window_of(images[chosen_epoch], beats, j);
      for (int b = 0; b < 4 && 4 * j + b < received; b++) begin
        expected_beat = expected[96*b +: 96];
        if (checked_beats == longint'(flip_beat))
          expected_beat[0] = ~expected_beat[0];
        if (out_beats[4 * j + b] !== expected_beat) begin
          mismatches++;
          if (mismatches <= MAX_REPORTS)
            fail($sformatf("round %0d beat %0d: got %h, expected %h", stream_round, 4 * j + b,
                           out_beats[4 * j + b], expected_beat));
        end
        if (resolved_streams == case_stream && case_next < case_output_count) begin
          if (out_beats[4 * j + b] !== case_output[case_next][95:0]) begin
            case_mismatches++;
            if (case_mismatches <= MAX_REPORTS)
              fail($sformatf("case beat %0d: got %h, the model expects %h", case_next, out_beats[4 * j + b],
                             case_output[case_next][95:0]));
          end
          case_next++;
        end
        checked_beats++;
      end
    end
    if (mismatches > MAX_REPORTS)
      fail($sformatf("round %0d: %0d beats differ in all", stream_round, mismatches));

    if (received == ROUND_BEATS) begin
      checked_rounds++;
      rounds_since_reset++;
    end else begin
      partial_rounds++;
    end
    overlap_index = ends ? available : chosen_drop + count + next_drops[0];
    round_ready_cycle.push_back((overlap_index < pend_cycle.size()) ? pend_cycle[overlap_index] : cycle);
    round_epoch.push_back(chosen_epoch);
    if (chosen_drop > 0)
      $display("  round %0d of the stream: %0d beats dropped at its start", stream_round, chosen_drop);

    // Commit the round
    drops_since_reset += chosen_drop;
    last_epoch = chosen_epoch;
    if (ends) begin
      drops_since_reset += tail;
      pop_items(available);
      if (pend_marker.size() > 0) begin
        pop_items(1);
        resolved_streams++;
      end
      stream_prev = '0;
      stream_round = 0;
      next_drops.delete();
    end else begin
      stream_prev = beats[256];
      pop_items(chosen_drop + count);
      stream_round++;
    end
  endfunction

  // Register port checks
  int reg_edges_in_core_reset = 0;
  bit ack_blocked = 1'b0;
  bit ack_blocked_at_edge = 1'b0;
  bit ack_previous = 1'b0;
  int reg_edges_in_reg_reset = 0;
  bit reg_zero_required = 1'b0;
  bit reg_reset_acted = 1'b0;

  realtime core_fall_time = 0;
  realtime reg_rise_edge_time = 0;
  realtime req_rise_time = 0;

  always @(posedge reg_req)
    req_rise_time = $realtime;

  always @(negedge rst_n) begin
    reg_edges_in_core_reset = 0;
    core_fall_time = $realtime;
  end

  always @(negedge reg_rst_n)
    reg_edges_in_reg_reset = 0;

  always @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_edges_in_core_reset++;
      if (reg_edges_in_core_reset >= 3)
        ack_blocked = 1'b1;
    end else if (core_edges >= 2) begin
      ack_blocked = 1'b0;
    end
    ack_blocked_at_edge = ack_blocked;
    reg_rise_edge_time = $realtime;

    if (!reg_rst_n) begin
      reg_edges_in_reg_reset++;
      if (reg_edges_in_reg_reset >= 2) begin
        reg_zero_required = 1'b1;
        reg_reset_acted = 1'b1;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_reset_acted && $isunknown(reg_ack))
      fail("reg_ack is unknown");
    if (reg_ack === 1'b1 && !ack_previous && ack_blocked_at_edge)
      fail($sformatf("reg_ack rose at the reg_clk edge at %0.3f ns, the %0d after rst_n fell at %0.3f ns (request raised at %0.3f ns)",
                     reg_rise_edge_time, reg_edges_in_core_reset, core_fall_time, req_rise_time));
    if (reg_zero_required && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
      fail($sformatf("reg_ack %b, reg_rdata %h after a register reset, before a new transfer", reg_ack, reg_rdata));
    ack_previous = (reg_ack === 1'b1);
  end

  // Register transfers
  bit reg_busy = 1'b0;
  bit reg_abort = 1'b0;
  bit reg_raise_now = 1'b0;
  realtime reg_last_end = -1;

  // Requests change, and acknowledges are read, 100 ps after a rising edge
  // of reg_clk, which is the earliest a requester can react to the block.
  task automatic port_edge();
    @(posedge reg_clk);
    #0.1;
  endtask

  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    while (reg_busy || reg_abort)
      port_edge();
    reg_busy = 1'b1;
    if (reg_raise_now)
      reg_raise_now = 1'b0;
    else if (reg_last_end != $realtime)
      port_edge();
    waited = 0;
    while (reg_ack !== 1'b0 && !reg_abort && waited < REG_TIMEOUT) begin
      port_edge();
      waited++;
    end
    if (!reg_abort) begin
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      reg_zero_required = 1'b0;
      waited = 0;
      while (!done && !reg_abort) begin
        port_edge();
        if (reg_abort) begin
        end else if (reg_ack === 1'b1) begin
          read_data = reg_rdata;
          done = 1'b1;
        end else if (++waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for %s of %h", write ? "a write" : "a read", address));
          break;
        end
      end
      reg_req = 1'b0;
      waited = 0;
      while (done && reg_ack !== 1'b0 && !reg_abort) begin
        port_edge();
        if (++waited > REG_TIMEOUT) begin
          fail($sformatf("reg_ack stayed high after the request of %h fell", address));
          break;
        end
      end
    end
    reg_last_end = $realtime;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_transfer(1'b1, address, data, ignored, done);
    if (done && address[15:8] == 8'h01)
      note_weight_write(address[7:2], data[27:0]);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, address, '0, data, done);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit done;
    reg_transfer(1'b0, address, '0, data, done);
    if (done && data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  function automatic void note_weight_write(int word, logic [27:0] value);
    weight_model[word] = value;
    weight_known[word] = 1'b1;
  endfunction

  // Runs without the memory test mode hold the memory test bits to 0 as well
  logic [31:0] status_bits = 32'h0000_0107;

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status & ~status_bits)
      fail($sformatf("STATUS reserved bits set: %h", status));
  endtask

  // Control writes and loads
  task automatic ctrl_write(input bit load, input bit drain);
    image_t image;
    rne_weights weights;
    if (load && !load_pending) begin
      image = '0;
      for (int a = 0; a < IMAGE_WORDS; a++) begin
        if (!weight_known[a])
          fail($sformatf("a load was issued with WEIGHT[%0d] never written", a));
        image[28*a +: 28] = weight_model[a];
      end
      weights = new(image);
      images.push_back(weights);
      load_pending = 1'b1;
    end
    reg_write(ADDR_CTRL, {30'h0, drain, load});
    if (load)
      acked_epoch = images.size() - 1;
    if (drain)
      push_marker(acked_epoch);
  endtask

  task automatic wait_load_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_LOAD_BUSY] && polls < 400);
    if (status[STATUS_LOAD_BUSY])
      fail("STATUS.LOAD_BUSY did not fall");
    if (!status[STATUS_LOADED])
      fail("STATUS.LOADED is 0 after a load");
    load_pending = 1'b0;
  endtask

  task automatic write_image(input image_t image);
    for (int a = 0; a < IMAGE_WORDS; a++)
      reg_write(ADDR_WEIGHT + 16'(4 * a), {4'h0, image[28*a +: 28]});
  endtask

  task automatic load_image(input image_t image);
    longint first;
    first = cycle;
    write_image(image);
    ctrl_write(1'b1, 1'b0);
    wait_load_done();
    $display("  weights loaded (epoch %0d) in %0d cycles", images.size() - 1, cycle - first);
  endtask

  // Weight images
  function automatic void set_field(ref image_t image, input int offset, input int bits, input int value);
    for (int k = 0; k < bits; k++)
      image[offset + k] = value[k];
  endfunction

  function automatic image_t random_image(bit mild);
    image_t image;
    image = '0;
    for (int k = 0; k < IMAGE_BITS; k += 28)
      image[k +: 28] = 28'(rand32());
    // Keep the biases moderate so that outputs depend on the input
    if (mild) begin
      for (int dir = 0; dir < 2; dir++)
        for (int k = 0; k < 16; k++)
          set_field(image, 400 * dir + 240 + 8 * k, 8, rand_range(-48, 48));
      for (int o = 0; o < 2; o++)
        set_field(image, 800 + 8 * o, 8, rand_range(-16, 16));
    end
    return image;
  endfunction

  // Input driving
  // Beats are driven after the falling edge of clk and taken at the next
  // rising edge.
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running)
      @(negedge clk);
    traffic_stop = 1'b0;
  endtask

  task automatic send(input logic [47:0] data);
    if ($realtime != clk_fall_time)
      @(negedge clk);
    smp_valid = 1'b1;
    smp_data = data;
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    if (cycles > 0 && $realtime != clk_fall_time)
      @(negedge clk);
    for (int k = 0; k < cycles; k++) begin
      smp_valid = 1'b0;
      smp_data = rand_beat();
      @(negedge clk);
    end
  endtask

  function automatic logic [47:0] next_beat();
    return rand_beat();
  endfunction

  task automatic pace_beats(input int count);
    traffic_running = 1'b1;
    for (int k = 0; k < count && !traffic_stop; k++) begin
      send(next_beat());
      if (k % 4 == 3)
        idle(1);
    end
    smp_valid = 1'b0;
    traffic_running = 1'b0;
  endtask

  // Random gaps, held under 4 beats in 5 by a small credit bucket
  task automatic random_beats(input int count);
    int credit;
    int sent;
    traffic_running = 1'b1;
    credit = 0;
    sent = 0;
    while (sent < count && !traffic_stop) begin
      credit += 4;
      if (credit > 40)
        credit = 40;
      if (credit >= 5 && rand_range(0, 99) < 85) begin
        credit -= 5;
        send(next_beat());
        sent++;
      end else begin
        idle(1);
      end
      if (rand_range(0, 999) < 4)
        for (int gap = rand_range(1, 60); gap > 0 && !traffic_stop; gap--)
          idle(1);
    end
    smp_valid = 1'b0;
    traffic_running = 1'b0;
  endtask

  task automatic burst_beats(input int count, input int length, input int spacing);
    traffic_running = 1'b1;
    for (int k = 0; k < count && !traffic_stop; k++) begin
      send(next_beat());
      if (k % length == length - 1)
        idle(spacing);
    end
    smp_valid = 1'b0;
    traffic_running = 1'b0;
  endtask

  task automatic rate_beats(input int count, input int per, input int period);
    traffic_running = 1'b1;
    for (int k = 0; k < count && !traffic_stop; k++) begin
      send(next_beat());
      if (k % per == per - 1)
        idle(period - per);
    end
    smp_valid = 1'b0;
    traffic_running = 1'b0;
  endtask

  // Stream end
  task automatic end_stream();
    idle(8);
    ctrl_write(1'b0, 1'b1);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status[STATUS_ACTIVE] || status[STATUS_LOAD_BUSY]) && polls < 600);
    if (status[STATUS_ACTIVE])
      fail("STATUS.ACTIVE did not fall");
    idle(16);

    // Beats of a stream that never came out can only have been dropped,
    // which DROP_COUNT must then show
    if (pending_beats() != 0 && max_drop > 0 && stream_round == 0) begin
      note($sformatf("%0d beats never came out and count as dropped", pending_beats()));
      drops_since_reset += pending_beats();
      pop_items(pend_data.size());
      resolved_streams = sent_streams;
    end else if (pending_beats() != 0) begin
      fail($sformatf("%0d accepted beats never came out", pending_beats()));
    end
  endtask

  // Counters against the bench
  task automatic check_counters(input bit expect_loaded, input bit check_overflow);
    logic [31:0] data;
    logic [31:0] status;
    reg_read(ADDR_ROUND_COUNT, data);
    if (data !== 32'(rounds_since_reset))
      fail($sformatf("ROUND_COUNT %0d, the bench saw %0d rounds", data, rounds_since_reset));
    reg_read(ADDR_DROP_COUNT, data);
    if (data !== 32'(drops_since_reset))
      fail($sformatf("DROP_COUNT %0d, the stream lost %0d beats", data, drops_since_reset));
    read_status(status);
    if (status[STATUS_LOAD_BUSY] || status[STATUS_ACTIVE])
      fail($sformatf("STATUS %h is not idle", status));
    if (status[STATUS_LOADED] !== expect_loaded)
      fail($sformatf("STATUS.LOADED %b, expected %b", status[STATUS_LOADED], expect_loaded));
    if (check_overflow && status[STATUS_OVERFLOW] !== (drops_since_reset > 0))
      fail($sformatf("STATUS.OVERFLOW %b with %0d drops", status[STATUS_OVERFLOW], drops_since_reset));
    $display("  counters: %0d rounds, %0d drops, STATUS %h", rounds_since_reset, drops_since_reset, status);
  endtask

  // Register traffic beside the stream
  bit chatter_stop = 1'b0;
  bit chatter_running = 1'b0;
  int chatter_reads = 0;

  task automatic chatter();
    logic [31:0] data;
    int choice;
    int word;
    int earlier;
    int generation;
    bit done;
    chatter_running = 1'b1;
    while (!chatter_stop) begin
      choice = rand_range(0, 5);
      generation = reset_generation;
      earlier = rounds_since_reset;
      case (choice)
        0: expect_read(ADDR_ID, ID_VALUE, "ID");
        1: begin
          word = rand_range(0, 63);
          reg_transfer(1'b0, ADDR_WEIGHT + 16'(4 * word), '0, data, done);
          if (done && weight_known[word] && data !== {4'h0, weight_model[word]})
            fail($sformatf("WEIGHT[%0d] read %h, expected %h", word, data, weight_model[word]));
        end
        2: read_status(data);
        3: begin
          reg_read(ADDR_ROUND_COUNT, data);
          if (generation == reset_generation && (int'(data) < earlier - 1 || int'(data) > rounds_since_reset))
            fail($sformatf("ROUND_COUNT %0d while the bench saw %0d to %0d rounds", data, earlier, rounds_since_reset));
        end
        4: begin
          reg_read(ADDR_DROP_COUNT, data);
          if (generation == reset_generation && longint'(data) < drops_since_reset)
            fail($sformatf("DROP_COUNT %0d below the %0d drops seen in the output", data, drops_since_reset));
        end
        default: expect_read(16'h0018 + 16'(4 * rand_range(0, 57)), 32'h0, "reserved address");
      endcase
      chatter_reads++;
      repeat (rand_range(0, 12))
        @(negedge reg_clk);
    end
    chatter_running = 1'b0;
  endtask

  task automatic stop_chatter();
    chatter_stop = 1'b1;
    wait (!chatter_running);
    chatter_stop = 1'b0;
  endtask

  // Resets
  // Each reset is asserted away from both clocks' edges and held for exactly
  // its minimum time.
  function automatic int core_reset_cycles();
    int cycles;
    cycles = CORE_RESET_CYCLES;
    while (cycles * clk_period < REG_RESET_CYCLES * reg_period)
      cycles++;
    return cycles;
  endfunction

  function automatic real reg_reset_time();
    if (REG_RESET_CYCLES * reg_period >= REG_RESET_CYCLES * clk_period)
      return REG_RESET_CYCLES * reg_period;
    return REG_RESET_CYCLES * clk_period;
  endfunction

  function automatic bit near_reg_edge();
    return reg_next_edge - $realtime < 0.03 || $realtime - reg_last_edge < 0.03;
  endfunction

  // Hold rst_n low for its minimum time with junk on the input, then drive
  // junk at the first two rising clk edges after it rises. Every junk beat
  // must be ignored, so a core that leaves reset one edge early takes one
  // beat too many, which STATUS.ACTIVE and the stream after it show.
  task automatic hold_core_reset();
    realtime rise;
    rise = $realtime + core_reset_cycles() * clk_period;
    rst_n = 1'b0;
    smp_valid = 1'b1;
    smp_data = rand_beat();
    while ($realtime + clk_period < rise) begin
      @(negedge clk);
      smp_data = rand_beat();
    end
    #(rise - $realtime);
    release_core_reset();
  endtask

  task automatic release_core_reset();
    if (near_reg_edge())
      #0.06;
    rst_n = 1'b1;
    smp_valid = 1'b1;
    smp_data = rand_beat();
    @(posedge clk);
    @(negedge clk);
    smp_data = rand_beat();
    @(posedge clk);
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic core_reset_pulse();
    quiet_point();
    hold_core_reset();
  endtask

  task automatic reg_reset_pulse();
    @(negedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
    #(reg_reset_time());
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  // Junk through a core reset and its first two edges, so that the caller's
  // next beat meets the third rising edge after rst_n rises
  task automatic drive_through_core_reset();
    quiet_point();
    hold_core_reset();
  endtask

  // Start of every run
  task automatic start_block();
    smp_valid = 1'b0;
    smp_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    smp_valid = 1'b1;
    smp_data = rand_beat();
    #(core_reset_cycles() * clk_period);
    quiet_point();
    reg_rst_n = 1'b1;
    release_core_reset();
    repeat (4)
      @(negedge reg_clk);
    expect_read(ADDR_ID, ID_VALUE, "ID after reset");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after reset");
    @(negedge clk);
  endtask

  // Sustained workload
  task automatic test_workload();
    image_t image;
    longint span;
    longint start;
    longint ready;
    longint latency;
    longint latency_min;
    longint latency_max;
    real rate;

    start_block();
    max_drop = 0;
    image = random_image(1'b1);
    load_image(image);
    // Send the first beats of round 13 so that round 12 starts on time
    note("workload: 13 rounds at 4 beats in 5");
    pace_beats(13 * ROUND_BEATS + 8);
    while (rounds_since_reset < 13 && cycle < 20000)
      @(negedge clk);
    expect_read(ADDR_ROUND_COUNT, 32'd13, "ROUND_COUNT after the workload");
    expect_read(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after the workload");
    expect_read(ADDR_STATUS, 32'h0000_0006, "STATUS with round 13 staged");

    // Measure from the first beat of round 2 to the first beat of round 12
    if (round_first_cycle.size() < 13) begin
      fail($sformatf("only %0d rounds came out", round_first_cycle.size()));
      return;
    end
    span = round_first_cycle[12] - round_first_cycle[2];
    rate = 10.0 * 2048.0 / real'(span);
    note($sformatf("workload: 10 rounds in %0d cycles", span));
    $display("FIGURE symbols_per_cycle %0.4f", rate);
    $display("FIGURE workload_from_ns %0.3f", round_first_time[2]);
    $display("FIGURE workload_to_ns %0.3f", round_first_time[12]);
    if (20480 * 10 < 64 * span)
      fail($sformatf("%0.4f symbols a cycle is below 6.4", rate));

    // Hold each round's first output beat to the result window after the
    // earliest cycle in which the round could have started
    start = -longint'(ROUND_CYCLES);
    latency_min = 1 << 30;
    latency_max = 0;
    for (int r = 0; r < 13; r++) begin
      ready = round_ready_cycle[r] + 1;
      start = (ready > start + ROUND_CYCLES) ? ready : start + ROUND_CYCLES;
      latency = round_first_cycle[r] - start;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < FIRST_RESULT || latency > LAST_RESULT + 16)
        fail($sformatf("round %0d: first output %0d cycles after its earliest start", r, latency));
    end
    note($sformatf("workload: first output %0d to %0d cycles after the earliest round start", latency_min, latency_max));
  endtask

  // Random traffic, gaps and weights
  task automatic test_random();
    start_block();
    load_image(random_image(1'b0));
    random_streams();
  endtask

  task automatic random_streams();
    image_t image;
    int length;

    max_drop = 300;
    fork
      chatter();
    join_none
    for (int s = 0; s < 3; s++) begin
      length = rand_range(80, 260);
      note($sformatf("random: stream %0d of %0d beats", s, length));
      random_beats(length);
      if (rand_range(0, 1) == 1)
        idle(rand_range(0, 300));
      end_stream();

      // Write new weights while the stream drains, then load them. They
      // are mild, as the bursts and resets that may follow need.
      if (s == 1) begin
        image = random_image(1'b1);
        write_image(image);
        wait_idle();
        ctrl_write(1'b1, 1'b0);
        wait_load_done();
        $display("  weights reloaded (epoch %0d)", images.size() - 1);
      end
    end
    wait_idle();
    stop_chatter();
    note($sformatf("random: %0d register reads beside the stream", chatter_reads));
    check_counters(1'b1, 1'b1);
  endtask

  // Bursts at eight samples a cycle, then overflow
  task automatic test_burst();
    start_block();
    load_image(random_image(1'b1));
    burst_streams();
  endtask

  // Random streams, bursts and resets on the weights that the random
  // streams leave loaded, in one run to share its start
  task automatic test_traffic();
    start_block();
    load_image(random_image(1'b0));
    random_streams();
    burst_streams();
    reset_streams();
  endtask

  task automatic burst_streams();
    logic [31:0] drops;
    logic [31:0] data;
    logic [31:0] status;

    // Start from a clear OVERFLOW and the drops so far
    max_drop = 600;
    reg_write(ADDR_STATUS, 32'h0000_0100);
    reg_read(ADDR_DROP_COUNT, drops);

    note("burst: 64-beat bursts every 88 cycles, then 96-beat bursts every 136");
    burst_beats(192, 64, 24);
    burst_beats(209, 96, 40);
    expect_read(ADDR_DROP_COUNT, drops, "DROP_COUNT after bursts under 6.4 samples a cycle");
    read_status(status);
    if (status[STATUS_OVERFLOW])
      fail("STATUS.OVERFLOW is set after bursts under 6.4 samples a cycle");

    note("burst: 400 beats at one a cycle, then one in two");
    rate_beats(400, 1, 1);
    rate_beats(60, 1, 2);
    idle(100);
    reg_read(ADDR_DROP_COUNT, data);
    read_status(status);
    note($sformatf("burst: DROP_COUNT %0d, STATUS %h", data, status));
    if (data == drops)
      fail("no beat was dropped at eight samples a cycle");
    drops = data;
    if (!status[STATUS_OVERFLOW])
      fail("STATUS.OVERFLOW is 0 after drops");

    // Clear OVERFLOW while no beat drops
    reg_write(ADDR_STATUS, 32'h0000_0107);
    read_status(status);
    if (status[STATUS_OVERFLOW] || !status[STATUS_LOADED])
      fail($sformatf("STATUS %h after a write of 1 to OVERFLOW, LOADED and LOAD_BUSY", status));
    expect_read(ADDR_DROP_COUNT, drops, "DROP_COUNT after clearing OVERFLOW");

    // Clear it again while beats drop at 7.2 samples a cycle
    note("burst: 9 beats in 10 cycles, clearing OVERFLOW once beats drop");
    fork
      rate_beats(600, 9, 10);
      begin
        do
          reg_read(ADDR_DROP_COUNT, data);
        while (data == drops && traffic_running);
        reg_write(ADDR_STATUS, 32'h0000_0100);
        drops = data;
      end
    join
    rate_beats(260, 9, 10);
    read_status(status);
    reg_read(ADDR_DROP_COUNT, data);
    note($sformatf("burst: DROP_COUNT %0d, STATUS %h", data, status));
    if (data <= drops)
      fail("no beat was dropped at 7.2 samples a cycle after OVERFLOW was cleared");
    if (!status[STATUS_OVERFLOW])
      fail("STATUS.OVERFLOW is 0 though beats dropped after it was cleared");

    rate_beats(60, 1, 2);
    end_stream();
    wait_idle();
    check_counters(1'b1, 1'b1);
  endtask

  // Register map
  task automatic check_register_map();
    logic [15:0] reserved[4];
    reserved = '{16'h0018, 16'h00FC, 16'h0200, 16'hFFFC};
    note("weights: register map");
    expect_read(ADDR_ID + 16'h3, ID_VALUE, "ID with low address bits set");
    expect_read(ADDR_CTRL, 32'h0, "CTRL");
    expect_read(ADDR_STATUS, 32'h0, "STATUS before a load");
    foreach (reserved[k])
      expect_read(reserved[k], 32'h0, "reserved address");
    reg_write(16'h0018, 32'hFFFF_FFFF);
    expect_read(16'h0018, 32'h0, "reserved address after a write");
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_ROUND_COUNT, 32'hFFFF_FFFF);
    expect_read(ADDR_ROUND_COUNT, 32'h0, "ROUND_COUNT after a write");
    reg_write(ADDR_WEIGHT + 16'(4 * 63), 32'hFFFF_FFFF);
    expect_read(ADDR_WEIGHT + 16'(4 * 63), 32'h0FFF_FFFF, "WEIGHT[63] bits 31 to 28");
    reg_write(ADDR_WEIGHT + 16'(4 * 30) + 16'h3, 32'h9234_5678);
    expect_read(ADDR_WEIGHT + 16'(4 * 30) + 16'h1, 32'h0234_5678, "WEIGHT[30] with low address bits set");
    expect_read(ADDR_WEIGHT + 16'(4 * 63), 32'h0FFF_FFFF, "WEIGHT[63] after a write to WEIGHT[30]");
  endtask

  // Check the reference against every model case, without the block
  task automatic reference_against_cases();
    string names[5];
    int differ;
    names = '{"workload.0", "extreme_n.0", "saturate.0", "drain.0", "drain.1"};
    differ = 0;
    foreach (names[n]) begin
      read_case(names[n]);
      differ += reference_against_case(names[n]);
    end
    if (differ != 0)
      fail($sformatf("the bench reference and the model differ on %0d beats", differ));
  endtask

  // Weight loads and the requests that meet them
  // The last load brings the weights of the model's extreme_n case, whose
  // input then follows as a stream of its own, checked against the model.
  // The activation sweep ends the run.
  task automatic test_weights();
    image_t image;
    image_t image_c;
    image_t image_d;
    int first;
    int load_epoch;

    reference_against_cases();
    read_case("extreme_n.0");
    start_block();
    max_drop = 300;
    check_register_map();
    image = random_image(1'b1);
    load_image(image);

    // Load while rounds run, a second load while it is pending, and weight
    // accesses that wait for it
    note("weights: load while rounds run");
    image_c = random_image(1'b1);
    image_d = case_image();
    first = round_epoch.size();
    fork
      pace_beats(2 * ROUND_BEATS + 10);
      write_image(image_c);
    join
    fork
      pace_beats(150);
      begin
        ctrl_write(1'b1, 1'b0);
        load_epoch = images.size() - 1;
        ctrl_write(1'b1, 1'b0);
        expect_read(ADDR_WEIGHT + 16'(4 * 7), {4'h0, image_c[28*7 +: 28]}, "WEIGHT[7] while a load is pending");
      end
    join
    fork
      write_image(image_d);
      begin
        wait_load_done();
        pace_beats(24);
      end
    join
    if (images.size() - 1 != load_epoch)
      fail("the bench counted two loads");

    // Drain twice, then a stream that ends with a load and a drain in one
    // write, which its last round must already use
    note("weights: drain twice, then load and drain in one write");
    end_stream();
    ctrl_write(1'b0, 1'b1);
    pace_beats(280);
    idle(100);
    ctrl_write(1'b1, 1'b1);
    wait_load_done();

    // Send the model's case with hidden sums of n at their extremes, then
    // start the activation sweep while the case drains
    note("extreme_n: the model's case through the block");
    case_stream = sent_streams;
    case_next = 0;
    for (int k = 0; k < case_input_count; k++) begin
      send(case_input[k][47:0]);
      if (k % 4 == 3)
        idle(1);
    end
    smp_valid = 1'b0;
    end_stream();
    sweep_start();
    while (round_epoch.size() < first + 7)
      @(negedge clk);

    for (int r = first; r < round_epoch.size(); r++)
      $display("  round %0d after the first load used epoch %0d", r - first, round_epoch[r]);
    if (round_epoch.size() != first + 7)
      fail($sformatf("%0d rounds came out, expected 7", round_epoch.size() - first));
    else if (round_epoch[first + 2] != load_epoch || round_epoch[first + 3] != load_epoch ||
             round_epoch[first + 4] != load_epoch + 1 || round_epoch[first + 6] != load_epoch + 1)
      fail("the rounds did not use the weights of the loads before them");
    if (case_next != case_output_count)
      fail($sformatf("%0d of %0d beats of the model's case came out", case_next, case_output_count));
    if (case_mismatches != 0)
      fail($sformatf("the block and the model differ on %0d beats", case_mismatches));
    note($sformatf("extreme_n: hidden sums of n from %0d to %0d", images[load_epoch + 1].hidden_min,
                   images[load_epoch + 1].hidden_max));
    if (images[load_epoch + 1].hidden_min > -8160 || images[load_epoch + 1].hidden_max < 8160)
      fail("the case did not drive the hidden sums of n to both extremes");

    sweep_finish(first + 7);
    check_counters(1'b1, 1'b1);
  endtask

  // Activation sweep
  // Units 0 and 1 of a direction carry the same weights, as do units 2 and
  // 3, and each dense row takes the difference of a pair, so every LLR rests
  // exactly on a rounding boundary and one activation that is a code off in
  // a single unit moves it. Each pair sweeps the input codes of one gate and
  // holds the others where that gate's error reaches h: r with z near 0 and
  // n on the steep part of the tanh, z with n swinging against the state,
  // and n with z at 0 and r at 1. Over the five sets every unit of every tile
  // sees all 256 input codes of z, r and n. The samples repeat every 128, so
  // every tile reads the same pattern.
  localparam int SWEEP_SETS = 5;
  localparam int LANE_R = 0;
  localparam int LANE_Z = 1;
  localparam int LANE_N = 2;

  function automatic int sweep_sample(int position);
    int place;
    place = position % 128;
    if (place < 64)
      return place[0] ? place / 2 : place / 2 - 32;
    return (37 * (place - 64)) % 64 - 32;
  endfunction

  function automatic logic [47:0] sweep_beat(int index);
    logic [47:0] beat;
    int sample;
    for (int i = 0; i < 8; i++) begin
      sample = sweep_sample(8 * index + i);
      beat[6*i +: 6] = sample[5:0];
    end
    return beat;
  endfunction

  // Weights of one pair of units in one direction
  function automatic void set_lane(ref image_t image, input int dir, input int pair, input int kind, input int bias);
    int base;
    int gain[3];
    int offset[4];
    int feedback;
    int dense;
    base = 400 * dir;
    feedback = 0;
    case (kind)
      // r from x, z near 0, and n kept on the steep part by an offset and by
      // bh, which moves it 2 (or 1, at -64) codes for each code of r
      LANE_R: begin
        gain = '{2, 2, 0};
        offset = '{-96, bias, 0, 0};
        case (bias)
          -96: begin
            gain[2] = 1;
            offset[2] = -16;
            offset[3] = -128;
          end
          -32: begin
            offset[2] = 16;
            offset[3] = -64;
          end
          32: begin
            offset[2] = 47;
            offset[3] = -64;
          end
          default: begin
            gain[2] = 1;
            offset[2] = -111;
            offset[3] = 127;
          end
        endcase
      end
      // z from x, and n pulled against the state by the hidden sum of n
      LANE_Z: begin
        gain = '{2, 0, 4};
        offset = '{bias, 127, 0, 0};
        feedback = -8;
        if (bias == 32) begin
          gain[2] = 5;
          offset[2] = 20;
        end else if (bias == 96) begin
          gain[2] = 7;
          offset[2] = -20;
        end
      end
      // n from x, z at 0 and r at 1
      default: begin
        gain = '{0, 0, 1};
        offset = '{-128, 127, bias, 0};
      end
    endcase
    for (int u = 2 * pair; u < 2 * pair + 2; u++) begin
      for (int g = 0; g < 3; g++)
        set_field(image, base + 192 + 4 * (4 * g + u), 4, gain[g]);
      for (int q = 0; q < 4; q++)
        set_field(image, base + 240 + 8 * (4 * q + u), 8, offset[q]);
      for (int j = 2 * pair; j < 2 * pair + 2; j++)
        set_field(image, base + 4 * (32 + 4 * u + j), 4, feedback);
      dense = (u % 2 == 0) ? dir + 1 : -(dir + 1);
      set_field(image, base + 368 + 4 * u, 4, dense);
      set_field(image, base + 368 + 4 * (4 + u), 4, -dense);
    end
  endfunction

  // Lanes in the order forward pair 0, forward pair 1, backward pair 0, backward pair 1
  function automatic image_t sweep_image(int set);
    image_t image;
    int kind;
    int bias[4];
    image = '0;
    case (set)
      0: begin
        kind = LANE_R;
        bias = '{-96, -32, 32, 96};
      end
      1: begin
        kind = LANE_R;
        bias = '{-32, -96, 96, 32};
      end
      2: begin
        kind = LANE_N;
        bias = '{-48, 48, 48, -48};
      end
      3: begin
        kind = LANE_Z;
        bias = '{-96, -32, 32, 96};
      end
      default: begin
        kind = LANE_Z;
        bias = '{-32, -96, 96, 32};
      end
    endcase
    for (int lane = 0; lane < 4; lane++)
      set_lane(image, lane / 2, lane % 2, kind, bias[lane]);

    // Put the first LLR at 2 + 2 * set and the second at its negative
    set_field(image, 800, 8, 10 + 8 * set);
    set_field(image, 808, 8, -6 - 8 * set);
    return image;
  endfunction

  task automatic write_changed(input image_t image);
    for (int a = 0; a < IMAGE_WORDS; a++)
      if (!weight_known[a] || weight_model[a] !== image[28*a +: 28])
        reg_write(ADDR_WEIGHT + 16'(4 * a), {4'h0, image[28*a +: 28]});
  endtask

  task automatic send_pattern(input int first, input int count);
    for (int k = 0; k < count; k++)
      send(sweep_beat(first + k));
    smp_valid = 1'b0;
  endtask

  // One stream, one round for each set. The first beat of round k lets
  // round k - 1 start, which needs set k - 1 loaded, and set k is loaded
  // only after that, so each round runs on its own set. Writes to the
  // weight SRAM wait for the load before them to read it.
  int sweep_first_epoch;

  task automatic sweep_start();
    note("sweep: five weight sets, one round each");
    sweep_first_epoch = images.size();
    fork
      write_changed(sweep_image(0));
      send_pattern(0, ROUND_BEATS);
    join
    ctrl_write(1'b1, 1'b0);
  endtask

  task automatic sweep_finish(input int rounds_before);
    max_drop = 0;
    for (int set = 1; set < SWEEP_SETS; set++) begin
      fork
        send_pattern(ROUND_BEATS * set, ROUND_BEATS);
        begin
          write_changed(sweep_image(set));
          wait_load_done();
        end
      join
      idle(4);
      ctrl_write(1'b1, 1'b0);
    end
    end_stream();
    wait_idle();

    if (round_epoch.size() != rounds_before + SWEEP_SETS) begin
      fail($sformatf("sweep: %0d rounds came out, expected %0d", round_epoch.size() - rounds_before, SWEEP_SETS));
    end else begin
      for (int set = 0; set < SWEEP_SETS; set++)
        if (round_epoch[rounds_before + set] != sweep_first_epoch + set)
          fail($sformatf("sweep: round %0d used epoch %0d, not its own set %0d", set,
                         round_epoch[rounds_before + set], sweep_first_epoch + set));
    end
  endtask

  task automatic test_sweep();
    start_block();
    sweep_start();
    sweep_finish(0);
    check_counters(1'b1, 1'b1);
  endtask

  // Held state
  // Every unit of both directions has r = 32 and bh = 5, so the tanh input is
  // exactly 2.5 rounded to 2 and n is 7 codes in every step. A sample of -4
  // puts z at 0, which sets h to n, and after that h stays at n whatever z
  // is. Each dense row takes 4 times every unit, and c puts LLR[0] on a tie
  // that rounds down and LLR[1] on one that rounds up, so a state one code
  // high in any unit moves LLR[0] and one code low moves LLR[1]. The first
  // step is on a tie too, so a hidden sum of n above zero there raises n, and
  // samples of 3.875 (z at 1) carry that through the warm-up. A bh of 1 in
  // place of 5 gives n = 0 in every step.
  localparam int HOLD_LOW = -32;
  localparam int HOLD_HIGH = 31;

  function automatic image_t hold_image();
    image_t image;
    image = '0;
    for (int dir = 0; dir < 2; dir++)
      for (int i = 0; i < 4; i++) begin
        set_field(image, 400 * dir + 192 + 4 * i, 4, 7);
        set_field(image, 400 * dir + 240 + 8 * (4 + i), 8, -18);
        set_field(image, 400 * dir + 240 + 8 * (12 + i), 8, 5);
        set_field(image, 400 * dir + 368 + 4 * i, 4, 4);
        set_field(image, 400 * dir + 368 + 4 * (4 + i), 4, 4);
      end
    set_field(image, 800, 8, 3);
    set_field(image, 808, 8, -1);
    return image;
  endfunction

  // Window starts of either direction get -4, the warm-up after them 3.875,
  // and the output steps between random samples
  function automatic logic [47:0] hold_beat(int index);
    logic [47:0] beat;
    logic [47:0] noise;
    int place;
    int sample;
    noise = rand_beat();
    for (int i = 0; i < 8; i++) begin
      place = (8 * index + i) % 32;
      if (place == 7 || place == 24)
        sample = HOLD_LOW;
      else if (place < 7 || place > 24)
        sample = HOLD_HIGH;
      else
        sample = int'($signed(noise[6*i +: 6]));
      beat[6*i +: 6] = sample[5:0];
    end
    return beat;
  endfunction

  task automatic test_hold();
    image_t image;
    rne_weights weights;
    logic [47:0] beats[258];

    // Check that the reference puts every LLR of an inner window on its tie
    image = hold_image();
    weights = new(image);
    beats[0] = '0;
    for (int k = 0; k < ROUND_BEATS; k++)
      beats[k + 1] = hold_beat(k);
    beats[257] = '0;
    if (window_of(weights, beats, 1) !== {32{12'h082}})
      fail("hold: the reference does not give LLRs of 2 and 2 in window 1");

    start_block();
    max_drop = 0;
    load_image(image);
    note("hold: one round on units that hold their first state");
    for (int k = 0; k < ROUND_BEATS; k++) begin
      send(beats[k + 1]);
      if (k % 4 == 3)
        idle(1);
    end
    smp_valid = 1'b0;
    end_stream();
    wait_idle();
    check_counters(1'b1, 1'b1);
  endtask

  // Resets
  task automatic both_resets(input bit same_length);
    quiet_point();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
    smp_valid = 1'b1;
    smp_data = rand_beat();
    if (same_length) begin
      #(core_reset_cycles() * clk_period);
      if (near_reg_edge())
        #0.06;
      reg_rst_n = 1'b1;
      reg_abort = 1'b0;
      release_core_reset();
    end else begin
      #(reg_reset_time());
      reg_rst_n = 1'b1;
      reg_abort = 1'b0;
      #(core_reset_cycles() * clk_period - reg_reset_time());
      release_core_reset();
    end
  endtask

  task automatic read_after_register_reset(input string what);
    wait (reg_rst_n === 1'b1);
    reg_raise_now = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, what);
  endtask

  task automatic random_until_reset(input int cycles);
    fork
      random_beats(1000000);
    join_none
    repeat (cycles)
      @(negedge clk);
    stop_traffic();
  endtask

  // Last rising edge of clk before a time
  function automatic realtime clk_edge_before(realtime moment);
    longint index;
    index = longint'($floor((moment - clk_low) / clk_period));
    while (clk_low + index * clk_period >= moment)
      index--;
    return clk_low + index * clk_period;
  endfunction

  // One register transfer of the given kind (ID read, WEIGHT read or WEIGHT
  // write) with a core reset that falls either some half reg_clk periods
  // after the request rises, or just after the clk edge that lies a number
  // of clk periods before a given rising reg_clk edge after the request
  task automatic transfer_across_reset(input int step, input int kind, input int half_periods,
                                       input int reg_edges, input int clk_periods);
    logic [31:0] data;
    logic [31:0] value;
    bit done;
    int word;
    realtime target;

    word = 40 + step % 6;
    value = rand32() & 32'h0FFF_FFFF;

    // Let the port settle from the transfer before, so that the request is
    // taken at the first reg_clk edge after it rises
    if (half_periods < 0)
      repeat (4)
        @(posedge reg_clk);
    fork
      begin
        case (kind)
          0: reg_transfer(1'b0, ADDR_ID, '0, data, done);
          1: reg_transfer(1'b0, ADDR_WEIGHT + 16'(4 * word), '0, data, done);
          default: reg_transfer(1'b1, ADDR_WEIGHT + 16'(4 * word), value, data, done);
        endcase
      end
      begin
        wait (reg_req === 1'b1);
        if (half_periods >= 0) begin
          #(half_periods * reg_period / 2.0);
          core_reset_pulse();
        end else begin
          target = clk_edge_before(reg_next_edge - reg_high + reg_edges * reg_period) - clk_periods * clk_period + 0.05;
          #(target - $realtime);
          if (near_reg_edge())
            #0.06;
          hold_core_reset();
        end
      end
    join
    if (!done)
      fail($sformatf("step %0d: the transfer did not complete", step));
    else if (kind == 0 && data !== ID_VALUE)
      fail($sformatf("step %0d: ID read %h across a core reset", step, data));
    else if (kind == 1 && data !== {4'h0, weight_model[word]})
      fail($sformatf("step %0d: WEIGHT[%0d] read %h across a core reset, expected %h", step, word, data, weight_model[word]));
    if (kind == 2) begin
      note_weight_write(word, value[27:0]);
      expect_read(ADDR_WEIGHT + 16'(4 * word), value, "WEIGHT written across a core reset");
    end
  endtask

  // Core reset in each reg_clk phase of a register transfer, then in each
  // clk cycle of the reg_clk period before the edge that takes the
  // acknowledge. In the last of those cycles the core's acknowledge is
  // still standing when rst_n falls, and the register side must not raise
  // reg_ack on it from the third edge on.
  task automatic reset_race_steps();
    for (int step = 0; step < 16; step++)
      transfer_across_reset(step, step % 3, step, 0, 0);
    note($sformatf("reset_race: 16 transfers, each with a core reset %0.1f ns later than the one before", reg_period / 2.0));
    for (int step = 0; step < 6; step++)
      transfer_across_reset(step, step < 5 ? 0 : 2, -1, step < 5 ? 2 : 3, step % 5);
    note("reset_race: 6 transfers with a core reset in each clk cycle before the reg_clk edge that takes the acknowledge");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after the core resets");
    expect_read(ADDR_ROUND_COUNT, 32'h0, "ROUND_COUNT after the core resets");
  endtask

  task automatic test_resets();
    start_block();
    load_image(random_image(1'b1));
    reset_streams();
  endtask

  task automatic reset_streams();
    logic [31:0] data;
    logic [31:0] value;
    logic [27:0] earlier;
    bit done;
    bit write;
    int word;
    int stream_first_round;

    max_drop = 0;
    reg_write(ADDR_STATUS, 32'h0000_0100);

    // Register resets in each cycle of a transfer while the stream runs
    stream_first_round = rounds_since_reset;
    fork
      pace_beats(2 * ROUND_BEATS + 200);
    join_none
    for (int a = 40; a < 46; a++)
      reg_write(ADDR_WEIGHT + 16'(4 * a), rand32() & 32'h0FFF_FFFF);
    for (int k = 0; k < 9; k++) begin
      word = 40 + k % 6;
      write = k[0];
      value = rand32() & 32'h0FFF_FFFF;
      earlier = weight_model[word];
      note($sformatf("resets: register reset %0d reg_clk cycles into a %s", k, write ? "write" : "read"));
      fork
        reg_transfer(write, ADDR_WEIGHT + 16'(4 * word), value, data, done);
        begin
          while (reg_req !== 1'b1)
            @(negedge reg_clk);
          repeat (k)
            @(negedge reg_clk);
          reg_reset_pulse();
        end
      join
      if (done && !write && data !== {4'h0, earlier})
        fail($sformatf("WEIGHT[%0d] read %h before a register reset, expected %h", word, data, earlier));

      // Raise the next request in the first reg_clk cycle after the reset
      if (k % 3 != 2)
        reg_raise_now = 1'b1;
      if (k % 2 == 0)
        expect_read(ADDR_ID, ID_VALUE, "ID raised at the end of a register reset");
      else
        expect_read(ADDR_WEIGHT + 16'(4 * k), {4'h0, weight_model[k]}, "WEIGHT raised at the end of a register reset");

      // An abandoned write may still have taken effect
      reg_read(ADDR_WEIGHT + 16'(4 * word), data);
      if (write && data !== {4'h0, earlier} && data !== value)
        fail($sformatf("WEIGHT[%0d] holds %h after an abandoned write of %h over %h", word, data, value, earlier));
      note_weight_write(word, data[27:0]);
    end

    // A request raised while the register reset is low is not served
    note("resets: request during a register reset");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    repeat (2)
      @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    repeat (3)
      @(negedge reg_clk);
    reg_req = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
    expect_read(ADDR_ID, ID_VALUE, "ID after a register reset");
    expect_read(ADDR_STATUS, 32'h0000_0006, "STATUS after register resets");

    // Core reset while a round is sent
    note("resets: core reset while a round is sent");
    while (traffic_running)
      @(negedge clk);
    fork
      pace_beats(1000000);
    join_none
    while (rounds_since_reset <= stream_first_round || out_count < 100)
      @(negedge clk);
    stop_traffic();
    fork
      drive_through_core_reset();
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_raise_now = 1'b1;
        expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT raised at the end of a core reset");
      end
    join_any
    pace_beats(300);

    // Core reset while the new stream's first round is fed, with a request
    // raised during the reset
    note("resets: core reset while a round is fed");
    fork
      core_reset_pulse();
      begin
        wait (rst_n === 1'b0);
        #2;
        expect_read(ADDR_WEIGHT + 16'(4 * 3), {4'h0, weight_model[3]}, "WEIGHT[3] raised in a core reset");
      end
    join
    expect_read(ADDR_STATUS, 32'h0, "STATUS after a core reset");
    expect_read(ADDR_ROUND_COUNT, 32'h0, "ROUND_COUNT after a core reset");
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a core reset");

    // Both resets from random traffic and register reads
    fork
      chatter();
    join_none
    note("resets: both resets at their own minimum lengths during random traffic");
    random_until_reset(rand_range(100, 250));
    fork
      both_resets(1'b0);
      read_after_register_reset("ID raised at the end of both resets");
    join
    note("resets: both resets of equal length during random traffic");
    random_until_reset(rand_range(100, 250));
    fork
      begin
        both_resets(1'b1);
        send(next_beat());
        smp_valid = 1'b0;
      end
      read_after_register_reset("ID raised at the end of both resets");
    join
    random_beats(rand_range(60, 200));
    end_stream();
    stop_chatter();
    wait_idle();
    check_counters(1'b0, 1'b1);

    // Core reset in each reg_clk phase of a register transfer
    note("reset_race: core reset in each phase of a register transfer");
    reset_race_steps();
  endtask




  // Memory test mode
  // SRAMs 0 and 1 are the staging SRAMs and 2 and 3 the reorder SRAMs. The
  // bench keeps each word that it wrote through the memory windows until an
  // input beat may have reached function.
  localparam int MEMORY_WORDS = 256;
  localparam int READY_CYCLES = 1700;
  localparam int READY_LOAD_CYCLES = 760;
  localparam int REFUSED_CYCLES = 60;

  logic [127:0] memory_model[4][MEMORY_WORDS];
  longint memory_stamp[4][MEMORY_WORDS] = '{default: '{default: -1}};
  logic [31:0] buffer_model[3] = '{default: 32'h0};
  bit model_ready = 1'b0;
  bit model_refused = 1'b0;
  int memory_reads = 0;
  int memory_writes = 0;
  int refused_accesses = 0;

  function automatic void memory_core_reset();
    model_ready = 1'b0;
    model_refused = 1'b0;
    for (int l = 0; l < 3; l++)
      buffer_model[l] = '0;
  endfunction

  function automatic int last_lane(int ram);
    return (ram < 2) ? 1 : 3;
  endfunction

  function automatic logic [15:0] lane_address(int ram, int word, int lane);
    if (ram < 2)
      return ADDR_STAGE + 16'(16'h800 * ram + 8 * word + 4 * lane);
    return ADDR_REORDER + 16'(16'h1000 * (ram - 2) + 16 * word + 4 * lane);
  endfunction

  function automatic string lane_name(int ram, int word, int lane);
    string window;
    window = "REORDER";
    if (ram < 2)
      window = "STAGE";
    return $sformatf("%s[%0d][%0d][%0d]", window, ram % 2, word, lane);
  endfunction

  function automatic string access_name(int kind);
    if (kind == 0)
      return "read";
    if (kind == 1)
      return "word write";
    return "lane write";
  endfunction

  function automatic bit word_known(int ram, int word);
    return memory_stamp[ram][word] == input_count;
  endfunction

  function automatic logic [31:0] lane_model(int ram, int word, int lane);
    return memory_model[ram][word][32*lane +: 32];
  endfunction

  function automatic void set_word(int ram, int word, logic [127:0] value);
    memory_model[ram][word] = value;
    memory_stamp[ram][word] = input_count;
  endfunction

  // Word that a write to the last lane makes from the buffer
  function automatic logic [127:0] buffered_word(int ram, logic [31:0] data);
    logic [127:0] value;
    value = '0;
    for (int l = 0; l < last_lane(ram); l++)
      value[32*l +: 32] = buffer_model[l];
    value[32*last_lane(ram) +: 32] = data;
    return value;
  endfunction

  // Read one lane and check it against the bench's word, or against 0 when
  // the access must be refused. The offset sets the ignored address bits.
  task automatic memory_read(input int ram, input int word, input int lane, output logic [31:0] data,
                             input int offset = 0);
    bit done;
    reg_transfer(1'b0, lane_address(ram, word, lane) + 16'(offset), '0, data, done);
    if (!done)
      return;
    memory_reads++;
    if (!model_ready) begin
      model_refused = 1'b1;
      refused_accesses++;
      if (data !== 32'h0)
        fail($sformatf("refused read of %s returned %h", lane_name(ram, word, lane), data));
    end else if (!word_known(ram, word)) begin
      fail($sformatf("the bench read %s, which it has not written", lane_name(ram, word, lane)));
    end else if (data !== lane_model(ram, word, lane)) begin
      fail($sformatf("%s read %h, expected %h", lane_name(ram, word, lane), data, lane_model(ram, word, lane)));
    end
  endtask

  task automatic check_lanes(input int ram, input int word);
    logic [31:0] data;
    for (int l = 0; l <= last_lane(ram); l++)
      memory_read(ram, word, l, data);
  endtask

  task automatic memory_write(input int ram, input int word, input int lane, input logic [31:0] value,
                              input int offset = 0);
    logic [31:0] data;
    bit done;
    reg_transfer(1'b1, lane_address(ram, word, lane) + 16'(offset), value, data, done);
    if (!done)
      return;
    memory_writes++;
    if (data !== 32'h0)
      fail($sformatf("write to %s returned read data %h", lane_name(ram, word, lane), data));
    if (!model_ready) begin
      model_refused = 1'b1;
      refused_accesses++;
    end else if (lane < last_lane(ram)) begin
      buffer_model[lane] = value;
    end else begin
      set_word(ram, word, buffered_word(ram, value));
    end
  endtask

  // Write every lane of a word in order
  task automatic write_word(input int ram, input int word, input logic [127:0] value);
    for (int l = 0; l <= last_lane(ram); l++)
      memory_write(ram, word, l, value[32*l +: 32]);
  endtask

  // Give a word random lanes, none of them 0, unless the bench knows it
  task automatic ensure_word(input int ram, input int word);
    if (!word_known(ram, word))
      write_word(ram, word, {rand32() | 32'h1, rand32() | 32'h1, rand32() | 32'h1, rand32() | 32'h1});
  endtask

  // Read STATUS and hold its memory test bits to the bench's state
  task automatic check_status(input string what, output logic [31:0] status);
    read_status(status);
    if (status[STATUS_MEM_READY] !== model_ready || status[STATUS_MEM_REFUSED] !== model_refused)
      fail($sformatf("%s: STATUS %h, expected MEM_READY %b and MEM_REFUSED %b", what, status, model_ready,
                     model_refused));
    if (status[STATUS_MEM_READY] && status[STATUS_ACTIVE])
      fail($sformatf("%s: STATUS %h has MEM_READY and ACTIVE together", what, status));
  endtask

  task automatic clear_refused();
    reg_write(ADDR_STATUS, 32'h0000_0200);
    model_refused = 1'b0;
  endtask

  // Write ENABLE = 1. A beat that arrives during the write either ends the
  // stream or is dropped, and every beat after it is dropped.
  task automatic enable_write(input logic [31:0] value = 32'h1);
    input_mode = INPUT_ENTRY;
    entry_beats = 0;
    reg_write(ADDR_MEM_TEST, value);
    push_end(acked_epoch, entry_beats);
    input_mode = INPUT_DROP;
  endtask

  // Write ENABLE = 0. A beat that arrives during the write is dropped or
  // starts the next stream, which the first round of that stream shows.
  task automatic disable_write(input logic [31:0] value = 32'h0);
    input_mode = INPUT_STREAM;
    reg_write(ADDR_MEM_TEST, value);
    model_ready = 1'b0;
  endtask

  // Poll STATUS until MEM_READY, which must be set within READY_CYCLES of
  // the entry edge plus READY_LOAD_CYCLES for each load that can delay it.
  // The entry edge lies before the given cycle, so a poll that starts later
  // than the bound must find it set.
  task automatic wait_ready(input longint entry, input int loads, input bit at_once);
    logic [31:0] status;
    longint asked;
    int polls;
    polls = 0;
    do begin
      asked = cycle;
      read_status(status);
      polls++;
      if (status[STATUS_MEM_REFUSED] !== model_refused)
        fail($sformatf("STATUS %h while MEM_READY is awaited, expected MEM_REFUSED %b", status, model_refused));
      if (status[STATUS_MEM_READY] && (status[STATUS_ACTIVE] || status[STATUS_LOAD_BUSY]))
        fail($sformatf("STATUS %h: MEM_READY rose with ACTIVE or LOAD_BUSY", status));
      if (!status[STATUS_MEM_READY] && at_once) begin
        fail($sformatf("STATUS %h: MEM_READY is 0 in the first read after ENABLE in an idle block", status));
        break;
      end
      if (!status[STATUS_MEM_READY] && asked > entry + READY_CYCLES + READY_LOAD_CYCLES * loads) begin
        fail($sformatf("STATUS %h: MEM_READY is 0 %0d cycles after the ENABLE write", status, asked - entry));
        break;
      end
    end while (!status[STATUS_MEM_READY] && polls < 400);
    model_ready = status[STATUS_MEM_READY];
    if (!at_once)
      note($sformatf("memory: MEM_READY after %0d polls, in a read that started %0d cycles after the ENABLE write",
                     polls, asked - entry));
  endtask

  // Steps 1 to 3 of the test procedure
  task automatic enter_mode(input int loads, input bit at_once);
    longint entry;
    clear_refused();
    enable_write();
    entry = cycle;
    wait_ready(entry, loads, at_once);
  endtask

  // Step 5: the test passes only on MEM_READY = 1 and MEM_REFUSED = 0
  task automatic procedure_verdict(output bit passed);
    logic [31:0] status;
    check_status("final STATUS of the test", status);
    passed = status[STATUS_MEM_READY] && !status[STATUS_MEM_REFUSED];
  endtask

  // Words 0, 255 and every power of two of every SRAM, with zeros, ones and
  // data tagged with the lane's address in every lane. Zeros and ones fill
  // the write buffer once and then write only each word's last lane, since
  // a word write leaves the buffer as it was.
  function automatic logic [31:0] lane_tag(int ram, int word, int lane);
    logic [15:0] address;
    address = lane_address(ram, word, lane);
    return {~address, address};
  endfunction

  task automatic access_path();
    int words[10];
    logic [31:0] fill;
    logic [31:0] data;
    words = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};
    for (int pattern = 0; pattern < 3; pattern++) begin
      fill = (pattern == 0) ? 32'h0 : 32'hFFFF_FFFF;
      if (pattern < 2)
        for (int l = 0; l < 3; l++)
          memory_write(3, 255, l, fill);
      for (int ram = 0; ram < 4; ram++)
        foreach (words[n])
          for (int l = 0; l <= last_lane(ram); l++)
            if (pattern == 2)
              memory_write(ram, words[n], l, lane_tag(ram, words[n], l));
            else if (l == last_lane(ram))
              memory_write(ram, words[n], l, fill);
      for (int ram = 0; ram < 4; ram++)
        foreach (words[n])
          check_lanes(ram, words[n]);
    end
    note($sformatf("memory: 10 words of each SRAM with zeros, ones and address tags, %0d writes and %0d reads so far",
                   memory_writes, memory_reads));
  endtask

  // Lower lanes out of order with a read between them, then words of two
  // SRAMs interleaved, where each word write takes the buffer as last written
  task automatic buffer_order();
    logic [31:0] data;
    memory_write(2, 4, 2, rand32());
    memory_write(2, 4, 0, rand32());
    memory_read(2, 4, 2, data);
    memory_write(2, 4, 1, rand32());
    memory_write(2, 4, 3, rand32());
    check_lanes(2, 4);

    memory_write(3, 64, 0, rand32());
    memory_write(3, 64, 1, rand32());
    memory_write(1, 128, 0, rand32());
    memory_write(1, 128, 1, rand32());
    memory_write(3, 64, 2, rand32());
    memory_write(3, 64, 3, rand32());
    check_lanes(1, 128);
    check_lanes(3, 64);

    memory_write(2, 16, 2, rand32());
    memory_write(0, 255, 1, rand32());
    memory_write(2, 32, 3, rand32());
    check_lanes(0, 255);
    check_lanes(2, 32);
    check_lanes(2, 16);
    note("memory: lanes out of order and words interleaved");
  endtask

  // Ignored address bits, and addresses outside the windows, which must not
  // reach an SRAM or the buffer
  task automatic window_edges();
    logic [31:0] data;
    logic [31:0] status;
    memory_write(3, 8, 0, rand32(), 3);
    memory_write(3, 8, 1, rand32(), 2);
    memory_write(3, 8, 2, rand32(), 1);
    memory_write(3, 8, 3, rand32(), 3);
    memory_read(3, 8, 0, data, 1);
    memory_read(3, 8, 2, data, 3);
    memory_read(3, 8, 3, data, 2);

    expect_read(16'h4000, 32'h0, "address 0x4000 in the memory test mode");
    expect_read(16'h5008, 32'h0, "address 0x5008 in the memory test mode");
    expect_read(16'h0FFC, 32'h0, "address 0x0FFC in the memory test mode");
    reg_write(16'h5008, 32'h5555_AAAA);
    reg_write(16'hA014, 32'h1357_9BDF);
    reg_write(16'hE01C, 32'h2468_ACE0);
    reg_write(16'h0FFC, 32'hFFFF_FFFF);
    memory_read(0, 1, 0, data);
    memory_read(2, 1, 1, data);
    memory_write(2, 255, 3, rand32());
    check_lanes(2, 255);
    check_status("STATUS after addresses outside the windows", status);
    expect_read(ADDR_MEM_TEST, 32'h1, "MEM_TEST in the memory test mode");
  endtask

  // Random words spread over each SRAM, so that every address bit is both 0
  // and 1 among them. Each word write takes a new last lane, and the lower
  // lanes change every few words.
  task automatic random_fill(input int count);
    int word;
    for (int ram = 0; ram < 4; ram++)
      for (int k = 0; k < count; k++) begin
        word = (k * (MEMORY_WORDS / count) + 3 * ram + 5 * k) % MEMORY_WORDS;
        if (k % 4 == 0)
          for (int l = 0; l < last_lane(ram); l++)
            memory_write(ram, word, l, rand32());
        memory_write(ram, word, last_lane(ram), rand32());
      end
    note($sformatf("memory: %0d random words in each SRAM, %0d writes and %0d reads so far", count, memory_writes,
                   memory_reads));
  endtask

  // Words that function wrote in the first stream after reset, read through
  // the windows. A staging word holds its beat in bits 47 to 0 and a reorder
  // word its output beat in bits 95 to 0, and the bits above read 0.
  task automatic function_words(input int staged);
    int stage_words[2][3];
    int reorder_words[2];
    int index;
    int parity;
    stage_words = '{'{3, 130, 254}, '{6, 65, 85}};
    reorder_words = '{9, 250};
    if (staged > 2 * ROUND_BEATS || rounds_since_reset < 1) begin
      fail($sformatf("%0d beats staged and %0d rounds sent, too many or too few to name the SRAMs' words", staged,
                     rounds_since_reset));
      return;
    end
    for (int ram = 0; ram < 2; ram++)
      for (int n = 0; n < 3; n++) begin
        index = ROUND_BEATS * ram + stage_words[ram][n];
        if (index >= staged) begin
          fail($sformatf("beat %0d was not accepted before the entry", index));
          continue;
        end
        set_word(ram, stage_words[ram][n], {80'h0, accepted_beats[index]});
        check_lanes(ram, stage_words[ram][n]);
      end

    // The last round out left its beats in its parity's reorder SRAM
    parity = (rounds_since_reset - 1) % 2;
    foreach (reorder_words[n]) begin
      set_word(2 + parity, reorder_words[n], {32'h0, out_beats[reorder_words[n]]});
      check_lanes(2 + parity, reorder_words[n]);
    end
    note($sformatf("memory: words that function wrote, in both staging SRAMs and reorder SRAM %0d", parity));
  endtask

  // Access path, write buffer rules, entry and exit with the input running
  // at 4 beats in 5 throughout, a load and a drain in the mode, a session
  // that leaves random words, and ENABLE cleared before MEM_READY rose
  task automatic test_memory();
    logic [31:0] status;
    logic [31:0] data;
    image_t image;
    longint entry;
    longint begin_cycle;
    int changed[3];
    int staged;
    bit passed;

    start_block();
    status_bits = 32'h0000_030F;
    max_drop = 300;
    image = random_image(1'b1);
    load_image(image);
    note("memory: stream at 4 beats in 5 through entry, test and exit");
    accepted_beats.delete();
    keep_accepted = 1'b1;
    fork
      pace_beats(1000000);
    join_none

    // Writes of MEM_TEST without ENABLE end no stream, and windows are refused
    while (stream_sent < 40)
      @(negedge clk);
    reg_write(ADDR_MEM_TEST, 32'h0);
    reg_write(ADDR_MEM_TEST, 32'hFFFF_FFFE);
    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after writes without ENABLE");
    memory_read(0, 0, 0, data);
    memory_write(3, 255, 3, 32'hFFFF_FFFF);
    memory_write(2, 0, 1, 32'hDEAD_BEEF);
    check_status("STATUS after refused accesses", status);
    if (!status[STATUS_ACTIVE])
      fail("STATUS.ACTIVE is 0 while a stream runs");
    reg_write(ADDR_STATUS, 32'h0000_0108);
    check_status("STATUS after a write of 1 to OVERFLOW and MEM_READY", status);
    clear_refused();
    check_status("STATUS after a write of 1 to MEM_REFUSED", status);

    // Entry in mid-round, and refused accesses while the rounds drain
    while (stream_sent < ROUND_BEATS + 90)
      @(negedge clk);
    clear_refused();
    staged = accepted_beats.size();
    keep_accepted = 1'b0;
    enable_write();
    entry = cycle;
    note("memory: ENABLE written in mid-stream");
    memory_write(2, 0, 2, 32'hDEAD_BEEF);
    memory_read(3, 9, 2, data);
    check_status("STATUS while the stream drains", status);
    if (!status[STATUS_ACTIVE])
      fail("STATUS.ACTIVE is 0 right after the entry ended a stream");
    expect_read(ADDR_MEM_TEST, 32'h1, "MEM_TEST after ENABLE");
    wait_ready(entry, 0, 1'b0);
    clear_refused();
    function_words(staged);

    // No access that was served has written the buffer yet
    memory_write(2, 0, 3, 32'h1234_5678);
    check_lanes(2, 0);

    // Weights for the load in the mode, then the access path
    changed = '{3, 17, 29};
    foreach (changed[n])
      image[28*changed[n] +: 28] = ~image[28*changed[n] +: 28];
    write_changed(image);
    access_path();
    buffer_order();
    window_edges();

    // A second ENABLE and a drain change nothing
    reg_write(ADDR_MEM_TEST, 32'h1);
    reg_write(ADDR_CTRL, 32'h2);
    check_status("STATUS after ENABLE again and a drain", status);
    if (status[STATUS_ACTIVE] || status[STATUS_LOAD_BUSY])
      fail($sformatf("STATUS %h after a drain in the memory test mode", status));

    // A load in the mode, with window reads that wait for it
    ctrl_write(1'b1, 1'b0);
    memory_read(0, 16, 1, data);
    memory_read(3, 255, 2, data);
    do
      check_status("STATUS during a load in the memory test mode", status);
    while (status[STATUS_LOAD_BUSY]);
    if (!status[STATUS_LOADED])
      fail("STATUS.LOADED is 0 after a load in the memory test mode");
    load_pending = 1'b0;
    foreach (changed[n])
      expect_read(ADDR_WEIGHT + 16'(4 * changed[n]), {4'h0, image[28*changed[n] +: 28]},
                  "WEIGHT after memory window writes");

    // Leave random words, then end the test
    random_fill(8);
    procedure_verdict(passed);
    if (!passed)
      fail("the test procedure failed in a session without a reset");

    // Exit, and windows refused after it
    disable_write();
    note("memory: ENABLE cleared");
    check_status("STATUS after ENABLE cleared", status);
    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after ENABLE cleared");
    memory_read(1, 255, 1, data);
    check_status("STATUS after a refused read", status);
    clear_refused();

    // ENABLE written and cleared again before MEM_READY rose
    while (stream_sent < ROUND_BEATS + 100)
      @(negedge clk);
    enable_write();
    disable_write();
    note("memory: ENABLE written and cleared before MEM_READY rose");
    check_status("STATUS after ENABLE cleared before MEM_READY", status);
    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after ENABLE cleared before MEM_READY");

    // A window access is refused at once while a load waits for the rounds
    while (stream_sent < 150)
      @(negedge clk);
    stop_traffic();
    end_stream();
    ctrl_write(1'b1, 1'b0);
    begin_cycle = cycle;
    memory_read(2, 128, 1, data);
    begin_cycle = cycle - begin_cycle;
    check_status("STATUS after a refused read during a load", status);
    if (!status[STATUS_LOAD_BUSY])
      fail("STATUS.LOAD_BUSY fell before the refused read could be timed against it");
    if (begin_cycle > REFUSED_CYCLES)
      fail($sformatf("a refused read took %0d cycles while a load waited", begin_cycle));
    note($sformatf("memory: refused read in %0d cycles while a load waited", begin_cycle));
    clear_refused();
    wait_load_done();
    wait_idle();
    check_counters(1'b1, 1'b1);
    note($sformatf("memory: %0d beats dropped in the mode, %0d window writes, %0d reads, %0d refused", mode_drops,
                   memory_writes, memory_reads, refused_accesses));
  endtask

  // A memory window access of the given kind (0 read, 1 word write, 2 lane
  // write), raised now
  task automatic raw_access(input int kind, input int ram, input int word, input logic [31:0] value,
                            output logic [31:0] data, output bit done);
    int lane;
    lane = (kind == 2) ? 0 : last_lane(ram);
    reg_transfer(kind != 0, lane_address(ram, word, lane), value, data, done);
  endtask

  // Read a whole word without checking it
  task automatic read_word(input int ram, input int word, output logic [127:0] value);
    logic [31:0] data;
    value = '0;
    for (int l = 0; l <= last_lane(ram); l++) begin
      reg_read(lane_address(ram, word, l), data);
      value[32*l +: 32] = data;
    end
  endtask

  // Core reset while a window access is in flight, some half reg_clk
  // periods after its request rises. The access completes before the
  // reset, or is held, made again and refused after it. The SRAM keeps its
  // words and the buffer is emptied.
  task automatic memory_across_core_reset(input int step, input int half_periods);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] seen;
    bit done;
    bit refused;
    int kind;
    int ram;
    int word;
    kind = step % 3;
    ram = (kind == 2) ? 3 : step % 2;
    word = 40 + step;
    value = rand32() | 32'h1;
    ensure_word(ram, word);
    old_word = memory_model[ram][word];
    new_word = buffered_word(ram, value);
    fork
      raw_access(kind, ram, word, value, data, done);
      begin
        wait (reg_req === 1'b1);
        #(half_periods * reg_period / 2.0);
        core_reset_pulse();
      end
    join
    if (!done) begin
      fail($sformatf("step %0d: the window access did not complete across a core reset", step));
      return;
    end
    reg_read(ADDR_STATUS, status);
    refused = status[STATUS_MEM_REFUSED];
    if (status[STATUS_MEM_READY])
      fail($sformatf("step %0d: STATUS %h, MEM_READY after a core reset", step, status));
    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after a core reset");
    if (kind == 0 && !(refused ? data === 32'h0 : data === old_word[32*last_lane(ram) +: 32]))
      fail($sformatf("step %0d: read %h across a core reset with MEM_REFUSED %b, the lane holds %h", step, data,
                     refused, old_word[32*last_lane(ram) +: 32]));
    if (kind != 0 && data !== 32'h0)
      fail($sformatf("step %0d: a write returned read data %h across a core reset", step, data));

    model_refused = refused;
    enter_mode(0, 1'b1);
    read_word(ram, word, seen);
    if (kind == 1 && seen !== new_word && (seen !== old_word || !refused))
      fail($sformatf("step %0d: %s holds %h after a word write across a core reset with MEM_REFUSED %b (before %h, written %h)",
                     step, lane_name(ram, word, 0), seen, refused, old_word, new_word));
    if (kind != 1 && seen !== old_word)
      fail($sformatf("step %0d: %s holds %h after a core reset, expected %h", step, lane_name(ram, word, 0), seen,
                     old_word));
    set_word(ram, word, seen);
    if (kind == 2) begin
      memory_write(2, 200, 3, value);
      check_lanes(2, 200);
    end else begin
      memory_write(0, 200, 1, value);
      memory_read(0, 200, 0, data);
    end
    if (refused)
      note($sformatf("reset: step %0d, %s with a core reset %0d half reg_clk periods after the request, made again and refused",
                     step, access_name(kind), half_periods));
    else
      note($sformatf("reset: step %0d, %s with a core reset %0d half reg_clk periods after the request, completed before it",
                     step, access_name(kind), half_periods));
  endtask

  // Register reset while a window access is in flight, some reg_clk cycles
  // after its request rises, then a read raised in the first reg_clk cycle
  // after it. The mode is kept, and the abandoned access may have taken
  // effect in the core.
  task automatic memory_across_register_reset(input int step);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] seen;
    logic [31:0] entry_before;
    bit done;
    int kind;
    int ram;
    int word;
    kind = step % 3;
    ram = (kind == 2) ? 0 : (step + 1) % 2;
    word = 60 + step;
    value = rand32() | 32'h1;
    ensure_word(ram, word);
    ensure_word(0, 1);
    old_word = memory_model[ram][word];
    new_word = buffered_word(ram, value);
    entry_before = buffer_model[0];
    fork
      raw_access(kind, ram, word, value, data, done);
      begin
        while (reg_req !== 1'b1)
          @(negedge reg_clk);
        repeat (step)
          @(negedge reg_clk);
        reg_reset_pulse();
      end
    join
    if (done && kind == 0 && data !== old_word[32*last_lane(ram) +: 32])
      fail($sformatf("step %0d: read %h before a register reset, expected %h", step, data,
                     old_word[32*last_lane(ram) +: 32]));

    reg_raise_now = 1'b1;
    memory_read(0, 1, 0, data);
    check_status("STATUS after a register reset in the memory test mode", status);

    read_word(ram, word, seen);
    if (seen !== old_word && !(kind == 1 && seen === new_word))
      fail($sformatf("step %0d: %s holds %h after a register reset, before %h, written %h", step,
                     lane_name(ram, word, 0), seen, old_word, new_word));
    set_word(ram, word, seen);
    if (kind == 2) begin
      memory_write(0, 200, 1, 32'h0F0F_0F0F);
      reg_read(lane_address(0, 200, 0), data);
      if (data !== entry_before && data !== value)
        fail($sformatf("step %0d: buffer entry 0 holds %h after an abandoned lane write of %h over %h", step, data,
                       value, entry_before));
      buffer_model[0] = data;
      set_word(0, 200, {64'h0, 32'h0F0F_0F0F, data});
    end
    note($sformatf("reset: step %0d, register reset %0d reg_clk cycles into a %s", step, step, access_name(kind)));
  endtask

  // Both resets while a word write is in flight: the mode is left and the
  // transfer abandoned, and a read raised right after them is refused
  task automatic memory_across_both_resets(input bit same_length);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] seen;
    bit done;
    value = rand32();
    ensure_word(1, 90);
    old_word = memory_model[1][90];
    new_word = buffered_word(1, value);
    fork
      raw_access(1, 1, 90, value, data, done);
      begin
        wait (reg_req === 1'b1);
        #(reg_period * (same_length ? 1.5 : 2.5));
        both_resets(same_length);
      end
      begin
        wait (reg_rst_n === 1'b0);
        wait (reg_rst_n === 1'b1);
        reg_raise_now = 1'b1;
        memory_read(2, 1, 3, data);
      end
    join
    check_status("STATUS after both resets", status);
    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after both resets");
    enter_mode(0, 1'b1);
    read_word(1, 90, seen);
    if (seen !== old_word && seen !== new_word)
      fail($sformatf("%s holds %h after both resets, before %h, written %h", lane_name(1, 90, 0), seen, old_word,
                     new_word));
    set_word(1, 90, seen);
    if (same_length)
      note("reset: both resets of equal length during a word write");
    else
      note("reset: both resets at their own lengths during a word write");
  endtask

  // The test procedure on two words of zeros, which a refused read returns
  // too. A core reset in mid-test must make the final STATUS check fail,
  // though every read matched.
  task automatic memory_procedure(input bit reset_midway, output bit data_passed, output bit passed);
    logic [31:0] data;
    int rams[2];
    rams = '{0, 3};
    data_passed = 1'b1;
    enter_mode(0, 1'b1);
    foreach (rams[n])
      write_word(rams[n], 250, '0);
    if (reset_midway)
      core_reset_pulse();
    foreach (rams[n])
      for (int l = 0; l <= last_lane(rams[n]); l++) begin
        memory_read(rams[n], 250, l, data);
        if (data !== 32'h0)
          data_passed = 1'b0;
      end
    procedure_verdict(passed);
    disable_write();
  endtask

  // Refusals before the mode, the mode's register, resets in each phase of a
  // window access, and the test procedure with a core reset in mid-test
  task automatic test_memory_resets();
    logic [31:0] status;
    logic [31:0] data;
    int phases[6];
    bit data_passed;
    bit passed;

    start_block();
    status_bits = 32'h0000_030F;
    max_drop = 0;

    // Refused before any entry
    note("memory: refused accesses and MEM_TEST before any entry");
    memory_read(1, 255, 1, data);
    memory_write(2, 128, 0, 32'hFFFF_FFFF);
    memory_write(2, 128, 3, 32'hFFFF_FFFF);
    check_status("STATUS after refused accesses", status);
    reg_write(ADDR_STATUS, 32'h0000_FDFF);
    check_status("STATUS after a write of 1 to every bit but MEM_REFUSED", status);
    reg_write(ADDR_STATUS, 32'h0000_0208);
    model_refused = 1'b0;
    check_status("STATUS after a write of 1 to MEM_REFUSED and MEM_READY", status);
    reg_write(ADDR_MEM_TEST, 32'hFFFF_FFFE);
    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after a write without ENABLE");

    // Entry in an idle block makes no load, and the refused lane write left
    // the buffer empty
    enable_write(32'hFFFF_FFFF);
    wait_ready(cycle, 0, 1'b1);
    expect_read(ADDR_MEM_TEST, 32'h1, "MEM_TEST after a write of all ones");
    check_status("STATUS in the mode before any load", status);
    if (status[STATUS_LOADED] || status[STATUS_LOAD_BUSY])
      fail($sformatf("STATUS %h: a MEM_TEST write made a weight load", status));
    memory_write(2, 128, 3, 32'h8765_4321);
    check_lanes(2, 128);

    // Refused writes change neither words nor the buffer
    ensure_word(0, 30);
    ensure_word(3, 30);
    memory_write(2, 31, 1, 32'h0123_4567);
    memory_write(2, 31, 2, 32'h89AB_CDEF);
    disable_write();
    memory_write(0, 30, 0, 32'hFFFF_FFFF);
    memory_write(0, 30, 1, 32'hFFFF_FFFF);
    memory_write(3, 30, 1, 32'hFFFF_FFFF);
    memory_write(3, 30, 3, 32'hFFFF_FFFF);
    check_status("STATUS after refused writes", status);
    enter_mode(0, 1'b1);
    check_lanes(0, 30);
    check_lanes(3, 30);
    memory_write(3, 31, 3, 32'h0);
    check_lanes(3, 31);

    // Core reset in each phase of a window access, and an access in the
    // first reg_clk cycle after a core reset ends
    note("reset: core reset in each phase of a window access");
    phases = '{0, 3, 6, 9, 12, 15};
    foreach (phases[n])
      memory_across_core_reset(n, phases[n]);
    fork
      core_reset_pulse();
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_raise_now = 1'b1;
        memory_read(3, 45, 3, data);
      end
    join
    check_status("STATUS after a read raised as the core reset ended", status);
    fork
      core_reset_pulse();
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_raise_now = 1'b1;
        enable_write();
      end
    join
    wait_ready(cycle, 0, 1'b1);
    clear_refused();

    // Register reset in each phase of a window access, then both resets
    note("reset: register reset in each phase of a window access");
    for (int step = 0; step < 6; step++)
      memory_across_register_reset(step);
    memory_across_both_resets(1'b0);
    memory_across_both_resets(1'b1);

    // The test procedure, whole and with a core reset in mid-test
    note("memory: the test procedure, then with a core reset in mid-test");
    memory_procedure(1'b0, data_passed, passed);
    if (!data_passed || !passed)
      fail($sformatf("the test procedure without a reset gave data %b and STATUS %b", data_passed, passed));
    memory_procedure(1'b1, data_passed, passed);
    if (!data_passed)
      fail("refused reads of zeros did not all return zeros");
    if (passed)
      fail("the test procedure passed across a core reset in mid-test");
    else
      note("memory: the procedure with a core reset in mid-test failed its final STATUS check");

    // Input is taken again after the mode, on loaded weights
    clear_refused();
    load_image(random_image(1'b1));
    note("memory: stream after the resets");
    pace_beats(60);
    end_stream();
    wait_idle();
    check_counters(1'b1, 1'b1);
    note($sformatf("memory: %0d window writes, %0d reads, %0d refused", memory_writes, memory_reads,
                   refused_accesses));
  endtask

  // Model cases
  task automatic read_case(input string name);
    string path;
    for (int k = 0; k < IMAGE_WORDS; k++)
      case_weights[k] = {1'b1, 28'h0};
    for (int k = 0; k < 4096; k++) begin
      case_input[k] = {1'b1, 48'h0};
      case_output[k] = {1'b1, 96'h0};
    end
    path = {"tests/cases/", name, ".weights.hex"};
    $readmemh(path, case_weights);
    path = {"tests/cases/", name, ".input.hex"};
    $readmemh(path, case_input);
    path = {"tests/cases/", name, ".expected.hex"};
    $readmemh(path, case_output);
    for (int k = 0; k < IMAGE_WORDS; k++)
      if (case_weights[k][28])
        fail($sformatf("case %s: weight word %0d is missing", name, k));
    case_input_count = 0;
    while (case_input_count < 4096 && !case_input[case_input_count][48])
      case_input_count++;
    case_output_count = 0;
    while (case_output_count < 4096 && !case_output[case_output_count][96])
      case_output_count++;
    if (case_input_count == 0 || case_output_count != ROUND_BEATS * ((case_input_count + ROUND_BEATS - 1) / ROUND_BEATS))
      fail($sformatf("case %s: %0d input beats do not fit %0d output beats", name, case_input_count, case_output_count));
  endtask

  function automatic image_t case_image();
    image_t image;
    for (int a = 0; a < IMAGE_WORDS; a++)
      image[28*a +: 28] = case_weights[a][27:0];
    return image;
  endfunction

  // Compare the bench reference with the model on one case, without the block
  function automatic int reference_against_case(input string name);
    rne_weights weights;
    image_t image;
    logic [47:0] beats[258];
    logic [383:0] expected;
    int index;
    int differ;
    image = case_image();
    weights = new(image);
    differ = 0;
    for (int r = 0; r < case_output_count / ROUND_BEATS; r++) begin
      for (int k = 0; k < 258; k++) begin
        index = ROUND_BEATS * r - 1 + k;
        beats[k] = (index >= 0 && index < case_input_count) ? case_input[index][47:0] : '0;
      end
      for (int j = 0; j < 64; j++) begin
        expected = window_of(weights, beats, j);
        for (int b = 0; b < 4; b++)
          if (expected[96*b +: 96] !== case_output[ROUND_BEATS * r + 4 * j + b][95:0]) begin
            differ++;
            if (differ <= 4)
              fail($sformatf("case %s beat %0d: the bench reference gives %h, the model %h", name,
                             ROUND_BEATS * r + 4 * j + b, expected[96*b +: 96], case_output[ROUND_BEATS * r + 4 * j + b][95:0]));
          end
      end
    end
    $display("cases: %s, %0d input and %0d output beats, hidden sums of n from %0d to %0d, %0d beats differ",
             name, case_input_count, case_output_count, weights.hidden_min, weights.hidden_max, differ);
    return differ;
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "burst": test_burst();
      "traffic": test_traffic();
      "weights": test_weights();
      "resets": test_resets();
      "sweep": test_sweep();
      "hold": test_hold();
      "memory": test_memory();
      "memory_resets": test_memory_resets();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  // Run control
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.889;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 4.0;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase))
      reg_phase = 1.317;
    if (!$value$plusargs("flip_expected=%d", flip_beat))
      flip_beat = -1;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 20;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(rand32());

    // Split each period into whole picoseconds
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    reg_high = $floor(reg_period * 500.0) / 1000.0;
    reg_low = reg_period - reg_high;

    $display("bench: test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns, reg_clk phase %0.3f ns",
             test_name, seed, clk_period, reg_period, reg_phase);
    // Hold the design's assertions off until the first core reset has
    // reached every tile, because a random start state breaks their
    // invariants before then.
    $assertoff;
    fork
      run_clk();
      run_reg_clk();
      begin
        @(posedge rst_n);
        repeat (48) @(posedge clk);
        $asserton;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
        finish_run();
      end
    join_none

    run_test();
    finish_run();
  end

  task automatic finish_run();
    $display("bench: %0d beats checked in %0d whole and %0d cut rounds, %0d input beats ignored in reset, %0d cycles",
             checked_beats, checked_rounds, partial_rounds, ignored_beats, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (checked_beats == 0)
      fail("no output beat was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed with %0d errors", errors);
    end
    $finish;
  endtask

endmodule
