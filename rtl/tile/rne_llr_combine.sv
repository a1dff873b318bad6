// LLR from both directions
module rne_llr_combine
  import rne_pkg::*;
(
  input  logic signed [1:0][13:0] partial_forward,
  input  logic signed [1:0][13:0] partial_backward,
  input  logic [IMAGE_BITS-1:0]   weights,
  output logic [11:0]             llr
);

  for (genvar o = 0; o < 2; o++) begin : g_output
    logic signed [13:0] forward;
    logic signed [13:0] backward;
    logic signed [7:0] offset;
    logic signed [14:0] sum;
    logic signed [8:0] rounded;
    logic signed [5:0] result;

    // Add both partials and c, 9 fraction bits
    assign forward = partial_forward[o];
    assign backward = partial_backward[o];
    assign offset = dense_bias(weights, o);
    assign sum = forward + backward + 15'($signed({offset, 5'b00000}));

    // Round to 2 fraction bits and clamp to INT6
    rne_round_even #(.IN_WIDTH(15), .SHIFT(7)) u_round (.value(sum), .rounded(rounded));
    rne_saturate #(.IN_WIDTH(9), .OUT_WIDTH(6)) u_clamp (.value(rounded), .result(result));

    assign llr[6*o +: 6] = result;
  end

endmodule
