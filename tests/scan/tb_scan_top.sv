// Top scan shift testbench
`timescale 1ns / 1ps

module tb_scan_top;

  localparam int CHAINS = 21;

  // Both clocks at the shift rate, scan enable and test mode held, resets
  // released
  logic shift_clock = 1'b0;
  always #5 shift_clock = !shift_clock;

  logic [20:0] scan_in = '0;
  wire  [20:0] scan_out;

  rne_top dut (
    .clk       (shift_clock),
    .rst_n     (1'b1),
    .smp_valid (1'b0),
    .smp_data  (48'd0),
    .llr_valid (),
    .llr_data  (),
    .reg_clk   (shift_clock),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  function automatic bit chain_output(int chain);
    return scan_out[chain];
  endfunction

  task automatic drive_input(int chain, bit value);
    scan_in[chain] = value;
  endtask

  `include "scan_shift.svh"

  initial begin
    shift_and_check();
  end

endmodule
