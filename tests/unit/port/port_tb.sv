// Register port testbench

`timescale 1ns / 1ps

module port_tb;

  // Register map
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_MEM_TEST = 16'h0014;
  localparam logic [15:0] ADDR_WEIGHT = 16'h0100;
  localparam logic [15:0] ADDR_STAGE = 16'h1000;
  localparam logic [15:0] ADDR_REORDER = 16'h2000;
  localparam int STATUS_LOAD_BUSY = 0;
  localparam int STATUS_LOADED = 2;
  localparam int STATUS_MEM_READY = 3;
  localparam int STATUS_MEM_REFUSED = 9;

  localparam int REG_TIMEOUT = 200;
  localparam int MAX_REPORTS = 20;
  localparam int WEIGHT_WORDS = 30;

  // A transfer takes 8 reg_clk cycles, so at the nominal clocks the core
  // sees the access that follows CTRL.LOAD 36 clk cycles after the load
  // request, in the second cycle after a load in the mode has ended. The
  // loads are therefore repeated with the core clock up to 5% slower, where
  // that access meets the load's end or waits for it, until enough accesses
  // of each kind have done so. The first period is the nominal one at the
  // bench's 1 ps step.
  localparam int CLK_STEPS = 4;
  localparam real CLK_HALF_PERIODS [CLK_STEPS] = '{0.445, 0.449, 0.454, 0.467};
  localparam int NOMINAL_LOADS = 14;
  localparam int LOADS_MET = 4;
  localparam int MAX_LOADS = 100;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic lone_reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n;
  logic port_rst_n;
  logic lone_port_rst_n;

  real clk_half = CLK_HALF_PERIODS[0];

  always #(clk_half) clk = !clk;

  initial begin
    #1.317;
    forever #2.0 reg_clk = !reg_clk;
  end

  rne_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  rne_reset_sync u_port_reset (.clk(reg_clk), .rst_n_in(reg_rst_n), .test_mode(test_mode), .rst_n_out(port_rst_n));
  rne_reset_sync u_lone_reset (.clk(reg_clk), .rst_n_in(lone_reg_rst_n), .test_mode(test_mode),
                               .rst_n_out(lone_port_rst_n));

  // Host signals, steered to the memory path or to the lone bridge
  logic        lone = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        path_ack;
  logic [31:0] path_rdata;
  logic        lone_ack;
  logic [31:0] lone_rdata;

  assign reg_ack = lone ? lone_ack : path_ack;
  assign reg_rdata = lone ? lone_rdata : path_rdata;

  // Memory path: bridge, core register logic, weight loader and memory test unit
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
    .reg_req         (reg_req && !lone),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (path_ack),
    .reg_rdata       (path_rdata),
    .request         (request),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data)
  );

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

  // Lone bridge, whose core side is a responder that answers each request
  // with its address and a count. The responder can keep its acknowledge up
  // for a set number of clk cycles after the request falls, as a core on a
  // slower clock would.
  logic        lone_request;
  logic        lone_held_write;
  logic [15:0] lone_held_address;
  logic [31:0] lone_held_write_data;
  logic        responder_ack;
  logic [31:0] responder_data;

  rne_register_bridge u_lone_bridge (
    .reg_clk         (reg_clk),
    .reg_rst_n       (lone_port_rst_n),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .reg_req         (reg_req && lone),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (lone_ack),
    .reg_rdata       (lone_rdata),
    .request         (lone_request),
    .held_write      (lone_held_write),
    .held_address    (lone_held_address),
    .held_write_data (lone_held_write_data),
    .core_ack        (responder_ack),
    .core_read_data  (responder_data)
  );

  logic responder_seen;

  rne_sync u_responder_sync (.clk(clk), .rst_n(core_rst_n), .d(lone_request), .q(responder_seen));

  typedef enum logic [1:0] {
    RESPONDER_IDLE,
    RESPONDER_DONE,
    RESPONDER_HOLD
  } responder_state_t;

  responder_state_t responder_state;
  int               ack_hold_cycles = 0;
  int               hold_left;
  int               served = 0;
  logic [15:0]      served_address;
  realtime          served_at;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      responder_state <= RESPONDER_IDLE;
      responder_ack <= 1'b0;
      responder_data <= '0;
    end else begin
      case (responder_state)
        RESPONDER_IDLE: begin
          if (responder_seen) begin
            responder_ack <= 1'b1;
            responder_data <= {lone_held_address, 16'(served + 1)};
            served <= served + 1;
            served_address <= lone_held_address;
            served_at <= $realtime;
            responder_state <= RESPONDER_DONE;
          end
        end
        RESPONDER_DONE: begin
          if (!responder_seen && ack_hold_cycles == 0) begin
            responder_ack <= 1'b0;
            responder_state <= RESPONDER_IDLE;
          end else if (!responder_seen) begin
            hold_left <= ack_hold_cycles;
            responder_state <= RESPONDER_HOLD;
          end
        end
        default: begin
          if (hold_left <= 1) begin
            responder_ack <= 1'b0;
            responder_state <= RESPONDER_IDLE;
          end else begin
            hold_left <= hold_left - 1;
          end
        end
      endcase
    end
  end

  // Results
  longint cycle = 0;
  int errors = 0;
  int transfers = 0;
  realtime request_raised;

  always @(posedge clk)
    cycle++;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Note whether the core first sees each memory path request while a load
  // is busy or in the cycle after it
  logic request_before = 1'b0;
  logic busy_before = 1'b0;
  logic met_load = 1'b0;
  logic met_running = 1'b0;

  always @(posedge clk) begin
    if (request_synced && !request_before && (load_busy || busy_before))
      met_load <= 1'b1;
    if (request_synced && !request_before && load_busy)
      met_running <= 1'b1;
    request_before <= request_synced;
    busy_before <= load_busy;
  end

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
    request_raised = $realtime;
    met_load = 1'b0;
    met_running = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #0.1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %h", address));
      $display("FAIL: register port, %0d errors", errors);
      $finish;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #0.1;
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stayed high after the request for %h fell", address));
      $display("FAIL: register port, %0d errors", errors);
      $finish;
    end
    transfers++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    transfer(1'b1, address, data, read_data);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    transfer(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: %h read %h, expected %h", what, address, data, expected));
  endtask

  function automatic logic [27:0] weight_word(int word);
    return 28'(32'h9E37_79B9 * (word + 1));
  endfunction

  // Window lanes that the load cases read back: two staging lanes and four reorder lanes
  localparam int WINDOW_LANES = 6;

  function automatic logic [15:0] window_lane(int index);
    if (index < 2)
      return ADDR_STAGE + 16'(16'h800 * 0 + 8 * 200 + 4 * index);
    return ADDR_REORDER + 16'(16'h1000 * 1 + 16 * 77 + 4 * (index - 2));
  endfunction

  function automatic logic [31:0] lane_value(int index);
    return {~window_lane(index), window_lane(index)} ^ 32'h0F0F_0000;
  endfunction

  // Require accesses of each kind at a load's end, and at the slowest core
  // clock accesses that wait for a running load
  function automatic bit enough(int step, int window_met, int status_met, int waits);
    return window_met >= LOADS_MET && status_met >= LOADS_MET && (step < CLK_STEPS - 1 || waits >= LOADS_MET);
  endfunction

  // Memory path: loads requested while MEM_READY is 1, each followed at
  // once by a window read or a STATUS read
  task automatic loads_in_mode();
    logic [31:0] status;
    logic [31:0] data;
    int polls;
    int window_met;
    int status_met;
    int waits;
    int loads;
    int index;

    $display("port: memory path, loads while MEM_READY is 1");
    for (int w = 0; w < WEIGHT_WORDS; w++)
      write_register(ADDR_WEIGHT + 16'(4 * w), {4'h0, weight_word(w)});

    // Enter the mode by the test procedure
    write_register(ADDR_STATUS, 32'h0000_0200);
    write_register(ADDR_MEM_TEST, 32'h1);
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (!status[STATUS_MEM_READY] && polls < 20);
    if (!status[STATUS_MEM_READY])
      fail($sformatf("MEM_READY not set after %0d STATUS reads: %h", polls, status));

    // Write the lanes that the reads check, lower lanes first
    write_register(window_lane(0), lane_value(0));
    write_register(window_lane(1), lane_value(1));
    for (int l = 2; l < WINDOW_LANES; l++)
      write_register(window_lane(l), lane_value(l));
    for (int l = 0; l < WINDOW_LANES; l++)
      expect_register(window_lane(l), lane_value(l), "window lane before the loads");

    // Repeat the load at each core clock, with gaps of 0 to 6 reg_clk cycles
    // that move the access that follows it against clk
    index = 0;
    for (int step = 0; step < CLK_STEPS; step++) begin
      @(posedge clk);
      clk_half = CLK_HALF_PERIODS[step];
      window_met = 0;
      status_met = 0;
      waits = 0;
      loads = 0;
      while (step == 0 ? loads < NOMINAL_LOADS : !enough(step, window_met, status_met, waits) && loads < MAX_LOADS) begin
        repeat (loads % 7)
          @(posedge reg_clk);
        write_register(ADDR_CTRL, 32'h1);
        loads++;
        if (loads % 2 == 1) begin
          read_register(window_lane(index), data);
          if (met_load)
            window_met++;
          if (met_running)
            waits++;
          if (data !== lane_value(index))
            fail($sformatf("clk %0.3f ns, load %0d: window read %h returned %h, expected %h%s", 2 * clk_half, loads,
                           window_lane(index), data, lane_value(index), met_load ? ", at the load's end" : ""));
          index = (index + 1) % WINDOW_LANES;
        end else begin
          read_register(ADDR_STATUS, status);
          if (met_load)
            status_met++;
          if (met_running)
            waits++;
          if (status[STATUS_MEM_READY] !== 1'b1 || status[STATUS_MEM_REFUSED] !== 1'b0)
            fail($sformatf("clk %0.3f ns, load %0d: STATUS %h, expected MEM_READY 1 and MEM_REFUSED 0%s",
                           2 * clk_half, loads, status, met_load ? ", at the load's end" : ""));
        end

        // Let the load end before the next one
        polls = 0;
        do begin
          read_register(ADDR_STATUS, status);
          polls++;
        end while (status[STATUS_LOAD_BUSY] && polls < 20);
        if (status !== 32'h0000_000C)
          fail($sformatf("clk %0.3f ns, load %0d: STATUS %h after the load, expected 0000000C", 2 * clk_half, loads,
                         status));
      end
      $display("port: clk %0.3f ns, %0d loads, %0d window reads and %0d STATUS reads met a load's end, %0d while it ran",
               2 * clk_half, loads, window_met, status_met, waits);
      if (step > 0 && !enough(step, window_met, status_met, waits))
        fail($sformatf("clk %0.3f ns: only %0d window reads and %0d STATUS reads met a load's end, %0d while it ran, in %0d loads",
                       2 * clk_half, window_met, status_met, waits, loads));
    end
    @(posedge clk);
    clk_half = CLK_HALF_PERIODS[0];

    // Nothing changed the weights or the windows
    for (int w = 0; w < WEIGHT_WORDS; w++)
      expect_register(ADDR_WEIGHT + 16'(4 * w), {4'h0, weight_word(w)}, "WEIGHT after the loads");
    for (int l = 0; l < WINDOW_LANES; l++)
      expect_register(window_lane(l), lane_value(l), "window lane after the loads");

    // Final check of the test procedure, then exit
    expect_register(ADDR_STATUS, 32'h0000_000C, "final STATUS of the test");
    write_register(ADDR_MEM_TEST, 32'h0);
    expect_register(ADDR_STATUS, 32'h0000_0004, "STATUS after ENABLE cleared");
  endtask

  // Check a lone bridge transfer: its read data must come from the
  // responder's answer to this request, not an earlier one
  task automatic lone_read(input logic [15:0] address, input string what);
    logic [31:0] data;
    int served_before;
    served_before = served;
    read_register(address, data);
    if (data[31:16] !== address || served_address !== address || served_at < request_raised
        || data[15:0] !== 16'(served))
      fail($sformatf("%s: read of %h returned %h; the responder last answered %h at %0.3f ns, the request rose at %0.3f ns",
                     what, address, data, served_address, served_at, request_raised));
    if (served != served_before + 1)
      fail($sformatf("%s: the responder answered %0d times for one transfer", what, served - served_before));
  endtask

  // Lone bridge: back-to-back transfers, then register resets while the
  // responder still shows the acknowledge of the abandoned transfer
  task automatic lone_bridge();
    logic [15:0] address;
    logic        ack_at_release;

    $display("port: lone bridge, back-to-back transfers with the acknowledge held");
    lone = 1'b1;
    address = 16'h4000;

    // Back-to-back reads, the acknowledge held 0 to 45 clk cycles after the request falls
    for (int n = 0; n < 16; n++) begin
      ack_hold_cycles = 3 * n;
      address += 16'h0004;
      lone_read(address, $sformatf("back-to-back read %0d", n));
    end

    // Register resets of the minimum length, the last transfer's acknowledge
    // held past them, and a request in the first reg_clk cycle after each
    for (int n = 0; n < 4; n++) begin
      ack_hold_cycles = 48 + 5 * n;
      address += 16'h0004;
      @(posedge reg_clk);
      #0.1;
      reg_we = 1'b0;
      reg_addr = address;
      reg_req = 1'b1;
      request_raised = $realtime;
      wait (responder_ack === 1'b1);
      repeat (n % 3)
        @(posedge reg_clk);
      #0.1;
      lone_reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (4)
        @(posedge reg_clk);
      #0.1;
      lone_reg_rst_n = 1'b1;
      address += 16'h0004;
      fork
        begin
          @(posedge lone_port_rst_n);
          ack_at_release = responder_ack;
        end
        lone_read(address, $sformatf("read %0d after a register reset", n));
      join
      if (ack_at_release !== 1'b1)
        fail($sformatf("register reset %0d: the held acknowledge fell before the bridge left reset", n));
    end
    lone = 1'b0;
  endtask

  initial begin
    fork
      begin
        #(100.0e3);
        fail("watchdog: the bench did not end within 100 us");
        $display("FAIL: register port, %0d errors", errors);
        $finish;
      end
    join_none

    #40;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    lone_reg_rst_n = 1'b1;
    repeat (8)
      @(posedge reg_clk);

    loads_in_mode();
    lone_bridge();

    $display("port: %0d transfers in %0d cycles", transfers, cycle);
    if (errors == 0)
      $display("PASS: register port, loads in the memory test mode and the bridge after register resets");
    else
      $display("FAIL: register port, %0d errors", errors);
    $finish;
  end

endmodule
