// Reset synchronizer
module rne_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Take the pin straight in test. The bypass is a cell of its own, so that
  // synthesis cannot merge the raw reset into the logic behind it, where
  // holding test_mode at 0 would no longer cut it off.
  AO21x1_ASAP7_75t_R u_bypass (.Y(rst_n_out), .A1(test_mode), .A2(rst_n_in), .B(sync_q));

endmodule
