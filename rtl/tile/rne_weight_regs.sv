// Tile weight registers
module rne_weight_regs (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [4:0]   write_index,
  input  logic [27:0]  write_data,
  output logic [815:0] weights
);

  localparam int FULL_WORDS = 29;

  // Load one word of the image per weight beat
  for (genvar a = 0; a < FULL_WORDS; a++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [27:0] word_q;

    assign word_enable = write_enable && write_index == 5'(a);

    rne_clock_gate u_gate (.clk(clk), .enable(word_enable), .test_enable(scan_en), .gated_clk(word_clk));

    always_ff @(posedge word_clk) begin
      word_q <= write_data;
    end

    assign weights[28 * a +: 28] = word_q;
  end

  // Keep only image bits 812 to 815 of the last word
  logic       last_enable;
  logic       last_clk;
  logic [3:0] last_q;

  assign last_enable = write_enable && write_index == 5'(FULL_WORDS);

  rne_clock_gate u_last_gate (.clk(clk), .enable(last_enable), .test_enable(scan_en), .gated_clk(last_clk));

  always_ff @(posedge last_clk) begin
    last_q <= write_data[3:0];
  end

  assign weights[815:812] = last_q;

endmodule
