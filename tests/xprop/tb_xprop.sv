// Unknown control outputs after reset
`timescale 1ns / 1ps

module tb_xprop;

  // Reset lengths of the interface, in cycles of each clock
  localparam int CORE_RESET_CLK = 32;
  localparam int CORE_RESET_REG = 4;
  localparam int PORT_RESET_REG = 4;
  localparam int PORT_RESET_CLK = 4;

  // Traffic after the resets
  localparam int BEATS = 300;
  localparam int RUN_CYCLES = 2500;
  localparam int REG_TIMEOUT = 200;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_WEIGHT = 16'h0100;
  localparam int WEIGHT_WORDS = 30;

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
  // resets have ended; count unknown data outputs for the report
  bit judging = 0;
  int valid_edges = 0;
  int valid_unknown = 0;
  int ack_edges = 0;
  int ack_unknown = 0;
  int valid_beats = 0;
  int data_unknown = 0;
  int read_data_unknown = 0;
  int scan_unknown = 0;
  int reads = 0;
  realtime first_valid_known = -1;
  realtime first_ack_known = -1;

  always @(posedge clk) begin
    if (!$isunknown(llr_valid) && first_valid_known < 0) begin
      first_valid_known = $realtime;
    end
    if (judging) begin
      valid_edges++;
      if ($isunknown(llr_valid)) begin
        valid_unknown++;
        if (valid_unknown <= 5) begin
          $display("xprop: llr_valid is %b at %0t", llr_valid, $realtime);
        end
      end else if (llr_valid) begin
        valid_beats++;
        if ($isunknown(llr_data)) begin
          data_unknown++;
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
    if (judging) begin
      ack_edges++;
      if ($isunknown(reg_ack)) begin
        ack_unknown++;
        if (ack_unknown <= 5) begin
          $display("xprop: reg_ack is %b at %0t", reg_ack, $realtime);
        end
      end
    end
  end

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
    if (reg_ack === 1'b1 && !write) begin
      reads++;
      if ($isunknown(reg_rdata)) begin
        read_data_unknown++;
      end
    end
    if (waited >= REG_TIMEOUT) begin
      $display("xprop: no acknowledge for address %h within %0d reg_clk cycles", address, REG_TIMEOUT);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    logic [31:0] value;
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
    judging = 1;

    // Read the ID and load a weight image of zeros, since the tiles' own
    // checks need known weights once a round runs
    transfer(0, ADDR_ID, 0, value);
    $display("xprop: ID read as %h", value);
    for (int word = 0; word < WEIGHT_WORDS; word++) begin
      transfer(1, ADDR_WEIGHT + 16'(4 * word), 0, value);
    end
    transfer(1, ADDR_CTRL, 32'h1, value);
    value = 32'h1;
    for (int poll = 0; poll < 50 && value[0] !== 1'b0; poll++) begin
      transfer(0, ADDR_STATUS, 0, value);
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
    transfer(0, ADDR_STATUS, 0, value);
    $display("xprop: STATUS read as %h", value);

    // Report, and judge the control outputs alone
    if (first_valid_known < 0 || first_ack_known < 0) begin
      $display("xprop: llr_valid %s known, reg_ack %s known", first_valid_known < 0 ? "never" : "once",
               first_ack_known < 0 ? "never" : "once");
    end else begin
      $display("xprop: llr_valid first known at %0t, reg_ack first known at %0t", first_valid_known, first_ack_known);
    end
    $display("xprop: data: %0d of %0d output beats with unknown llr_data, %0d of %0d reads with unknown reg_rdata, %0d edges with unknown scan_out",
             data_unknown, valid_beats, read_data_unknown, reads, scan_unknown);
    if (valid_unknown > 0 || ack_unknown > 0 || valid_edges == 0 || ack_edges == 0) begin
      $display("xprop: FAIL llr_valid unknown at %0d of %0d clk edges, reg_ack unknown at %0d of %0d reg_clk edges after the resets",
               valid_unknown, valid_edges, ack_unknown, ack_edges);
      $error("xprop: control outputs unknown after the resets");
    end else begin
      $display("xprop: PASS llr_valid known at all %0d clk edges and reg_ack at all %0d reg_clk edges after the resets",
               valid_edges, ack_edges);
    end
    $finish;
  end

endmodule
