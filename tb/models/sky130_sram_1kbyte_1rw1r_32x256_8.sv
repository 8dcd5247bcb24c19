// Behavioural model of the 256 x 32 OpenRAM macro for RTL simulation

// Clock edges taken at clk0 by every copy of the macro. A bench reads the count to see that the
// IFFT's clock gate stops both delay lines while no build runs, since it may not look inside the
// design. Nothing in the model depends on it.
package sram_clock_probe;
  longint edges;
endpackage

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  import sram_clock_probe::*;

  localparam realtime READ_DELAY = 3.0;
  localparam realtime HOLD = 1.0;
  localparam realtime COLLISION_WINDOW = 5.0;

  logic [31:0] memory [0:255];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;

  int collisions;
  realtime write_time;
  logic [7:0] write_address;
  realtime read_time;
  logic [7:0] read_address;

  // power-up contents are unknown
  initial begin
    write_time = -1.0e9;
    read_time = -1.0e9;
    collisions = 0;
    for (int word = 0; word < 256; word++) begin
      memory[word] = $urandom;
    end
  end

  // A read and a write of one address in one cycle return undefined data, which stands in for X.
  function automatic void report_collision(logic [7:0] address);
    collisions++;
    if (collisions <= 5) begin
      $display("SRAM COLLISION %m: read and write of address %0d in one cycle at %0t, read data undefined",
               address, $time);
    end
  endfunction

  // input registers, output undefined after the hold time
  always @(posedge clk0) begin
    edges = edges + 1;
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    #(HOLD) dout0 = $urandom;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    #(HOLD) dout1 = $urandom;
  end

  // port 0 write or read on the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (wmask0_q[byte_index]) begin
          memory[addr0_q][byte_index*8 +: 8] = din0_q[byte_index*8 +: 8];
        end
      end
      write_time = $realtime;
      write_address = addr0_q;
      if (write_time - read_time < COLLISION_WINDOW && read_address == addr0_q) begin
        report_collision(addr0_q);
        dout1 <= #(READ_DELAY + 0.001) $urandom;
      end
    end else if (!csb0_q && web0_q) begin
      dout0 <= #(READ_DELAY) memory[addr0_q];
    end
  end

  // port 1 read on the falling edge
  always @(negedge clk1) begin
    if (!csb1_q) begin
      read_time = $realtime;
      read_address = addr1_q;
      if (read_time - write_time < COLLISION_WINDOW && write_address == addr1_q) begin
        report_collision(addr1_q);
        dout1 <= #(READ_DELAY) $urandom;
      end else begin
        dout1 <= #(READ_DELAY) memory[addr1_q];
      end
    end
  end

endmodule
