// Piecewise-linear sigmoid
module rne_sigmoid (
  input  logic signed [7:0] value,
  output logic [7:0]        result
);

  // Knots at x = -8 to 8, 11 fraction bits
  localparam int KNOT [17] = '{1, 2, 5, 14, 37, 97, 244, 551, 1024, 1497, 1804, 1951, 2011, 2034, 2043, 2046, 2047};

  // Mark the positions whose interpolated value lies exactly halfway with an even quotient
  function automatic logic [15:0] even_ties(int segment);
    logic [15:0] mask;
    int sum;
    mask = '0;
    for (int t = 0; t < 16; t++) begin
      sum = 16 * KNOT[segment] + (KNOT[segment + 1] - KNOT[segment]) * t;
      mask[t] = (sum % 256) == 128 && ((sum / 256) % 2) == 0;
    end
    return mask;
  endfunction

  logic [15:0] base_table [16];
  logic [9:0] slope_table [16];
  logic [15:0] tie_table [16];
  logic [3:0] segment;
  logic [3:0] position;
  logic [13:0] rise;
  logic carry;
  logic [15:0] sum;

  // Tabulate each segment, with 127 of the rounding offset in the base
  for (genvar s = 0; s < 16; s++) begin : g_table
    assign base_table[s] = 16'(16 * KNOT[s] + 127);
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
  assign sum = base_table[segment] + 16'(rise) + 16'(carry);

  // The table keeps every result within 0 to 128, so no clamp is built.
  assign result = sum[15:8];

endmodule
