// Weight loader
module rne_weight_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_request,
  input  logic        round_start,
  input  logic        round_written,
  input  logic        access_enable,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [27:0] access_data,
  output logic [27:0] read_data,
  output logic        load_busy,
  output logic        loaded,
  output logic        weight_valid,
  output logic [4:0]  weight_index,
  output logic [27:0] weight_data,
  output logic        load_pending,
  output logic        load_running,
  output logic [2:0]  load_tail
);

  localparam int LAST_WORD = 29;

  // Count started rounds with results outstanding
  logic [2:0] outstanding_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 3'd0;
    end else if (round_start && !round_written) begin
      outstanding_q <= outstanding_q + 3'd1;
    end else if (round_written && !round_start) begin
      outstanding_q <= outstanding_q - 3'd1;
    end
  end

  // Hold a request until the tiles are idle
  logic       pending_q;
  logic       running_q;
  logic [4:0] word_q;
  logic [2:0] tail_q;
  logic       begin_load;
  logic       last_word;

  assign begin_load = pending_q && outstanding_q == 3'd0 && !access_enable;
  assign last_word = word_q == 5'(LAST_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      running_q <= 1'b0;
      word_q <= 5'd0;
      tail_q <= 3'd0;
      loaded <= 1'b0;
    end else begin
      if (load_request && !load_busy) begin
        pending_q <= 1'b1;
      end
      if (begin_load) begin
        pending_q <= 1'b0;
        running_q <= 1'b1;
        word_q <= 5'd0;
      end
      if (running_q) begin
        word_q <= word_q + 5'd1;
      end
      if (running_q && last_word) begin
        running_q <= 1'b0;
      end
      tail_q <= {tail_q[1:0], running_q && last_word};
      if (tail_q[2]) begin
        loaded <= 1'b1;
      end
    end
  end

  // Stay busy until the last beat has left the chain end
  assign load_busy = pending_q || running_q || tail_q != 3'd0;

  // Show the load state to the memory test unit
  assign load_pending = pending_q;
  assign load_running = running_q;
  assign load_tail = tail_q;

  // Share the SRAM port with the register port
  rne_weight_ram u_ram (
    .clk        (clk),
    .enable     (running_q || access_enable),
    .write      (!running_q && access_write),
    .address    (running_q ? {1'b0, word_q} : access_address),
    .write_data (access_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= running_q;
    end
  end

  always_ff @(posedge clk) begin
    weight_index <= word_q;
  end

  assign weight_data = read_data;

  weight_port_free: assert property (@(posedge clk) disable iff (!rst_n) !(running_q && access_enable));

endmodule
