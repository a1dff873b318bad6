// Reorder invariant checks
module rne_reorder_check #(
  parameter int ROUND_BEATS = 256
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       round_start,
  input  logic       round_start_parity,
  input  logic       write_valid,
  input  logic       write_parity,
  input  logic [7:0] write_address,
  input  logic       read_valid,
  input  logic       read_parity,
  input  logic [7:0] read_address
);

  // Nothing here drives an output, so synthesis removes the module. The flags
  // and timers exist only for the assertions below.
  localparam int FIRST_BOUND = 340;
  localparam int LAST_BOUND = 720;

  logic [31:0] cycle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= 32'd0;
    end else begin
      cycle_q <= cycle_q + 32'd1;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [ROUND_BEATS-1:0] unread_q;
    logic [31:0]            start_q [2];
    logic [1:0]             queued_q;
    logic [8:0]             written_q;
    logic                   write_here;
    logic                   read_here;
    logic [31:0]            age;

    assign write_here = write_valid && write_parity == p;
    assign read_here = read_valid && read_parity == p;
    assign age = cycle_q - start_q[0];

    // Flag each word from its write to its read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unread_q <= '0;
      end else begin
        if (read_here) begin
          unread_q[read_address] <= 1'b0;
        end
        if (write_here) begin
          unread_q[write_address] <= 1'b1;
        end
      end
    end

    // Queue the start cycles of this parity's rounds
    logic push;
    logic pop;

    assign push = round_start && round_start_parity == p;
    assign pop = write_here && written_q == 9'(ROUND_BEATS - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued_q <= 2'd0;
        written_q <= 9'd0;
      end else begin
        if (pop) begin
          written_q <= 9'd0;
        end else if (write_here) begin
          written_q <= written_q + 9'd1;
        end
        if (push && !pop) begin
          queued_q <= queued_q + 2'd1;
        end
        if (pop && !push) begin
          queued_q <= queued_q - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        start_q[0] <= start_q[1];
      end
      if (push && (queued_q == 2'd0 || (pop && queued_q == 2'd1))) begin
        start_q[0] <= cycle_q;
      end else if (push) begin
        start_q[1] <= cycle_q;
      end
    end

    reorder_word_unread: assert property (@(posedge clk) disable iff (!rst_n) write_here |-> !unread_q[write_address]);
    reorder_word_written: assert property (@(posedge clk) disable iff (!rst_n) read_here |-> unread_q[read_address]);
    result_has_round: assert property (@(posedge clk) disable iff (!rst_n) write_here |-> queued_q != 2'd0);
    first_result_bound: assert property (@(posedge clk) disable iff (!rst_n) (write_here && written_q == 9'd0) |-> age >= 32'(FIRST_BOUND));
    last_result_bound: assert property (@(posedge clk) disable iff (!rst_n) (write_here && written_q == 9'(ROUND_BEATS - 1)) |-> age <= 32'(LAST_BOUND));
  end

endmodule
