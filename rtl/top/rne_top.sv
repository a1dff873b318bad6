// RNE block top
module rne_top #(
  parameter int N_TILES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  output logic        llr_valid,
  output logic [95:0] llr_data,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  localparam int COLUMNS = N_TILES / 2;
  localparam int ROUND_BEATS = 16 * N_TILES;

  // Synchronize the resets
  logic core_rst_n;
  logic port_rst_n;

  rne_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  rne_reset_sync u_port_reset (.clk(reg_clk), .rst_n_in(reg_rst_n), .test_mode(test_mode), .rst_n_out(port_rst_n));

  // Register port
  logic        request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        core_ack;
  logic [31:0] core_read_data;

  rne_register_bridge u_bridge (
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data)
  );

  logic        load_busy;
  logic        loaded;
  logic [1:0]  holds;
  logic        round_start;
  logic        round_start_parity;
  logic        round_written;
  logic        round_sent;
  logic        drop;
  logic        load_request;
  logic        drain;
  logic        weight_enable;
  logic        weight_write;
  logic [5:0]  weight_address;
  logic [27:0] weight_write_data;
  logic [27:0] weight_read_data;

  // Held fields as the core register logic sees them
  logic        core_held_write;
  logic [7:0]  core_address_page;
  logic        core_address_bit4;
  logic [1:0]  core_command;
  logic [15:0] core_held_address;
  logic [31:0] core_held_write_data;

  assign core_held_address = {core_address_page, held_address[7:5], core_address_bit4, held_address[3:0]};
  assign core_held_write_data = {held_write_data[31:2], core_command};

  logic [1:0]  register_state;
  logic        request_synced;
  logic [2:0]  unsent_rounds;
  logic        overflow_next;
  logic        overflow_eco;
  logic [31:0] drop_count;
  logic [31:0] drop_count_next;
  logic [31:0] drop_count_eco;
  logic [31:0] read_data_next;
  logic [31:0] read_data_eco;

  rne_control_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .held_write        (core_held_write),
    .held_address      (core_held_address),
    .held_write_data   (core_held_write_data),
    .core_ack          (core_ack),
    .core_read_data    (core_read_data),
    .load_busy         (load_busy),
    .loaded            (loaded),
    .staged            (holds != 2'b00),
    .round_start       (round_start),
    .round_sent        (round_sent),
    .drop              (drop),
    .load_request      (load_request),
    .drain             (drain),
    .weight_enable     (weight_enable),
    .weight_write      (weight_write),
    .weight_address    (weight_address),
    .weight_write_data (weight_write_data),
    .weight_read_data  (weight_read_data),
    .state             (register_state),
    .request_synced    (request_synced),
    .unsent_rounds     (unsent_rounds),
    .overflow_next     (overflow_next),
    .drop_count        (drop_count),
    .drop_count_next   (drop_count_next),
    .overflow_eco      (overflow_eco),
    .drop_count_eco    (drop_count_eco),
    .read_data_next    (read_data_next),
    .read_data_eco     (read_data_eco)
  );

  // Sample staging
  logic        feed_done;
  logic        feed_parity;
  logic        read_enable;
  logic        read_parity;
  logic [7:0]  read_address;
  logic [47:0] staging_data [2];
  logic [1:0]  startable;
  logic [1:0]  fresh;
  logic [1:0]  ended;
  logic [8:0]  fill [2];
  logic [47:0] first_beat [2];
  logic        in_valid_eco;
  logic        test_select;
  logic [3:0]  test_enable;
  logic        test_write;
  logic [7:0]  test_address;
  logic [127:0] test_write_data;
  logic [63:0] staging_word [2];
  logic [127:0] reorder_word [2];

  rne_sample_staging #(
    .ROUND_BEATS (ROUND_BEATS)
  ) u_staging (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .drain        (drain),
    .start        (round_start),
    .start_parity (round_start_parity),
    .feed_done    (feed_done),
    .feed_parity  (feed_parity),
    .read_enable  (read_enable),
    .read_parity  (read_parity),
    .read_address (read_address),
    .read_data    (staging_data),
    .startable    (startable),
    .holds        (holds),
    .fresh        (fresh),
    .ended        (ended),
    .fill         (fill),
    .first_beat   (first_beat),
    .drop         (drop),
    .in_valid_eco    (in_valid_eco),
    .test_select     (test_select),
    .test_enable     (test_enable[1:0]),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_write_data (test_write_data[63:0]),
    .read_word       (staging_word)
  );

  // Weight loader
  logic        weight_valid;
  logic [4:0]  weight_index;
  logic [27:0] weight_data;
  logic        load_pending;
  logic        load_running;
  logic [2:0]  load_tail;

  rne_weight_loader u_loader (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .load_request   (load_request),
    .round_start    (round_start),
    .round_written  (round_written),
    .access_enable  (weight_enable),
    .access_write   (weight_write),
    .access_address (weight_address),
    .access_data    (weight_write_data),
    .read_data      (weight_read_data),
    .load_busy      (load_busy),
    .loaded         (loaded),
    .weight_valid   (weight_valid),
    .weight_index   (weight_index),
    .weight_data    (weight_data),
    .load_pending   (load_pending),
    .load_running   (load_running),
    .load_tail      (load_tail)
  );

  // Round scheduler
  logic [1:0]  beat_valid;
  logic        beat_kind;
  logic [3:0]  beat_hops;
  logic [4:0]  beat_index;
  logic [47:0] beat_data;

  rne_round_scheduler #(
    .N_TILES (N_TILES)
  ) u_scheduler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .startable    (startable),
    .fresh        (fresh),
    .ended        (ended),
    .fill         (fill),
    .first_beat   (first_beat),
    .staging_data (staging_data),
    .load_busy    (load_busy),
    .weight_valid (weight_valid),
    .weight_index (weight_index),
    .weight_data  (weight_data),
    .start        (round_start),
    .start_parity (round_start_parity),
    .feed_done    (feed_done),
    .feed_parity  (feed_parity),
    .read_enable  (read_enable),
    .read_parity  (read_parity),
    .read_address (read_address),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_hops    (beat_hops),
    .beat_index   (beat_index),
    .beat_data    (beat_data)
  );

  // Chain wiring, indexed by row and column
  logic        rst_chain     [2][COLUMNS+1];
  logic        feed_valid    [2][COLUMNS+1];
  logic        feed_kind     [2][COLUMNS+1];
  logic [3:0]  feed_hops     [2][COLUMNS+1];
  logic [4:0]  feed_index    [2][COLUMNS+1];
  logic [47:0] feed_data     [2][COLUMNS+1];
  logic        res_valid     [2][COLUMNS+1];
  logic        res_parity    [2][COLUMNS+1];
  logic [1:0]  res_slot      [2][COLUMNS+1];
  logic [1:0]  res_beat      [2][COLUMNS+1];
  logic [3:0]  res_count     [2][COLUMNS+1];
  logic [95:0] res_data      [2][COLUMNS+1];
  logic [7:0]  scan_east     [2][COLUMNS+1];
  logic [7:0]  scan_west     [2][COLUMNS+1];
  logic [1:0]  result_valid;
  logic        result_parity [2];
  logic [1:0]  result_slot   [2];
  logic [1:0]  result_beat   [2];
  logic [3:0]  result_count  [2];
  logic [95:0] result_data   [2];
  logic        row_rst_n     [2];

  // Release the north row one cycle after the south row
  assign row_rst_n[0] = core_rst_n;
  assign row_rst_n[1] = rst_chain[0][0];

  for (genvar row = 0; row < 2; row++) begin : g_row
    rne_chain_end u_chain_end (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .row_rst_n     (row_rst_n[row]),
      .beat_valid    (beat_valid[row]),
      .beat_kind     (beat_kind),
      .beat_hops     (beat_hops),
      .beat_index    (beat_index),
      .beat_data     (beat_data),
      .rst_n_out     (rst_chain[row][0]),
      .feed_valid    (feed_valid[row][0]),
      .feed_kind     (feed_kind[row][0]),
      .feed_hops     (feed_hops[row][0]),
      .feed_index    (feed_index[row][0]),
      .feed_data     (feed_data[row][0]),
      .res_valid     (res_valid[row][0]),
      .res_parity    (res_parity[row][0]),
      .res_slot      (res_slot[row][0]),
      .res_beat      (res_beat[row][0]),
      .res_count     (res_count[row][0]),
      .res_data      (res_data[row][0]),
      .result_valid  (result_valid[row]),
      .result_parity (result_parity[row]),
      .result_slot   (result_slot[row]),
      .result_beat   (result_beat[row]),
      .result_count  (result_count[row]),
      .result_data   (result_data[row])
    );

    // Tie off the return chain at the east end
    assign res_valid[row][COLUMNS] = 1'b0;
    assign res_parity[row][COLUMNS] = 1'b0;
    assign res_slot[row][COLUMNS] = 2'd0;
    assign res_beat[row][COLUMNS] = 2'd0;
    assign res_count[row][COLUMNS] = 4'd0;
    assign res_data[row][COLUMNS] = 96'd0;

    // Turn the scan segments at the east end
    assign scan_east[row][0] = scan_in[8*row +: 8];
    assign scan_west[row][COLUMNS] = scan_east[row][COLUMNS];
    assign scan_out[8*row +: 8] = scan_west[row][0];

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      rne_tile u_tile (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_in       (rst_chain[row][column]),
        .rst_n_out      (rst_chain[row][column+1]),
        .feed_in_valid  (feed_valid[row][column]),
        .feed_in_kind   (feed_kind[row][column]),
        .feed_in_hops   (feed_hops[row][column]),
        .feed_in_index  (feed_index[row][column]),
        .feed_in_data   (feed_data[row][column]),
        .feed_out_valid (feed_valid[row][column+1]),
        .feed_out_kind  (feed_kind[row][column+1]),
        .feed_out_hops  (feed_hops[row][column+1]),
        .feed_out_index (feed_index[row][column+1]),
        .feed_out_data  (feed_data[row][column+1]),
        .res_in_valid   (res_valid[row][column+1]),
        .res_in_parity  (res_parity[row][column+1]),
        .res_in_slot    (res_slot[row][column+1]),
        .res_in_beat    (res_beat[row][column+1]),
        .res_in_count   (res_count[row][column+1]),
        .res_in_data    (res_data[row][column+1]),
        .res_out_valid  (res_valid[row][column]),
        .res_out_parity (res_parity[row][column]),
        .res_out_slot   (res_slot[row][column]),
        .res_out_beat   (res_beat[row][column]),
        .res_out_count  (res_count[row][column]),
        .res_out_data   (res_data[row][column]),
        .scan_in_e      (scan_east[row][column]),
        .scan_out_e     (scan_east[row][column+1]),
        .scan_in_w      (scan_west[row][column+1]),
        .scan_out_w     (scan_west[row][column])
      );
    end
  end

  // The top's own chains are stitched in the layout
  assign scan_out[20:16] = 5'd0;

  // Result reorder
  rne_result_reorder #(
    .N_TILES (N_TILES)
  ) u_reorder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .round_start        (round_start),
    .round_start_parity (round_start_parity),
    .result_valid       (result_valid),
    .result_parity      (result_parity),
    .result_slot        (result_slot),
    .result_beat        (result_beat),
    .result_count       (result_count),
    .result_data        (result_data),
    .round_written      (round_written),
    .round_sent         (round_sent),
    .llr_valid          (llr_valid),
    .llr_data           (llr_data),
    .test_select        (test_select),
    .test_enable        (test_enable[3:2]),
    .test_write         (test_write),
    .test_address       (test_address),
    .test_write_data    (test_write_data),
    .read_word          (reorder_word)
  );

  // Memory test access to the staging and reorder SRAMs
  rne_memory_test u_memory_test (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .state             (register_state),
    .request_seen      (request_synced),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .core_held_write   (core_held_write),
    .core_address_page (core_address_page),
    .core_address_bit4 (core_address_bit4),
    .core_command      (core_command),
    .load_pending      (load_pending),
    .load_running      (load_running),
    .load_tail         (load_tail),
    .staged_rounds     (holds),
    .unsent_rounds     (unsent_rounds),
    .in_valid_next     (smp_valid),
    .in_valid_eco      (in_valid_eco),
    .overflow_next     (overflow_next),
    .overflow_eco      (overflow_eco),
    .drop_count        (drop_count),
    .drop_count_next   (drop_count_next),
    .drop_count_eco    (drop_count_eco),
    .read_data_next    (read_data_next),
    .read_data_eco     (read_data_eco),
    .test_select       (test_select),
    .test_enable       (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .staging_word_0    (staging_word[0]),
    .staging_word_1    (staging_word[1]),
    .reorder_word_0    (reorder_word[0]),
    .reorder_word_1    (reorder_word[1])
  );

endmodule
