// Reorder SRAM wrapper
module rne_reorder_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [95:0] write_data,
  output logic [95:0] read_data
);

  logic [127:0] read_word;

  fakeram_256x128 u_macro (
    .rd_out  (read_word),
    .addr_in (address),
    .we_in   (write),
    .wd_in   ({32'd0, write_data}),
    .clk     (clk),
    .ce_in   (enable)
  );

  assign read_data = read_word[95:0];

endmodule
