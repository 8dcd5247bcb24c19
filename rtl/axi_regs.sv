// AXI4-Lite slave and register file on clk_cfg. Writes are taken when address and data are both
// valid and answered in the next cycle; reads return registered data one cycle after arready.
// Layer settings are staged here and handed to clk_core by COMMIT_PENDING and commit_ack. DPLL
// settings go to clk_smp as a held set behind a commit toggle, and the clk_smp status comes back as
// a snapshot behind a request and acknowledge toggle pair that runs all the time.
module axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_rst_n,
  input  logic        test_enable,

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

  output prs_pkg::layer_cfg_t [prs_pkg::NUM_LAYERS-1:0] stage_cfg,
  output logic        commit_pending,
  input  logic        commit_ack,
  input  logic [15:0] sat_count,
  input  logic [11:0] feed_max,

  output logic        enable,
  output logic        realign_toggle,
  output logic [15:0] held_kp,
  output logic [15:0] held_ki,
  output logic [4:0]  held_shift,
  output logic [3:0]  held_avg_shift,
  output logic [23:0] held_fcw_nom,
  output logic [25:0] held_pps_period,
  output logic [3:0]  held_pps_lat,
  output logic [10:0] held_tx_advance,
  output logic        dpll_commit_toggle,
  input  logic        dpll_ack_toggle,
  output logic        dpll_valid,

  output logic        snap_req_toggle,
  input  logic        snap_ack_toggle,
  input  logic        snap_locked,
  input  logic        snap_holdover,
  input  logic        snap_aligned,
  input  logic        snap_underrun,
  input  logic [15:0] snap_underrun_count,
  input  logic [15:0] snap_pps_spurious,
  input  logic [31:0] snap_phase_error,
  input  logic [23:0] snap_fcw,
  input  logic [23:0] snap_fcw_avg,
  input  logic [9:0]  snap_sfn,
  input  logic [4:0]  snap_slot,
  input  logic [3:0]  snap_symbol
);

  import prs_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h5052_5401;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam logic [31:0] KP_MASK         = 32'h0000_FFFF;
  localparam logic [31:0] KI_MASK         = 32'h0000_FFFF;
  localparam logic [31:0] SHIFT_MASK      = 32'h0000_001F;
  localparam logic [31:0] AVG_SHIFT_MASK  = 32'h0000_000F;
  localparam logic [31:0] FCW_NOM_MASK    = 32'h00FF_FFFF;
  localparam logic [31:0] PPS_PERIOD_MASK = 32'h03FF_FFFF;
  localparam logic [31:0] PPS_LAT_MASK    = 32'h0000_000F;
  localparam logic [31:0] TX_ADVANCE_MASK = 32'h0000_07FF;

  localparam logic [31:0] LAYER_CFG_MASK    = 32'h000F_0F37;
  localparam logic [31:0] LAYER_NID_MASK    = 32'h0000_0FFF;
  localparam logic [31:0] LAYER_PERIOD_MASK = 32'h0FFF_000F;
  localparam logic [31:0] LAYER_MUTING_MASK = 32'hFFFF_FFFF;
  localparam logic [31:0] LAYER_AMP_MASK    = 32'h0000_0FFF;
  localparam int          LAYER_WORDS       = 5;
  localparam logic [32*LAYER_WORDS-1:0] LAYER_MASKS = {
    LAYER_AMP_MASK, LAYER_MUTING_MASK, LAYER_PERIOD_MASK, LAYER_NID_MASK, LAYER_CFG_MASK
  };

  function automatic logic address_mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    casez (address[11:2])
      10'b00_0000_0???,
      10'b00_0001_00??,
      10'b00_0001_010?,
      10'b00_0001_011?,
      10'b00_0001_100?,
      10'b00_0001_1010,
      10'b00_010?_?0??,
      10'b00_010?_?100: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic layer_valid(
    input logic        enable_bit,
    input logic [1:0]  comb_code,
    input logic [1:0]  nsym_code,
    input logic [3:0]  k_off,
    input logic [3:0]  l_start,
    input logic [3:0]  period_log2,
    input logic [11:0] offset
  );
    logic [3:0] comb;
    logic [4:0] symbols;
    logic pair_ok;
    logic offset_ok;
    logic length_ok;
    logic period_ok;
    logic phase_ok;

    case (comb_code)
      2'd0: comb = 4'd2;
      2'd1: comb = 4'd4;
      2'd2: comb = 4'd6;
      default: comb = 4'd12;
    endcase
    case (nsym_code)
      2'd0: symbols = 5'd2;
      2'd1: symbols = 5'd4;
      2'd2: symbols = 5'd6;
      default: symbols = 5'd12;
    endcase

    pair_ok   = comb_code == 2'd0 || nsym_code == comb_code || nsym_code == 2'd3;
    offset_ok = k_off < comb;
    length_ok = {1'b0, l_start} + symbols <= 5'd14;
    period_ok = period_log2 >= 4'd2 && period_log2 <= 4'd12;
    phase_ok  = (offset >> period_log2) == 12'd0;
    return !enable_bit || (pair_ok && offset_ok && length_ok && period_ok && phase_ok);
  endfunction

  logic        write_ready;
  logic        write_fire;
  logic [9:0]  write_word;
  logic        write_mapped;
  logic        write_error;
  logic        write_ctrl;
  logic        write_status;
  logic        write_layer;
  logic        ctrl_realign;
  logic        ctrl_commit;
  logic        ctrl_dpll_commit;
  logic        commit_refused;
  logic        commit_accepted;
  logic        dpll_commit_accepted;
  logic        read_ready;
  logic        read_fire;
  logic        read_mapped;
  logic [31:0] read_value;

  logic        config_ok;
  logic        commit_done;
  logic        underrun_flag;
  logic        saturation_flag;
  logic        config_error_flag;
  logic        underrun_event;
  logic        saturation_event;
  logic [15:0] sat_count_last;
  logic        sat_tracking;

  logic        dpll_pending;
  logic        cfg_running;
  logic        dpll_busy;
  logic        dpll_ack_change;
  logic        dpll_ack_sync;
  logic        dpll_ack_seen;
  logic        smp_running;
  logic [2:0]  smp_settle;
  logic        smp_listening;
  logic        snap_ack_sync;
  logic        snap_ack_seen;
  logic        snap_capture;
  logic        snap_kick;
  logic        snap_load;
  logic        snap_clock;
  logic        status_clear;
  logic        read_clock;
  logic        held_clock;

  logic [31:0] kp_value;
  logic [31:0] ki_value;
  logic [31:0] shift_value;
  logic [31:0] avg_shift_value;
  logic [31:0] fcw_nom_value;
  logic [31:0] pps_period_value;
  logic [31:0] pps_lat_value;
  logic [31:0] tx_advance_value;
  logic [NUM_LAYERS-1:0][LAYER_WORDS-1:0][31:0] layer_value;
  logic [LAYER_WORDS-1:0][31:0] read_layer;

  logic        status_locked;
  logic        status_holdover;
  logic        status_aligned;
  logic [15:0] underrun_count;
  logic [15:0] pps_spurious;
  logic [31:0] phase_error;
  logic [23:0] fcw;
  logic [23:0] fcw_avg;
  logic [9:0]  time_sfn;
  logic [4:0]  time_slot;
  logic [3:0]  time_symbol;

  // Write channel
  assign write_fire   = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_word   = s_axi_awaddr[11:2];
  assign write_mapped = address_mapped(s_axi_awaddr);
  assign write_ctrl   = write_mapped && write_word == 10'h001;
  assign write_status = write_mapped && write_word == 10'h002;
  assign write_layer  = write_mapped && write_word[9:5] == 5'b00010;

  assign ctrl_realign     = s_axi_wstrb[0] & s_axi_wdata[1];
  assign ctrl_commit      = s_axi_wstrb[0] & s_axi_wdata[2];
  assign ctrl_dpll_commit = s_axi_wstrb[0] & s_axi_wdata[3];

  assign write_error = !write_mapped
                    || (write_layer && commit_pending)
                    || (write_ctrl && ctrl_commit && commit_pending)
                    || (write_ctrl && ctrl_dpll_commit && dpll_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready  <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_error ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;

  // CTRL
  assign commit_accepted      = write_fire && !write_error && write_ctrl && ctrl_commit && config_ok;
  assign commit_refused       = write_fire && !write_error && write_ctrl && ctrl_commit && !config_ok;
  assign dpll_commit_accepted = write_fire && !write_error && write_ctrl && ctrl_dpll_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      realign_toggle <= 1'b0;
    end else if (write_fire && !write_error && write_ctrl && s_axi_wstrb[0]) begin
      enable <= s_axi_wdata[0];
      if (ctrl_realign) begin
        realign_toggle <= !realign_toggle;
      end
    end
  end

  // Commit checks and layer handshake with clk_core
  always_comb begin
    config_ok = 1'b1;
    for (int index = 0; index < NUM_LAYERS; index++) begin
      config_ok &= layer_valid(stage_cfg[index].enable, stage_cfg[index].comb_code,
                               stage_cfg[index].nsym_code, stage_cfg[index].k_off,
                               stage_cfg[index].l_start, stage_cfg[index].period_log2,
                               stage_cfg[index].offset);
    end
  end

  assign commit_done = commit_pending && commit_ack;

  // clk_cfg's own reset, retimed. The refusal terms clear from this flop, so that an assertion
  // changes only the acceptance term of a write and the enables of the staging and held-set gates,
  // whose registers have no reset, can only fall.
  reset_view u_cfg_view (
    .clk     (clk),
    .rst_n   (rst_n),
    .view_n  (1'b1),
    .running (cfg_running)
  );

  always_ff @(posedge clk) begin
    if (!cfg_running) begin
      commit_pending <= 1'b0;
    end else if (commit_accepted) begin
      commit_pending <= 1'b1;
    end else if (commit_done) begin
      commit_pending <= 1'b0;
    end
  end

  // Layer staging registers
  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_layer
    for (genvar word = 0; word < LAYER_WORDS; word++) begin : g_word
      logic        word_write;
      logic [31:0] word_value;

      assign word_write = write_fire && !write_error && write_layer
                          && write_word[4:3] == 2'(layer) && write_word[2:0] == 3'(word);

      axi_reg #(
        .FIELD_MASK (LAYER_MASKS[32*word +: 32]),
        .RESETTABLE (1'b0)
      ) u_reg (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (word_write),
        .strobe      (s_axi_wstrb),
        .wdata       (s_axi_wdata),
        .value       (word_value)
      );

      assign layer_value[layer][word] = word_value;
    end

    assign stage_cfg[layer].enable      = layer_value[layer][0][0];
    assign stage_cfg[layer].comb_code   = layer_value[layer][0][2:1];
    assign stage_cfg[layer].nsym_code   = layer_value[layer][0][5:4];
    assign stage_cfg[layer].l_start     = layer_value[layer][0][11:8];
    assign stage_cfg[layer].k_off       = layer_value[layer][0][19:16];
    assign stage_cfg[layer].n_id        = layer_value[layer][1][11:0];
    assign stage_cfg[layer].period_log2 = layer_value[layer][2][3:0];
    assign stage_cfg[layer].offset      = layer_value[layer][2][27:16];
    assign stage_cfg[layer].muting      = layer_value[layer][3];
    assign stage_cfg[layer].amp         = layer_value[layer][4][11:0];
  end

  // DPLL registers
  axi_reg #(.FIELD_MASK (KP_MASK)) u_kp (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_fire && write_mapped && write_word == 10'h010),
    .strobe      (s_axi_wstrb),
    .wdata       (s_axi_wdata),
    .value       (kp_value)
  );

  axi_reg #(.FIELD_MASK (KI_MASK)) u_ki (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_fire && write_mapped && write_word == 10'h011),
    .strobe      (s_axi_wstrb),
    .wdata       (s_axi_wdata),
    .value       (ki_value)
  );

  axi_reg #(.FIELD_MASK (SHIFT_MASK), .RESET_VALUE (32'd16)) u_shift (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_fire && write_mapped && write_word == 10'h012),
    .strobe      (s_axi_wstrb),
    .wdata       (s_axi_wdata),
    .value       (shift_value)
  );

  axi_reg #(.FIELD_MASK (AVG_SHIFT_MASK), .RESET_VALUE (32'd8)) u_avg_shift (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_fire && write_mapped && write_word == 10'h013),
    .strobe      (s_axi_wstrb),
    .wdata       (s_axi_wdata),
    .value       (avg_shift_value)
  );

  axi_reg #(.FIELD_MASK (FCW_NOM_MASK)) u_fcw_nom (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_fire && write_mapped && write_word == 10'h014),
    .strobe      (s_axi_wstrb),
    .wdata       (s_axi_wdata),
    .value       (fcw_nom_value)
  );

  axi_reg #(.FIELD_MASK (PPS_PERIOD_MASK), .RESET_VALUE (32'd61_440_000)) u_pps_period (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_fire && write_mapped && write_word == 10'h015),
    .strobe      (s_axi_wstrb),
    .wdata       (s_axi_wdata),
    .value       (pps_period_value)
  );

  axi_reg #(.FIELD_MASK (PPS_LAT_MASK), .RESET_VALUE (32'd4)) u_pps_lat (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_fire && write_mapped && write_word == 10'h016),
    .strobe      (s_axi_wstrb),
    .wdata       (s_axi_wdata),
    .value       (pps_lat_value)
  );

  axi_reg #(.FIELD_MASK (TX_ADVANCE_MASK)) u_tx_advance (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (write_fire && write_mapped && write_word == 10'h017),
    .strobe      (s_axi_wstrb),
    .wdata       (s_axi_wdata),
    .value       (tx_advance_value)
  );

  // DPLL held set
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (dpll_commit_accepted),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_kp         <= kp_value[15:0];
    held_ki         <= ki_value[15:0];
    held_shift      <= shift_value[4:0];
    held_avg_shift  <= avg_shift_value[3:0];
    held_fcw_nom    <= fcw_nom_value[23:0];
    held_pps_period <= pps_period_value[25:0];
    held_pps_lat    <= pps_lat_value[3:0];
    held_tx_advance <= tx_advance_value[10:0];
  end

  // clk_smp reset view
  // The view asserts asynchronously, so one more flop takes it before it steers the handshakes.
  // Toggles from clk_smp are ignored until 8 cycles after its release, when both sides hold a
  // fresh reference.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_running <= 1'b0;
      smp_settle  <= '0;
    end else begin
      smp_running <= smp_rst_n;
      if (!smp_running) begin
        smp_settle <= '0;
      end else if (smp_settle != 3'd7) begin
        smp_settle <= smp_settle + 3'd1;
      end
    end
  end

  assign smp_listening = smp_settle == 3'd7;

  // DPLL commit handshake
  sync_bit u_dpll_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dpll_ack_toggle),
    .q     (dpll_ack_sync)
  );

  assign dpll_ack_change = smp_listening && dpll_ack_sync != dpll_ack_seen;

  // A commit is refused while clk_smp cannot acknowledge it, because a toggle sent then could be
  // taken into the far side's new reference and lost.
  assign dpll_busy = dpll_pending || !smp_listening;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dpll_ack_seen      <= 1'b0;
      dpll_commit_toggle <= 1'b0;
      dpll_valid         <= 1'b0;
    end else begin
      dpll_ack_seen <= dpll_ack_sync;
      if (dpll_commit_accepted) begin
        dpll_commit_toggle <= !dpll_commit_toggle;
        dpll_valid         <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_running) begin
      dpll_pending <= 1'b0;
    end else if (dpll_commit_accepted) begin
      dpll_pending <= 1'b1;
    end else if (dpll_ack_change || !smp_listening) begin
      dpll_pending <= 1'b0;
    end
  end

  // Status snapshot handshake
  sync_bit u_snap_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack_toggle),
    .q     (snap_ack_sync)
  );

  assign snap_capture = smp_listening && snap_ack_sync != snap_ack_seen;
  assign snap_kick    = smp_settle == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack_seen   <= 1'b0;
      snap_req_toggle <= 1'b0;
    end else begin
      snap_ack_seen <= snap_ack_sync;
      if (snap_kick || snap_capture) begin
        snap_req_toggle <= !snap_req_toggle;
      end
    end
  end

  // Snapshot copy, cleared while clk_smp is in reset
  assign snap_load = snap_capture || !smp_running;

  clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (test_enable),
    .gated_clk   (snap_clock)
  );

  always_ff @(posedge snap_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_locked   <= 1'b0;
      status_holdover <= 1'b0;
      status_aligned  <= 1'b0;
      underrun_count  <= '0;
      pps_spurious    <= '0;
      phase_error     <= '0;
      fcw             <= '0;
      fcw_avg         <= '0;
      time_sfn        <= '0;
      time_slot       <= '0;
      time_symbol     <= '0;
    end else if (!smp_running) begin
      status_locked   <= 1'b0;
      status_holdover <= 1'b0;
      status_aligned  <= 1'b0;
      underrun_count  <= '0;
      pps_spurious    <= '0;
      phase_error     <= '0;
      fcw             <= '0;
      fcw_avg         <= '0;
      time_sfn        <= '0;
      time_slot       <= '0;
      time_symbol     <= '0;
    end else begin
      status_locked   <= snap_locked;
      status_holdover <= snap_holdover;
      status_aligned  <= snap_aligned;
      underrun_count  <= snap_underrun_count;
      pps_spurious    <= snap_pps_spurious;
      phase_error     <= snap_phase_error;
      fcw             <= snap_fcw;
      fcw_avg         <= snap_fcw_avg;
      time_sfn        <= snap_sfn;
      time_slot       <= snap_slot;
      time_symbol     <= snap_symbol;
    end
  end

  // Sticky status
  // A saturation count that returns to 0 comes from a clk_core reset, so it sets no flag.
  assign underrun_event   = snap_capture && snap_underrun;
  assign saturation_event = sat_tracking && sat_count != sat_count_last && sat_count != 16'd0;
  assign status_clear     = write_fire && !write_error && write_status && s_axi_wstrb[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_tracking      <= 1'b0;
      sat_count_last    <= '0;
      underrun_flag     <= 1'b0;
      saturation_flag   <= 1'b0;
      config_error_flag <= 1'b0;
    end else begin
      sat_tracking      <= 1'b1;
      sat_count_last    <= sat_count;
      underrun_flag     <= underrun_event || (underrun_flag && !(status_clear && s_axi_wdata[8]));
      saturation_flag   <= saturation_event || (saturation_flag && !(status_clear && s_axi_wdata[9]));
      config_error_flag <= commit_refused || (config_error_flag && !(status_clear && s_axi_wdata[10]));
    end
  end

  // Read channel
  assign read_fire   = read_ready & s_axi_arvalid;
  assign read_mapped = address_mapped(s_axi_araddr);

  always_comb begin
    case (s_axi_araddr[6:5])
      2'd0: read_layer = layer_value[0];
      2'd1: read_layer = layer_value[1];
      2'd2: read_layer = layer_value[2];
      default: read_layer = layer_value[3];
    endcase
  end

  always_comb begin
    read_value = '0;
    casez (s_axi_araddr[11:2])
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {31'd0, enable};
      10'h002: read_value = {21'd0, config_error_flag, saturation_flag, underrun_flag, 3'd0,
                             dpll_busy, commit_pending, status_aligned, status_holdover, status_locked};
      10'h003: read_value = {16'd0, underrun_count};
      10'h004: read_value = {16'd0, sat_count};
      10'h005: read_value = {16'd0, pps_spurious};
      10'h006: read_value = {4'd0, time_symbol, 3'd0, time_slot, 6'd0, time_sfn};
      10'h007: read_value = {20'd0, feed_max};
      10'h010: read_value = kp_value;
      10'h011: read_value = ki_value;
      10'h012: read_value = shift_value;
      10'h013: read_value = avg_shift_value;
      10'h014: read_value = fcw_nom_value;
      10'h015: read_value = pps_period_value;
      10'h016: read_value = pps_lat_value;
      10'h017: read_value = tx_advance_value;
      10'h018: read_value = phase_error;
      10'h019: read_value = {8'd0, fcw};
      10'h01A: read_value = {8'd0, fcw_avg};
      10'b00_010?_?000: read_value = read_layer[0];
      10'b00_010?_?001: read_value = read_layer[1];
      10'b00_010?_?010: read_value = read_layer[2];
      10'b00_010?_?011: read_value = read_layer[3];
      10'b00_010?_?100: read_value = read_layer[4];
      default: read_value = '0;
    endcase
    if (!read_mapped) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready   <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
    end else begin
      read_ready <= s_axi_arvalid && !read_ready && !s_axi_rvalid;
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= read_mapped ? OKAY : SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_arready = read_ready;

  // Read data register
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_fire),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
