// 256 x 32 two-port SRAM with registered inputs and read data
module ram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // Macro inputs from flops
  // The macro input pins have a tight slew limit, so each is driven by a flop placed beside it.
  logic        write_select_n;
  logic        read_select_n;
  logic [7:0]  write_address_q;
  logic [7:0]  read_address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n <= 1'b1;
      read_select_n <= 1'b1;
    end else begin
      write_select_n <= !write_enable;
      read_select_n <= !read_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    read_address_q <= read_address;
    write_data_q <= write_data;
  end

  // Port 0 only writes, so web0 is tied low and dout0 is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address_q),
    .din0   (write_data_q),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address_q),
    .dout1  (macro_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read data valid after the falling edge, so it goes straight into a flop
  always_ff @(posedge clk)
    read_data <= macro_read_data;

endmodule
