// PRS transmit baseband. Four PRS layers are built on clk_core, transformed by one shared IFFT and
// written into per-layer ping-pong buffers, which clk_smp reads with the cyclic prefix onto the sample
// bus. The timing unit aligns the frame count to PPS and its DPLL steers the synthesizer, and the
// AXI4-Lite register file on clk_cfg holds the configuration.
module prs_tx #(
  parameter int IFFT_W = 14
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_cfg,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_cfg_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        ptp_pps,
  input  logic [47:0] ptp_tod,

  output logic [11:0] tx_i,
  output logic [11:0] tx_q,
  output logic [1:0]  tx_layer,
  output logic        tx_sym,

  output logic [23:0] syn_fcw,
  output logic        syn_fcw_stb,

  input  logic        scan_en,
  input  logic        scan_mode,
  // The scan chains are stitched by the flow, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  import prs_pkg::*;

  logic core_clk;
  logic smp_clk;
  logic cfg_clk;

  logic core_reset_n;
  logic core_smp_reset_n;
  logic smp_reset_n;
  logic smp_core_reset_n;
  logic smp_cfg_reset_n;
  logic cfg_reset_n;
  logic cfg_smp_reset_n;
  logic core_smp_running;
  logic smp_core_running;
  logic smp_cfg_running;

  // register file to the clock domains
  layer_cfg_t [NUM_LAYERS-1:0] stage_cfg;
  logic        commit_pending;
  logic        commit_ack;
  logic        enable;
  logic        realign_toggle;
  logic [15:0] held_kp;
  logic [15:0] held_ki;
  logic [4:0]  held_shift;
  logic [3:0]  held_avg_shift;
  logic [23:0] held_fcw_nom;
  logic [25:0] held_pps_period;
  logic [3:0]  held_pps_lat;
  logic [10:0] held_tx_advance;
  logic        dpll_commit_toggle;
  logic        dpll_ack_toggle;
  logic        dpll_valid;
  logic        snap_req_toggle;
  logic        snap_ack_toggle;
  logic        snap_locked;
  logic        snap_holdover;
  logic        snap_aligned;
  logic        snap_underrun;
  logic [15:0] snap_underrun_count;
  logic [15:0] snap_pps_spurious;
  logic [31:0] snap_phase_error;
  logic [23:0] snap_fcw;
  logic [23:0] snap_fcw_avg;
  logic [9:0]  snap_sfn;
  logic [4:0]  snap_slot;
  logic [3:0]  snap_symbol;

  // build request and done
  logic        req_toggle;
  logic        req_buffer;
  logic [1:0]  req_tag;
  logic [9:0]  req_sfn;
  logic [4:0]  req_slot;
  logic [3:0]  req_symbol;
  logic        done_toggle;
  logic [1:0]  done_tag;
  logic        aligned;

  // clk_core datapath
  layer_cfg_t [NUM_LAYERS-1:0] layer_cfg;
  logic        build_abort;
  logic        build_buffer;
  logic [9:0]  build_sfn;
  logic [4:0]  build_slot;
  logic [3:0]  build_symbol;
  logic        fill_start;
  logic [1:0]  fill_layer;
  logic        fill_busy;
  logic [1:0]  store_ready;
  logic        stream_valid;
  logic [1:0]  stream_layer;
  logic [8:0]  stream_bin;
  logic        fft_in_valid;
  logic signed [IFFT_W-1:0] fft_in_re;
  logic signed [IFFT_W-1:0] fft_in_im;
  logic        fft_out_valid;
  logic signed [IFFT_W-1:0] fft_out_re;
  logic signed [IFFT_W-1:0] fft_out_im;
  logic [8:0]  fft_out_index;
  logic [1:0]  fft_out_frame;
  logic [4:0]  fft_sat_events;
  logic        wr_en;
  logic [1:0]  wr_layer;
  logic        wr_buffer;
  logic [8:0]  wr_addr;
  logic [23:0] wr_data;
  logic        last_write;
  logic [15:0] sat_count;
  logic [11:0] feed_max;

  // clk_smp datapath
  logic        align_load;
  logic [1:0]  symbol_cycle;
  logic        symbol_first;
  logic        symbol_last;
  logic [3:0]  symbol;
  logic        next_buffer;
  logic        next_ready;
  logic        pps_align;
  logic        pps_update;
  logic        pps_lost;
  logic [25:0] second_count;
  logic [25:0] pps_period;
  logic [3:0]  pps_lat;
  logic [10:0] tx_advance;
  logic        locked;
  logic        holdover;
  logic [25:0] phase_error;
  logic [23:0] fcw_avg;
  logic [7:0]  rd_select_n;
  logic [8:0]  rd_addr;
  logic [7:0][23:0] rd_data;

  // Clock control
  occ u_occ_core (
    .clk_func  (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rst_n     (core_reset_n),
    .clk_out   (core_clk)
  );

  occ u_occ_smp (
    .clk_func  (clk_smp),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rst_n     (smp_reset_n),
    .clk_out   (smp_clk)
  );

  clock_mux u_cfg_clkmux (
    .clk0    (clk_cfg),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (cfg_clk)
  );

  // Reset synchronisers, own and foreign views
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync u_core_smp_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_n     (core_smp_reset_n)
  );

  reset_sync u_smp_reset (
    .clk       (smp_clk),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_n     (smp_reset_n)
  );

  reset_sync u_smp_core_reset (
    .clk       (smp_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (smp_core_reset_n)
  );

  reset_sync u_smp_cfg_reset (
    .clk       (smp_clk),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n     (smp_cfg_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n     (cfg_reset_n)
  );

  reset_sync u_cfg_smp_reset (
    .clk       (cfg_clk),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_n     (cfg_smp_reset_n)
  );

  reset_view u_core_smp_view (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .view_n  (core_smp_reset_n),
    .running (core_smp_running)
  );

  reset_view u_smp_core_view (
    .clk     (smp_clk),
    .rst_n   (smp_reset_n),
    .view_n  (smp_core_reset_n),
    .running (smp_core_running)
  );

  reset_view u_smp_cfg_view (
    .clk     (smp_clk),
    .rst_n   (smp_reset_n),
    .view_n  (smp_cfg_reset_n),
    .running (smp_cfg_running)
  );

  // Register file
  axi_regs u_regs (
    .clk                 (cfg_clk),
    .rst_n               (cfg_reset_n),
    .smp_rst_n           (cfg_smp_reset_n),
    .test_enable         (scan_en),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .stage_cfg           (stage_cfg),
    .commit_pending      (commit_pending),
    .commit_ack          (commit_ack),
    .sat_count           (sat_count),
    .feed_max            (feed_max),
    .enable              (enable),
    .realign_toggle      (realign_toggle),
    .held_kp             (held_kp),
    .held_ki             (held_ki),
    .held_shift          (held_shift),
    .held_avg_shift      (held_avg_shift),
    .held_fcw_nom        (held_fcw_nom),
    .held_pps_period     (held_pps_period),
    .held_pps_lat        (held_pps_lat),
    .held_tx_advance     (held_tx_advance),
    .dpll_commit_toggle  (dpll_commit_toggle),
    .dpll_ack_toggle     (dpll_ack_toggle),
    .dpll_valid          (dpll_valid),
    .snap_req_toggle     (snap_req_toggle),
    .snap_ack_toggle     (snap_ack_toggle),
    .snap_locked         (snap_locked),
    .snap_holdover       (snap_holdover),
    .snap_aligned        (snap_aligned),
    .snap_underrun       (snap_underrun),
    .snap_underrun_count (snap_underrun_count),
    .snap_pps_spurious   (snap_pps_spurious),
    .snap_phase_error    (snap_phase_error),
    .snap_fcw            (snap_fcw),
    .snap_fcw_avg        (snap_fcw_avg),
    .snap_sfn            (snap_sfn),
    .snap_slot           (snap_slot),
    .snap_symbol         (snap_symbol)
  );

  // clk_core: sequencer, numerology, IFFT, buffer writer
  build_seq u_seq (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .smp_rst_n      (core_smp_running),
    .req_toggle     (req_toggle),
    .req_buffer     (req_buffer),
    .req_tag        (req_tag),
    .req_sfn        (req_sfn),
    .req_slot       (req_slot),
    .req_symbol     (req_symbol),
    .aligned        (aligned),
    .done_toggle    (done_toggle),
    .done_tag       (done_tag),
    .stage_cfg      (stage_cfg),
    .commit_pending (commit_pending),
    .commit_ack     (commit_ack),
    .feed_max       (feed_max),
    .layer_cfg      (layer_cfg),
    .build_abort    (build_abort),
    .build_buffer   (build_buffer),
    .build_sfn      (build_sfn),
    .build_slot     (build_slot),
    .build_symbol   (build_symbol),
    .fill_start     (fill_start),
    .fill_layer     (fill_layer),
    .fill_busy      (fill_busy),
    .store_ready    (store_ready),
    .stream_valid   (stream_valid),
    .stream_layer   (stream_layer),
    .stream_bin     (stream_bin),
    .feed_valid     (fft_in_valid),
    .last_write     (last_write)
  );

  numerology #(
    .W (IFFT_W)
  ) u_nge (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .layer_cfg    (layer_cfg),
    .build_sfn    (build_sfn),
    .build_slot   (build_slot),
    .build_symbol (build_symbol),
    .build_abort  (build_abort),
    .fill_start   (fill_start),
    .fill_layer   (fill_layer),
    .fill_busy    (fill_busy),
    .store_ready  (store_ready),
    .stream_valid (stream_valid),
    .stream_layer (stream_layer),
    .stream_bin   (stream_bin),
    .in_valid     (fft_in_valid),
    .in_re        (fft_in_re),
    .in_im        (fft_in_im)
  );

  ifft512 #(
    .W (IFFT_W)
  ) u_fft (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .clear       (build_abort),
    .in_valid    (fft_in_valid),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .busy        (),
    .out_valid   (fft_out_valid),
    .out_re      (fft_out_re),
    .out_im      (fft_out_im),
    .out_index   (fft_out_index),
    .out_frame   (fft_out_frame),
    .sat_events  (fft_sat_events)
  );

  cp_write #(
    .W (IFFT_W)
  ) u_cpw (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .build_abort  (build_abort),
    .build_buffer (build_buffer),
    .out_valid    (fft_out_valid),
    .out_re       (fft_out_re),
    .out_im       (fft_out_im),
    .out_index    (fft_out_index),
    .out_frame    (fft_out_frame),
    .sat_events   (fft_sat_events),
    .wr_en        (wr_en),
    .wr_layer     (wr_layer),
    .wr_buffer    (wr_buffer),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .last_write   (last_write),
    .sat_count    (sat_count)
  );

  // CP buffers between clk_core and clk_smp
  cp_buf u_cp (
    .clk_core    (core_clk),
    .clk_smp     (smp_clk),
    .scan_mode   (scan_mode),
    .wr_en       (wr_en),
    .wr_layer    (wr_layer),
    .wr_buffer   (wr_buffer),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_select_n (rd_select_n),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

  // clk_smp: timing unit, DPLL, buffer reader
  timing_unit u_tmu (
    .clk                 (smp_clk),
    .clk_core            (core_clk),
    .rst_n               (smp_reset_n),
    .core_rst_n          (smp_core_running),
    .cfg_rst_n           (smp_cfg_running),
    .test_enable         (scan_en),
    .ptp_pps             (ptp_pps),
    .ptp_tod             (ptp_tod),
    .enable              (enable),
    .realign_toggle      (realign_toggle),
    .pps_period          (pps_period),
    .pps_lat             (pps_lat),
    .tx_advance          (tx_advance),
    .req_toggle          (req_toggle),
    .req_buffer          (req_buffer),
    .req_tag             (req_tag),
    .req_sfn             (req_sfn),
    .req_slot            (req_slot),
    .req_symbol          (req_symbol),
    .done_toggle         (done_toggle),
    .done_tag            (done_tag),
    .aligned             (aligned),
    .align_load          (align_load),
    .symbol_cycle        (symbol_cycle),
    .symbol_first        (symbol_first),
    .symbol_last         (symbol_last),
    .symbol              (symbol),
    .next_buffer         (next_buffer),
    .next_ready          (next_ready),
    .pps_align           (pps_align),
    .pps_update          (pps_update),
    .pps_lost            (pps_lost),
    .second_count        (second_count),
    .locked              (locked),
    .holdover            (holdover),
    .phase_error         (phase_error),
    .fcw                 (syn_fcw),
    .fcw_avg             (fcw_avg),
    .snap_req_toggle     (snap_req_toggle),
    .snap_ack_toggle     (snap_ack_toggle),
    .snap_locked         (snap_locked),
    .snap_holdover       (snap_holdover),
    .snap_aligned        (snap_aligned),
    .snap_underrun       (snap_underrun),
    .snap_underrun_count (snap_underrun_count),
    .snap_pps_spurious   (snap_pps_spurious),
    .snap_phase_error    (snap_phase_error),
    .snap_fcw            (snap_fcw),
    .snap_fcw_avg        (snap_fcw_avg),
    .snap_sfn            (snap_sfn),
    .snap_slot           (snap_slot),
    .snap_symbol         (snap_symbol)
  );

  dpll u_dpll (
    .clk                (smp_clk),
    .rst_n              (smp_reset_n),
    .cfg_rst_n          (smp_cfg_running),
    .test_enable        (scan_en),
    .scan_mode          (scan_mode),
    .held_kp            (held_kp),
    .held_ki            (held_ki),
    .held_shift         (held_shift),
    .held_avg_shift     (held_avg_shift),
    .held_fcw_nom       (held_fcw_nom),
    .held_pps_period    (held_pps_period),
    .held_pps_lat       (held_pps_lat),
    .held_tx_advance    (held_tx_advance),
    .dpll_commit_toggle (dpll_commit_toggle),
    .dpll_ack_toggle    (dpll_ack_toggle),
    .dpll_valid         (dpll_valid),
    .pps_period         (pps_period),
    .pps_lat            (pps_lat),
    .tx_advance         (tx_advance),
    .pps_align          (pps_align),
    .pps_update         (pps_update),
    .pps_lost           (pps_lost),
    .second_count       (second_count),
    .locked             (locked),
    .holdover           (holdover),
    .phase_error        (phase_error),
    .fcw_avg            (fcw_avg),
    .syn_fcw            (syn_fcw),
    .syn_fcw_stb        (syn_fcw_stb)
  );

  cp_read u_cpr (
    .clk          (smp_clk),
    .rst_n        (smp_reset_n),
    .aligned      (aligned),
    .align_load   (align_load),
    .symbol_cycle (symbol_cycle),
    .symbol_first (symbol_first),
    .symbol_last  (symbol_last),
    .symbol       (symbol),
    .next_buffer  (next_buffer),
    .next_ready   (next_ready),
    .rd_select_n  (rd_select_n),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_layer     (tx_layer),
    .tx_sym       (tx_sym)
  );

  assign scan_out = '0;

endmodule
