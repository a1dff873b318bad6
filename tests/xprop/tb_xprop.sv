// Unknown control outputs after reset
`timescale 1ns / 1ps

package xprop_pkg;

  // Phases of the run: the resets, function, the memory test mode, and
  // function again after the mode
  localparam int RESET = 0;
  localparam int FUNCTION = 1;
  localparam int MODE = 2;
  localparam int AFTER = 3;
  localparam string PHASE_NAMES[4] = '{"resets", "function", "memory test mode", "function after the mode"};

  int phase = RESET;
  int sram_pins_bound = 0;
  int sram_edges[4];
  int sram_unknown[4];

endpackage

// SRAM control pins, bound into every macro model. An unknown enable, or
// an unknown write or address while enabled, counts against the phase.
module xprop_sram_pins #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in
);

  import xprop_pkg::*;

  initial sram_pins_bound++;

  always @(posedge clk) begin
    if (phase != RESET) begin
      sram_edges[phase]++;
      if ($isunknown(ce_in) || (ce_in !== 1'b0 && ($isunknown(we_in) || $isunknown(addr_in)))) begin
        sram_unknown[phase]++;
        if (sram_unknown[phase] <= 5) begin
          $display("xprop: %m sees ce_in %b, we_in %b, addr_in %h at %0t in the %s", ce_in, we_in, addr_in,
                   $realtime, PHASE_NAMES[phase]);
        end
      end
    end
  end

endmodule

bind fakeram_256x64 xprop_sram_pins #(.ADDRESS_BITS(8)) u_xprop_pins (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram_256x128 xprop_sram_pins #(.ADDRESS_BITS(8)) u_xprop_pins (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_64x28 xprop_sram_pins #(.ADDRESS_BITS(6)) u_xprop_pins (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));

module tb_xprop;

  import xprop_pkg::*;

  // Reset lengths of the interface, in cycles of each clock
  localparam int CORE_RESET_CLK = 32;
  localparam int CORE_RESET_REG = 4;
  localparam int PORT_RESET_REG = 4;
  localparam int PORT_RESET_CLK = 4;

  // Traffic after the resets
  localparam int BEATS = 300;
  localparam int RUN_CYCLES = 2500;
  localparam int REG_TIMEOUT = 200;
  localparam int READY_POLLS = 200;
  localparam int SRAMS = 5;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ROUND_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_MEM_TEST = 16'h0014;
  localparam logic [15:0] ADDR_WEIGHT = 16'h0100;
  localparam logic [15:0] ADDR_STAGE = 16'h1000;
  localparam logic [15:0] ADDR_REORDER = 16'h2000;
  localparam int WEIGHT_WORDS = 30;
  localparam int MEM_READY = 3;
  localparam int MEM_REFUSED = 9;

  // Clocks: clk at 889 ps, reg_clk at 4 ns with an odd phase
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #0.4445 clk = !clk;
  initial begin
    #1.3;
    forever #2 reg_clk = !reg_clk;
  end

  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  wire         llr_valid;
  wire  [95:0] llr_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [20:0] scan_out;

  rne_top dut (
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

  // Judge the control outputs at every edge of their clock once both
  // resets have ended, one count a phase; count unknown data outputs for
  // the report
  int valid_edges[4];
  int valid_unknown[4];
  int ack_edges[4];
  int ack_unknown[4];
  int valid_beats[4];
  int data_unknown[4];
  int scan_unknown = 0;
  realtime first_valid_known = -1;
  realtime first_ack_known = -1;

  always @(posedge clk) begin
    if (!$isunknown(llr_valid) && first_valid_known < 0) begin
      first_valid_known = $realtime;
    end
    if (phase != RESET) begin
      valid_edges[phase]++;
      if ($isunknown(llr_valid)) begin
        valid_unknown[phase]++;
        if (valid_unknown[phase] <= 5) begin
          $display("xprop: llr_valid is %b at %0t in the %s", llr_valid, $realtime, PHASE_NAMES[phase]);
        end
      end else if (llr_valid) begin
        valid_beats[phase]++;
        if ($isunknown(llr_data)) begin
          data_unknown[phase]++;
        end
      end
      if ($isunknown(scan_out)) begin
        scan_unknown++;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!$isunknown(reg_ack) && first_ack_known < 0) begin
      first_ack_known = $realtime;
    end
    if (phase != RESET) begin
      ack_edges[phase]++;
      if ($isunknown(reg_ack)) begin
        ack_unknown[phase]++;
        if (ack_unknown[phase] <= 5) begin
          $display("xprop: reg_ack is %b at %0t in the %s", reg_ack, $realtime, PHASE_NAMES[phase]);
        end
      end
    end
  end

  // Faults of the register side, each named once in the log
  int timeouts = 0;
  int register_reads = 0;
  int register_unknown = 0;
  int window_reads = 0;
  int window_unknown = 0;
  int procedure_faults = 0;

  function automatic void procedure_fault(string message);
    procedure_faults++;
    $display("xprop: %s", message);
  endfunction

  // One register transfer, four-phase
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    read_data = reg_rdata;
    if (waited >= REG_TIMEOUT) begin
      timeouts++;
      $display("xprop: no acknowledge for address %h within %0d reg_clk cycles", address, REG_TIMEOUT);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // Read a control or status register, whose every bit must be known
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    transfer(0, address, 0, value);
    register_reads++;
    if ($isunknown(value)) begin
      register_unknown++;
      $display("xprop: register %h read as %h in the %s", address, value, PHASE_NAMES[phase]);
    end
  endtask

  // Read a memory window lane that the run wrote, and compare it
  task automatic expect_window(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    transfer(0, address, 0, value);
    window_reads++;
    if ($isunknown(value)) begin
      window_unknown++;
      $display("xprop: memory window %h read as %h", address, value);
    end else if (value !== expected) begin
      procedure_fault($sformatf("memory window %h read as %h, %h written", address, value, expected));
    end
  endtask

  function automatic logic [15:0] stage_lane(int sram, int word, int lane);
    return ADDR_STAGE + 16'(16'h800 * sram + 8 * word + 4 * lane);
  endfunction

  function automatic logic [15:0] reorder_lane(int sram, int word, int lane);
    return ADDR_REORDER + 16'(16'h1000 * sram + 16 * word + 4 * lane);
  endfunction

  // Enter the memory test mode, write and read each of the four SRAMs, and
  // leave, by the interface's test procedure
  task automatic memory_test_session();
    logic [31:0] value;
    logic [31:0] data;
    int polls;

    // Clear an old refusal and enter
    phase = MODE;
    $display("xprop: entering the memory test mode at %0t, with input offered", $realtime);
    transfer(1, ADDR_STATUS, 32'h1 << MEM_REFUSED, value);
    transfer(1, ADDR_MEM_TEST, 32'h1, value);
    read_register(ADDR_MEM_TEST, value);
    if (value !== 32'h1) begin
      procedure_fault($sformatf("MEM_TEST read as %h after ENABLE was written", value));
    end

    // Poll MEM_READY
    value = '0;
    for (polls = 0; polls < READY_POLLS && value[MEM_READY] !== 1'b1; polls++) begin
      read_register(ADDR_STATUS, value);
    end
    if (value[MEM_READY] !== 1'b1) begin
      procedure_fault($sformatf("MEM_READY not set after %0d STATUS reads", polls));
    end
    $display("xprop: MEM_READY after %0d STATUS reads at %0t", polls, $realtime);

    // Write a reorder word through its last lane alone, before any lane
    // write, so that the lanes below come from the write buffer's reset
    transfer(1, reorder_lane(1, 200, 3), 32'hA5C3_0F96, value);
    for (int lane = 0; lane < 3; lane++) begin
      expect_window(reorder_lane(1, 200, lane), 32'd0);
    end
    expect_window(reorder_lane(1, 200, 3), 32'hA5C3_0F96);

    // Write one word of each SRAM lane by lane and read it back
    for (int sram = 0; sram < 2; sram++) begin
      for (int lane = 0; lane < 2; lane++) begin
        data = 32'h5A00_0000 | 32'(sram << 8) | 32'(lane);
        transfer(1, stage_lane(sram, 5, lane), data, value);
      end
      for (int lane = 0; lane < 4; lane++) begin
        data = 32'hC300_0000 | 32'(sram << 8) | 32'(lane);
        transfer(1, reorder_lane(sram, 9, lane), data, value);
      end
    end
    for (int sram = 0; sram < 2; sram++) begin
      for (int lane = 0; lane < 2; lane++) begin
        expect_window(stage_lane(sram, 5, lane), 32'h5A00_0000 | 32'(sram << 8) | 32'(lane));
      end
      for (int lane = 0; lane < 4; lane++) begin
        expect_window(reorder_lane(sram, 9, lane), 32'hC300_0000 | 32'(sram << 8) | 32'(lane));
      end
    end

    // Check the final STATUS and leave
    read_register(ADDR_STATUS, value);
    if (value[MEM_READY] !== 1'b1 || value[MEM_REFUSED] !== 1'b0) begin
      procedure_fault($sformatf("STATUS read as %h at the end of the test, MEM_READY 1 and MEM_REFUSED 0 expected", value));
    end
    transfer(1, ADDR_MEM_TEST, 32'h0, value);
    phase = AFTER;
    $display("xprop: left the memory test mode at %0t", $realtime);
    read_register(ADDR_MEM_TEST, value);
    if (value !== 32'h0) begin
      procedure_fault($sformatf("MEM_TEST read as %h after ENABLE was cleared", value));
    end
    read_register(ADDR_STATUS, value);
    if (value[MEM_READY] !== 1'b0) begin
      procedure_fault($sformatf("STATUS read as %h after the mode, MEM_READY 0 expected", value));
    end
  endtask

  initial begin
    logic [31:0] value;
    bit exited;
    int cycles;
    int offered;
    int after_exit;
    bit failed;

    $display("xprop: both resets asserted from time 0, every register unknown");

    // Hold each reset for exactly its minimum length in both clocks
    fork
      begin
        fork
          repeat (CORE_RESET_CLK) @(posedge clk);
          repeat (CORE_RESET_REG) @(posedge reg_clk);
        join
        @(negedge clk);
        rst_n = 1'b1;
        $display("xprop: rst_n released at %0t", $realtime);
      end
      begin
        fork
          repeat (PORT_RESET_REG) @(posedge reg_clk);
          repeat (PORT_RESET_CLK) @(posedge clk);
        join
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("xprop: reg_rst_n released at %0t", $realtime);
      end
    join
    phase = FUNCTION;

    // Read the ID and load a weight image of zeros, since the tiles' own
    // checks need known weights once a round runs
    read_register(ADDR_ID, value);
    $display("xprop: ID read as %h", value);
    for (int word = 0; word < WEIGHT_WORDS; word++) begin
      transfer(1, ADDR_WEIGHT + 16'(4 * word), 0, value);
    end
    transfer(1, ADDR_CTRL, 32'h1, value);
    value = 32'h1;
    for (int poll = 0; poll < 50 && value[0] !== 1'b0; poll++) begin
      read_register(ADDR_STATUS, value);
    end
    $display("xprop: weights loaded, STATUS read as %h", value);

    // Send a round of zero samples, end the stream and let the round run
    fork
      transfer(1, ADDR_CTRL, 0, value);
      for (int beat = 0; beat < BEATS; beat++) begin
        @(negedge clk);
        smp_valid = (beat % 5) != 4;
        smp_data = '0;
      end
    join
    @(negedge clk);
    smp_valid = 1'b0;
    transfer(1, ADDR_CTRL, 32'h2, value);
    repeat (RUN_CYCLES) @(posedge clk);
    read_register(ADDR_STATUS, value);
    $display("xprop: STATUS read as %h", value);

    // Offer input at the full rate through entry, the test and exit, and
    // then a new stream of BEATS beats
    exited = 0;
    cycles = 0;
    offered = 0;
    after_exit = 0;
    fork
      begin
        while (!exited || after_exit < BEATS) begin
          @(negedge clk);
          smp_valid = (cycles % 5) != 4;
          smp_data = {8{6'(cycles)}};
          cycles++;
          if (smp_valid) begin
            offered++;
          end
          if (exited && smp_valid) begin
            after_exit++;
          end
        end
        @(negedge clk);
        smp_valid = 1'b0;
      end
      begin
        memory_test_session();
        exited = 1;
      end
    join
    transfer(1, ADDR_CTRL, 32'h2, value);
    repeat (RUN_CYCLES) @(posedge clk);
    read_register(ADDR_STATUS, value);
    $display("xprop: STATUS read as %h after the new stream", value);
    read_register(ADDR_ROUND_COUNT, value);
    $display("xprop: ROUND_COUNT read as %0d", value);
    read_register(ADDR_DROP_COUNT, value);
    $display("xprop: DROP_COUNT read as %0d of %0d beats offered from the mode entry on", value, offered);

    // Report each phase
    if (first_valid_known < 0 || first_ack_known < 0) begin
      $display("xprop: llr_valid %s known, reg_ack %s known", first_valid_known < 0 ? "never" : "once",
               first_ack_known < 0 ? "never" : "once");
    end else begin
      $display("xprop: llr_valid first known at %0t, reg_ack first known at %0t", first_valid_known, first_ack_known);
    end
    for (int p = FUNCTION; p <= AFTER; p++) begin
      $display("xprop: %s: llr_valid unknown at %0d of %0d clk edges, reg_ack at %0d of %0d reg_clk edges, SRAM pins at %0d of %0d edges, %0d of %0d output beats with unknown llr_data",
               PHASE_NAMES[p], valid_unknown[p], valid_edges[p], ack_unknown[p], ack_edges[p], sram_unknown[p],
               sram_edges[p], data_unknown[p], valid_beats[p]);
    end
    $display("xprop: registers: %0d of %0d reads unknown; memory windows: %0d of %0d reads unknown; %0d edges with unknown scan_out",
             register_unknown, register_reads, window_unknown, window_reads, scan_unknown);

    // Judge the control outputs, the SRAM pins, the register reads and the
    // procedure. Each phase must have been reached and a round must come
    // out after the mode, so that no check passes on an empty phase.
    failed = 0;
    for (int p = FUNCTION; p <= AFTER; p++) begin
      if (valid_unknown[p] > 0 || ack_unknown[p] > 0 || sram_unknown[p] > 0
          || valid_edges[p] == 0 || ack_edges[p] == 0 || sram_edges[p] == 0) begin
        failed = 1;
      end
    end
    if (sram_pins_bound != SRAMS) begin
      $display("xprop: %0d SRAMs watched, %0d expected", sram_pins_bound, SRAMS);
      failed = 1;
    end
    if (valid_beats[FUNCTION] < 256 || valid_beats[AFTER] < 256) begin
      $display("xprop: %0d output beats before the mode and %0d after it, at least a round each expected",
               valid_beats[FUNCTION], valid_beats[AFTER]);
      failed = 1;
    end
    if (register_unknown > 0 || window_unknown > 0 || window_reads == 0 || timeouts > 0 || procedure_faults > 0) begin
      failed = 1;
    end

    if (failed) begin
      $display("xprop: FAIL llr_valid unknown at %0d, %0d and %0d clk edges and reg_ack at %0d, %0d and %0d reg_clk edges before, in and after the memory test mode, SRAM pins at %0d, %0d and %0d, %0d unknown register reads, %0d unknown window reads, %0d time-outs, %0d procedure faults",
               valid_unknown[FUNCTION], valid_unknown[MODE], valid_unknown[AFTER], ack_unknown[FUNCTION],
               ack_unknown[MODE], ack_unknown[AFTER], sram_unknown[FUNCTION], sram_unknown[MODE], sram_unknown[AFTER],
               register_unknown, window_unknown, timeouts, procedure_faults);
      $error("xprop: unknown controls or a failed memory test procedure");
    end else begin
      $display("xprop: PASS llr_valid and reg_ack known at all %0d clk and %0d reg_clk edges after the resets, SRAM pins at all %0d, through the memory test mode and after it",
               valid_edges[FUNCTION] + valid_edges[MODE] + valid_edges[AFTER],
               ack_edges[FUNCTION] + ack_edges[MODE] + ack_edges[AFTER],
               sram_edges[FUNCTION] + sram_edges[MODE] + sram_edges[AFTER]);
    end
    $finish;
  end

endmodule
