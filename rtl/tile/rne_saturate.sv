// Signed saturation
module rne_saturate #(
  parameter int IN_WIDTH = 11,
  parameter int OUT_WIDTH = 8
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam logic signed [OUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] MINIMUM = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  logic above;
  logic below;

  // Detect bits beyond the output sign
  assign above = !value[IN_WIDTH-1] && (|value[IN_WIDTH-2:OUT_WIDTH-1]);
  assign below = value[IN_WIDTH-1] && !(&value[IN_WIDTH-2:OUT_WIDTH-1]);

  // Clamp
  assign result = above ? MAXIMUM : (below ? MINIMUM : value[OUT_WIDTH-1:0]);

endmodule
