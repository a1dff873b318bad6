// Tile scan shift testbench
`timescale 1ns / 1ps

module tb_scan_tile;

  localparam int CHAINS = 16;

  // Shift clock at 10 ns, scan enable held
  logic shift_clock = 1'b0;
  always #5 shift_clock = !shift_clock;

  logic [7:0] scan_in_e = '0;
  logic [7:0] scan_in_w = '0;
  wire  [7:0] scan_out_e;
  wire  [7:0] scan_out_w;

  rne_tile dut (
    .clk            (shift_clock),
    .scan_en        (1'b1),
    .rst_n_in       (1'b1),
    .rst_n_out      (),
    .feed_in_valid  (1'b0),
    .feed_in_kind   (1'b0),
    .feed_in_hops   (4'd0),
    .feed_in_index  (5'd0),
    .feed_in_data   (48'd0),
    .feed_out_valid (),
    .feed_out_kind  (),
    .feed_out_hops  (),
    .feed_out_index (),
    .feed_out_data  (),
    .res_in_valid   (1'b0),
    .res_in_parity  (1'b0),
    .res_in_slot    (2'd0),
    .res_in_beat    (2'd0),
    .res_in_count   (4'd0),
    .res_in_data    (96'd0),
    .res_out_valid  (),
    .res_out_parity (),
    .res_out_slot   (),
    .res_out_beat   (),
    .res_out_count  (),
    .res_out_data   (),
    .scan_in_e      (scan_in_e),
    .scan_out_e     (scan_out_e),
    .scan_in_w      (scan_in_w),
    .scan_out_w     (scan_out_w)
  );

  // Chains 0 to 7 run east, 8 to 15 west
  function automatic bit chain_output(int chain);
    return chain < 8 ? scan_out_e[chain] : scan_out_w[chain - 8];
  endfunction

  task automatic drive_input(int chain, bit value);
    if (chain < 8) begin
      scan_in_e[chain] = value;
    end else begin
      scan_in_w[chain - 8] = value;
    end
  endtask

  `include "scan_shift.svh"

  initial begin
    shift_and_check();
  end

endmodule
