// Round half to even
module rne_round_even #(
  parameter int IN_WIDTH = 16,
  parameter int SHIFT = 5
) (
  input  logic signed [IN_WIDTH-1:0]     value,
  output logic signed [IN_WIDTH-SHIFT:0] rounded
);

  localparam int QUOTIENT_WIDTH = IN_WIDTH - SHIFT;

  logic signed [QUOTIENT_WIDTH-1:0] quotient;
  logic half;
  logic sticky;
  logic round_up;

  // Split quotient and remainder
  assign quotient = value[IN_WIDTH-1:SHIFT];
  assign half = value[SHIFT-1];
  assign sticky = |value[SHIFT-2:0];

  // Round up above half, and at half when the quotient is odd
  assign round_up = half & (sticky | quotient[0]);
  assign rounded = {quotient[QUOTIENT_WIDTH-1], quotient} + {{QUOTIENT_WIDTH{1'b0}}, round_up};

endmodule
