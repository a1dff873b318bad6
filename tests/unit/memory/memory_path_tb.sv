// Memory path testbench

`timescale 1ns / 1ps

module memory_path_tb;

  // Register map
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_MEM_TEST = 16'h0014;
  localparam logic [15:0] ADDR_STAGE = 16'h1000;
  localparam logic [15:0] ADDR_REORDER = 16'h2000;
  localparam int STATUS_MEM_READY = 3;
  localparam int STATUS_MEM_REFUSED = 9;

  localparam int WORDS = 256;
  localparam int REG_TIMEOUT = 200;
  localparam int MAX_REPORTS = 20;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n;
  logic port_rst_n;

  always #0.4445 clk = !clk;

  initial begin
    #1.317;
    forever #2.0 reg_clk = !reg_clk;
  end

  rne_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  rne_reset_sync u_port_reset (.clk(reg_clk), .rst_n_in(reg_rst_n), .test_mode(test_mode), .rst_n_out(port_rst_n));

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        core_ack;
  logic [31:0] core_read_data;

  rne_register_bridge u_bridge (
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data)
  );

  // Control registers, with the held fields as the memory test unit presents them
  logic        core_held_write;
  logic [7:0]  core_address_page;
  logic        core_address_bit4;
  logic [1:0]  core_command;
  logic [15:0] core_held_address;
  logic [31:0] core_held_write_data;
  logic        load_busy;
  logic        loaded;
  logic        load_request;
  logic        drain;
  logic        weight_enable;
  logic        weight_write;
  logic [5:0]  weight_address;
  logic [27:0] weight_write_data;
  logic [27:0] weight_read_data;
  logic [1:0]  register_state;
  logic        request_synced;
  logic [2:0]  unsent_rounds;
  logic        overflow_next;
  logic [31:0] drop_count;
  logic [31:0] drop_count_next;
  logic        overflow_eco;
  logic [31:0] drop_count_eco;
  logic [31:0] read_data_next;
  logic [31:0] read_data_eco;

  assign core_held_address = {core_address_page, held_address[7:5], core_address_bit4, held_address[3:0]};
  assign core_held_write_data = {held_write_data[31:2], core_command};

  rne_control_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .held_write        (core_held_write),
    .held_address      (core_held_address),
    .held_write_data   (core_held_write_data),
    .core_ack          (core_ack),
    .core_read_data    (core_read_data),
    .load_busy         (load_busy),
    .loaded            (loaded),
    .staged            (1'b0),
    .round_start       (1'b0),
    .round_sent        (1'b0),
    .drop              (1'b0),
    .load_request      (load_request),
    .drain             (drain),
    .weight_enable     (weight_enable),
    .weight_write      (weight_write),
    .weight_address    (weight_address),
    .weight_write_data (weight_write_data),
    .weight_read_data  (weight_read_data),
    .state             (register_state),
    .request_synced    (request_synced),
    .unsent_rounds     (unsent_rounds),
    .overflow_next     (overflow_next),
    .drop_count        (drop_count),
    .drop_count_next   (drop_count_next),
    .overflow_eco      (overflow_eco),
    .drop_count_eco    (drop_count_eco),
    .read_data_next    (read_data_next),
    .read_data_eco     (read_data_eco)
  );

  // Weight loader with the weight SRAM, which a window access reads and discards
  logic        weight_valid;
  logic [4:0]  weight_index;
  logic [27:0] weight_data;
  logic        load_pending;
  logic        load_running;
  logic [2:0]  load_tail;

  rne_weight_loader u_loader (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .load_request   (load_request),
    .round_start    (1'b0),
    .round_written  (1'b0),
    .access_enable  (weight_enable),
    .access_write   (weight_write),
    .access_address (weight_address),
    .access_data    (weight_write_data),
    .read_data      (weight_read_data),
    .load_busy      (load_busy),
    .loaded         (loaded),
    .weight_valid   (weight_valid),
    .weight_index   (weight_index),
    .weight_data    (weight_data),
    .load_pending   (load_pending),
    .load_running   (load_running),
    .load_tail      (load_tail)
  );

  // Memory test unit
  logic         in_valid_eco;
  logic         test_select;
  logic [3:0]   test_enable;
  logic         test_write;
  logic [7:0]   test_address;
  logic [127:0] test_write_data;
  logic [63:0]  staging_word [2];
  logic [127:0] reorder_word [2];

  rne_memory_test u_memory_test (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .state             (register_state),
    .request_seen      (request_synced),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .core_held_write   (core_held_write),
    .core_address_page (core_address_page),
    .core_address_bit4 (core_address_bit4),
    .core_command      (core_command),
    .load_pending      (load_pending),
    .load_running      (load_running),
    .load_tail         (load_tail),
    .staged_rounds     (2'b00),
    .unsent_rounds     (unsent_rounds),
    .in_valid_next     (1'b0),
    .in_valid_eco      (in_valid_eco),
    .overflow_next     (overflow_next),
    .overflow_eco      (overflow_eco),
    .drop_count        (drop_count),
    .drop_count_next   (drop_count_next),
    .drop_count_eco    (drop_count_eco),
    .read_data_next    (read_data_next),
    .read_data_eco     (read_data_eco),
    .test_select       (test_select),
    .test_enable       (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .staging_word_0    (staging_word[0]),
    .staging_word_1    (staging_word[1]),
    .reorder_word_0    (reorder_word[0]),
    .reorder_word_1    (reorder_word[1])
  );

  // The four SRAMs, with their function ports idle
  logic [47:0] staging_data [2];
  logic [95:0] reorder_data [2];

  for (genvar p = 0; p < 2; p++) begin : g_parity
    rne_staging_ram u_staging (
      .clk             (clk),
      .enable          (1'b0),
      .write           (1'b0),
      .address         (8'd0),
      .write_data      (48'd0),
      .read_data       (staging_data[p]),
      .test_select     (test_select),
      .test_enable     (test_enable[p]),
      .test_write      (test_write),
      .test_address    (test_address),
      .test_write_data (test_write_data[63:0]),
      .read_word       (staging_word[p])
    );

    rne_reorder_ram u_reorder (
      .clk             (clk),
      .enable          (1'b0),
      .write           (1'b0),
      .address         (8'd0),
      .write_data      (96'd0),
      .read_data       (reorder_data[p]),
      .test_select     (test_select),
      .test_enable     (test_enable[2 + p]),
      .test_write      (test_write),
      .test_address    (test_address),
      .test_write_data (test_write_data),
      .read_word       (reorder_word[p])
    );
  end

  // Results
  longint cycle = 0;
  longint transfers = 0;
  int errors = 0;

  always @(posedge clk)
    cycle++;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Four-phase transfer, driven 100 ps after a rising reg_clk edge
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #0.1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #0.1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %h", address));
      $finish;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      #0.1;
    end while (reg_ack !== 1'b0);
    transfers++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    transfer(1'b1, address, data, read_data);
    if (read_data !== 32'h0)
      fail($sformatf("write to %h returned read data %h", address, read_data));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    transfer(1'b0, address, '0, data);
  endtask

  // SRAMs 0 and 1 are the staging SRAMs and 2 and 3 the reorder SRAMs
  function automatic int last_lane(int ram);
    return (ram < 2) ? 1 : 3;
  endfunction

  function automatic logic [15:0] lane_address(int ram, int word, int lane);
    if (ram < 2)
      return ADDR_STAGE + 16'(16'h800 * ram + 8 * word + 4 * lane);
    return ADDR_REORDER + 16'(16'h1000 * (ram - 2) + 16 * word + 4 * lane);
  endfunction

  task automatic check_lane(input int ram, input int word, input int lane, input logic [31:0] expected);
    logic [31:0] data;
    read_register(lane_address(ram, word, lane), data);
    if (data !== expected)
      fail($sformatf("%s[%0d][%0d][%0d] read %h, expected %h", (ram < 2) ? "STAGE" : "REORDER", ram % 2, word, lane,
                     data, expected));
  endtask

  // Fill the write buffer's three entries, so that a write to the last lane
  // writes the whole word with one value
  task automatic fill_buffer(input logic [31:0] value);
    for (int l = 0; l < 3; l++)
      write_register(lane_address(2, 0, l), value);
  endtask

  // One March element over every word of every SRAM: read the old value
  // from every lane, then write the new one to the whole word
  task automatic march_element(input string name, input bit down, input int old_value, input int new_value);
    int word;
    longint first;
    first = cycle;
    for (int ram = 0; ram < 4; ram++) begin
      if (new_value >= 0)
        fill_buffer({32{new_value[0]}});
      for (int k = 0; k < WORDS; k++) begin
        word = down ? WORDS - 1 - k : k;
        if (old_value >= 0)
          for (int l = 0; l <= last_lane(ram); l++)
            check_lane(ram, word, l, {32{old_value[0]}});
        if (new_value >= 0)
          write_register(lane_address(ram, word, last_lane(ram)), {32{new_value[0]}});
      end
    end
    $display("march: %-12s %0d cycles, %0d transfers so far, %0d errors", name, cycle - first, transfers, errors);
  endtask

  // Data unique to each lane of each SRAM, written everywhere before it is
  // read back, so that two addresses that reach one word show
  function automatic logic [31:0] lane_tag(int ram, int word, int lane);
    logic [15:0] address;
    address = lane_address(ram, word, lane);
    return {~address, address};
  endfunction

  task automatic address_pass();
    longint first;
    first = cycle;
    for (int ram = 0; ram < 4; ram++)
      for (int w = 0; w < WORDS; w++)
        for (int l = 0; l <= last_lane(ram); l++)
          write_register(lane_address(ram, w, l), lane_tag(ram, w, l));
    for (int ram = 0; ram < 4; ram++)
      for (int w = 0; w < WORDS; w++)
        for (int l = 0; l <= last_lane(ram); l++)
          check_lane(ram, w, l, lane_tag(ram, w, l));
    $display("march: %-12s %0d cycles, %0d transfers so far, %0d errors", "address", cycle - first, transfers,
             errors);
  endtask

  task automatic check_status(input bit ready, input bit refused, input string what);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[STATUS_MEM_READY] !== ready || status[STATUS_MEM_REFUSED] !== refused)
      fail($sformatf("%s: STATUS %h, expected MEM_READY %b and MEM_REFUSED %b", what, status, ready, refused));
  endtask

  // Run the test procedure with a March C- and an address pass
  initial begin
    logic [31:0] status;
    int polls;
    longint start;

    fork
      begin
        #(4.0e6);
        fail("watchdog: the march did not end within 4 ms");
        $display("FAIL: memory path march, %0d errors", errors);
        $finish;
      end
    join_none

    #40;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8)
      @(posedge reg_clk);
    start = cycle;

    // A refused read first, then entry
    check_lane(0, 0, 0, 32'h0);
    check_status(1'b0, 1'b1, "STATUS after a refused read");
    write_register(ADDR_STATUS, 32'h0000_0200);
    write_register(ADDR_MEM_TEST, 32'h1);
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (!status[STATUS_MEM_READY] && polls < 20);
    check_status(1'b1, 1'b0, "STATUS in the memory test mode");
    $display("march: MEM_READY after %0d polls", polls);

    // March C-
    march_element("up w0", 1'b0, -1, 0);
    march_element("up r0 w1", 1'b0, 0, 1);
    march_element("up r1 w0", 1'b0, 1, 0);
    march_element("down r0 w1", 1'b1, 0, 1);
    march_element("down r1 w0", 1'b1, 1, 0);
    march_element("up r0", 1'b0, 0, -1);
    address_pass();

    // The test passes only on MEM_READY and no refusal
    check_status(1'b1, 1'b0, "final STATUS of the test");
    write_register(ADDR_MEM_TEST, 32'h0);
    check_status(1'b0, 1'b0, "STATUS after ENABLE cleared");

    $display("march: %0d transfers in %0d cycles", transfers, cycle - start);
    if (errors == 0)
      $display("PASS: memory path march, every bit of every word of the four SRAMs");
    else
      $display("FAIL: memory path march, %0d errors", errors);
    $finish;
  end

endmodule
