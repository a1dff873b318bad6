// Unknown control outputs after reset
`timescale 1ns / 1ps

package xprop_pkg;

  // Phases of the run: the resets, function, the memory test mode, and
  // function again after the mode; then one phase for each special case
  // of the mode, each ending with a stream of its own
  localparam int RESET = 0;
  localparam int FUNCTION = 1;
  localparam int MODE = 2;
  localparam int AFTER = 3;
  localparam int EARLY_EXIT = 4;
  localparam int CORE_RESET = 5;
  localparam int WEIGHT_LOAD = 6;
  localparam int PORT_RESET = 7;
  localparam int PHASES = 8;
  localparam string PHASE_NAMES[PHASES] = '{"resets", "function", "memory test mode", "function after the mode",
                                            "exit before MEM_READY", "core reset in the mode",
                                            "weight load in the mode", "register reset in the mode"};

  int phase = RESET;
  int sram_pins_bound = 0;
  int sram_edges[PHASES];
  int sram_unknown[PHASES];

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
  localparam int LOAD_BUSY = 0;
  localparam int ACTIVE = 1;
  localparam int LOADED = 2;
  localparam int MEM_READY = 3;
  localparam int MEM_REFUSED = 9;

  // Special cases of the mode: beats offered before the early exit, beats
  // of each stream after a case and of the stream that a load in the mode
  // waits for, output beats that each case must give (two rounds for the
  // early exit, three for the weight loads, one for the others), and limits
  localparam int EARLY_BEATS = 100;
  localparam int STREAM_BEATS = 64;
  localparam int PRE_LOAD_BEATS = 320;
  localparam int CASE_BEATS[PHASES] = '{0, 0, 0, 0, 512, 256, 768, 256};
  localparam int OUTPUT_TIMEOUT = 4000;
  localparam int LOAD_POLLS = 50;
  localparam int ABANDON_CYCLES = 3;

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
  int valid_edges[PHASES];
  int valid_unknown[PHASES];
  int ack_edges[PHASES];
  int ack_unknown[PHASES];
  int valid_beats[PHASES];
  int data_unknown[PHASES];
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
  int last_ack_wait = 0;

  function automatic void procedure_fault(string message);
    procedure_faults++;
    $display("xprop: %s", message);
  endfunction

  // Outputs that a reset clears from its second edge on: llr_valid after
  // rst_n falls, reg_ack and reg_rdata after reg_rst_n falls. The resets of
  // the first phase start from unknown state and are not judged here.
  int core_reset_edges = 0;
  int port_reset_edges = 0;
  int reset_output_checks = 0;
  int reset_output_faults = 0;

  always @(posedge clk) begin
    core_reset_edges = rst_n === 1'b0 ? core_reset_edges + 1 : 0;
  end

  always @(posedge reg_clk) begin
    port_reset_edges = reg_rst_n === 1'b0 ? port_reset_edges + 1 : 0;
  end

  always @(negedge clk) begin
    if (phase != RESET && core_reset_edges >= 2) begin
      reset_output_checks++;
      if (llr_valid !== 1'b0) begin
        reset_output_faults++;
        procedure_fault($sformatf("llr_valid is %b at %0t, %0d clk edges into the core reset", llr_valid, $realtime,
                                  core_reset_edges));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (phase != RESET && port_reset_edges >= 2) begin
      reset_output_checks++;
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
        reset_output_faults++;
        procedure_fault($sformatf("reg_ack is %b and reg_rdata %h at %0t, %0d reg_clk edges into the register reset",
                                  reg_ack, reg_rdata, $realtime, port_reset_edges));
      end
    end
  end

  // Offer input at four beats in five cycles while offering is set, once
  // the special cases have taken the input over, and count every beat
  // offered
  bit input_taken_over = 0;
  bit offering = 0;
  int offer_cycle = 0;
  int offered_beats = 0;

  always @(negedge clk) begin
    if (input_taken_over) begin
      smp_valid = offering && (offer_cycle % 5) != 4;
      smp_data = {8{6'(offer_cycle)}};
      offer_cycle++;
    end
  end

  always @(posedge clk) begin
    if (smp_valid === 1'b1) begin
      offered_beats++;
    end
  end

  // One register transfer, four-phase
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    handshake(write, address, data, read_data);
  endtask

  // The handshake of a transfer, from the request on
  task automatic handshake(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    read_data = reg_rdata;
    last_ack_wait = waited;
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

  // Compare a register read with what the interface states
  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string when);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      procedure_fault($sformatf("register %h read as %h %s, %h expected in the bits %h", address, value, when,
                                expected & mask, mask));
    end
  endtask

  // Enter the mode by the test procedure, optionally keeping an old refusal
  task automatic enter_mode(input bit clear_refusal, output logic [31:0] status);
    logic [31:0] value;
    int polls;
    if (clear_refusal) begin
      transfer(1, ADDR_STATUS, 32'h1 << MEM_REFUSED, value);
    end
    transfer(1, ADDR_MEM_TEST, 32'h1, value);
    status = '0;
    for (polls = 0; polls < READY_POLLS && status[MEM_READY] !== 1'b1; polls++) begin
      read_register(ADDR_STATUS, status);
    end
    if (status[MEM_READY] !== 1'b1) begin
      procedure_fault($sformatf("MEM_READY not set after %0d STATUS reads in the %s", polls, PHASE_NAMES[phase]));
    end
  endtask

  // End a test by the procedure's final STATUS check
  task automatic end_test();
    expect_register(ADDR_STATUS, (32'h1 << MEM_READY) | (32'h1 << MEM_REFUSED), 32'h1 << MEM_READY,
                    "at the end of the test");
  endtask

  // Wait until the phase has given its output beats, then check that no
  // round is left
  task automatic await_output(input int beats);
    int waited = 0;
    while (valid_beats[phase] < beats && waited < OUTPUT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (valid_beats[phase] < beats) begin
      procedure_fault($sformatf("%0d of %0d output beats within %0d clk cycles in the %s", valid_beats[phase], beats,
                                OUTPUT_TIMEOUT, PHASE_NAMES[phase]));
    end
    expect_register(ADDR_STATUS, 32'h1 << ACTIVE, 32'h0, "once the output was sent");
  endtask

  // Leave the mode with input offered, end the new stream after
  // STREAM_BEATS more beats and wait for its round
  task automatic leave_with_stream(input int rounds);
    logic [31:0] value;
    int start;
    offering = 1;
    transfer(1, ADDR_MEM_TEST, 32'h0, value);
    start = offered_beats;
    expect_register(ADDR_MEM_TEST, 32'hFFFF_FFFF, 32'h0, "after the exit");
    expect_register(ADDR_STATUS, 32'h1 << MEM_READY, 32'h0, "after the exit");
    wait (offered_beats >= start + STREAM_BEATS);
    offering = 0;
    @(negedge clk);
    transfer(1, ADDR_CTRL, 32'h2, value);
    await_output(CASE_BEATS[phase]);
    expect_register(ADDR_ROUND_COUNT, 32'hFFFF_FFFF, 32'(rounds), "after the stream");
  endtask

  // Leave the mode before MEM_READY. The stream that the entry ended must
  // still be sent, the SRAMs must never pass to the register port, and the
  // beats from the entry edge up to the exit edge must be dropped. The
  // round of each stream is exact because neither stream reaches 256 beats.
  task automatic early_exit();
    logic [31:0] value;
    logic [31:0] rounds_before;
    logic [31:0] drops_before;
    logic [31:0] drops;
    int start;
    int entry_start;
    int entry_done;
    int exit_start;
    int exit_done;

    phase = EARLY_EXIT;
    input_taken_over = 1;
    $display("xprop: leaving the memory test mode before MEM_READY at %0t", $realtime);
    read_register(ADDR_ROUND_COUNT, rounds_before);
    read_register(ADDR_DROP_COUNT, drops_before);

    // Enter after EARLY_BEATS beats and leave while the drained round runs
    offering = 1;
    start = offered_beats;
    wait (offered_beats >= start + EARLY_BEATS);
    entry_start = offered_beats;
    transfer(1, ADDR_MEM_TEST, 32'h1, value);
    entry_done = offered_beats;
    read_register(ADDR_STATUS, value);
    if (value[MEM_READY] !== 1'b0 || value[ACTIVE] !== 1'b1) begin
      procedure_fault($sformatf("STATUS read as %h after the entry, ACTIVE 1 and MEM_READY 0 expected, so the exit is not before MEM_READY",
                                value));
    end
    exit_start = offered_beats;
    transfer(1, ADDR_MEM_TEST, 32'h0, value);
    exit_done = offered_beats;

    // Refuse a window read after the exit, with the new stream offered
    fork
      begin
        wait (offered_beats >= exit_done + STREAM_BEATS);
        offering = 0;
      end
      begin
        expect_register(ADDR_MEM_TEST, 32'hFFFF_FFFF, 32'h0, "after the exit before MEM_READY");
        expect_register(ADDR_STATUS, 32'h1 << MEM_READY, 32'h0, "after the exit before MEM_READY");
        transfer(0, reorder_lane(1, 200, 3), 0, value);
        window_reads++;
        if (value !== 32'd0) begin
          procedure_fault($sformatf("memory window %h read as %h after the exit, refused and 0 expected",
                                    reorder_lane(1, 200, 3), value));
        end
        expect_register(ADDR_STATUS, (32'h1 << MEM_READY) | (32'h1 << MEM_REFUSED), 32'h1 << MEM_REFUSED,
                        "after a window read outside the mode");
        transfer(1, ADDR_STATUS, 32'h1 << MEM_REFUSED, value);
        expect_register(ADDR_STATUS, 32'h1 << MEM_REFUSED, 32'h0, "after MEM_REFUSED was cleared");
      end
    join

    // End the new stream and take both rounds
    @(negedge clk);
    transfer(1, ADDR_CTRL, 32'h2, value);
    await_output(CASE_BEATS[EARLY_EXIT]);
    expect_register(ADDR_STATUS, 32'h1 << MEM_READY, 32'h0, "after both streams were sent");
    expect_register(ADDR_ROUND_COUNT, 32'hFFFF_FFFF, rounds_before + 32'd2, "after both streams");
    read_register(ADDR_DROP_COUNT, value);
    drops = value - drops_before;
    $display("xprop: %0d beats dropped around the early exit, of %0d offered from the entry request to the exit acknowledge and %0d from the entry acknowledge to the exit request",
             drops, exit_done - entry_start, exit_start - entry_done);
    if (drops < 32'(exit_start - entry_done) || drops > 32'(exit_done - entry_start)) begin
      procedure_fault($sformatf("%0d beats dropped around the early exit, %0d to %0d expected", drops,
                                exit_start - entry_done, exit_done - entry_start));
    end
  endtask

  // Reset the core in the mode while a window read is held, with input
  // offered. The reset must clear the mode, the refusal, STATUS and the
  // counts and the write buffer, keep the SRAMs, and refuse the held read
  // when it is made again.
  task automatic core_reset_in_mode();
    logic [31:0] value;
    logic [31:0] held;

    phase = CORE_RESET;
    $display("xprop: resetting the core in the memory test mode at %0t", $realtime);
    enter_mode(1, value);
    for (int lane = 0; lane < 4; lane++) begin
      transfer(1, reorder_lane(0, 3, lane), 32'h3C00_0000 | 32'(lane), value);
    end
    for (int lane = 0; lane < 4; lane++) begin
      expect_window(reorder_lane(0, 3, lane), 32'h3C00_0000 | 32'(lane));
    end
    transfer(1, stage_lane(1, 4, 0), 32'h9600_0000, value);

    // Assert rst_n just after the read request rises, before the core can
    // see it, so that the read is held over the reset
    offering = 1;
    fork
      transfer(0, reorder_lane(0, 3, 1), 0, held);
      begin
        @(posedge reg_req);
        #0.1;
        rst_n = 1'b0;
        fork
          repeat (CORE_RESET_CLK) @(posedge clk);
          repeat (CORE_RESET_REG) @(posedge reg_clk);
        join
        @(negedge clk);
        rst_n = 1'b1;
        offering = 0;
        smp_valid = 1'b0;
        $display("xprop: rst_n released at %0t, input stopped", $realtime);
      end
    join
    window_reads++;
    if (held !== 32'd0) begin
      procedure_fault($sformatf("window read held over the core reset returned %h, refused and 0 expected", held));
    end

    // Read what the reset left
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h1 << MEM_REFUSED, "after the core reset");
    expect_register(ADDR_MEM_TEST, 32'hFFFF_FFFF, 32'h0, "after the core reset");
    expect_register(ADDR_ROUND_COUNT, 32'hFFFF_FFFF, 32'h0, "after the core reset");
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "after the core reset");

    // Enter again: the SRAM word is kept, the buffered lane is lost
    enter_mode(1, value);
    for (int lane = 0; lane < 4; lane++) begin
      expect_window(reorder_lane(0, 3, lane), 32'h3C00_0000 | 32'(lane));
    end
    transfer(1, stage_lane(1, 4, 1), 32'h6900_0001, value);
    expect_window(stage_lane(1, 4, 0), 32'd0);
    expect_window(stage_lane(1, 4, 1), 32'h6900_0001);
    end_test();
    leave_with_stream(1);
  endtask

  // Load the weights in the mode, first with MEM_READY set and then
  // requested before it. A load must run in the mode, MEM_READY must stay
  // set through it and rise only after a load requested before it, no
  // window access may reach the weight SRAM, and a MEM_TEST write must
  // never make a load. LOADED is 0 at the start, since the core reset of
  // the case before. The two window writes below are at addresses whose
  // bits 7 to 2 select weight words 40 and 41.
  task automatic weight_load_in_mode();
    logic [31:0] value;
    logic [31:0] rounds_before;
    int polls;
    int idle_wait;
    int window_wait;
    int start;

    phase = WEIGHT_LOAD;
    $display("xprop: loading the weights in the memory test mode at %0t", $realtime);
    read_register(ADDR_ROUND_COUNT, rounds_before);
    enter_mode(1, value);
    if (value[LOADED] !== 1'b0 || value[LOAD_BUSY] !== 1'b0) begin
      procedure_fault($sformatf("STATUS read as %h at MEM_READY, LOADED 0 and LOAD_BUSY 0 expected since the core reset",
                                value));
    end
    transfer(1, ADDR_WEIGHT + 16'(4 * 40), 32'h0C3A_5F19, value);
    transfer(1, ADDR_WEIGHT + 16'(4 * 41), 32'h05E1_7A2D, value);
    transfer(1, stage_lane(0, 20, 0), 32'hE700_0000, value);
    transfer(1, stage_lane(0, 20, 1), 32'h7E00_0001, value);
    idle_wait = last_ack_wait;

    // Request a load with MEM_READY set and read a window at once
    transfer(1, ADDR_CTRL, 32'h1, value);
    expect_window(stage_lane(0, 20, 0), 32'hE700_0000);
    window_wait = last_ack_wait;
    value = 32'h1;
    for (polls = 0; polls < LOAD_POLLS && value[LOAD_BUSY] !== 1'b0; polls++) begin
      read_register(ADDR_STATUS, value);
      if (value[MEM_READY] !== 1'b1) begin
        procedure_fault($sformatf("STATUS read as %h during the weight load in the mode, MEM_READY 1 expected", value));
      end
    end
    if (value[LOAD_BUSY] !== 1'b0 || value[LOADED] !== 1'b1) begin
      procedure_fault($sformatf("STATUS read as %h after %0d reads, the load in the mode not completed", value, polls));
    end
    $display("xprop: window read after the load request acknowledged after %0d reg_clk cycles (%0d without a load), load done after %0d STATUS reads",
             window_wait, idle_wait, polls);

    // Read back the window and the weight words that it aliases
    expect_window(stage_lane(0, 20, 1), 32'h7E00_0001);
    expect_register(ADDR_WEIGHT + 16'(4 * 40), 32'hFFFF_FFFF, 32'h0C3A_5F19, "after window writes that alias it");
    expect_register(ADDR_WEIGHT + 16'(4 * 41), 32'hFFFF_FFFF, 32'h05E1_7A2D, "after window writes that alias it");
    end_test();

    // Leave with input offered and enter again once a round of the new
    // stream has started, so that a load requested now must wait for it
    offering = 1;
    transfer(1, ADDR_MEM_TEST, 32'h0, value);
    start = offered_beats;
    wait (offered_beats >= start + PRE_LOAD_BEATS);
    transfer(1, ADDR_MEM_TEST, 32'h1, value);
    transfer(1, ADDR_CTRL, 32'h1, value);
    read_register(ADDR_STATUS, value);
    if (value[MEM_READY] !== 1'b0 || value[LOAD_BUSY] !== 1'b1) begin
      procedure_fault($sformatf("STATUS read as %h after a load request in the mode with rounds running, LOAD_BUSY 1 and MEM_READY 0 expected",
                                value));
    end

    // Poll MEM_READY, which must find the load done
    for (polls = 0; polls < READY_POLLS && value[MEM_READY] !== 1'b1; polls++) begin
      read_register(ADDR_STATUS, value);
    end
    if (value[MEM_READY] !== 1'b1 || value[LOAD_BUSY] !== 1'b0) begin
      procedure_fault($sformatf("STATUS read as %h after %0d reads, MEM_READY 1 after the load expected", value, polls));
    end
    $display("xprop: MEM_READY after %0d STATUS reads, following a load requested while rounds ran", polls);
    end_test();
    leave_with_stream(rounds_before + 3);
  endtask

  // Reset the register port in the mode in the middle of a word write,
  // with a refusal pending and input offered. The mode, the refusal and
  // the write buffer must be kept, the word must be either written whole
  // or not at all, and a request in the first cycle after the reset must
  // be served.
  task automatic register_reset_in_mode();
    logic [31:0] value;
    logic [31:0] rounds_before;
    logic [31:0] word [4];
    bit          old_word;
    bit          new_word;

    phase = PORT_RESET;
    $display("xprop: resetting the register port in the memory test mode at %0t", $realtime);
    read_register(ADDR_ROUND_COUNT, rounds_before);

    // Set a refusal before the entry and keep it
    transfer(0, stage_lane(0, 5, 0), 0, value);
    window_reads++;
    if (value !== 32'd0) begin
      procedure_fault($sformatf("memory window %h read as %h outside the mode, refused and 0 expected",
                                stage_lane(0, 5, 0), value));
    end
    enter_mode(0, value);
    if (value[MEM_REFUSED] !== 1'b1) begin
      procedure_fault($sformatf("STATUS read as %h at MEM_READY, MEM_REFUSED 1 expected from the refused read", value));
    end
    offering = 1;

    // Write a word whole, then buffer new lower lanes for it
    for (int lane = 0; lane < 4; lane++) begin
      transfer(1, reorder_lane(1, 50, lane), 32'hA000_0000 | 32'(lane), value);
    end
    for (int lane = 0; lane < 3; lane++) begin
      transfer(1, reorder_lane(1, 50, lane), 32'hB000_0000 | 32'(lane), value);
    end

    // Leave read data on reg_rdata that the reset must clear
    expect_register(ADDR_ID, 32'hFFFF_FFFF, 32'h524E_0001, "before the register reset");

    // Abandon the word write by the register reset, held for its minimum
    // length, and raise a request as the reset is released
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = reorder_lane(1, 50, 3);
    reg_wdata = 32'hB000_0003;
    reg_req = 1'b1;
    repeat (ABANDON_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    fork
      repeat (PORT_RESET_CLK) @(posedge clk);
      repeat (PORT_RESET_REG) @(posedge reg_clk);
    join
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("xprop: reg_rst_n released at %0t, reading MEM_TEST at once", $realtime);
    handshake(0, ADDR_MEM_TEST, 0, value);
    register_reads++;
    if (value !== 32'h1) begin
      procedure_fault($sformatf("MEM_TEST read as %h in the first cycle after the register reset, 1 expected", value));
    end

    // Read what the reset kept
    expect_register(ADDR_STATUS, (32'h1 << MEM_READY) | (32'h1 << MEM_REFUSED),
                    (32'h1 << MEM_READY) | (32'h1 << MEM_REFUSED), "after the register reset");
    old_word = 1;
    new_word = 1;
    for (int lane = 0; lane < 4; lane++) begin
      transfer(0, reorder_lane(1, 50, lane), 0, word[lane]);
      window_reads++;
      if ($isunknown(word[lane])) begin
        window_unknown++;
      end
      old_word &= word[lane] === (32'hA000_0000 | 32'(lane));
      new_word &= word[lane] === (32'hB000_0000 | 32'(lane));
    end
    if (!old_word && !new_word) begin
      procedure_fault($sformatf("REORDER[1][50] read as %h %h %h %h after the abandoned write, the old or the new word expected",
                                word[3], word[2], word[1], word[0]));
    end
    $display("xprop: the abandoned word write %s", new_word ? "took effect" : old_word ? "did not take effect" : "left neither word");

    // Write the last lane again, over the kept buffer
    transfer(1, reorder_lane(1, 50, 3), 32'hC000_0003, value);
    for (int lane = 0; lane < 3; lane++) begin
      expect_window(reorder_lane(1, 50, lane), 32'hB000_0000 | 32'(lane));
    end
    expect_window(reorder_lane(1, 50, 3), 32'hC000_0003);
    transfer(1, ADDR_STATUS, 32'h1 << MEM_REFUSED, value);
    end_test();
    leave_with_stream(rounds_before + 1);
  endtask

  initial begin
    logic [31:0] value;
    bit exited;
    int cycles;
    int offered;
    int after_exit;
    bit failed;
    int valid_total;
    int ack_total;
    int sram_total;
    int unknown_total;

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

    // Run the special cases of the mode, each from an idle block
    early_exit();
    core_reset_in_mode();
    weight_load_in_mode();
    register_reset_in_mode();

    // Report each phase
    if (first_valid_known < 0 || first_ack_known < 0) begin
      $display("xprop: llr_valid %s known, reg_ack %s known", first_valid_known < 0 ? "never" : "once",
               first_ack_known < 0 ? "never" : "once");
    end else begin
      $display("xprop: llr_valid first known at %0t, reg_ack first known at %0t", first_valid_known, first_ack_known);
    end
    for (int p = FUNCTION; p < PHASES; p++) begin
      $display("xprop: %s: llr_valid unknown at %0d of %0d clk edges, reg_ack at %0d of %0d reg_clk edges, SRAM pins at %0d of %0d edges, %0d of %0d output beats with unknown llr_data",
               PHASE_NAMES[p], valid_unknown[p], valid_edges[p], ack_unknown[p], ack_edges[p], sram_unknown[p],
               sram_edges[p], data_unknown[p], valid_beats[p]);
    end
    $display("xprop: registers: %0d of %0d reads unknown; memory windows: %0d of %0d reads unknown; %0d edges with unknown scan_out",
             register_unknown, register_reads, window_unknown, window_reads, scan_unknown);
    $display("xprop: outputs cleared by a reset: %0d faults at %0d edges", reset_output_faults, reset_output_checks);

    // Judge the control outputs, the SRAM pins, the register reads and the
    // procedure. Each phase must have been reached, a round must come out
    // after the mode and each special case must give exactly its rounds,
    // so that no check passes on an empty phase.
    failed = 0;
    for (int p = FUNCTION; p < PHASES; p++) begin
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
    for (int p = EARLY_EXIT; p < PHASES; p++) begin
      if (valid_beats[p] != CASE_BEATS[p]) begin
        $display("xprop: %0d output beats in the %s, %0d expected", valid_beats[p], PHASE_NAMES[p], CASE_BEATS[p]);
        failed = 1;
      end
    end
    if (reset_output_checks == 0) begin
      $display("xprop: no edge in a reset was judged");
      failed = 1;
    end
    if (register_unknown > 0 || window_unknown > 0 || window_reads == 0 || timeouts > 0 || procedure_faults > 0) begin
      failed = 1;
    end

    valid_total = 0;
    ack_total = 0;
    sram_total = 0;
    unknown_total = 0;
    for (int p = FUNCTION; p < PHASES; p++) begin
      valid_total += valid_edges[p];
      ack_total += ack_edges[p];
      sram_total += sram_edges[p];
      unknown_total += valid_unknown[p] + ack_unknown[p] + sram_unknown[p];
    end
    if (failed) begin
      $display("xprop: FAIL llr_valid unknown at %0d, %0d and %0d clk edges and reg_ack at %0d, %0d and %0d reg_clk edges before, in and after the memory test mode, SRAM pins at %0d, %0d and %0d, %0d unknown controls in all phases, %0d unknown register reads, %0d unknown window reads, %0d time-outs, %0d procedure faults",
               valid_unknown[FUNCTION], valid_unknown[MODE], valid_unknown[AFTER], ack_unknown[FUNCTION],
               ack_unknown[MODE], ack_unknown[AFTER], sram_unknown[FUNCTION], sram_unknown[MODE], sram_unknown[AFTER],
               unknown_total, register_unknown, window_unknown, timeouts, procedure_faults);
      $error("xprop: unknown controls or a failed memory test procedure");
    end else begin
      $display("xprop: PASS llr_valid and reg_ack known at all %0d clk and %0d reg_clk edges after the power-up resets, SRAM pins at all %0d, through the memory test mode, its exit before MEM_READY, a core reset, a weight load and a register reset in it, and after each",
               valid_total, ack_total, sram_total);
    end
    $finish;
  end

endmodule
