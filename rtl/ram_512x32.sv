// 512x32 CP buffer, port 0 writes on the core clock and port 1 reads on the sample clock
module ram_512x32 (
  input  logic        write_clk,
  input  logic        write_select_n,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_select_n,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  // Port 0 only writes, so web0 is tied low and dout0 is left open.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_addr),
    .din0   (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
