// Four-state reset test of prs_tx: control outputs known after reset from an all-X start
`timescale 1ns/1ps
module four_state_tb;

  localparam realtime RESET_TIME = 1000.0;
  localparam realtime SETTLE_TIME = 500.0;
  localparam realtime CHECK_TIME = 4000.0;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        rst_cfg_n;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [11:0] tx_i;
  logic [11:0] tx_q;
  logic [1:0]  tx_layer;
  logic        tx_sym;
  logic [23:0] syn_fcw;
  logic        syn_fcw_stb;
  logic [7:0]  scan_out;

  always #6.41 clk_core = !clk_core;
  always #8.138 clk_smp = !clk_smp;
  always #12.82 clk_cfg = !clk_cfg;
  always #25.0 scan_clk = !scan_clk;

  prs_tx dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_smp_n     (rst_smp_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .ptp_pps       (1'b0),
    .ptp_tod       (48'd0),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .tx_layer      (tx_layer),
    .tx_sym        (tx_sym),
    .syn_fcw       (syn_fcw),
    .syn_fcw_stb   (syn_fcw_stb),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int unknown_count = 0;
  int checks = 0;
  bit checking = 1'b0;

  task automatic check_output(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("UNKNOWN %s = %b at %0d ns", name, value, $time);
    end
  endtask

  // Sampled on the fastest clock, half a cycle after its rising edge
  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      check_output("s_axi_awready", 8'(s_axi_awready));
      check_output("s_axi_wready", 8'(s_axi_wready));
      check_output("s_axi_bvalid", 8'(s_axi_bvalid));
      check_output("s_axi_arready", 8'(s_axi_arready));
      check_output("s_axi_rvalid", 8'(s_axi_rvalid));
      check_output("tx_sym", 8'(tx_sym));
      check_output("tx_layer", 8'(tx_layer));
      check_output("syn_fcw_stb", 8'(syn_fcw_stb));
      check_output("scan_out", scan_out);
    end
  end

  // Resets asserted from X, then released one domain at a time with every clock running
  initial begin
    #1.0;
    rst_cfg_n = 1'b0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    #(RESET_TIME);
    @(posedge clk_cfg);
    #1.0;
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    @(posedge clk_smp);
    #1.0;
    rst_smp_n = 1'b1;

    #(SETTLE_TIME);
    checking = 1'b1;
    #(CHECK_TIME);
    checking = 1'b0;

    if (checks == 0) begin
      $display("FOUR STATE FAIL: no samples taken");
    end else if (unknown_count != 0) begin
      $display("FOUR STATE FAIL: %0d unknown control outputs in %0d samples", unknown_count, checks);
    end else begin
      $display("FOUR STATE PASS: %0d samples of 9 control outputs after reset", checks);
    end
    $finish;
  end

endmodule
