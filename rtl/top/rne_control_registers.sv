// Register port, core side
module rne_control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        held_write,
  input  logic [15:0] held_address,
  input  logic [31:0] held_write_data,
  output logic        core_ack,
  output logic [31:0] core_read_data,
  input  logic        load_busy,
  input  logic        loaded,
  input  logic        staged,
  input  logic        round_start,
  input  logic        round_sent,
  input  logic        drop,
  output logic        load_request,
  output logic        drain,
  output logic        weight_enable,
  output logic        weight_write,
  output logic [5:0]  weight_address,
  output logic [27:0] weight_write_data,
  input  logic [27:0] weight_read_data,
  output logic [1:0]  state,
  output logic        request_synced,
  output logic [2:0]  unsent_rounds,
  output logic        overflow_next,
  output logic [31:0] drop_count,
  output logic [31:0] drop_count_next,
  input  logic        overflow_eco,
  input  logic [31:0] drop_count_eco,
  output logic [31:0] read_data_next,
  input  logic [31:0] read_data_eco
);

  // Block code and format in the upper bytes; the low byte is the mask
  // revision, driven by tie cells that a metal change can swap
  localparam logic [23:0] ID_CODE = 24'h524E_00;
  localparam logic [7:0]  MASK_REVISION = 8'h01;

  typedef enum logic [1:0] {
    IDLE,
    WEIGHT_WAIT,
    WEIGHT_DATA,
    DONE
  } state_t;

  // Mask revision
  logic [7:0] revision;

  rne_revision #(.REVISION(MASK_REVISION)) u_revision (.revision(revision));

  // Synchronize the request
  logic request_seen;

  rne_sync u_request_sync (.clk(clk), .rst_n(rst_n), .d(request), .q(request_seen));

  // Decode the held address
  logic [13:0] word_address;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_round_count;
  logic        is_drop_count;
  logic        is_weight;

  assign word_address = held_address[15:2];
  assign is_id = word_address == 14'h0000;
  assign is_ctrl = word_address == 14'h0001;
  assign is_status = word_address == 14'h0002;
  assign is_round_count = word_address == 14'h0003;
  assign is_drop_count = word_address == 14'h0004;
  assign is_weight = word_address[13:6] == 8'h01;

  // Serve one access per request
  state_t state_q;
  logic   register_access;
  logic   weight_access;
  logic   weight_done;

  assign register_access = state_q == IDLE && request_seen && !is_weight;
  assign weight_access = (state_q == IDLE || state_q == WEIGHT_WAIT) && request_seen && is_weight && !load_busy;
  assign weight_done = state_q == WEIGHT_DATA;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      core_ack <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (register_access) begin
            core_ack <= 1'b1;
            state_q <= DONE;
          end else if (weight_access) begin
            state_q <= WEIGHT_DATA;
          end else if (request_seen) begin
            state_q <= WEIGHT_WAIT;
          end
        end
        WEIGHT_WAIT: begin
          if (weight_access) begin
            state_q <= WEIGHT_DATA;
          end else if (!request_seen) begin
            state_q <= IDLE;
          end
        end
        WEIGHT_DATA: begin
          core_ack <= 1'b1;
          state_q <= DONE;
        end
        default: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive the weight SRAM for one cycle
  assign weight_enable = weight_access;
  assign weight_write = held_write;
  assign weight_address = held_address[7:2];
  assign weight_write_data = held_write_data[27:0];

  // Give commands as one-cycle pulses
  logic register_write;

  assign register_write = register_access && held_write;
  assign load_request = register_write && is_ctrl && held_write_data[0];
  assign drain = register_write && is_ctrl && held_write_data[1];

  // Keep the status
  logic        overflow_q;
  logic [31:0] round_count_q;
  logic [31:0] drop_count_q;
  logic [2:0]  unsent_q;
  logic        overflow_clear;
  logic        active;

  assign overflow_clear = register_write && is_status && held_write_data[8];
  assign active = staged || unsent_q != 3'd0;

  // Pass the drop flag and count through the memory test unit
  always_comb begin
    overflow_next = overflow_q;
    if (drop) begin
      overflow_next = 1'b1;
    end else if (overflow_clear) begin
      overflow_next = 1'b0;
    end
    drop_count_next = drop_count_q;
    if (drop && drop_count_q != 32'hFFFF_FFFF) begin
      drop_count_next = drop_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
      round_count_q <= 32'd0;
      drop_count_q <= 32'd0;
      unsent_q <= 3'd0;
    end else begin
      overflow_q <= overflow_eco;
      if (round_sent) begin
        round_count_q <= round_count_q + 32'd1;
      end
      drop_count_q <= drop_count_eco;
      if (round_start && !round_sent) begin
        unsent_q <= unsent_q + 3'd1;
      end else if (round_sent && !round_start) begin
        unsent_q <= unsent_q - 3'd1;
      end
    end
  end

  // Select the read data
  logic [31:0] register_data;

  always_comb begin
    register_data = 32'd0;
    if (held_write) begin
      register_data = 32'd0;
    end else if (is_id) begin
      register_data = {ID_CODE, revision};
    end else if (is_status) begin
      register_data = {23'd0, overflow_q, 5'd0, loaded, active, load_busy};
    end else if (is_round_count) begin
      register_data = round_count_q;
    end else if (is_drop_count) begin
      register_data = drop_count_q;
    end
  end

  // Hold the read data through a core reset
  logic read_clk;
  logic read_load;

  assign read_load = register_access || weight_done;

  rne_clock_gate u_read_gate (.clk(clk), .enable(read_load), .test_enable(scan_en), .gated_clk(read_clk));

  // Pass the next read data through the memory test unit
  assign read_data_next = weight_done ? (held_write ? 32'd0 : {4'd0, weight_read_data}) : register_data;

  always_ff @(posedge read_clk) begin
    core_read_data <= read_data_eco;
  end

  // Show the state to the memory test unit
  assign state = state_q;
  assign request_synced = request_seen;
  assign unsent_rounds = unsent_q;
  assign drop_count = drop_count_q;

endmodule
