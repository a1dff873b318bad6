// Tile reset stage
module rne_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n,
  output logic rst_n_out
);

  logic entry_q;
  logic exit_q;

  // Register the reset on entry and on exit
  always_ff @(posedge clk) begin
    entry_q <= rst_n_in;
    exit_q <= entry_q;
  end

  assign rst_n = entry_q;
  assign rst_n_out = exit_q;

endmodule
