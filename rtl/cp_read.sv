// CP buffer read. Each symbol is read from the layer buffers that the timing unit marks ready, starting
// CP words before the end of the 512-word symbol, one layer per cycle in rotation. The read address and
// selects are registered for the next cycle, the macro word is taken into a register directly, and the
// output register drives the pins three cycles after the boundary.
module cp_read (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             aligned,
  input  logic             align_load,
  input  logic [1:0]       symbol_cycle,
  input  logic             symbol_first,
  input  logic             symbol_last,
  input  logic [3:0]       symbol,
  input  logic             next_buffer,
  input  logic             next_ready,

  output logic [7:0]       rd_select_n,
  output logic [8:0]       rd_addr,
  input  logic [7:0][23:0] rd_data,

  output logic [11:0]      tx_i,
  output logic [11:0]      tx_q,
  output logic [1:0]       tx_layer,
  output logic             tx_sym
);

  logic             read_enable;
  logic             read_buffer;
  logic             enable_next;
  logic             buffer_next;
  logic [1:0]       layer_next;
  logic [8:0]       address_next;
  logic [7:0]       select_next_n;

  logic             stage1_aligned;
  logic             stage1_first;
  logic [1:0]       stage1_layer;
  logic             stage1_enable;
  logic             stage1_buffer;
  logic             stage2_aligned;
  logic             stage2_first;
  logic [1:0]       stage2_layer;
  logic             stage2_enable;
  logic             stage2_buffer;
  logic [7:0][23:0] read_word;
  logic [23:0]      sample;

  // Read of the next cycle
  // Sample i of a symbol is word (512 - CP + i) mod 512, with CP = 44 for symbol 0 and 36 otherwise.
  assign layer_next = symbol_cycle + 2'd1;

  always_comb begin
    enable_next  = read_enable;
    buffer_next  = read_buffer;
    address_next = rd_addr;
    if (!aligned || align_load) begin
      enable_next = 1'b0;
    end else if (symbol_last) begin
      enable_next  = next_ready;
      buffer_next  = next_buffer;
      address_next = (symbol == 4'd13) ? 9'd468 : 9'd476;
    end else if (symbol_cycle == 2'd3) begin
      address_next = rd_addr + 9'd1;
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      select_next_n[m] = !(enable_next && layer_next == 2'(m >> 1) && buffer_next == m[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_buffer <= 1'b0;
      rd_addr     <= '0;
      rd_select_n <= '1;
    end else begin
      read_enable <= enable_next;
      read_buffer <= buffer_next;
      rd_addr     <= address_next;
      rd_select_n <= select_next_n;
    end
  end

  // Cadence pipeline, one stage per cycle of the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_aligned <= 1'b0;
      stage1_first   <= 1'b0;
      stage1_layer   <= '0;
      stage1_enable  <= 1'b0;
      stage1_buffer  <= 1'b0;
      stage2_aligned <= 1'b0;
      stage2_first   <= 1'b0;
      stage2_layer   <= '0;
      stage2_enable  <= 1'b0;
      stage2_buffer  <= 1'b0;
    end else begin
      stage1_aligned <= aligned;
      stage1_first   <= symbol_first;
      stage1_layer   <= symbol_cycle;
      stage1_enable  <= read_enable;
      stage1_buffer  <= read_buffer;
      stage2_aligned <= stage1_aligned;
      stage2_first   <= stage1_first;
      stage2_layer   <= stage1_layer;
      stage2_enable  <= stage1_enable;
      stage2_buffer  <= stage1_buffer;
    end
  end

  // Macro words arrive after the falling edge, so they go straight into registers.
  always_ff @(posedge clk) begin
    read_word <= rd_data;
  end

  // Output registers
  assign sample = read_word[{stage2_layer, stage2_buffer}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_i     <= '0;
      tx_q     <= '0;
      tx_layer <= '0;
      tx_sym   <= 1'b0;
    end else begin
      tx_i     <= (stage2_aligned && stage2_enable) ? sample[11:0] : 12'd0;
      tx_q     <= (stage2_aligned && stage2_enable) ? sample[23:12] : 12'd0;
      tx_layer <= stage2_aligned ? stage2_layer : 2'd0;
      tx_sym   <= stage2_first;
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  logic [2:0] boundary_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_history <= '0;
    end else begin
      boundary_history <= {boundary_history[1:0], symbol_first};

      // Constant boundary to tx_sym latency
      assert (tx_sym == boundary_history[2]) else $error("tx_sym not 3 cycles after the boundary");

      // The buffer of the running build is read only once its done has returned.
      assert (!(read_enable && read_buffer == next_buffer && !next_ready)) else $error("buffer read while built");
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
