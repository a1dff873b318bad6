// Chain end of one row
module rne_chain_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        row_rst_n,
  input  logic        beat_valid,
  input  logic        beat_kind,
  input  logic [3:0]  beat_hops,
  input  logic [4:0]  beat_index,
  input  logic [47:0] beat_data,
  output logic        rst_n_out,
  output logic        feed_valid,
  output logic        feed_kind,
  output logic [3:0]  feed_hops,
  output logic [4:0]  feed_index,
  output logic [47:0] feed_data,
  input  logic        res_valid,
  input  logic        res_parity,
  input  logic [1:0]  res_slot,
  input  logic [1:0]  res_beat,
  input  logic [3:0]  res_count,
  input  logic [95:0] res_data,
  output logic        result_valid,
  output logic        result_parity,
  output logic [1:0]  result_slot,
  output logic [1:0]  result_beat,
  output logic [3:0]  result_count,
  output logic [95:0] result_data
);

  // These flip-flops are clocked from a leaf of the array clock tree in the
  // layout, so the hop to column 0 sees the same skew as a hop between tiles.

  // Pass the row reset on
  always_ff @(posedge clk) begin
    rst_n_out <= row_rst_n;
  end

  // Drive the feed chain once the row is out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= beat_valid && row_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    feed_kind <= beat_kind;
    feed_hops <= beat_hops;
    feed_index <= beat_index;
    feed_data <= beat_data;
  end

  // Capture the return chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_parity <= res_parity;
    result_slot <= res_slot;
    result_beat <= res_beat;
    result_count <= res_count;
    result_data <= res_data;
  end

  feed_after_release: assert property (@(posedge clk) disable iff (!rst_n) beat_valid |-> row_rst_n);

endmodule
