// Memory test access
module rne_memory_test (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   state,
  input  logic         request_seen,
  input  logic         held_write,
  input  logic [15:0]  held_address,
  input  logic [31:0]  held_write_data,
  output logic         core_held_write,
  output logic [7:0]   core_address_page,
  output logic         core_address_bit4,
  output logic [1:0]   core_command,
  input  logic         load_pending,
  input  logic         load_running,
  input  logic [2:0]   load_tail,
  input  logic [1:0]   staged_rounds,
  input  logic [2:0]   unsent_rounds,
  input  logic         in_valid_next,
  output logic         in_valid_eco,
  input  logic         overflow_next,
  output logic         overflow_eco,
  input  logic [31:0]  drop_count,
  input  logic [31:0]  drop_count_next,
  output logic [31:0]  drop_count_eco,
  input  logic [31:0]  read_data_next,
  output logic [31:0]  read_data_eco,
  output logic         test_select,
  output logic [3:0]   test_enable,
  output logic         test_write,
  output logic [7:0]   test_address,
  output logic [127:0] test_write_data,
  input  logic [63:0]  staging_word_0,
  input  logic [63:0]  staging_word_1,
  input  logic [127:0] reorder_word_0,
  input  logic [127:0] reorder_word_1
);

  // States of the core register logic
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WEIGHT_WAIT = 2'd1;
  localparam logic [1:0] WEIGHT_DATA = 2'd2;

  // Decode the held address
  logic [13:0] word_address;
  logic        is_status;
  logic        is_mem_test;
  logic        in_stage;
  logic        in_reorder;
  logic        in_window;
  logic [1:0]  target;
  logic [7:0]  word;
  logic [1:0]  lane;
  logic        last_lane;

  assign word_address = held_address[15:2];
  assign is_status = word_address == 14'h0002;
  assign is_mem_test = word_address == 14'h0005;
  assign in_stage = held_address[15:12] == 4'h1;
  assign in_reorder = held_address[15:13] == 3'b001;
  assign in_window = in_stage || in_reorder;
  assign target = in_stage ? {1'b0, held_address[11]} : {1'b1, held_address[12]};
  assign word = in_stage ? held_address[10:3] : held_address[11:4];
  assign lane = in_stage ? {1'b0, held_address[2]} : held_address[3:2];
  assign last_lane = in_stage ? held_address[2] : held_address[3:2] == 2'd3;

  // Find the accesses that this unit serves
  logic enable_q;
  logic ready_q;
  logic select_q;
  logic refused_q;
  logic stopped_q;
  logic load_busy;
  logic active;
  logic idle_request;
  logic mem_test_write;
  logic status_write;
  logic refused;
  logic memory_go;
  logic memory_data;

  assign load_busy = load_pending || load_running || load_tail != 3'd0;
  assign active = staged_rounds != 2'd0 || unsent_rounds != 3'd0;
  assign idle_request = state == IDLE && request_seen;
  assign mem_test_write = idle_request && is_mem_test && held_write;
  assign status_write = idle_request && is_status && held_write;
  assign refused = idle_request && in_window && !ready_q;
  assign memory_go = (state == IDLE || state == WEIGHT_WAIT) && request_seen && in_window && ready_q && !load_busy;
  assign memory_data = state == WEIGHT_DATA && in_window && ready_q;

  // Present the mode's accesses to the core register logic. MEM_TEST
  // appears as CTRL with DRAIN equal to ENABLE, so that entry drains the
  // stream exactly as CTRL.DRAIN does. A window access in the mode appears
  // as a weight read, so that it takes the weight access cycle and its read
  // data cycle; the weight SRAM read that it makes is discarded.
  // The CTRL alias decodes only bits 8, 4, 3 and 2, to keep the crossing
  // paths from the held fields short: of the addresses that it changes,
  // only 0x0014 becomes one that the core register logic decodes.
  logic aliased;
  logic ctrl_alias;

  assign aliased = in_window && ready_q;
  assign ctrl_alias = held_address[4] && !held_address[3] && held_address[2] && !held_address[8];
  assign core_held_write = held_write && !aliased;
  assign core_address_page = aliased ? 8'h01 : held_address[15:8];
  assign core_address_bit4 = held_address[4] && !ctrl_alias;
  assign core_command = ctrl_alias ? {held_write_data[0], 1'b0} : held_write_data[1:0];

  // Keep the mode
  logic enable_next;
  logic stop;

  assign enable_next = mem_test_write ? held_write_data[0] : enable_q;
  assign stop = enable_q || (mem_test_write && held_write_data[0]);

  logic ready_next;

  assign ready_next = enable_next && enable_q && (ready_q || (!active && !load_busy));

  // Keep a copy of MEM_READY for the SRAM selects alone, so that the delay
  // that their hold needs stays off the register logic's paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      ready_q <= 1'b0;
      select_q <= 1'b0;
      refused_q <= 1'b0;
      stopped_q <= 1'b0;
    end else begin
      enable_q <= enable_next;
      ready_q <= ready_next;
      select_q <= ready_next;
      if (refused) begin
        refused_q <= 1'b1;
      end else if (status_write && held_write_data[9]) begin
        refused_q <= 1'b0;
      end
      stopped_q <= in_valid_next && stop;
    end
  end

  // Drop the input beats while stopped, and count them as overflow drops
  logic count_stopped;

  assign in_valid_eco = in_valid_next && !stop;
  assign count_stopped = stopped_q && rst_n;
  assign overflow_eco = overflow_next || count_stopped;

  always_comb begin
    drop_count_eco = drop_count_next;
    if (count_stopped && drop_count != 32'hFFFF_FFFF) begin
      drop_count_eco = drop_count + 32'd1;
    end else if (count_stopped) begin
      drop_count_eco = drop_count;
    end
  end

  // Hold the lanes below a word's last one
  logic [31:0] buffer [3];

  for (genvar entry = 0; entry < 3; entry++) begin : g_buffer
    logic        buffer_clk;
    logic        buffer_load;
    logic [31:0] buffer_q;

    assign buffer_load = (memory_go && held_write && !last_lane && lane == entry) || !rst_n;

    rne_clock_gate u_buffer_gate (.clk(clk), .enable(buffer_load), .test_enable(scan_en), .gated_clk(buffer_clk));

    always_ff @(posedge buffer_clk) begin
      if (!rst_n) begin
        buffer_q <= 32'd0;
      end else begin
        buffer_q <= held_write_data;
      end
    end

    assign buffer[entry] = buffer_q;
  end

  // Drive the SRAMs in the mode
  logic word_access;

  assign word_access = memory_go && (!held_write || last_lane);
  assign test_select = select_q;
  assign test_write = held_write;
  assign test_address = word;
  assign test_write_data[31:0] = buffer[0];
  assign test_write_data[63:32] = in_stage ? held_write_data : buffer[1];
  assign test_write_data[95:64] = buffer[2];
  assign test_write_data[127:96] = held_write_data;

  for (genvar memory = 0; memory < 4; memory++) begin : g_enable
    assign test_enable[memory] = word_access && target == memory;
  end

  // Select the lane read
  logic [31:0] lane_data;

  always_comb begin
    case ({target, lane})
      4'b00_00: lane_data = staging_word_0[31:0];
      4'b00_01: lane_data = staging_word_0[63:32];
      4'b01_00: lane_data = staging_word_1[31:0];
      4'b01_01: lane_data = staging_word_1[63:32];
      4'b10_00: lane_data = reorder_word_0[31:0];
      4'b10_01: lane_data = reorder_word_0[63:32];
      4'b10_10: lane_data = reorder_word_0[95:64];
      4'b10_11: lane_data = reorder_word_0[127:96];
      4'b11_00: lane_data = reorder_word_1[31:0];
      4'b11_01: lane_data = reorder_word_1[63:32];
      4'b11_10: lane_data = reorder_word_1[95:64];
      4'b11_11: lane_data = reorder_word_1[127:96];
      default: lane_data = 32'd0;
    endcase
  end

  // Give the read data of the mode's registers and windows
  logic [31:0] register_bits;

  always_comb begin
    register_bits = 32'd0;
    if (is_status && !held_write) begin
      register_bits[3] = ready_q;
      register_bits[9] = refused_q;
    end
    if (is_mem_test && !held_write) begin
      register_bits[0] = enable_q;
    end
  end

  assign read_data_eco = memory_data ? (held_write ? 32'd0 : lane_data) : read_data_next | register_bits;

  select_static: assert property (@(posedge clk) disable iff (!rst_n) $changed(select_q) |-> !$past(memory_go));
  select_is_ready: assert property (@(posedge clk) disable iff (!rst_n) select_q == ready_q);

endmodule
