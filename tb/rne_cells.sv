// Bench models of the kit cells in the RTL

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_q;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK)
      enable_q <= ENA || SE;
  end

  assign GCLK = CLK && enable_q;
endmodule

module AO21x1_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B);
  assign Y = (A1 && A2) || B;
endmodule
