// Datapath unit testbench
`timescale 1ns/1ps

module datapath_tb;

  import rne_pkg::INPUT_TERM_LATENCY;
  import rne_pkg::LOOP_LATENCY;
  import rne_pkg::DENSE_LATENCY;

  localparam int CONTEXTS = 8;
  localparam int STEPS = 40;
  localparam int SLOTS = 4;
  localparam int POSITIONS = 32;
  localparam int DEPTH = 4;
  localparam int IDLE_GAP = 16;
  localparam int RANDOM_SETS = 12;
  localparam int MIXED_SETS = 8;
  localparam int REPORT_LIMIT = 30;

  // Knots of the specification, 11 fraction bits
  localparam int SIG_KNOT [17] = '{1, 2, 5, 14, 37, 97, 244, 551, 1024, 1497, 1804, 1951, 2011, 2034, 2043, 2046, 2047};
  localparam int TANH_KNOT [17] = '{-2047, -2044, -2038, -2021, -1974, -1854, -1560, -946, 0, 946, 1560, 1854, 1974, 2021, 2038, 2044, 2047};

  // Sample kinds of a weight set
  localparam int SAMPLES_UNIFORM = 0;
  localparam int SAMPLES_LOW = 1;
  localparam int SAMPLES_HIGH = 2;
  localparam int SAMPLES_MIXED = 3;

  // Clock and ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [815:0] weights = '0;

  logic term_valid = 1'b0;
  logic term_dir = 1'b0;
  logic signed [5:0] term_x = '0;
  logic signed [3:0][13:0] term_z;
  logic signed [3:0][13:0] term_r;
  logic signed [3:0][13:0] term_n;

  logic loop_valid = 1'b0;
  logic loop_dir = 1'b0;
  logic loop_first = 1'b0;
  logic loop_out_valid;
  logic loop_out_dir;
  logic signed [3:0][7:0] loop_out_h;

  logic signed [1:0][13:0] partial;

  logic signed [1:0][13:0] llr_forward = '0;
  logic signed [1:0][13:0] llr_backward = '0;
  logic [815:0] llr_weights = '0;
  logic [11:0] llr;

  logic signed [7:0] activation_in = '0;
  logic [7:0] sigmoid_out;
  logic signed [7:0] tanh_out;

  always #1 clk = ~clk;

  // Chain under test
  rne_input_term u_input_term (
    .clk(clk), .scan_en(scan_en), .in_valid(term_valid), .in_dir(term_dir), .in_x(term_x), .weights(weights),
    .out_iz(term_z), .out_ir(term_r), .out_in(term_n)
  );

  rne_loop u_loop (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .in_valid(loop_valid), .in_dir(loop_dir), .in_first(loop_first),
    .in_iz(term_z), .in_ir(term_r), .in_in(term_n), .weights(weights),
    .out_valid(loop_out_valid), .out_dir(loop_out_dir), .out_h(loop_out_h)
  );

  rne_dense u_dense (
    .clk(clk), .scan_en(scan_en), .in_valid(loop_out_valid), .in_dir(loop_out_dir), .in_h(loop_out_h), .weights(weights),
    .out_partial(partial)
  );

  rne_llr_combine u_llr (
    .partial_forward(llr_forward), .partial_backward(llr_backward), .weights(llr_weights), .llr(llr)
  );

  rne_sigmoid u_sigmoid (.value(activation_in), .result(sigmoid_out));
  rne_tanh u_tanh (.value(activation_in), .result(tanh_out));

  // Results and counters
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  int cover_gate_tie_odd = 0;
  int cover_gate_tie_even = 0;
  int cover_gate_high = 0;
  int cover_gate_low = 0;
  int cover_candidate_tie_odd = 0;
  int cover_candidate_tie_even = 0;
  int cover_candidate_high = 0;
  int cover_candidate_low = 0;
  int cover_tanh_clamp = 0;
  int cover_update_tie_odd = 0;
  int cover_update_tie_even = 0;
  int cover_llr_tie_odd = 0;
  int cover_llr_tie_even = 0;
  int cover_llr_high = 0;
  int cover_llr_low = 0;
  int cover_first_over_ring = 0;
  int hidden_sum_max = 0;
  int hidden_sum_min = 0;
  int partial_max = 0;
  int partial_min = 0;

  // Expected values, by round modulo DEPTH
  int expect_term [DEPTH][CONTEXTS][STEPS][3][4];
  int expect_h [DEPTH][CONTEXTS][STEPS][4];
  int expect_partial [DEPTH][CONTEXTS][STEPS][2];
  int seen_partial [DEPTH][CONTEXTS][STEPS][2];
  int arrivals [DEPTH][SLOTS][POSITIONS];
  logic [815:0] round_image [DEPTH];
  int samples [CONTEXTS][STEPS];

  typedef struct packed {
    logic valid;
    logic [7:0] round;
    logic [3:0] context_index;
    logic [5:0] step;
  } issue_t;

  typedef struct packed {
    logic [7:0] round;
    logic [1:0] slot;
    logic [4:0] position;
  } pair_t;

  issue_t issued [int];
  pair_t pair_queue [$];
  pair_t pair_driven;
  logic pair_pending = 1'b0;

  typedef struct {
    int h [4];
    int partial [2];
    int term [3][4];
  } step_t;

  // Draw random numbers
  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  // Compare one value
  function automatic void check(string what, int got, int want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL cycle %0d %s: got %0d, expected %0d", cycle, what, got, want);
      end
    end
  endfunction

  // Reference arithmetic of the specification
  function automatic int rhe(int value, int shift);
    int quotient;
    int remainder;
    int half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 1 << (shift - 1);
    if (remainder > half || (remainder == half && (quotient & 1) != 0)) begin
      return quotient + 1;
    end
    return quotient;
  endfunction

  function automatic int sat(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic bit is_tie(int value, int shift);
    return (value & ((1 << shift) - 1)) == (1 << (shift - 1));
  endfunction

  function automatic bit tie_is_odd(int value, int shift);
    return ((value >>> shift) & 1) != 0;
  endfunction

  function automatic int sigmoid(int a);
    int segment;
    int position;
    segment = (a + 128) >> 4;
    position = (a + 128) & 15;
    return sat(rhe(16 * SIG_KNOT[segment] + (SIG_KNOT[segment + 1] - SIG_KNOT[segment]) * position, 8), 0, 128);
  endfunction

  function automatic int tanh_unclamped(int a);
    int segment;
    int position;
    segment = (a + 128) >> 4;
    position = (a + 128) & 15;
    return rhe(16 * TANH_KNOT[segment] + (TANH_KNOT[segment + 1] - TANH_KNOT[segment]) * position, 8);
  endfunction

  function automatic int tanh(int a);
    return sat(tanh_unclamped(a), -128, 127);
  endfunction

  // Weight image fields at the offsets of the specification
  function automatic int field(logic [815:0] image, int offset, int width);
    if (width == 8) begin
      return int'($signed(image[offset +: 8]));
    end
    return int'($signed(image[offset +: 4]));
  endfunction

  function automatic logic [815:0] put(logic [815:0] image, int offset, int width, int value);
    if (width == 8) begin
      image[offset +: 8] = value[7:0];
    end else begin
      image[offset +: 4] = value[3:0];
    end
    return image;
  endfunction

  function automatic int recurrent_at(int direction, int gate, int unit, int column);
    return 400 * direction + 4 * (16 * gate + 4 * unit + column);
  endfunction

  function automatic int input_at(int direction, int gate, int unit);
    return 400 * direction + 192 + 4 * (4 * gate + unit);
  endfunction

  function automatic int bias_at(int direction, int group, int unit);
    return 400 * direction + 240 + 8 * (4 * group + unit);
  endfunction

  function automatic int dense_at(int direction, int output_index, int unit);
    return 400 * direction + 368 + 4 * (4 * output_index + unit);
  endfunction

  function automatic int offset_at(int output_index);
    return 800 + 8 * output_index;
  endfunction

  // One GRU step and the dense partials, straight from the formulas
  function automatic step_t reference_step(logic [815:0] image, int direction, int x, int h [4]);
    step_t result;
    int z [4];
    int r [4];
    int m [4];
    int n [4];
    for (int i = 0; i < 4; i++) begin
      int az;
      int ar;
      int an;
      int v;
      int gate_z;
      int gate_r;
      int candidate;
      for (int g = 0; g < 3; g++) begin
        result.term[g][i] = (field(image, input_at(direction, g, i), 4) * x) * 16 + field(image, bias_at(direction, g, i), 8) * 32;
      end
      az = result.term[0][i];
      ar = result.term[1][i];
      m[i] = field(image, bias_at(direction, 3, i), 8) * 32;
      for (int j = 0; j < 4; j++) begin
        az += field(image, recurrent_at(direction, 0, i, j), 4) * h[j];
        ar += field(image, recurrent_at(direction, 1, i, j), 4) * h[j];
        m[i] += field(image, recurrent_at(direction, 2, i, j), 4) * h[j];
      end
      gate_z = rhe(az, 5);
      gate_r = rhe(ar, 5);
      z[i] = sigmoid(sat(gate_z, -128, 127));
      r[i] = sigmoid(sat(gate_r, -128, 127));
      an = r[i] * m[i] + result.term[2][i] * 128;
      candidate = rhe(an, 11);
      n[i] = tanh(sat(candidate, -128, 127));
      v = n[i] * 128 + z[i] * (h[i] - n[i]);
      result.h[i] = sat(rhe(v, 7), -128, 127);

      // Count corner cases
      if (is_tie(az, 5)) begin
        if (tie_is_odd(az, 5)) cover_gate_tie_odd++; else cover_gate_tie_even++;
      end
      if (is_tie(ar, 5)) begin
        if (tie_is_odd(ar, 5)) cover_gate_tie_odd++; else cover_gate_tie_even++;
      end
      if (gate_z > 127 || gate_r > 127) cover_gate_high++;
      if (gate_z < -128 || gate_r < -128) cover_gate_low++;
      if (is_tie(an, 11)) begin
        if (tie_is_odd(an, 11)) cover_candidate_tie_odd++; else cover_candidate_tie_even++;
      end
      if (candidate > 127) cover_candidate_high++;
      if (candidate < -128) cover_candidate_low++;
      if (tanh_unclamped(sat(candidate, -128, 127)) > 127) cover_tanh_clamp++;
      if (is_tie(v, 7)) begin
        if (tie_is_odd(v, 7)) cover_update_tie_odd++; else cover_update_tie_even++;
      end
      if (r[i] != 0 && m[i] > hidden_sum_max) hidden_sum_max = m[i];
      if (r[i] != 0 && m[i] < hidden_sum_min) hidden_sum_min = m[i];
    end
    for (int o = 0; o < 2; o++) begin
      result.partial[o] = 0;
      for (int i = 0; i < 4; i++) begin
        result.partial[o] += field(image, dense_at(direction, o, i), 4) * result.h[i];
      end
      if (result.partial[o] > partial_max) partial_max = result.partial[o];
      if (result.partial[o] < partial_min) partial_min = result.partial[o];
    end
    return result;
  endfunction

  function automatic int reference_llr(logic [815:0] image, int output_index, int forward, int backward);
    int sum;
    int rounded;
    sum = forward + backward + field(image, offset_at(output_index), 8) * 32;
    rounded = rhe(sum, 7);
    if (is_tie(sum, 7)) begin
      if (tie_is_odd(sum, 7)) cover_llr_tie_odd++; else cover_llr_tie_even++;
    end
    if (rounded > 31) cover_llr_high++;
    if (rounded < -32) cover_llr_low++;
    return sat(rounded, -32, 31);
  endfunction

  function automatic int slice14(logic signed [3:0][13:0] bus, int index);
    return int'($signed(bus[index]));
  endfunction

  // Check outputs, then drive the next cycle
  task automatic tick(issue_t next);
    issue_t at_term;
    issue_t at_loop;
    issue_t at_dense;
    issue_t entering;
    @(negedge clk);
    at_term = issued.exists(cycle - INPUT_TERM_LATENCY) ? issued[cycle - INPUT_TERM_LATENCY] : '0;
    at_loop = issued.exists(cycle - INPUT_TERM_LATENCY - LOOP_LATENCY) ? issued[cycle - INPUT_TERM_LATENCY - LOOP_LATENCY] : '0;
    at_dense = issued.exists(cycle - INPUT_TERM_LATENCY - LOOP_LATENCY - DENSE_LATENCY) ? issued[cycle - INPUT_TERM_LATENCY - LOOP_LATENCY - DENSE_LATENCY] : '0;

    // Input terms
    if (at_term.valid) begin
      for (int i = 0; i < 4; i++) begin
        check($sformatf("Iz[%0d] ctx %0d step %0d", i, at_term.context_index, at_term.step), slice14(term_z, i), expect_term[at_term.round % DEPTH][at_term.context_index][at_term.step][0][i]);
        check($sformatf("Ir[%0d] ctx %0d step %0d", i, at_term.context_index, at_term.step), slice14(term_r, i), expect_term[at_term.round % DEPTH][at_term.context_index][at_term.step][1][i]);
        check($sformatf("In[%0d] ctx %0d step %0d", i, at_term.context_index, at_term.step), slice14(term_n, i), expect_term[at_term.round % DEPTH][at_term.context_index][at_term.step][2][i]);
      end
    end

    // Loop output
    check("out_valid", int'(loop_out_valid), int'(at_loop.valid));
    if (at_loop.valid) begin
      check($sformatf("out_dir ctx %0d step %0d", at_loop.context_index, at_loop.step), int'(loop_out_dir), int'(at_loop.context_index[0]));
      for (int i = 0; i < 4; i++) begin
        check($sformatf("h'[%0d] ctx %0d step %0d", i, at_loop.context_index, at_loop.step), int'($signed(loop_out_h[i])), expect_h[at_loop.round % DEPTH][at_loop.context_index][at_loop.step][i]);
      end
    end

    // Dense partials
    if (at_dense.valid) begin
      int round_slot;
      int slot;
      int position;
      round_slot = at_dense.round % DEPTH;
      for (int o = 0; o < 2; o++) begin
        check($sformatf("P[%0d] ctx %0d step %0d", o, at_dense.context_index, at_dense.step), slice14(partial, o), expect_partial[round_slot][at_dense.context_index][at_dense.step][o]);
        seen_partial[round_slot][at_dense.context_index][at_dense.step][o] = slice14(partial, o);
      end
      if (at_dense.step >= 8) begin
        slot = at_dense.context_index >> 1;
        position = at_dense.context_index[0] ? 39 - at_dense.step : at_dense.step - 8;
        arrivals[round_slot][slot][position]++;
        if (arrivals[round_slot][slot][position] == 2) begin
          pair_queue.push_back('{round: at_dense.round, slot: 2'(slot), position: 5'(position)});
        end
      end
    end

    // LLR of the pair driven last cycle
    if (pair_pending) begin
      int round_slot;
      int forward_step;
      int backward_step;
      round_slot = pair_driven.round % DEPTH;
      forward_step = pair_driven.position + 8;
      backward_step = 39 - pair_driven.position;
      for (int o = 0; o < 2; o++) begin
        check($sformatf("LLR[%0d] slot %0d position %0d", o, pair_driven.slot, pair_driven.position), int'($signed(llr[6 * o +: 6])),
          reference_llr(round_image[round_slot], o, expect_partial[round_slot][2 * pair_driven.slot][forward_step][o], expect_partial[round_slot][2 * pair_driven.slot + 1][backward_step][o]));
      end
      pair_pending = 1'b0;
    end

    // Drive the input terms, the loop and the combine
    entering = issued.exists(cycle - INPUT_TERM_LATENCY) ? issued[cycle - INPUT_TERM_LATENCY] : '0;
    term_valid = next.valid;
    term_dir = next.context_index[0];
    term_x = next.valid ? 6'(samples[next.context_index][next.step]) : '0;
    loop_valid = entering.valid;
    loop_dir = entering.context_index[0];
    loop_first = entering.valid && entering.step == 0;
    if (loop_first && loop_out_valid) begin
      cover_first_over_ring++;
    end
    if (pair_queue.size() > 0) begin
      int round_slot;
      pair_driven = pair_queue.pop_front();
      round_slot = pair_driven.round % DEPTH;
      llr_weights = round_image[round_slot];
      for (int o = 0; o < 2; o++) begin
        llr_forward[o] = 14'(seen_partial[round_slot][2 * pair_driven.slot][pair_driven.position + 8][o]);
        llr_backward[o] = 14'(seen_partial[round_slot][2 * pair_driven.slot + 1][39 - pair_driven.position][o]);
      end
      pair_pending = 1'b1;
    end
    issued[cycle] = next;
    cycle++;
  endtask

  // Draw the samples of a round
  function automatic void draw_samples(int kind);
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int s = 0; s < STEPS; s++) begin
        case (kind)
          SAMPLES_LOW: samples[c][s] = -32;
          SAMPLES_HIGH: samples[c][s] = 31;
          SAMPLES_MIXED: samples[c][s] = (draw() % 3 == 0) ? -32 : ((draw() % 2 == 0) ? 31 : draw_range(-32, 31));
          default: samples[c][s] = draw_range(-32, 31);
        endcase
      end
    end
  endfunction

  // Compute the expected values of one round
  function automatic void prepare_round(int round, int kind);
    int round_slot;
    round_slot = round % DEPTH;
    draw_samples(kind);
    round_image[round_slot] = weights;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        arrivals[round_slot][slot][position] = 0;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      int h [4];
      h = '{0, 0, 0, 0};
      for (int s = 0; s < STEPS; s++) begin
        step_t result;
        result = reference_step(weights, c & 1, samples[c][s], h);
        for (int i = 0; i < 4; i++) begin
          for (int g = 0; g < 3; g++) begin
            expect_term[round_slot][c][s][g][i] = result.term[g][i];
          end
          expect_h[round_slot][c][s][i] = result.h[i];
        end
        for (int o = 0; o < 2; o++) begin
          expect_partial[round_slot][c][s][o] = result.partial[o];
        end
        h = result.h;
      end
    end
  endfunction

  // Weight sets
  function automatic logic [815:0] uniform_set();
    logic [815:0] image;
    for (int word = 0; word < 25; word++) begin
      image[32 * word +: 32] = draw();
    end
    image[815:800] = 16'(draw());
    return image;
  endfunction

  // Fill fields by their flat index in a direction: 48 recurrent weights,
  // 12 input weights, 16 biases and 8 dense weights
  function automatic logic [815:0] fill(logic [815:0] image, int direction, int recurrent [3], int input_weight [3], int bias_value [4], int dense);
    for (int k = 0; k < 48; k++) begin
      image = put(image, 400 * direction + 4 * k, 4, recurrent[k / 16]);
    end
    for (int k = 0; k < 12; k++) begin
      image = put(image, 400 * direction + 192 + 4 * k, 4, input_weight[k / 4]);
    end
    for (int k = 0; k < 16; k++) begin
      image = put(image, 400 * direction + 240 + 8 * k, 8, bias_value[k / 4]);
    end
    for (int k = 0; k < 8; k++) begin
      image = put(image, 400 * direction + 368 + 4 * k, 4, dense);
    end
    return image;
  endfunction

  function automatic logic [815:0] uniform_fields(int weight, int bias_value);
    logic [815:0] image;
    image = '0;
    for (int d = 0; d < 2; d++) begin
      image = fill(image, d, '{weight, weight, weight}, '{weight, weight, weight}, '{bias_value, bias_value, bias_value, bias_value}, weight);
    end
    image = put(image, offset_at(0), 8, bias_value);
    image = put(image, offset_at(1), 8, bias_value);
    return image;
  endfunction

  // Each field at -8 or 7 (-128 or 127 for biases) or uniform
  function automatic logic [815:0] mixed_set();
    logic [815:0] image;
    image = uniform_set();
    for (int d = 0; d < 2; d++) begin
      for (int nibble = 0; nibble < 60; nibble++) begin
        int pick;
        pick = int'(draw() % 3);
        if (pick == 0) image = put(image, 400 * d + 4 * nibble, 4, -8);
        if (pick == 1) image = put(image, 400 * d + 4 * nibble, 4, 7);
      end
    end
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 16; k++) begin
        int pick;
        pick = int'(draw() % 3);
        if (pick == 0) image = put(image, 400 * d + 240 + 8 * k, 8, -128);
        if (pick == 1) image = put(image, 400 * d + 240 + 8 * k, 8, 127);
      end
      for (int k = 0; k < 8; k++) begin
        int pick;
        pick = int'(draw() % 3);
        if (pick == 0) image = put(image, 400 * d + 368 + 4 * k, 4, -8);
        if (pick == 1) image = put(image, 400 * d + 368 + 4 * k, 4, 7);
      end
    end
    return image;
  endfunction

  // Hold h at -128 with r = 64, so that m reaches 8160, with x = -32
  function automatic logic [815:0] hidden_sum_high_set();
    logic [815:0] image;
    image = '0;
    for (int d = 0; d < 2; d++) begin
      image = fill(image, d, '{-8, -8, -8}, '{0, 0, 7}, '{-128, -128, -128, 127}, -8);
    end
    image = put(image, offset_at(0), 8, 127);
    image = put(image, offset_at(1), 8, 127);
    return image;
  endfunction

  // Hold h at 127 with r = 33, so that m reaches -8160, with x = 31
  function automatic logic [815:0] hidden_sum_low_set();
    logic [815:0] image;
    image = '0;
    for (int d = 0; d < 2; d++) begin
      image = fill(image, d, '{3, 7, -8}, '{0, 0, 7}, '{-128, -128, 127, -128}, -8);
    end
    image = put(image, offset_at(0), 8, -128);
    image = put(image, offset_at(1), 8, -128);
    return image;
  endfunction

  // Pick weight set k and its samples
  localparam int DIRECTED_SETS = 4;
  localparam int SETS = DIRECTED_SETS + MIXED_SETS + RANDOM_SETS;

  function automatic logic [815:0] set_image(int k);
    case (k)
      0: return uniform_fields(-8, -128);
      1: return uniform_fields(7, 127);
      2: return hidden_sum_high_set();
      3: return hidden_sum_low_set();
      default: return k < DIRECTED_SETS + MIXED_SETS ? mixed_set() : uniform_set();
    endcase
  endfunction

  function automatic int set_samples(int k);
    case (k)
      2: return SAMPLES_LOW;
      3: return SAMPLES_HIGH;
      default: return k < DIRECTED_SETS + MIXED_SETS ? SAMPLES_MIXED : SAMPLES_UNIFORM;
    endcase
  endfunction

  function automatic string set_name(int k);
    case (k)
      0: return "all -8, -128";
      1: return "all 7, 127";
      2: return "hidden sum high";
      3: return "hidden sum low";
      default: return k < DIRECTED_SETS + MIXED_SETS ? $sformatf("extremes %0d", k - DIRECTED_SETS) : $sformatf("uniform %0d", k - DIRECTED_SETS - MIXED_SETS);
    endcase
  endfunction

  // Sweep every activation input
  task automatic sweep_activations();
    int failed_before;
    failed_before = failed;
    for (int a = -128; a < 128; a++) begin
      activation_in = 8'(a);
      #0.1;
      check($sformatf("SIG(%0d)", a), int'(sigmoid_out), sigmoid(a));
      check($sformatf("TANH(%0d)", a), int'(tanh_out), tanh(a));
    end
    $display("activations: 512 checks, %0d failed", failed - failed_before);
  endtask

  // Drive the combine directly at its corners and at random
  task automatic sweep_llr();
    int failed_before;
    int forward_values [5];
    int offset_values [4];
    logic [815:0] image;
    failed_before = failed;
    forward_values = '{-4064, -1, 0, 64, 4096};
    offset_values = '{-128, -1, 0, 127};
    image = uniform_set();
    for (int trial = 0; trial < 2100; trial++) begin
      int forward [2];
      int backward [2];
      for (int o = 0; o < 2; o++) begin
        if (trial < 100) begin
          forward[o] = forward_values[(trial + o) % 5];
          backward[o] = forward_values[(trial / 5 + o) % 5];
          image = put(image, offset_at(o), 8, offset_values[(trial / 25 + o) % 4]);
        end else begin
          forward[o] = draw_range(-4064, 4096);
          backward[o] = draw_range(-4064, 4096);
          image = put(image, offset_at(o), 8, draw_range(-128, 127));
          if (trial % 4 == 0) begin
            backward[o] = backward[o] - ((forward[o] + backward[o] + field(image, offset_at(o), 8) * 32) & 127) + 64;
            if (backward[o] > 4096) backward[o] -= 128;
            if (backward[o] < -4064) backward[o] += 128;
          end
        end
        llr_forward[o] = 14'(forward[o]);
        llr_backward[o] = 14'(backward[o]);
      end
      llr_weights = image;
      #0.1;
      for (int o = 0; o < 2; o++) begin
        check($sformatf("LLR[%0d] of %0d + %0d", o, forward[o], backward[o]), int'($signed(llr[6 * o +: 6])), reference_llr(image, o, forward[o], backward[o]));
      end
    end
    $display("combine corners and random: 4200 checks, %0d failed", failed - failed_before);
  endtask

  // Require every corner case
  function automatic void require(string what, bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL coverage: %s", what);
    end
  endfunction

  initial begin
    int round;
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed == 0 ? 32'h1234_5678 : seed;
    end
    $display("datapath testbench, seed %0d", random_state);

    sweep_activations();
    sweep_llr();

    // Reset the loop, then run each weight set for two rounds back to back
    // and drain. Every cycle goes through the one tick below.
    rst_n = 1'b0;
    round = 0;
    for (int k = -1; k < SETS; k++) begin
      int cycles;
      int failed_before;
      int checks_before;
      failed_before = failed;
      checks_before = passed + failed;
      cycles = k < 0 ? 8 : 2 * CONTEXTS * STEPS + IDLE_GAP;
      if (k >= 0) begin
        weights = set_image(k);
      end
      for (int t = 0; t < cycles; t++) begin
        issue_t next;
        next = '0;
        if (k < 0) begin
          rst_n = t >= 4;
        end else if (t < 2 * CONTEXTS * STEPS) begin
          if (t % (CONTEXTS * STEPS) == 0) begin
            prepare_round(round + t / (CONTEXTS * STEPS), set_samples(k));
          end
          next.valid = 1'b1;
          next.round = 8'(round + t / (CONTEXTS * STEPS));
          next.context_index = 4'(t % CONTEXTS);
          next.step = 6'((t % (CONTEXTS * STEPS)) / CONTEXTS);
        end
        tick(next);
      end
      if (k >= 0) begin
        $display("set %-16s rounds %0d-%0d: %0d checks, %0d failed", set_name(k), round, round + 1, passed + failed - checks_before, failed - failed_before);
        round += 2;
      end
    end

    $display("gate inputs: ties odd %0d even %0d, clamped high %0d low %0d", cover_gate_tie_odd, cover_gate_tie_even, cover_gate_high, cover_gate_low);
    $display("candidate inputs: ties odd %0d even %0d, clamped high %0d low %0d, tanh clamped %0d", cover_candidate_tie_odd, cover_candidate_tie_even, cover_candidate_high, cover_candidate_low, cover_tanh_clamp);
    $display("hidden update: ties odd %0d even %0d", cover_update_tie_odd, cover_update_tie_even);
    $display("LLR: ties odd %0d even %0d, clamped high %0d low %0d", cover_llr_tie_odd, cover_llr_tie_even, cover_llr_high, cover_llr_low);
    $display("hidden sum of n with r > 0: %0d to %0d; partials %0d to %0d; first steps over a valid ring %0d", hidden_sum_min, hidden_sum_max, partial_min, partial_max, cover_first_over_ring);

    require("gate input tie, odd quotient", cover_gate_tie_odd > 0);
    require("gate input tie, even quotient", cover_gate_tie_even > 0);
    require("gate input clamped high", cover_gate_high > 0);
    require("gate input clamped low", cover_gate_low > 0);
    require("candidate input tie, odd quotient", cover_candidate_tie_odd > 0);
    require("candidate input tie, even quotient", cover_candidate_tie_even > 0);
    require("candidate input clamped high", cover_candidate_high > 0);
    require("candidate input clamped low", cover_candidate_low > 0);
    require("tanh clamped", cover_tanh_clamp > 0);
    require("hidden update tie, odd quotient", cover_update_tie_odd > 0);
    require("hidden update tie, even quotient", cover_update_tie_even > 0);
    require("LLR tie, odd quotient", cover_llr_tie_odd > 0);
    require("LLR tie, even quotient", cover_llr_tie_even > 0);
    require("LLR clamped high", cover_llr_high > 0);
    require("LLR clamped low", cover_llr_low > 0);
    require("hidden sum of n at 8160", hidden_sum_max == 8160);
    require("hidden sum of n at -8160", hidden_sum_min == -8160);
    require("partial at 4096", partial_max == 4096);
    require("partial at -4064", partial_min == -4064);
    require("first step over a valid ring", cover_first_over_ring > 0);
    require("every LLR pair checked", pair_queue.size() == 0 && !pair_pending);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
