// GRU recurrent loop
module rne_loop
  import rne_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_dir,
  input  logic                    in_first,
  input  logic signed [3:0][13:0] in_iz,
  input  logic signed [3:0][13:0] in_ir,
  input  logic signed [3:0][13:0] in_in,
  input  logic [IMAGE_BITS-1:0]   weights,
  output logic                    out_valid,
  output logic                    out_dir,
  output logic signed [3:0][7:0]  out_h
);

  // Stage valid bits
  logic [LOOP_LATENCY:1] stage_valid;
  logic [LOOP_LATENCY:1] stage_clk;
  logic l7_dir;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LOOP_LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = stage_valid[LOOP_LATENCY];

  // Gate each stage by the valid bit entering it
  rne_clock_gate u_gate_l1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(stage_clk[1]));

  for (genvar k = 2; k <= LOOP_LATENCY; k++) begin : g_stage_gate
    rne_clock_gate u_gate (.clk(clk), .enable(stage_valid[k-1]), .test_enable(scan_en), .gated_clk(stage_clk[k]));
  end

  // L1: recurrent products and the input terms

  // The recurrent weights are selected a cycle early by the direction of the
  // context in L8, which is the context that enters L1 next. A first step reads
  // whatever set is held, because it multiplies h = 0.
  logic signed [3:0] next_weight [3][4][4];
  logic signed [3:0] weight [3][4][4];

  for (genvar g = 0; g < 3; g++) begin : g_next_gate
    for (genvar i = 0; i < 4; i++) begin : g_unit
      for (genvar j = 0; j < 4; j++) begin : g_column
        assign next_weight[g][i][j] = l7_dir ? recurrent_weight(weights, 1, g, i, j) : recurrent_weight(weights, 0, g, i, j);
      end
    end
  end

  // Sum four products with h from the ring and the input term, 9 fraction bits
  logic signed [7:0] ring [4];
  logic signed [14:0] sum_z [4];
  logic signed [14:0] sum_r [4];
  logic signed [13:0] sum_n [4];

  for (genvar j = 0; j < 4; j++) begin : g_ring
    assign ring[j] = out_h[j];
  end

  for (genvar i = 0; i < 4; i++) begin : g_l1
    logic signed [13:0] input_z;
    logic signed [13:0] input_r;
    logic signed [14:0] ring_z;
    logic signed [14:0] ring_r;
    logic signed [13:0] ring_n;

    assign input_z = in_iz[i];
    assign input_r = in_ir[i];
    assign ring_z = weight[GATE_Z][i][0] * ring[0] + weight[GATE_Z][i][1] * ring[1] + weight[GATE_Z][i][2] * ring[2] + weight[GATE_Z][i][3] * ring[3] + input_z;
    assign ring_r = weight[GATE_R][i][0] * ring[0] + weight[GATE_R][i][1] * ring[1] + weight[GATE_R][i][2] * ring[2] + weight[GATE_R][i][3] * ring[3] + input_r;
    assign ring_n = weight[GATE_N][i][0] * ring[0] + weight[GATE_N][i][1] * ring[1] + weight[GATE_N][i][2] * ring[2] + weight[GATE_N][i][3] * ring[3];

    // Drop the ring at the first step of a window, as if h were 0. The select
    // sits after the sums so that in_first has the whole stage to fan out.
    assign sum_z[i] = in_first ? 15'(input_z) : ring_z;
    assign sum_r[i] = in_first ? 15'(input_r) : ring_r;
    assign sum_n[i] = in_first ? 14'sd0 : ring_n;
  end

  // Carry h with the context
  logic signed [7:0] hidden [4];

  for (genvar j = 0; j < 4; j++) begin : g_hidden
    assign hidden[j] = in_first ? 8'sd0 : ring[j];
  end

  // In carries 4 zero fraction bits (16 wn x + 32 bn), so only its upper
  // 10 bits travel to L5.
  logic l1_dir;
  logic signed [7:0] l1_hidden [4];
  logic signed [14:0] l1_sum_z [4];
  logic signed [14:0] l1_sum_r [4];
  logic signed [13:0] l1_sum_n [4];
  logic signed [9:0] l1_input_n [4];

  always_ff @(posedge stage_clk[1]) begin
    l1_dir <= in_dir;
    for (int i = 0; i < 4; i++) begin
      l1_hidden[i] <= hidden[i];
      l1_sum_z[i] <= sum_z[i];
      l1_sum_r[i] <= sum_r[i];
      l1_sum_n[i] <= sum_n[i];
      l1_input_n[i] <= in_in[i][13:4];
    end
  end

  // L2: round and clamp the gate inputs, add bh to the hidden sums of n
  logic signed [7:0] gate_input_z [4];
  logic signed [7:0] gate_input_r [4];
  logic signed [13:0] hidden_sum_n [4];

  for (genvar i = 0; i < 4; i++) begin : g_l2
    logic signed [10:0] rounded_z;
    logic signed [10:0] rounded_r;
    logic signed [7:0] bias_h;

    assign bias_h = l1_dir ? bias(weights, 1, BIAS_H, i) : bias(weights, 0, BIAS_H, i);
    assign hidden_sum_n[i] = l1_sum_n[i] + $signed({bias_h, 5'b00000});

    rne_round_even #(.IN_WIDTH(15), .SHIFT(5)) u_round_z (.value(l1_sum_z[i]), .rounded(rounded_z));
    rne_round_even #(.IN_WIDTH(15), .SHIFT(5)) u_round_r (.value(l1_sum_r[i]), .rounded(rounded_r));
    rne_saturate #(.IN_WIDTH(11), .OUT_WIDTH(8)) u_clamp_z (.value(rounded_z), .result(gate_input_z[i]));
    rne_saturate #(.IN_WIDTH(11), .OUT_WIDTH(8)) u_clamp_r (.value(rounded_r), .result(gate_input_r[i]));
  end

  logic l2_dir;
  logic signed [7:0] l2_hidden [4];
  logic signed [7:0] l2_gate_input_z [4];
  logic signed [7:0] l2_gate_input_r [4];
  logic signed [13:0] l2_sum_n [4];
  logic signed [9:0] l2_input_n [4];

  always_ff @(posedge stage_clk[2]) begin
    l2_dir <= l1_dir;
    for (int i = 0; i < 4; i++) begin
      l2_hidden[i] <= l1_hidden[i];
      l2_gate_input_z[i] <= gate_input_z[i];
      l2_gate_input_r[i] <= gate_input_r[i];
      l2_sum_n[i] <= hidden_sum_n[i];
      l2_input_n[i] <= l1_input_n[i];
    end
  end

  // L3: sigmoid of z and r
  logic [7:0] gate_z [4];
  logic [7:0] gate_r [4];

  for (genvar i = 0; i < 4; i++) begin : g_l3
    rne_sigmoid u_sigmoid_z (.value(l2_gate_input_z[i]), .result(gate_z[i]));
    rne_sigmoid u_sigmoid_r (.value(l2_gate_input_r[i]), .result(gate_r[i]));
  end

  logic l3_dir;
  logic signed [7:0] l3_hidden [4];
  logic [7:0] l3_gate_z [4];
  logic [7:0] l3_gate_r [4];
  logic signed [13:0] l3_sum_n [4];
  logic signed [9:0] l3_input_n [4];

  always_ff @(posedge stage_clk[3]) begin
    l3_dir <= l2_dir;
    for (int i = 0; i < 4; i++) begin
      l3_hidden[i] <= l2_hidden[i];
      l3_gate_z[i] <= gate_z[i];
      l3_gate_r[i] <= gate_r[i];
      l3_sum_n[i] <= l2_sum_n[i];
      l3_input_n[i] <= l2_input_n[i];
    end
  end

  // L4: product of r and the hidden sum of n, 16 fraction bits
  logic signed [20:0] reset_product [4];

  for (genvar i = 0; i < 4; i++) begin : g_l4
    assign reset_product[i] = $signed({1'b0, l3_gate_r[i]}) * l3_sum_n[i];
  end

  logic l4_dir;
  logic signed [7:0] l4_hidden [4];
  logic [7:0] l4_gate_z [4];
  logic signed [20:0] l4_reset_product [4];
  logic signed [9:0] l4_input_n [4];

  always_ff @(posedge stage_clk[4]) begin
    l4_dir <= l3_dir;
    for (int i = 0; i < 4; i++) begin
      l4_hidden[i] <= l3_hidden[i];
      l4_gate_z[i] <= l3_gate_z[i];
      l4_reset_product[i] <= reset_product[i];
      l4_input_n[i] <= l3_input_n[i];
    end
  end

  // L5: add the input term of n, round and clamp
  logic signed [7:0] candidate_input [4];

  for (genvar i = 0; i < 4; i++) begin : g_l5
    logic signed [21:0] sum;
    logic signed [11:0] rounded;

    assign sum = l4_reset_product[i] + $signed({l4_input_n[i], 11'b00000000000});

    rne_round_even #(.IN_WIDTH(22), .SHIFT(11)) u_round (.value(sum), .rounded(rounded));
    rne_saturate #(.IN_WIDTH(12), .OUT_WIDTH(8)) u_clamp (.value(rounded), .result(candidate_input[i]));
  end

  logic l5_dir;
  logic signed [7:0] l5_hidden [4];
  logic [7:0] l5_gate_z [4];
  logic signed [7:0] l5_candidate_input [4];

  always_ff @(posedge stage_clk[5]) begin
    l5_dir <= l4_dir;
    for (int i = 0; i < 4; i++) begin
      l5_hidden[i] <= l4_hidden[i];
      l5_gate_z[i] <= l4_gate_z[i];
      l5_candidate_input[i] <= candidate_input[i];
    end
  end

  // L6: tanh
  logic signed [7:0] candidate [4];

  for (genvar i = 0; i < 4; i++) begin : g_l6
    rne_tanh u_tanh (.value(l5_candidate_input[i]), .result(candidate[i]));
  end

  logic l6_dir;
  logic signed [7:0] l6_hidden [4];
  logic [7:0] l6_gate_z [4];
  logic signed [7:0] l6_candidate [4];

  always_ff @(posedge stage_clk[6]) begin
    l6_dir <= l5_dir;
    for (int i = 0; i < 4; i++) begin
      l6_hidden[i] <= l5_hidden[i];
      l6_gate_z[i] <= l5_gate_z[i];
      l6_candidate[i] <= candidate[i];
    end
  end

  // L7: product of z and h - n, 14 fraction bits
  logic signed [15:0] update_product [4];

  for (genvar i = 0; i < 4; i++) begin : g_l7
    logic signed [8:0] difference;

    assign difference = l6_hidden[i] - l6_candidate[i];
    assign update_product[i] = $signed({1'b0, l6_gate_z[i]}) * difference;
  end

  logic signed [15:0] l7_update_product [4];
  logic signed [7:0] l7_candidate [4];

  always_ff @(posedge stage_clk[7]) begin
    l7_dir <= l6_dir;
    for (int i = 0; i < 4; i++) begin
      l7_update_product[i] <= update_product[i];
      l7_candidate[i] <= l6_candidate[i];
    end
  end

  // L8: add n, round to the new hidden state
  logic signed [7:0] hidden_next [4];
  logic [3:0] hidden_next_fits;

  for (genvar i = 0; i < 4; i++) begin : g_l8
    logic signed [16:0] sum;
    logic signed [10:0] rounded;

    assign sum = l7_update_product[i] + 17'($signed({l7_candidate[i], 7'b0000000}));

    rne_round_even #(.IN_WIDTH(17), .SHIFT(7)) u_round (.value(sum), .rounded(rounded));

    // The sum is n * (128 - z) + z * h with z in 0 to 128, so it rounds within INT8 and needs no clamp.
    assign hidden_next[i] = rounded[7:0];
    assign hidden_next_fits[i] = rounded[10:7] == {4{rounded[7]}};
  end

  always_ff @(posedge stage_clk[8]) begin
    out_dir <= l7_dir;
    for (int i = 0; i < 4; i++) begin
      out_h[i] <= hidden_next[i];
    end
    weight <= next_weight;
  end

  // Check the unclamped update
  assert property (@(posedge clk) disable iff (!rst_n) stage_valid[7] |-> &hidden_next_fits);

  // Check the zero fraction bits of In
  for (genvar i = 0; i < 4; i++) begin : g_input_check
    assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> in_in[i][3:0] == 4'b0000);
  end

  // Check that a later step follows its own context out of L8
  assert property (@(posedge clk) disable iff (!rst_n) in_valid && !in_first |-> stage_valid[LOOP_LATENCY] && out_dir == in_dir);

endmodule
