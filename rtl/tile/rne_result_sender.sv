// Tile result sender
module rne_result_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        round_written,
  input  logic        insert_taken,
  input  logic [95:0] beat_data,
  input  logic        write_valid,
  input  logic [1:0]  write_slot,
  input  logic [1:0]  write_beat,
  output logic        insert_valid,
  output logic        insert_parity,
  output logic [1:0]  insert_slot,
  output logic [1:0]  insert_beat,
  output logic [95:0] insert_data
);

  // Send beats 0 and 3 of every slot first, because the next round rewrites them first
  logic       active;
  logic       loaded;
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      loaded <= 1'b0;
      count <= 4'd0;
      insert_parity <= 1'b0;
    end else if (round_written) begin
      active <= 1'b1;
      loaded <= 1'b0;
      count <= 4'd0;
    end else if (insert_taken) begin
      loaded <= 1'b0;
      count <= count + 4'd1;
      if (count == 4'd15) begin
        active <= 1'b0;
        insert_parity <= !insert_parity;
      end
    end else if (active) begin
      loaded <= 1'b1;
    end
  end

  assign insert_slot = count[2:1];
  assign insert_beat = count[3] ? {1'b0, 1'b1} + 2'(count[0]) : {count[0], count[0]};

  // Hold the beat in a register, which gives the path from the result buffer
  // to the return chain's exit a cycle of its own. A taken beat is reloaded
  // in the odd cycle before the next slot that the tile may fill.
  logic load;
  logic data_clk;

  assign load = active && !loaded;
  assign insert_valid = active && loaded;

  rne_clock_gate u_data_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(data_clk));

  always_ff @(posedge data_clk) begin
    insert_data <= beat_data;
  end

`ifndef SYNTHESIS
  // Check that no unsent beat is overwritten
  logic [3:0] written_order;

  assign written_order = {write_beat == 2'd1 || write_beat == 2'd2, write_slot, write_beat == 2'd2 || write_beat == 2'd3};

  always_ff @(posedge clk) begin
    if (rst_n && write_valid && active) begin
      assert (written_order < count)
        else $error("result beat slot %0d beat %0d rewritten before it was sent", write_slot, write_beat);
    end
    if (rst_n && round_written) begin
      assert (!active)
        else $error("round results complete while the previous round is still being sent");
    end
  end
`endif

endmodule
