// Top smoke testbench
`timescale 1ps / 1ps

module tb_rne_top;

  parameter int N_TILES = 16;
  parameter bit ECHO_TILE = 0;
  parameter int FULL_ROUNDS = 3;
  parameter int TAIL_BEATS = 100;
  parameter int SECOND_BEATS = 300;
  parameter int BURST_BEATS = 1100;

  localparam int ROUND_BEATS = 16 * N_TILES;
  localparam int ROUND_SYMBOLS = 8 * ROUND_BEATS;
  localparam int CLK_HALF = 444;
  localparam int REG_HALF = 2000;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        llr_valid;
  logic [95:0] llr_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [20:0] scan_out;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #1234;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  rne_top #(.N_TILES(N_TILES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (21'd0),
    .scan_out  (scan_out)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Register port transfers
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #100;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no acknowledge for address %h", address));
        break;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    #100;
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== value) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
    end else begin
      $display("  %s = %h", name, data);
    end
  endtask

  // Stream record, one entry per accepted sample
  logic [5:0] samples [$];
  int         stream_first [4] = '{0, 0, 0, 0};
  int         current_stream = 0;
  logic [27:0] image [30];

  function automatic int stream_length(input int stream_index);
    return stream_index == current_stream ? samples.size() - stream_first[stream_index]
                                          : stream_first[stream_index + 1] - stream_first[stream_index];
  endfunction

  function automatic int sample_at(input int stream_index, input longint t);
    int index;
    logic [5:0] code;
    if (t < 0 || t >= stream_length(stream_index)) begin
      return 0;
    end
    index = stream_first[stream_index] + int'(t);
    code = samples[index];
    return code[5] ? int'(code) - 64 : int'(code);
  endfunction

  // Reference arithmetic of the specification
  function automatic int rhe(input longint v, input int k);
    longint q;
    longint f;
    longint half;
    q = v >>> k;
    f = v - (q <<< k);
    half = longint'(1) <<< (k - 1);
    if (f > half || (f == half && q[0])) begin
      return int'(q + 1);
    end
    return int'(q);
  endfunction

  function automatic int sat(input int v, input int lo, input int hi);
    return v < lo ? lo : v > hi ? hi : v;
  endfunction

  function automatic int activation(input int a, input bit is_tanh);
    int sig_knots[17] = '{1, 2, 5, 14, 37, 97, 244, 551, 1024, 1497, 1804, 1951, 2011, 2034, 2043, 2046, 2047};
    int tanh_knots[17] = '{-2047, -2044, -2038, -2021, -1974, -1854, -1560, -946, 0, 946, 1560, 1854, 1974,
                           2021, 2038, 2044, 2047};
    int s;
    int t;
    int k0;
    int k1;
    s = (a + 128) >> 4;
    t = (a + 128) & 15;
    k0 = is_tanh ? tanh_knots[s] : sig_knots[s];
    k1 = is_tanh ? tanh_knots[s + 1] : sig_knots[s + 1];
    if (is_tanh) begin
      return sat(rhe(16 * k0 + (k1 - k0) * t, 8), -128, 127);
    end
    return sat(rhe(16 * k0 + (k1 - k0) * t, 8), 0, 128);
  endfunction

  function automatic int field(input int offset, input int bits);
    int value;
    int bit_index;
    value = 0;
    for (int b = 0; b < bits; b++) begin
      bit_index = offset + b;
      if (bit_index < 840 && image[bit_index / 28][bit_index % 28]) begin
        value |= 1 << b;
      end
    end
    if (value >= (1 << (bits - 1))) begin
      value -= 1 << bits;
    end
    return value;
  endfunction

  // Hidden states of one pass of window w, per output position
  function automatic void run_pass(input int stream_index, input longint w, input bit backward,
                                   output int partial [32][2]);
    int base;
    int h [4];
    int hn [4];
    int x;
    longint az;
    longint ar;
    longint m;
    longint an;
    longint v;
    int z;
    int r;
    int n;
    int position;
    base = backward ? 400 : 0;
    for (int i = 0; i < 4; i++) h[i] = 0;
    for (int s = 0; s < 40; s++) begin
      x = backward ? sample_at(stream_index, 32 * w + 39 - s) : sample_at(stream_index, 32 * w - 8 + s);
      for (int i = 0; i < 4; i++) begin
        az = (field(base + 192 + 4 * i, 4) * x) * 16 + field(base + 240 + 8 * i, 8) * 32;
        ar = (field(base + 192 + 4 * (4 + i), 4) * x) * 16 + field(base + 240 + 8 * (4 + i), 8) * 32;
        m = field(base + 240 + 8 * (12 + i), 8) * 32;
        for (int j = 0; j < 4; j++) begin
          az += field(base + 4 * (4 * i + j), 4) * h[j];
          ar += field(base + 4 * (16 + 4 * i + j), 4) * h[j];
          m += field(base + 4 * (32 + 4 * i + j), 4) * h[j];
        end
        z = activation(sat(rhe(az, 5), -128, 127), 1'b0);
        r = activation(sat(rhe(ar, 5), -128, 127), 1'b0);
        an = r * m + ((field(base + 192 + 4 * (8 + i), 4) * x) * 16 + field(base + 240 + 8 * (8 + i), 8) * 32) * 128;
        n = activation(sat(rhe(an, 11), -128, 127), 1'b1);
        v = n * 128 + z * (h[i] - n);
        hn[i] = sat(rhe(v, 7), -128, 127);
      end
      for (int i = 0; i < 4; i++) h[i] = hn[i];
      if (s >= 8) begin
        position = backward ? 39 - s : s - 8;
        for (int o = 0; o < 2; o++) begin
          partial[position][o] = 0;
          for (int i = 0; i < 4; i++) begin
            partial[position][o] += field(base + 368 + 4 * (4 * o + i), 4) * h[i];
          end
        end
      end
    end
  endfunction

  // Expected output beat a of round r of a stream
  function automatic logic [95:0] expected_beat(input int stream_index, input longint round, input int a);
    logic [95:0] beat;
    longint t;
    longint w;
    int p;
    int forward [32][2];
    int backward [32][2];
    beat = '0;
    t = longint'(ROUND_SYMBOLS) * round + 8 * a;
    if (ECHO_TILE) begin
      for (int i = 0; i < 8; i++) begin
        beat[12 * i +: 6] = 6'(sample_at(stream_index, t + i));
        beat[12 * i + 6 +: 6] = ((t + i) % 32) / 8 < 2 ? 6'(sample_at(stream_index, t + i - 8))
                                                        : 6'(sample_at(stream_index, t + i + 8));
      end
      return beat;
    end
    w = t / 32;
    p = int'(t % 32);
    run_pass(stream_index, w, 1'b0, forward);
    run_pass(stream_index, w, 1'b1, backward);
    for (int i = 0; i < 8; i++) begin
      for (int o = 0; o < 2; o++) begin
        beat[12 * i + 6 * o +: 6] = 6'(sat(rhe(forward[p + i][o] + backward[p + i][o] + field(800 + 8 * o, 8) * 32, 7),
                                          -32, 31));
      end
    end
    return beat;
  endfunction

  // Output record
  logic [95:0] output_beats [$];
  int          output_cycles [$];

  always @(posedge clk) begin
    if (rst_n && llr_valid) begin
      output_beats.push_back(llr_data);
      output_cycles.push_back(cycle);
    end
  end

  // Sample driver at the sustained rate, four beats in five for 16 tiles
  localparam int BEATS_IN_FIVE = N_TILES / 4;

  // Record the beats that the staging accepts
  always @(posedge clk) begin
    if (rst_n && dut.u_staging.in_valid_q && dut.u_staging.accept) begin
      for (int i = 0; i < 8; i++) samples.push_back(dut.u_staging.in_data_q[6 * i +: 6]);
    end
  end

  task automatic send_beats(input int stream_index, input int count, input bit burst);
    logic [47:0] data;
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk);
      if (current_stream != stream_index) begin
        stream_first[stream_index] = samples.size();
        current_stream = stream_index;
      end
      if (!burst && cycle % 5 >= BEATS_IN_FIVE) begin
        smp_valid = 1'b0;
      end else begin
        data = {$urandom, $urandom};
        smp_valid = 1'b1;
        smp_data = data;
        sent++;
      end
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic wait_rounds_sent(input int rounds, input int limit);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      repeat (200) @(posedge clk);
      reg_read(16'h000C, data);
      tries++;
    end while (data < rounds && tries < limit);
    if (data < rounds) fail($sformatf("only %0d rounds sent, expected %0d", data, rounds));
  endtask

  // Compare the output of one stream
  task automatic check_stream(input int stream_index, input int first_beat, input int rounds);
    logic [95:0] expected;
    int mismatches;
    mismatches = 0;
    for (int r = 0; r < rounds; r++) begin
      for (int a = 0; a < ROUND_BEATS; a++) begin
        expected = expected_beat(stream_index, r, a);
        if (output_beats[first_beat + r * ROUND_BEATS + a] !== expected) begin
          if (mismatches < 8) begin
            fail($sformatf("stream %0d round %0d beat %0d: %h, expected %h", stream_index, r, a,
                           output_beats[first_beat + r * ROUND_BEATS + a], expected));
          end else begin
            errors++;
          end
          mismatches++;
        end
      end
    end
    $display("  stream %0d: %0d rounds compared, %0d beats differ", stream_index, rounds, mismatches);
    $display("  first beats of the stream: %h %h", output_beats[first_beat], output_beats[first_beat + 1]);
  endtask

  // Run one stream of the model's cases against its expected output
  task automatic run_case(input string prefix);
    logic [27:0] words [30];
    logic [47:0] beats [$];
    logic [95:0] expected [$];
    logic [47:0] beat;
    logic [95:0] result;
    int file;
    int mismatches;
    $readmemh({prefix, ".weights.hex"}, words);
    file = $fopen({prefix, ".input.hex"}, "r");
    if (file == 0) begin
      fail({"cannot read ", prefix, ".input.hex"});
      return;
    end
    while ($fscanf(file, "%h", beat) == 1) beats.push_back(beat);
    $fclose(file);
    file = $fopen({prefix, ".expected.hex"}, "r");
    if (file == 0) begin
      fail({"cannot read ", prefix, ".expected.hex"});
      return;
    end
    while ($fscanf(file, "%h", result) == 1) expected.push_back(result);
    $fclose(file);
    $display("case %s: %0d input and %0d output beats", prefix, beats.size(), expected.size());
    for (int a = 0; a < 30; a++) reg_write(16'h0100 + 16'(4 * a), {4'd0, words[a]});
    reg_write(16'h0004, 32'h0000_0001);
    do reg_read(16'h0008, data_case); while (data_case[0]);
    output_beats.delete();
    foreach (beats[k]) begin
      @(negedge clk);
      while (cycle % 5 >= BEATS_IN_FIVE) begin
        smp_valid = 1'b0;
        @(negedge clk);
      end
      smp_valid = 1'b1;
      smp_data = beats[k];
    end
    @(negedge clk);
    smp_valid = 1'b0;
    repeat (20) @(posedge clk);
    reg_write(16'h0004, 32'h0000_0002);
    wait_rounds_sent(expected.size() / ROUND_BEATS, 100);
    repeat (20) @(posedge clk);
    mismatches = 0;
    if (output_beats.size() != expected.size()) begin
      fail($sformatf("%0d output beats, expected %0d", output_beats.size(), expected.size()));
    end else begin
      foreach (expected[k]) begin
        if (output_beats[k] !== expected[k]) begin
          if (mismatches < 8) fail($sformatf("beat %0d: %h, expected %h", k, output_beats[k], expected[k]));
          mismatches++;
        end
      end
    end
    errors += mismatches > 8 ? mismatches - 8 : 0;
    $display("  %0d beats differ", mismatches);
  endtask

  logic [31:0] data_case;

  initial begin
    logic [31:0] data;
    string case_prefix;
    int first_rounds;
    int second_rounds;
    int burst_rounds;
    int accepted_beats;
    int duty_start;
    int duty_end;
    int duty_count;

    // Reset both domains, with checks off until the reset has reached every tile
    $display("reset");
    $assertoff;
    #100;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (48) @(posedge clk);
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    $asserton;

    // A case of the model instead of the smoke run
    if ($value$plusargs("case=%s", case_prefix)) begin
      run_case(case_prefix);
      if (errors == 0) $display("PASS");
      else $display("FAIL: %0d errors", errors);
      $finish;
    end

    // Registers
    $display("registers");
    expect_reg(16'h0000, 32'hFFFF_FFFF, 32'h524E_0001, "ID");
    expect_reg(16'h0008, 32'hFFFF_FFFF, 32'h0000_0000, "STATUS");
    expect_reg(16'h0020, 32'hFFFF_FFFF, 32'h0000_0000, "unmapped");
    for (int a = 0; a < 30; a++) begin
      image[a] = a == 29 ? 28'($urandom % 16) : 28'($urandom);
      reg_write(16'h0100 + 16'(4 * a), {4'hF, image[a]});
    end
    reg_write(16'h0100 + 16'(4 * 63), 32'h0ABC_DEF1);
    expect_reg(16'h0100, 32'hFFFF_FFFF, {4'd0, image[0]}, "WEIGHT[0]");
    expect_reg(16'h0100 + 16'(4 * 29), 32'hFFFF_FFFF, {4'd0, image[29]}, "WEIGHT[29]");
    expect_reg(16'h01FC, 32'hFFFF_FFFF, 32'h0ABC_DEF1, "WEIGHT[63]");

    // Weight load
    $display("weight load");
    reg_write(16'h0004, 32'h0000_0001);
    do reg_read(16'h0008, data); while (data[0]);
    expect_reg(16'h0008, 32'h0000_0107, 32'h0000_0004, "STATUS after load");

    // First stream, then a drain
    $display("stream 0: %0d rounds and %0d beats at %0d in 5", FULL_ROUNDS, TAIL_BEATS, BEATS_IN_FIVE);
    send_beats(0, FULL_ROUNDS * ROUND_BEATS + TAIL_BEATS, 1'b0);
    repeat (20) @(posedge clk);
    expect_reg(16'h0008, 32'h0000_0002, 32'h0000_0002, "STATUS while active");
    reg_write(16'h0004, 32'h0000_0002);
    first_rounds = FULL_ROUNDS + 1;
    wait_rounds_sent(first_rounds, 100);
    $display("  %0d output beats", output_beats.size());

    // Second stream after the drain
    $display("stream 1: %0d beats", SECOND_BEATS);
    send_beats(1, SECOND_BEATS, 1'b0);
    repeat (20) @(posedge clk);
    reg_write(16'h0004, 32'h0000_0002);
    reg_write(16'h0004, 32'h0000_0002);
    second_rounds = (SECOND_BEATS + ROUND_BEATS - 1) / ROUND_BEATS;
    wait_rounds_sent(first_rounds + second_rounds, 100);
    repeat (400) @(posedge clk);
    expect_reg(16'h0010, 32'hFFFF_FFFF, 32'd0, "DROP_COUNT");

    // Third stream in one burst, which overflows
    $display("stream 2: burst of %0d beats", BURST_BEATS);
    send_beats(2, BURST_BEATS, 1'b1);
    repeat (20) @(posedge clk);
    reg_write(16'h0004, 32'h0000_0002);
    accepted_beats = stream_length(2) / 8;
    burst_rounds = (accepted_beats + ROUND_BEATS - 1) / ROUND_BEATS;
    $display("  %0d beats accepted", accepted_beats);
    wait_rounds_sent(first_rounds + second_rounds + burst_rounds, 100);
    repeat (400) @(posedge clk);
    expect_reg(16'h0010, 32'hFFFF_FFFF, 32'(BURST_BEATS - accepted_beats), "DROP_COUNT");
    if (accepted_beats == BURST_BEATS) fail("the burst dropped nothing");
    expect_reg(16'h0008, 32'h0000_0107, 32'h0000_0104, "STATUS after the burst");
    reg_write(16'h0008, 32'h0000_0100);
    expect_reg(16'h0008, 32'h0000_0107, 32'h0000_0004, "STATUS after clearing OVERFLOW");

    // Status at the end
    $display("status");
    expect_reg(16'h000C, 32'hFFFF_FFFF, 32'(first_rounds + second_rounds + burst_rounds), "ROUND_COUNT");

    // Output count, order and duty
    $display("output");
    if (output_beats.size() != (first_rounds + second_rounds + burst_rounds) * ROUND_BEATS) begin
      fail($sformatf("%0d output beats, expected %0d", output_beats.size(),
                     (first_rounds + second_rounds + burst_rounds) * ROUND_BEATS));
    end else begin
      check_stream(0, 0, first_rounds);
      check_stream(1, first_rounds * ROUND_BEATS, second_rounds);
      check_stream(2, (first_rounds + second_rounds) * ROUND_BEATS, burst_rounds);
      duty_start = output_cycles[0];
      duty_end = output_cycles[2 * ROUND_BEATS];
      duty_count = 2 * ROUND_BEATS;
      $display("  llr_valid duty %0d / %0d over rounds 0 and 1", duty_count, duty_end - duty_start);
      if (duty_end - duty_start != 2 * 320) begin
        fail($sformatf("rounds 0 and 1 took %0d cycles on the output, expected 640", duty_end - duty_start));
      end
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  final $display("ended at cycle %0d", cycle);

  // Stop a hung run
  initial begin
    #(64'd400_000_000);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
