// Tile result buffer
module rne_result_buffer
  import rne_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [815:0]            weights,
  input  logic                    result_valid,
  input  logic [1:0]              result_slot,
  input  logic [4:0]              result_position,
  input  logic                    result_second,
  input  logic                    result_last,
  input  logic signed [1:0][13:0] partial,
  input  logic [1:0]              send_slot,
  input  logic [1:0]              send_beat,
  output logic [95:0]             send_data,
  output logic                    write_valid,
  output logic [1:0]              write_slot,
  output logic [1:0]              write_beat,
  output logic                    round_written
);

  localparam int SLOTS = 4;
  localparam int POSITIONS = 32;
  localparam int READ_STAGE = DENSE_LATENCY - 1;
  localparam int COMBINE_STAGE = DENSE_LATENCY;
  localparam int WRITE_STAGE = DENSE_LATENCY + 1;

  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic [4:0] position;
    logic       second;
    logic       last;
  } result_tag_t;

  // Delay the result tag beside the dense layer
  result_tag_t tag [WRITE_STAGE+1];

  assign tag[0] = '{valid: result_valid, slot: result_slot, position: result_position, second: result_second, last: result_last};

  for (genvar k = 1; k <= WRITE_STAGE; k++) begin : g_tag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag[k] <= '0;
      end else begin
        tag[k] <= tag[k-1];
      end
    end
  end

  // Store four slots of 32 entries
  logic [27:0] entries [SLOTS][POSITIONS];
  logic [27:0] write_data;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    for (genvar p = 0; p < POSITIONS; p++) begin : g_entry
      logic        entry_enable;
      logic        entry_clk;
      logic [27:0] entry_q;

      assign entry_enable = tag[WRITE_STAGE].valid && tag[WRITE_STAGE].slot == 2'(j) && tag[WRITE_STAGE].position == 5'(p);

      rne_clock_gate u_gate (.clk(clk), .enable(entry_enable), .test_enable(scan_en), .gated_clk(entry_clk));

      always_ff @(posedge entry_clk) begin
        entry_q <= write_data;
      end

      assign entries[j][p] = entry_q;
    end
  end

  // Read the waiting partials one cycle ahead of the dense output
  logic        read_enable;
  logic        read_clk;
  logic [27:0] read_half [2];

  assign read_enable = tag[READ_STAGE].valid && tag[READ_STAGE].second;

  rne_clock_gate u_read_gate (.clk(clk), .enable(read_enable), .test_enable(scan_en), .gated_clk(read_clk));

  for (genvar g = 0; g < 2; g++) begin : g_half
    always_ff @(posedge read_clk) begin
      read_half[g] <= entries[2 * g + int'(tag[READ_STAGE].slot[0])][tag[READ_STAGE].position];
    end
  end

  // Combine both directions at the second arrival. The sum is symmetric, so
  // the arriving partial always takes the forward port and no swap by
  // direction sits in front of the adder.
  logic [27:0] stored;
  logic [11:0] llr;

  assign stored = read_half[tag[COMBINE_STAGE].slot[1]];

  rne_llr_combine u_combine (
    .partial_forward(partial),
    .partial_backward(stored),
    .weights(weights),
    .llr(llr)
  );

  // Register the entry to write
  logic write_clk;

  rne_clock_gate u_write_gate (.clk(clk), .enable(tag[COMBINE_STAGE].valid), .test_enable(scan_en), .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    write_data <= tag[COMBINE_STAGE].second ? {16'd0, llr} : partial;
  end

  assign write_valid = tag[WRITE_STAGE].valid;
  assign write_slot = tag[WRITE_STAGE].slot;
  assign write_beat = tag[WRITE_STAGE].position[4:3];
  assign round_written = tag[WRITE_STAGE].valid && tag[WRITE_STAGE].last;

  // Gather the eight results of the beat being sent
  for (genvar i = 0; i < 8; i++) begin : g_symbol
    assign send_data[12 * i +: 12] = entries[send_slot][{send_beat, 3'(i)}][11:0];
  end

endmodule
