// Behavioural model of the 512 x 32 OpenRAM macro for RTL simulation

// A bench that drives the block's scan_mode pin copies it here. While it is 1 no port of a CP
// buffer may be selected at its clock edge, since the CP buffers hold both selects off in the
// test modes. Left unset, as in a model built alone, the check is idle.
package sram_scan_probe;
  logic scan_mode;
endpackage

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam realtime READ_DELAY = 3.0;
  localparam realtime HOLD = 1.0;
  localparam realtime COLLISION_WINDOW = 5.0;
  localparam realtime BUSY_WINDOW = 100.0;

  logic [31:0] memory [0:511];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  int collisions;
  realtime write_time;
  logic [8:0] write_address;
  realtime read_time;
  logic [8:0] read_address;

  // power-up contents are unknown
  initial begin
    write_time = -1.0e9;
    read_time = -1.0e9;
    collisions = 0;
    for (int word = 0; word < 512; word++) begin
      memory[word] = $urandom;
    end
  end

  // A read and a write of one address in one cycle return undefined data, which stands in for X.
  function automatic void report_collision(logic [8:0] address);
    collisions++;
    if (collisions <= 5) begin
      $display("SRAM COLLISION %m: read and write of address %0d in one cycle at %0t, read data undefined",
               address, $time);
    end
  endfunction

  // The busy checks start once both ports have been seen idle after time zero, so that
  // the random state before reset is not judged.
  logic armed = 1'b0;

  always @(posedge clk0) begin
    if ($realtime > 0 && csb0 && csb1) begin
      armed <= 1'b1;
    end
  end

  // input registers, output undefined after the hold time
  always @(posedge clk0) begin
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

  // no access in the test modes
  always @(negedge clk0) begin
    if (!csb0_q && sram_scan_probe::scan_mode) begin
      $error("%m: port 0 selected at %0t while scan_mode is 1", $time);
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q && sram_scan_probe::scan_mode) begin
      $error("%m: port 1 selected at %0t while scan_mode is 1", $time);
    end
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
      end else if (armed && write_time - read_time < BUSY_WINDOW) begin
        $error("%m: buffer written at %0t while it is read", $time);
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
      end else if (armed && read_time - write_time < BUSY_WINDOW) begin
        $error("%m: buffer read at %0t while it is written", $time);
        dout1 <= #(READ_DELAY) $urandom;
      end else begin
        dout1 <= #(READ_DELAY) memory[addr1_q];
      end
    end
  end

endmodule
