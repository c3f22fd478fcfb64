// Single-port 32-word by 46-bit SRAM of the memory kit.
module sram_32x46 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data              // valid the cycle after a read, unknown after an idle cycle
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
