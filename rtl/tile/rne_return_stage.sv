// Return chain stage
module rne_return_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_parity,
  input  logic [1:0]  in_slot,
  input  logic [1:0]  in_beat,
  input  logic [3:0]  in_count,
  input  logic [95:0] in_data,
  output logic        out_valid,
  output logic        out_parity,
  output logic [1:0]  out_slot,
  output logic [1:0]  out_beat,
  output logic [3:0]  out_count,
  output logic [95:0] out_data,
  input  logic        insert_valid,
  input  logic        insert_parity,
  input  logic [1:0]  insert_slot,
  input  logic [1:0]  insert_beat,
  input  logic [95:0] insert_data,
  output logic        insert_taken
);

  logic        valid_q;
  logic        parity_q;
  logic [1:0]  slot_q;
  logic [1:0]  beat_q;
  logic [3:0]  count_q;
  logic [95:0] data_q;
  logic        entry_clk;

  // Capture the pins
  always_ff @(posedge clk) begin
    valid_q <= in_valid;
  end

  rne_clock_gate u_entry_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(entry_clk));

  always_ff @(posedge entry_clk) begin
    parity_q <= in_parity;
    slot_q <= in_slot;
    beat_q <= in_beat;
    count_q <= in_count;
    data_q <= in_data;
  end

  // Toggle the tile parity from the reset release
  logic tile_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_parity <= 1'b0;
    end else begin
      tile_parity <= !tile_parity;
    end
  end

  // Insert the own beat into an empty slot of even parity
  logic load;

  assign insert_taken = insert_valid && !valid_q && !tile_parity;
  assign load = valid_q || insert_taken;

  // Forward passing beats with the count one higher
  logic exit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load;
    end
  end

  rne_clock_gate u_exit_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(exit_clk));

  always_ff @(posedge exit_clk) begin
    out_parity <= valid_q ? parity_q : insert_parity;
    out_slot <= valid_q ? slot_q : insert_slot;
    out_beat <= valid_q ? beat_q : insert_beat;
    out_count <= valid_q ? count_q + 4'd1 : 4'd0;
    out_data <= valid_q ? data_q : insert_data;
  end

endmodule
