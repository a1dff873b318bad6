// Staging SRAM wrapper
module rne_staging_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic [63:0] read_word;

  fakeram_256x64 u_macro (
    .rd_out  (read_word),
    .addr_in (address),
    .we_in   (write),
    .wd_in   ({16'd0, write_data}),
    .clk     (clk),
    .ce_in   (enable)
  );

  assign read_data = read_word[47:0];

endmodule
