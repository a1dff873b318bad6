// Register port, reg_clk side
module rne_register_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_REQ_LOW,
    WAIT_ACK_LOW
  } state_t;

  // Learn of the core reset and the acknowledge
  logic core_ready;
  logic ack_seen;

  rne_sync u_ready_sync (.clk(reg_clk), .rst_n(reg_rst_n), .d(core_rst_n), .q(core_ready));
  rne_sync u_ack_sync (.clk(reg_clk), .rst_n(reg_rst_n), .d(core_ack), .q(ack_seen));

  // Run the four-phase handshake
  state_t state_q;
  logic   capture_request;
  logic   capture_data;

  assign capture_request = state_q == IDLE && reg_req && core_ready && !ack_seen;
  assign capture_data = state_q == WAIT_ACK && ack_seen && core_ready;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state_q <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (capture_request) begin
            request <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (capture_data) begin
            reg_ack <= 1'b1;
            state_q <= WAIT_REQ_LOW;
          end
        end
        WAIT_REQ_LOW: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            request <= 1'b0;
            state_q <= WAIT_ACK_LOW;
          end
        end
        default: begin
          if (!ack_seen) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request fields for the core
  logic held_clk;

  rne_clock_gate u_held_gate (.clk(reg_clk), .enable(capture_request), .test_enable(scan_en), .gated_clk(held_clk));

  always_ff @(posedge held_clk) begin
    held_write <= reg_we;
    held_address <= reg_addr;
    held_write_data <= reg_wdata;
  end

  // Take the core's held read data once its acknowledge is seen
  logic read_clk;

  rne_clock_gate u_read_gate (.clk(reg_clk), .enable(capture_data || !reg_rst_n), .test_enable(scan_en), .gated_clk(read_clk));

  always_ff @(posedge read_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
