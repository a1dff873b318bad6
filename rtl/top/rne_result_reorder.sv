// Result reorder
module rne_result_reorder #(
  parameter int N_TILES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        round_start,
  input  logic        round_start_parity,
  input  logic [1:0]  result_valid,
  input  logic        result_parity [2],
  input  logic [1:0]  result_slot [2],
  input  logic [1:0]  result_beat [2],
  input  logic [3:0]  result_count [2],
  input  logic [95:0] result_data [2],
  output logic        round_written,
  output logic        round_sent,
  output logic        llr_valid,
  output logic [95:0] llr_data,
  input  logic         test_select,
  input  logic [1:0]   test_enable,
  input  logic         test_write,
  input  logic [7:0]   test_address,
  input  logic [127:0] test_write_data,
  output logic [127:0] read_word [2]
);

  localparam int ROUND_BEATS = 16 * N_TILES;

  // Merge the two rows, which deliver on alternate cycles
  logic        write_valid;
  logic        write_row;
  logic        write_parity;
  logic [7:0]  write_address;
  logic [95:0] write_data;

  assign write_valid = result_valid[0] || result_valid[1];
  assign write_row = result_valid[1];
  assign write_parity = result_parity[write_row];
  assign write_address = {result_count[write_row][2:0], write_row, result_slot[write_row], result_beat[write_row]};
  assign write_data = result_data[write_row];

  // Read a round out in address order once it is complete
  logic [1:0] complete_q;
  logic       read_active_q;
  logic       read_parity_q;
  logic [7:0] read_address_q;
  logic       read_last;
  logic       read_begin;

  assign read_last = read_address_q == 8'(ROUND_BEATS - 1);
  assign read_begin = !read_active_q && complete_q[read_parity_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_parity_q <= 1'b0;
      read_address_q <= 8'd0;
    end else if (read_begin) begin
      read_active_q <= 1'b1;
      read_address_q <= 8'd0;
    end else if (read_active_q) begin
      read_address_q <= read_address_q + 8'd1;
      if (read_last) begin
        read_active_q <= 1'b0;
        read_parity_q <= !read_parity_q;
      end
    end
  end

  // Count the writes of each round
  logic [95:0] read_data [2];
  logic [1:0]  written_last;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic       write_here;
    logic       read_here;
    logic [8:0] written_q;

    assign write_here = write_valid && write_parity == p;
    assign read_here = read_active_q && read_parity_q == p;
    assign written_last[p] = write_here && written_q == 9'(ROUND_BEATS - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written_q <= 9'd0;
        complete_q[p] <= 1'b0;
      end else begin
        if (written_last[p]) begin
          written_q <= 9'd0;
        end else if (write_here) begin
          written_q <= written_q + 9'd1;
        end
        if (written_last[p]) begin
          complete_q[p] <= 1'b1;
        end else if (read_begin && read_parity_q == p) begin
          complete_q[p] <= 1'b0;
        end
      end
    end

    rne_reorder_ram u_ram (
      .clk             (clk),
      .enable          (write_here || read_here),
      .write           (write_here),
      .address         (write_here ? write_address : read_address_q),
      .write_data      (write_data),
      .read_data       (read_data[p]),
      .test_select     (test_select),
      .test_enable     (test_enable[p]),
      .test_write      (test_write),
      .test_address    (test_address),
      .test_write_data (test_write_data),
      .read_word       (read_word[p])
    );

    reorder_port_free: assert property (@(posedge clk) disable iff (!rst_n) !(write_here && read_here));
  end

  assign round_written = written_last[0] || written_last[1];

  // Send the read word on the output
  logic valid_s1;
  logic parity_s1;
  logic last_s1;
  logic llr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      valid_s1 <= read_active_q;
      llr_valid <= valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    parity_s1 <= read_parity_q;
    last_s1 <= read_last;
  end

  rne_clock_gate u_llr_gate (.clk(clk), .enable(valid_s1), .test_enable(scan_en), .gated_clk(llr_clk));

  always_ff @(posedge llr_clk) begin
    llr_data <= read_data[parity_s1];
  end

  assign round_sent = valid_s1 && last_s1;

  rows_alternate: assert property (@(posedge clk) disable iff (!rst_n) !(result_valid[0] && result_valid[1]));

  rne_reorder_check #(
    .ROUND_BEATS (ROUND_BEATS)
  ) u_check (
    .clk                (clk),
    .rst_n              (rst_n),
    .round_start        (round_start),
    .round_start_parity (round_start_parity),
    .write_valid        (write_valid),
    .write_parity       (write_parity),
    .write_address      (write_address),
    .read_valid         (read_active_q),
    .read_parity        (read_parity_q),
    .read_address       (read_address_q)
  );

endmodule
