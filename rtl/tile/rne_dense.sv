// Dense layer partial sums
module rne_dense
  import rne_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_dir,
  input  logic signed [3:0][7:0]  in_h,
  input  logic [IMAGE_BITS-1:0]   weights,
  output logic signed [1:0][13:0] out_partial
);

  logic operand_valid;
  logic operand_clk;
  logic partial_clk;

  // Gate both stages by their valid bits
  always_ff @(posedge clk) begin
    operand_valid <= in_valid;
  end

  rne_clock_gate u_operand_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(operand_clk));
  rne_clock_gate u_partial_gate (.clk(clk), .enable(operand_valid), .test_enable(scan_en), .gated_clk(partial_clk));

  // Register h with the dense weights of its direction
  logic signed [7:0] hidden [4];
  logic signed [3:0] weight [2][4];

  always_ff @(posedge operand_clk) begin
    for (int i = 0; i < 4; i++) begin
      hidden[i] <= in_h[i];
      for (int o = 0; o < 2; o++) begin
        weight[o][i] <= in_dir ? dense_weight(weights, 1, o, i) : dense_weight(weights, 0, o, i);
      end
    end
  end

  // Sum the four products, 9 fraction bits
  always_ff @(posedge partial_clk) begin
    for (int o = 0; o < 2; o++) begin
      out_partial[o] <= weight[o][0] * hidden[0] + weight[o][1] * hidden[1] + weight[o][2] * hidden[2] + weight[o][3] * hidden[3];
    end
  end

endmodule
