// Sample staging
module rne_sample_staging #(
  parameter int ROUND_BEATS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic        drain,
  input  logic        start,
  input  logic        start_parity,
  input  logic        feed_done,
  input  logic        feed_parity,
  input  logic        read_enable,
  input  logic        read_parity,
  input  logic [7:0]  read_address,
  output logic [47:0] read_data [2],
  output logic [1:0]  startable,
  output logic [1:0]  holds,
  output logic [1:0]  fresh,
  output logic [1:0]  ended,
  output logic [8:0]  fill [2],
  output logic [47:0] first_beat [2],
  output logic        drop,
  input  logic        in_valid_eco,
  input  logic        test_select,
  input  logic [1:0]  test_enable,
  input  logic        test_write,
  input  logic [7:0]  test_address,
  input  logic [63:0] test_write_data,
  output logic [63:0] read_word [2]
);

  localparam int LAST_POSITION = ROUND_BEATS - 1;

  // Register the input, as the memory test unit passes it
  logic        in_valid_q;
  logic [47:0] in_data_q;
  logic        in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_eco;
    end
  end

  rne_clock_gate u_in_gate (.clk(clk), .enable(smp_valid), .test_enable(scan_en), .gated_clk(in_clk));

  always_ff @(posedge in_clk) begin
    in_data_q <= smp_data;
  end

  // Accept or drop the beat
  logic       gather_parity_q;
  logic [8:0] gather_position_q;
  logic       stream_new_q;
  logic [1:0] holds_q;
  logic [1:0] started_q;
  logic [1:0] full_q;
  logic [1:0] ended_q;
  logic [1:0] next_staged_q;
  logic [1:0] fresh_q;
  logic [8:0] fill_q [2];
  logic       at_start;
  logic       at_end;
  logic       accept;

  assign at_start = gather_position_q == 9'd0;
  assign at_end = gather_position_q == 9'(LAST_POSITION);
  assign accept = in_valid_q && !(at_start && holds_q[gather_parity_q]);
  assign drop = in_valid_q && !accept;

  // Advance the stream position
  logic       parity_after;
  logic [8:0] position_after;

  always_comb begin
    parity_after = gather_parity_q;
    position_after = gather_position_q;
    if (accept && at_end) begin
      parity_after = !gather_parity_q;
      position_after = 9'd0;
    end else if (accept) begin
      position_after = gather_position_q + 9'd1;
    end
  end

  // End the stream on a drain after this cycle's beat
  logic after_zero;
  logic stream_empty;
  logic drain_partial;
  logic drain_boundary;
  logic waiting_round;

  assign after_zero = accept ? at_end : at_start;
  assign stream_empty = stream_new_q && !(accept && at_start);
  assign waiting_round = holds_q[!parity_after] && !next_staged_q[!parity_after] && !ended_q[!parity_after];
  assign drain_partial = drain && !after_zero;
  assign drain_boundary = drain && after_zero && !stream_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_parity_q <= 1'b0;
      gather_position_q <= 9'd0;
      stream_new_q <= 1'b1;
    end else begin
      if (drain_partial) begin
        gather_parity_q <= !parity_after;
        gather_position_q <= 9'd0;
      end else begin
        gather_parity_q <= parity_after;
        gather_position_q <= position_after;
      end
      if (accept && at_start) begin
        stream_new_q <= 1'b0;
      end
      if (drain_partial || drain_boundary) begin
        stream_new_q <= 1'b1;
      end
    end
  end

  // Track the round held by each SRAM
  logic [1:0] write_here;
  logic [1:0] read_here;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic        first_clk;
    logic [47:0] first_q;

    assign write_here[p] = accept && gather_parity_q == p;
    assign read_here[p] = read_enable && read_parity == p;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holds_q[p] <= 1'b0;
        started_q[p] <= 1'b0;
        full_q[p] <= 1'b0;
        ended_q[p] <= 1'b0;
        next_staged_q[p] <= 1'b0;
        fresh_q[p] <= 1'b0;
        fill_q[p] <= 9'd0;
      end else begin
        if (write_here[p] && at_start) begin
          holds_q[p] <= 1'b1;
          started_q[p] <= 1'b0;
          full_q[p] <= 1'b0;
          ended_q[p] <= 1'b0;
          next_staged_q[p] <= 1'b0;
          fresh_q[p] <= stream_new_q;
        end
        if (write_here[p]) begin
          fill_q[p] <= gather_position_q + 9'd1;
        end
        if (write_here[p] && at_end) begin
          full_q[p] <= 1'b1;
        end
        if (accept && at_start && gather_parity_q != p) begin
          next_staged_q[p] <= 1'b1;
        end
        if ((drain_partial && parity_after == p) || (drain_boundary && parity_after != p)) begin
          ended_q[p] <= 1'b1;
        end
        if (start && start_parity == p) begin
          started_q[p] <= 1'b1;
        end
        if (feed_done && feed_parity == p) begin
          holds_q[p] <= 1'b0;
        end
      end
    end

    // Keep the first beat of the round
    rne_clock_gate u_first_gate (.clk(clk), .enable(write_here[p] && at_start), .test_enable(scan_en), .gated_clk(first_clk));

    always_ff @(posedge first_clk) begin
      first_q <= in_data_q;
    end

    assign first_beat[p] = first_q;

    // Share the port between input writes and feed reads
    rne_staging_ram u_ram (
      .clk             (clk),
      .enable          (write_here[p] || read_here[p]),
      .write           (write_here[p]),
      .address         (write_here[p] ? gather_position_q[7:0] : read_address),
      .write_data      (in_data_q),
      .read_data       (read_data[p]),
      .test_select     (test_select),
      .test_enable     (test_enable[p]),
      .test_write      (test_write),
      .test_address    (test_address),
      .test_write_data (test_write_data),
      .read_word       (read_word[p])
    );

    assign startable[p] = holds_q[p] && !started_q[p] && (ended_q[p] || (full_q[p] && next_staged_q[p]));

    staging_port_free: assert property (@(posedge clk) disable iff (!rst_n) !(write_here[p] && read_here[p]));
  end

  drain_ends_waiting_round: assert property (@(posedge clk) disable iff (!rst_n) drain_boundary |-> waiting_round);

  assign holds = holds_q;
  assign fresh = fresh_q;
  assign ended = ended_q;
  assign fill = fill_q;

endmodule
