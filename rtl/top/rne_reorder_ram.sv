// Reorder SRAM wrapper
module rne_reorder_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [95:0] write_data,
  output logic [95:0] read_data,
  input  logic        test_select,
  input  logic        test_enable,
  input  logic        test_write,
  input  logic [7:0]  test_address,
  input  logic [127:0] test_write_data,
  output logic [127:0] read_word
);

  // Give the memory test the SRAM port while it is selected
  fakeram_256x128 u_macro (
    .rd_out  (read_word),
    .addr_in (test_select ? test_address : address),
    .we_in   (test_select ? test_write : write),
    .wd_in   (test_select ? test_write_data : {32'd0, write_data}),
    .clk     (clk),
    .ce_in   (test_select ? test_enable : enable)
  );

  assign read_data = read_word[95:0];

endmodule
