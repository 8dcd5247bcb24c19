// Timing unit. The PPS is registered on the core clock, synchronised to the sample clock and accepted when it
// comes at least half a PPS period after the previous accepted one. With ENABLE set, the first accepted PPS,
// or the next one after a REALIGN, loads the second, symbol, slot and SFN counters, which then run freely. At
// every symbol boundary the unit requests the build of the next symbol into the free buffer, marks a buffer
// valid when its own tag comes back with done, and sends a symbol whose buffer is not valid as zeros.
module timing_unit (
  input  logic        clk_core,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_enable,

  input  logic        ptp_pps,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] ptp_tod,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        enable,
  input  logic        realign_toggle,
  input  logic [25:0] pps_period,
  input  logic [3:0]  pps_lat,
  input  logic [10:0] tx_advance,

  output logic        req_toggle,
  output logic        req_buffer,
  output logic [1:0]  req_tag,
  output logic [9:0]  req_sfn,
  output logic [4:0]  req_slot,
  output logic [3:0]  req_symbol,
  input  logic        done_toggle,
  input  logic [1:0]  done_tag,
  output logic        aligned,

  output logic        align_load,
  output logic [1:0]  symbol_cycle,
  output logic        symbol_first,
  output logic        symbol_last,
  output logic [3:0]  symbol,
  output logic        next_buffer,
  output logic        next_ready,

  output logic        pps_align,
  output logic        pps_update,
  output logic        pps_lost,
  output logic [25:0] second_count,

  input  logic        locked,
  input  logic        holdover,
  input  logic [25:0] phase_error,
  input  logic [23:0] fcw,
  input  logic [23:0] fcw_avg,

  input  logic        snap_req_toggle,
  output logic        snap_ack_toggle,
  output logic        snap_locked,
  output logic        snap_holdover,
  output logic        snap_aligned,
  output logic        snap_underrun,
  output logic [15:0] snap_underrun_count,
  output logic [15:0] snap_pps_spurious,
  output logic [31:0] snap_phase_error,
  output logic [23:0] snap_fcw,
  output logic [23:0] snap_fcw_avg,
  output logic [9:0]  snap_sfn,
  output logic [4:0]  snap_slot,
  output logic [3:0]  snap_symbol
);

  logic        pps_pin;
  logic        pps_pin_prev;
  logic [9:0]  tod_low;
  logic [9:0]  tod_sfn;

  logic        pps_sync;
  logic        pps_prev;
  logic        pps_detect;
  logic        enable_sync;
  logic        realign_sync;
  logic        realign_seen;
  logic        realign_pending;
  logic        done_sync;
  logic        done_seen;
  logic        done_event;
  logic        snap_req_sync;
  logic        snap_event;
  logic        snap_clk;
  logic        request_clk;

  logic [25:0] pps_age;
  logic [25:0] pps_age_next;
  logic [25:0] half_period;
  logic        age_half;
  logic        age_full;
  logic        age_lost;
  logic        pps_accept;

  logic        aligned_next;
  logic [11:0] cycle_in_symbol;
  logic [11:0] last_but_one;
  logic        boundary;
  logic [9:0]  sfn;
  logic [4:0]  slot;
  logic [1:0]  buffer_valid;
  logic        underrun_seen;
  logic [15:0] underrun_count;
  logic [15:0] pps_spurious;

  logic        align_request;
  logic [1:0]  request_gap;
  logic        request_issue;
  logic [9:0]  request_sfn;
  logic [4:0]  request_slot;
  logic [3:0]  request_symbol;
  logic [25:0] snap_phase_error_q;

  // PTP input registers, no reset so that no reset can make a PPS edge
  always_ff @(posedge clk_core) begin
    pps_pin      <= ptp_pps;
    pps_pin_prev <= pps_pin;
  end

  // 100 x ToD mod 1024 depends on ToD bits 9:0 alone, so only those are held.
  always_ff @(posedge clk_core) begin
    if (pps_pin && !pps_pin_prev) begin
      tod_low <= ptp_tod[9:0];
    end
    tod_sfn <= 10'(tod_low * 10'd100);
  end

  // PPS synchroniser and edge detector, reset to 1 so that a low level must come first
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps_pin),
    .q     (pps_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_prev   <= 1'b1;
      pps_detect <= 1'b0;
    end else begin
      pps_prev   <= pps_sync;
      pps_detect <= pps_sync && !pps_prev;
    end
  end

  // Control and handshake synchronisers
  sync_bit u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable),
    .q     (enable_sync)
  );

  sync_bit u_realign_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (realign_toggle),
    .q     (realign_sync)
  );

  sync_bit u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_toggle),
    .q     (done_sync)
  );

  sync_bit u_snap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req_toggle),
    .q     (snap_req_sync)
  );

  // PPS acceptance and loss
  assign half_period  = pps_period >> 1;
  assign pps_age_next = pps_age + 26'd1;
  assign pps_accept   = pps_detect && age_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_age  <= '0;
      age_half <= 1'b1;
      age_full <= 1'b0;
      age_lost <= 1'b0;
      pps_lost <= 1'b0;
    end else begin
      pps_lost <= 1'b0;
      if (pps_accept) begin
        pps_age  <= 26'd1;
        age_half <= 1'b0;
        age_full <= 1'b0;
        age_lost <= 1'b0;
      end else begin
        if (pps_age_next >= pps_period) begin
          pps_age  <= '0;
          age_full <= 1'b1;
        end else begin
          pps_age <= pps_age_next;
        end
        if (pps_age_next >= half_period) begin
          age_half <= 1'b1;
          if (age_full && !age_lost) begin
            age_lost <= 1'b1;
            pps_lost <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_spurious <= '0;
    end else if (pps_detect && !age_half && pps_spurious != 16'hffff) begin
      pps_spurious <= pps_spurious + 16'd1;
    end
  end

  // Alignment
  assign align_load   = pps_accept && enable_sync && (!aligned || realign_pending);
  assign pps_align    = align_load;
  assign pps_update   = pps_accept && enable_sync && aligned && !realign_pending;
  assign aligned_next = enable_sync && (aligned || align_load);

  // A REALIGN toggle cleared by rst_cfg_n is not a request, so the reference follows it meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_seen    <= 1'b0;
      realign_pending <= 1'b0;
      aligned         <= 1'b0;
    end else begin
      realign_seen <= realign_sync;
      aligned      <= aligned_next;
      if (align_load || !enable_sync) begin
        realign_pending <= 1'b0;
      end else if (cfg_rst_n && realign_sync != realign_seen && aligned) begin
        realign_pending <= 1'b1;
      end
    end
  end

  // Second and symbol counters
  // The detection cycle is cycle PPS_LAT of the new second, so the counters continue from PPS_LAT + 1.
  // The symbol count starts TX_ADVANCE cycles further on, so that every symbol leaves that much earlier.
  assign last_but_one = (symbol == 4'd0) ? 12'd2222 : 12'd2190;
  assign boundary     = symbol_last && !align_load && aligned_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_count <= '0;
    end else if (align_load) begin
      second_count <= 26'(pps_lat) + 26'd1;
    end else if (second_count + 26'd1 >= pps_period) begin
      second_count <= '0;
    end else begin
      second_count <= second_count + 26'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_in_symbol <= '0;
      symbol_last     <= 1'b0;
      symbol_first    <= 1'b0;
    end else begin
      if (align_load) begin
        cycle_in_symbol <= 12'(pps_lat) + 12'(tx_advance) + 12'd1;
      end else if (symbol_last) begin
        cycle_in_symbol <= '0;
      end else begin
        cycle_in_symbol <= cycle_in_symbol + 12'd1;
      end
      symbol_last  <= aligned_next && !align_load && !symbol_last && cycle_in_symbol == last_but_one;
      symbol_first <= boundary;
    end
  end

  assign symbol_cycle = cycle_in_symbol[1:0];

  // Symbol on air
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfn    <= '0;
      slot   <= '0;
      symbol <= '0;
    end else if (align_load) begin
      sfn    <= tod_sfn;
      slot   <= '0;
      symbol <= '0;
    end else if (boundary) begin
      sfn    <= req_sfn;
      slot   <= req_slot;
      symbol <= req_symbol;
    end
  end

  // Build requests
  // A request that follows another within three cycles waits, so that the core side copies each one whole.
  // This only happens when an aligning PPS comes just after a boundary.
  assign request_issue = boundary || ((align_load || align_request) && request_gap == 2'd3);

  always_comb begin
    if (align_load || align_request) begin
      request_sfn    = align_load ? tod_sfn : sfn;
      request_slot   = '0;
      request_symbol = 4'd1;
    end else if (req_symbol != 4'd13) begin
      request_sfn    = req_sfn;
      request_slot   = req_slot;
      request_symbol = req_symbol + 4'd1;
    end else if (req_slot != 5'd19) begin
      request_sfn    = req_sfn;
      request_slot   = req_slot + 5'd1;
      request_symbol = '0;
    end else begin
      request_sfn    = req_sfn + 10'd1;
      request_slot   = '0;
      request_symbol = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_request <= 1'b0;
      request_gap   <= 2'd3;
      req_toggle    <= 1'b0;
    end else begin
      align_request <= (align_load || align_request) && !request_issue && aligned_next;
      if (request_issue) begin
        request_gap <= '0;
        req_toggle  <= !req_toggle;
      end else if (request_gap != 2'd3) begin
        request_gap <= request_gap + 2'd1;
      end
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_issue),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_buffer <= 1'b0;
      req_tag    <= '0;
      req_sfn    <= '0;
      req_slot   <= '0;
      req_symbol <= '0;
    end else begin
      req_buffer <= !req_buffer;
      req_tag    <= req_tag + 2'd1;
      req_sfn    <= request_sfn;
      req_slot   <= request_slot;
      req_symbol <= request_symbol;
    end
  end

  // Done and buffer valid
  // A done toggle cleared by rst_core_n is not a done, so the reference follows it meanwhile.
  assign done_event  = core_rst_n && done_sync != done_seen;
  assign next_buffer = req_buffer;
  assign next_ready  = buffer_valid[req_buffer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen    <= 1'b0;
      buffer_valid <= '0;
    end else begin
      done_seen <= done_sync;
      if (!core_rst_n) begin
        buffer_valid <= '0;
      end else begin
        if (done_event && done_tag == req_tag) begin
          buffer_valid[req_buffer] <= 1'b1;
        end
        if (request_issue) begin
          buffer_valid[!req_buffer] <= 1'b0;
        end
      end
    end
  end

  // Underrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_count <= '0;
      underrun_seen  <= 1'b0;
    end else begin
      if (boundary && !next_ready && underrun_count != 16'hffff) begin
        underrun_count <= underrun_count + 16'd1;
      end
      if (boundary && !next_ready) begin
        underrun_seen <= 1'b1;
      end else if (snap_event) begin
        underrun_seen <= 1'b0;
      end
    end
  end

  // Status snapshot
  // The ack follows the request once the snapshot is taken, and the snapshot then holds until the next request.
  assign snap_event = cfg_rst_n && snap_req_sync != snap_ack_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack_toggle <= 1'b0;
    end else if (snap_event) begin
      snap_ack_toggle <= snap_req_sync;
    end
  end

  clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_event),
    .test_enable (test_enable),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_locked         <= 1'b0;
      snap_holdover       <= 1'b0;
      snap_aligned        <= 1'b0;
      snap_underrun       <= 1'b0;
      snap_underrun_count <= '0;
      snap_pps_spurious   <= '0;
      snap_phase_error_q  <= '0;
      snap_fcw            <= '0;
      snap_fcw_avg        <= '0;
      snap_sfn            <= '0;
      snap_slot           <= '0;
      snap_symbol         <= '0;
    end else begin
      snap_locked         <= locked;
      snap_holdover       <= holdover;
      snap_aligned        <= aligned;
      snap_underrun       <= underrun_seen;
      snap_underrun_count <= underrun_count;
      snap_pps_spurious   <= pps_spurious;
      snap_phase_error_q  <= phase_error;
      snap_fcw            <= fcw;
      snap_fcw_avg        <= fcw_avg;
      snap_sfn            <= sfn;
      snap_slot           <= slot;
      snap_symbol         <= symbol;
    end
  end

  assign snap_phase_error = {{6{snap_phase_error_q[25]}}, snap_phase_error_q};

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // PPS pin to detector in at most 5 sample clock cycles
  logic pps_pin_sampled;
  int   pps_wait;
  int   reset_age;

  always_ff @(posedge clk) begin
    pps_pin_sampled <= ptp_pps;
    reset_age       <= rst_n ? reset_age + 1 : 0;
    if (!rst_n) begin
      pps_wait <= 0;
    end else if (pps_wait != 0) begin
      assert (pps_wait <= 5) else $error("PPS took more than 5 cycles to the detector");
      pps_wait <= pps_detect ? 0 : pps_wait + 1;
    end else if (ptp_pps && !pps_pin_sampled && reset_age > 3) begin
      pps_wait <= 1;
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
