// GRU input terms
module rne_input_term
  import rne_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_dir,
  input  logic signed [5:0]       in_x,
  input  logic [IMAGE_BITS-1:0]   weights,
  output logic signed [3:0][13:0] out_iz,
  output logic signed [3:0][13:0] out_ir,
  output logic signed [3:0][13:0] out_in
);

  logic sample_valid;
  logic sample_clk;
  logic term_clk;

  // Gate both stages by their valid bits
  always_ff @(posedge clk) begin
    sample_valid <= in_valid;
  end

  rne_clock_gate u_sample_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(sample_clk));
  rne_clock_gate u_term_gate (.clk(clk), .enable(sample_valid), .test_enable(scan_en), .gated_clk(term_clk));

  // Register the sample, so that the sample read has a whole cycle
  logic sample_dir;
  logic signed [5:0] sample;

  always_ff @(posedge sample_clk) begin
    sample_dir <= in_dir;
    sample <= in_x;
  end

  // Multiply by the input weights of the direction and add the biases, 9 fraction bits
  logic signed [13:0] term [3][4];

  for (genvar g = 0; g < 3; g++) begin : g_gate
    for (genvar i = 0; i < 4; i++) begin : g_unit
      logic signed [3:0] weight;
      logic signed [7:0] gate_bias;
      logic signed [9:0] product;

      assign weight = sample_dir ? input_weight(weights, 1, g, i) : input_weight(weights, 0, g, i);
      assign gate_bias = sample_dir ? bias(weights, 1, g, i) : bias(weights, 0, g, i);
      assign product = weight * sample;
      assign term[g][i] = $signed({product, 4'b0000}) + $signed({gate_bias, 5'b00000});
    end
  end

  always_ff @(posedge term_clk) begin
    for (int i = 0; i < 4; i++) begin
      out_iz[i] <= term[GATE_Z][i];
      out_ir[i] <= term[GATE_R][i];
      out_in[i] <= term[GATE_N][i];
    end
  end

endmodule
