// Tile port recorder

module rne_tile_port_recorder (
  input logic        clk,
  input logic        rst_n_in,
  input logic        rst_n_out,
  input logic        feed_in_valid,
  input logic        feed_in_kind,
  input logic [3:0]  feed_in_hops,
  input logic [4:0]  feed_in_index,
  input logic [47:0] feed_in_data,
  input logic        feed_out_valid,
  input logic        feed_out_kind,
  input logic [3:0]  feed_out_hops,
  input logic [4:0]  feed_out_index,
  input logic [47:0] feed_out_data,
  input logic        res_in_valid,
  input logic        res_in_parity,
  input logic [1:0]  res_in_slot,
  input logic [1:0]  res_in_beat,
  input logic [3:0]  res_in_count,
  input logic [95:0] res_in_data,
  input logic        res_out_valid,
  input logic        res_out_parity,
  input logic [1:0]  res_out_slot,
  input logic [1:0]  res_out_beat,
  input logic [3:0]  res_out_count,
  input logic [95:0] res_out_data
);

  int fd = 0;

  // Open one file for each tile, named by its row and column
  initial begin
    string folder;
    string path;
    string name;
    if ($value$plusargs("record=%s", folder)) begin
      path = $sformatf("%m");
      name = "";
      for (int i = 0; i < path.len(); i++) begin
        if (path[i] >= "0" && path[i] <= "9")
          name = {name, string'(path[i])};
      end
      fd = $fopen({folder, "/tile_", name.substr(0, 1), ".ports"}, "w");
      if (fd == 0)
        $error("record: cannot write %s/tile_%s.ports", folder, name.substr(0, 1));
    end
  end

  // Write the inputs and outputs seen at each falling edge
  always @(negedge clk) begin
    if (fd != 0)
      $fwrite(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              rst_n_in, feed_in_valid, feed_in_kind, feed_in_hops, feed_in_index, feed_in_data,
              res_in_valid, res_in_parity, res_in_slot, res_in_beat, res_in_count, res_in_data,
              rst_n_out, feed_out_valid, feed_out_kind, feed_out_hops, feed_out_index, feed_out_data,
              res_out_valid, res_out_parity, res_out_slot, res_out_beat, res_out_count, res_out_data);
  end

  final begin
    if (fd != 0)
      $fclose(fd);
  end

endmodule

bind rne_tile rne_tile_port_recorder u_port_recorder (.*);
