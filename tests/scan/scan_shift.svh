// Scan shift through every chain

  // Shift settings
  localparam int PATTERN = 256;
  localparam int MAX_CHAIN = 20000;

  int length [CHAINS];
  bit inverting [CHAINS];
  bit stream_in [CHAINS][$];
  bit stream_out [CHAINS][$];
  bit [31:0] lfsr [CHAINS];
  int failures = 0;

  // Read the chain lengths and polarities traced from the netlist
  task automatic read_chains();
    string path;
    string in_port;
    string out_port;
    string word;
    int file;
    int index;
    int chain_length;
    int parity;
    int count = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", path);
    end
    while ($fscanf(file, "%s %d %s %s %d %d", word, index, in_port, out_port, chain_length, parity) == 6) begin
      if (word != "chain" || index < 0 || index >= CHAINS || chain_length < 0 || chain_length > MAX_CHAIN) begin
        $fatal(1, "scan: bad line for chain %0d in %s", index, path);
      end
      length[index] = chain_length;
      inverting[index] = parity[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan: %0d chains in %s, the bench drives %0d", count, path, CHAINS);
    end
  endtask

  function automatic int longest();
    int result = 0;
    foreach (length[chain]) begin
      result = length[chain] > result ? length[chain] : result;
    end
    return result;
  endfunction

  // A chain of length 0 could not be traced from the netlist
  function automatic int shortest();
    int result = MAX_CHAIN;
    foreach (length[chain]) begin
      result = length[chain] > 0 && length[chain] < result ? length[chain] : result;
    end
    return result;
  endfunction

  // Step each chain's own pseudo-random source
  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // Find the delay at which the output repeats the input, in either polarity
  function automatic int measured_delay(int chain, output bit polarity);
    for (int delay = 1; delay + PATTERN <= stream_out[chain].size(); delay++) begin
      for (int sense = 0; sense < 2; sense++) begin
        bit agree = 1;
        for (int k = delay; k < delay + PATTERN; k++) begin
          if (stream_out[chain][k] != (stream_in[chain][k - delay] ^ sense[0])) begin
            agree = 0;
            break;
          end
        end
        if (agree) begin
          polarity = sense[0];
          return delay;
        end
      end
    end
    polarity = 0;
    return -1;
  endfunction

  // Shift the pattern through, then judge every chain
  task automatic shift_and_check();
    int cycles;
    read_chains();
    cycles = longest() + PATTERN + 8;
    foreach (lfsr[chain]) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
    end
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Sample each output before the edge and set the next input bit, so
    // that a bit set before edge n is seen before edge n + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        stream_out[chain].push_back(chain_output(chain));
        value = next_bit(chain);
        stream_in[chain].push_back(value);
        drive_input(chain, value);
      end
      if (cycle % 2000 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit polarity;
      int delay;
      int wrong = 0;
      if (length[chain] == 0) begin
        failures++;
        $display("scan: chain %0d: not traced from the netlist, so not judged", chain);
        continue;
      end
      delay = measured_delay(chain, polarity);
      for (int k = length[chain]; k < length[chain] + PATTERN; k++) begin
        if (stream_out[chain][k] !== (stream_in[chain][k - length[chain]] ^ inverting[chain])) begin
          wrong++;
        end
      end
      if (wrong == 0 && delay == length[chain] && polarity == inverting[chain]) begin
        $display("scan: chain %0d: %0d flops, %s, pattern out after %0d cycles",
                 chain, length[chain], inverting[chain] ? "inverting" : "not inverting", delay);
      end else begin
        string sense = polarity ? ", inverted" : "";
        failures++;
        $display("scan: chain %0d: %0d of %0d bits wrong after %0d flops (%s); the output repeats the input after %0d cycles%s",
                 chain, wrong, PATTERN, length[chain], inverting[chain] ? "inverting" : "not inverting", delay, sense);
      end
    end
    if (failures > 0) begin
      $display("scan: FAIL %0d of %0d chains do not shift the pattern through their traced length", failures, CHAINS);
      $fatal(1, "scan: %0d chains failed", failures);
    end
    $display("scan: PASS %0d chains of %0d to %0d flops shift %0d bits through, each after exactly its length",
             CHAINS, shortest(), longest(), PATTERN);
    $finish;
  endtask
