// Feed chain stage
module rne_feed_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_kind,
  input  logic [3:0]  in_hops,
  input  logic [4:0]  in_index,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic        out_kind,
  output logic [3:0]  out_hops,
  output logic [4:0]  out_index,
  output logic [47:0] out_data,
  output logic        sample_write,
  output logic        weight_write,
  output logic [4:0]  beat_index,
  output logic [47:0] beat_data
);

  logic        valid_q;
  logic        kind_q;
  logic [3:0]  hops_q;
  logic [4:0]  index_q;
  logic [47:0] data_q;
  logic        entry_clk;

  // Capture the pins
  always_ff @(posedge clk) begin
    valid_q <= in_valid;
  end

  rne_clock_gate u_entry_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(entry_clk));

  always_ff @(posedge entry_clk) begin
    kind_q <= in_kind;
    hops_q <= in_hops;
    index_q <= in_index;
    data_q <= in_data;
  end

  // Take samples addressed here and every weight beat
  logic sample_here;
  logic forward;

  assign sample_here = valid_q && !kind_q && hops_q == 4'd0;
  assign forward = valid_q && !sample_here;

  assign sample_write = sample_here;
  assign weight_write = valid_q && kind_q;
  assign beat_index = index_q;
  assign beat_data = data_q;

  // Forward the rest, samples with one hop less
  logic exit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward;
    end
  end

  rne_clock_gate u_exit_gate (.clk(clk), .enable(forward), .test_enable(scan_en), .gated_clk(exit_clk));

  always_ff @(posedge exit_clk) begin
    out_kind <= kind_q;
    out_hops <= kind_q ? hops_q : hops_q - 4'd1;
    out_index <= index_q;
    out_data <= data_q;
  end

endmodule
