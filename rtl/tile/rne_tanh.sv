// Piecewise-linear tanh
module rne_tanh (
  input  logic signed [7:0]  value,
  output logic signed [7:0]  result
);

  // Knots at x = -4 to 4 in steps of 0.5, 11 fraction bits
  localparam int KNOT [17] = '{-2047, -2044, -2038, -2021, -1974, -1854, -1560, -946, 0, 946, 1560, 1854, 1974, 2021, 2038, 2044, 2047};

  // Mark the positions whose interpolated value lies exactly halfway with an even quotient
  function automatic logic [15:0] even_ties(int segment);
    logic [15:0] mask;
    int sum;
    mask = '0;
    for (int t = 0; t < 16; t++) begin
      sum = 16 * KNOT[segment] + (KNOT[segment + 1] - KNOT[segment]) * t;
      mask[t] = ((sum >>> 8) % 2) == 0 && (sum - ((sum >>> 8) <<< 8)) == 128;
    end
    return mask;
  endfunction

  // Find the first input that rounds to 128 (127.5 rounds up, since 127 is odd)
  function automatic int first_clamped();
    int sum;
    for (int a = -128; a < 128; a++) begin
      sum = 16 * KNOT[(a + 128) / 16] + (KNOT[(a + 128) / 16 + 1] - KNOT[(a + 128) / 16]) * ((a + 128) % 16);
      if (sum >= 127 * 256 + 128) begin
        return a;
      end
    end
    return 128;
  endfunction

  localparam int CLAMP_FROM = first_clamped();

  logic signed [16:0] base_table [16];
  logic [9:0] slope_table [16];
  logic [15:0] tie_table [16];
  logic [3:0] segment;
  logic [3:0] position;
  logic [13:0] rise;
  logic carry;
  logic signed [16:0] sum;
  logic above;

  // Tabulate each segment, with 127 of the rounding offset in the base
  for (genvar s = 0; s < 16; s++) begin : g_table
    assign base_table[s] = 17'(16 * KNOT[s] + 127);
    assign slope_table[s] = 10'(KNOT[s+1] - KNOT[s]);
    assign tie_table[s] = even_ties(s);
  end

  // Split the offset input into segment and position
  assign segment = {~value[7], value[6:4]};
  assign position = value[3:0];

  // Interpolate and round half to even. The last unit of the offset is a
  // carry in, dropped at even ties, so that no increment follows the shift.
  assign rise = slope_table[segment] * position;
  assign carry = !tie_table[segment][position];
  assign sum = base_table[segment] + $signed({3'b000, rise}) + $signed({16'b0, carry});

  // Clamp 128 to 127, found from the input because tanh rises monotonically.
  // The lowest knot never rounds below -128, so no lower clamp is built.
  assign above = value >= 8'(CLAMP_FROM);
  assign result = above ? 8'sd127 : sum[15:8];

endmodule
