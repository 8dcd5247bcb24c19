// Eight CP buffer macros, a ping-pong pair per layer
module cp_buf (
  input  logic             clk_core,
  input  logic             clk_smp,
  input  logic             scan_mode,

  input  logic             wr_en,
  input  logic [1:0]       wr_layer,
  input  logic             wr_buffer,
  input  logic [8:0]       wr_addr,
  input  logic [23:0]      wr_data,

  input  logic [7:0]       rd_select_n,
  input  logic [8:0]       rd_addr,
  output logic [7:0][23:0] rd_data
);

  logic [7:0]       write_decode_n;
  logic [7:0]       write_select_n;
  logic [7:0]       read_select_n;
  logic [31:0]      write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][31:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write decode, macro index 2 x layer + buffer
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      write_decode_n[m] = !(wr_en && wr_layer == 2'(m >> 1) && wr_buffer == m[0]);
    end
  end

  // Both ports are held deselected while scan_mode is 1, because in shift and capture the select
  // registers hold scan data and would write and read the buffers at random.
  assign write_select_n = write_decode_n | {8{scan_mode}};
  assign read_select_n  = rd_select_n | {8{scan_mode}};

  assign write_word = {8'd0, wr_data};

  ram_512x32 u_ram_l0a (
    .write_clk      (clk_core),
    .write_select_n (write_select_n[0]),
    .write_addr     (wr_addr),
    .write_data     (write_word),
    .read_clk       (clk_smp),
    .read_select_n  (read_select_n[0]),
    .read_addr      (rd_addr),
    .read_data      (read_word[0])
  );

  ram_512x32 u_ram_l0b (
    .write_clk      (clk_core),
    .write_select_n (write_select_n[1]),
    .write_addr     (wr_addr),
    .write_data     (write_word),
    .read_clk       (clk_smp),
    .read_select_n  (read_select_n[1]),
    .read_addr      (rd_addr),
    .read_data      (read_word[1])
  );

  ram_512x32 u_ram_l1a (
    .write_clk      (clk_core),
    .write_select_n (write_select_n[2]),
    .write_addr     (wr_addr),
    .write_data     (write_word),
    .read_clk       (clk_smp),
    .read_select_n  (read_select_n[2]),
    .read_addr      (rd_addr),
    .read_data      (read_word[2])
  );

  ram_512x32 u_ram_l1b (
    .write_clk      (clk_core),
    .write_select_n (write_select_n[3]),
    .write_addr     (wr_addr),
    .write_data     (write_word),
    .read_clk       (clk_smp),
    .read_select_n  (read_select_n[3]),
    .read_addr      (rd_addr),
    .read_data      (read_word[3])
  );

  ram_512x32 u_ram_l2a (
    .write_clk      (clk_core),
    .write_select_n (write_select_n[4]),
    .write_addr     (wr_addr),
    .write_data     (write_word),
    .read_clk       (clk_smp),
    .read_select_n  (read_select_n[4]),
    .read_addr      (rd_addr),
    .read_data      (read_word[4])
  );

  ram_512x32 u_ram_l2b (
    .write_clk      (clk_core),
    .write_select_n (write_select_n[5]),
    .write_addr     (wr_addr),
    .write_data     (write_word),
    .read_clk       (clk_smp),
    .read_select_n  (read_select_n[5]),
    .read_addr      (rd_addr),
    .read_data      (read_word[5])
  );

  ram_512x32 u_ram_l3a (
    .write_clk      (clk_core),
    .write_select_n (write_select_n[6]),
    .write_addr     (wr_addr),
    .write_data     (write_word),
    .read_clk       (clk_smp),
    .read_select_n  (read_select_n[6]),
    .read_addr      (rd_addr),
    .read_data      (read_word[6])
  );

  ram_512x32 u_ram_l3b (
    .write_clk      (clk_core),
    .write_select_n (write_select_n[7]),
    .write_addr     (wr_addr),
    .write_data     (write_word),
    .read_clk       (clk_smp),
    .read_select_n  (read_select_n[7]),
    .read_addr      (rd_addr),
    .read_data      (read_word[7])
  );

`ifndef SYNTHESIS
  // No macro is read while its write port is active
  always_ff @(posedge clk_smp) begin
    for (int m = 0; m < 8; m++) begin
      assert (read_select_n[m] || write_select_n[m]) else $error("CP buffer %0d read while written", m);
    end
  end
`endif

  // Bits 31:24 are written as zero and not read
  for (genvar m = 0; m < 8; m++) begin : g_read
    assign rd_data[m] = read_word[m][23:0];
  end

endmodule
