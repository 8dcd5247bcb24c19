// Holdover DPLL. Each accepted PPS after alignment gives a phase error, which a PI loop filter turns into the
// control word for the RF synthesizer, and an averager keeps the mean word for holdover. The loop runs once
// per PPS as a short sequence on one datapath: a shift-add multiplier takes 16 cycles for each gain, and wide
// sums go through one adder in five 12-bit slices, so that every step fits one sample clock cycle. The
// settings are loaded from the held set behind the commit toggle, and again after rst_smp_n.
module dpll (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_enable,
  input  logic        scan_mode,

  input  logic [15:0] held_kp,
  input  logic [15:0] held_ki,
  input  logic [4:0]  held_shift,
  input  logic [3:0]  held_avg_shift,
  input  logic [23:0] held_fcw_nom,
  input  logic [25:0] held_pps_period,
  input  logic [3:0]  held_pps_lat,
  input  logic [10:0] held_tx_advance,
  input  logic        dpll_commit_toggle,
  output logic        dpll_ack_toggle,
  input  logic        dpll_valid,

  output logic [25:0] pps_period,
  output logic [3:0]  pps_lat,
  output logic [10:0] tx_advance,

  input  logic        pps_align,
  input  logic        pps_update,
  input  logic        pps_lost,
  input  logic [25:0] second_count,

  output logic        locked,
  output logic        holdover,
  output logic [25:0] phase_error,
  output logic [23:0] fcw_avg,
  output logic [23:0] syn_fcw,
  output logic        syn_fcw_stb
);

  localparam int SLICE  = 12;
  localparam int SLICES = 5;
  localparam int WIDE   = SLICES * SLICE;
  localparam logic signed [WIDE-1:0] INTEGRATOR_MAX = WIDE'(48'sh7fff_ffff_ffff);
  localparam logic signed [WIDE-1:0] FCW_MAX        = WIDE'(24'hff_ffff);

  typedef enum logic [4:0] {
    IDLE,
    ERROR,
    MULTIPLY_KI,
    INTEGRATE,
    LIMIT,
    MULTIPLY_KP,
    OFFSET,
    OFFSET_SHIFT,
    RELOAD,
    SUM,
    SCALE,
    OUTPUT,
    CLAMP,
    SEED,
    DECAY,
    DIFFERENCE,
    ACCUMULATE,
    STORE,
    ROUND,
    AVERAGE
  } state_t;

  state_t                    state;
  state_t                    state_next;
  logic [3:0]                step;
  logic [2:0]                slice;
  logic                      add_state;
  logic                      add_done;
  logic                      exit_holdover;
  logic                      holdover_noted;
  logic                      seed;
  logic                      loaded;
  logic [1:0]                nominal_wait;
  logic                      stb;

  logic                      commit_sync;
  logic                      valid_sync;
  logic                      valid_seen;
  logic                      load;
  logic                      settings_clk;
  logic [15:0]               kp;
  logic [15:0]               ki;
  logic [4:0]                shift;
  logic [3:0]                avg_shift;
  logic [23:0]               fcw_nom;

  logic [25:0]               error_direct;
  logic [25:0]               error_wrapped;
  logic signed [26:0]        error_centred;
  logic                      error_clk;
  logic signed [26:0]        partial;
  logic signed [42:0]        product;
  logic signed [42:0]        product_next;
  logic                      product_clk;
  logic signed [47:0]        integrator;
  logic                      integrator_clk;
  logic signed [WIDE-1:0]    operand_a;
  logic signed [WIDE-1:0]    operand_b;
  logic                      subtract;
  logic [SLICE-1:0]          slice_a;
  logic [SLICE-1:0]          slice_b;
  logic [SLICE:0]            slice_sum;
  logic                      carry;
  logic                      carry_in;
  logic [15:0]               round_term;
  logic signed [WIDE-1:0]    work;
  logic signed [WIDE-1:0]    work_next;
  logic                      work_clk;
  logic [23:0]               fcw_new;
  logic [39:0]               accumulator;
  logic                      accumulator_clk;
  logic                      rescale;
  logic [23:0]               seed_word;
  logic [3:0]                seed_shift;
  logic                      fcw_avg_clk;
  logic                      strobe_update;
  logic                      strobe_lost;
  logic                      strobe_nominal;
  logic                      strobe;
  logic [23:0]               strobe_word;
  logic                      fcw_clk;

  // Commit and valid synchronisers
  sync_bit u_commit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dpll_commit_toggle),
    .q     (commit_sync)
  );

  sync_bit u_valid_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dpll_valid),
    .q     (valid_sync)
  );

  // Settings load
  // A rise of the synchronised dpll_valid after rst_smp_n reloads the held set. A commit toggle cleared by
  // rst_cfg_n is not a commit, so the ack follows it meanwhile and the settings are kept.
  assign load = cfg_rst_n && state == IDLE && (commit_sync != dpll_ack_toggle || (valid_sync && !valid_seen));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dpll_ack_toggle <= 1'b0;
      valid_seen      <= 1'b0;
      loaded          <= 1'b0;
    end else begin
      valid_seen <= valid_sync;
      if (!cfg_rst_n || load) begin
        dpll_ack_toggle <= commit_sync;
      end
      if (load) begin
        loaded <= 1'b1;
      end
    end
  end

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp         <= '0;
      ki         <= '0;
      shift      <= 5'd16;
      avg_shift  <= 4'd8;
      fcw_nom    <= '0;
      pps_period <= 26'd61_440_000;
      pps_lat    <= 4'd4;
      tx_advance <= '0;
    end else begin
      kp         <= held_kp;
      ki         <= held_ki;
      shift      <= held_shift;
      avg_shift  <= held_avg_shift;
      fcw_nom    <= held_fcw_nom;
      pps_period <= held_pps_period;
      pps_lat    <= held_pps_lat;
      tx_advance <= held_tx_advance;
    end
  end

  // Sequencer
  assign add_state = state == INTEGRATE || state == OFFSET || state == RELOAD || state == SUM || state == OUTPUT
                  || state == DIFFERENCE || state == ACCUMULATE || state == ROUND;
  assign add_done  = slice == 3'(SLICES - 1);

  always_comb begin
    state_next = state;
    case (state)
      IDLE:         if (pps_update) state_next = ERROR;
      ERROR: begin
        if (holdover && !holdover_noted) begin
          state_next = IDLE;
        end else if (holdover) begin
          state_next = MULTIPLY_KP;
        end else begin
          state_next = MULTIPLY_KI;
        end
      end
      MULTIPLY_KI:  if (step == 4'd15) state_next = INTEGRATE;
      INTEGRATE:    if (add_done) state_next = LIMIT;
      LIMIT: begin
        if (exit_holdover) begin
          state_next = SUM;
        end else begin
          state_next = MULTIPLY_KP;
        end
      end
      MULTIPLY_KP: begin
        if (step == 4'd15 && exit_holdover) begin
          state_next = OFFSET;
        end else if (step == 4'd15) begin
          state_next = SUM;
        end
      end
      OFFSET:       if (add_done) state_next = OFFSET_SHIFT;
      OFFSET_SHIFT: state_next = RELOAD;
      RELOAD:       if (add_done) state_next = LIMIT;
      SUM:          if (add_done) state_next = SCALE;
      SCALE:        state_next = OUTPUT;
      OUTPUT:       if (add_done) state_next = CLAMP;
      CLAMP: begin
        if (seed) begin
          state_next = SEED;
        end else begin
          state_next = DECAY;
        end
      end
      SEED:         state_next = ROUND;
      DECAY:        state_next = DIFFERENCE;
      DIFFERENCE:   if (add_done) state_next = ACCUMULATE;
      ACCUMULATE:   if (add_done) state_next = STORE;
      STORE:        state_next = ROUND;
      ROUND:        if (add_done) state_next = AVERAGE;
      default:      state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
      slice <= '0;
    end else begin
      state <= state_next;
      if (state == MULTIPLY_KI || state == MULTIPLY_KP) begin
        step <= step + 4'd1;
      end
      if (add_state) begin
        slice <= add_done ? 3'd0 : slice + 3'd1;
      end
    end
  end

  // Loop status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked         <= 1'b0;
      holdover       <= 1'b0;
      holdover_noted <= 1'b0;
      exit_holdover  <= 1'b0;
      seed           <= 1'b0;
    end else begin
      if (pps_align) begin
        locked         <= 1'b0;
        holdover       <= 1'b0;
        holdover_noted <= 1'b0;
        seed           <= 1'b1;
      end else if (pps_lost) begin
        holdover_noted <= 1'b0;
        if (locked) begin
          holdover <= 1'b1;
        end
      end else if (state == ERROR && holdover) begin
        holdover_noted <= 1'b1;
        exit_holdover  <= holdover_noted;
      end else if (state == CLAMP) begin
        locked         <= 1'b1;
        holdover       <= 1'b0;
        holdover_noted <= 1'b0;
        exit_holdover  <= 1'b0;
      end else if (state == SEED) begin
        seed <= 1'b0;
      end
    end
  end

  // Phase detector
  // e = PPS_LAT - count, wrapped into -PPS_PERIOD/2 to PPS_PERIOD/2 - 1
  assign error_direct  = 26'(pps_lat) - second_count;
  assign error_wrapped = 26'(pps_lat) + pps_period - second_count;
  assign error_centred = 27'(pps_lat) + 27'(pps_period >> 1) - 27'(second_count);

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (state == IDLE && pps_update),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= '0;
    end else if (error_centred < 0) begin
      phase_error <= error_wrapped;
    end else begin
      phase_error <= error_direct;
    end
  end

  // Shift-add multiplier
  // The gain starts in the low bits and leaves them one bit a step, least significant first, while the
  // partial sum of e moves in from the top. After 16 steps the register holds gain x e.
  assign partial = product[42:16] + (product[0] ? 27'(signed'(phase_error)) : 27'sd0);

  always_comb begin
    if (state == MULTIPLY_KI || state == MULTIPLY_KP) begin
      product_next = {partial[26], partial, product[15:1]};
    end else if (state == DECAY) begin
      product_next = 43'(accumulator >> avg_shift);
    end else if (state == ERROR && !holdover) begin
      product_next = 43'(ki);
    end else begin
      product_next = 43'(kp);
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (state == ERROR || state == MULTIPLY_KI || state == MULTIPLY_KP || state == DECAY
                  || (state == LIMIT && !exit_holdover)),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  // Sliced adder
  assign round_term = (16'd1 << avg_shift) >> 1;

  always_comb begin
    subtract  = 1'b0;
    operand_a = work;
    operand_b = WIDE'(product);
    case (state)
      INTEGRATE: begin
        operand_a = WIDE'(integrator);
      end
      OFFSET: begin
        operand_a = WIDE'(fcw_avg);
        operand_b = WIDE'(fcw_nom);
        subtract  = 1'b1;
      end
      RELOAD, DIFFERENCE: begin
        subtract = 1'b1;
      end
      SUM: begin
        operand_a = WIDE'(integrator);
      end
      OUTPUT: begin
        operand_b = WIDE'(fcw_nom);
      end
      ACCUMULATE: begin
        operand_a = WIDE'(accumulator);
        operand_b = work;
      end
      default: begin
        operand_a = WIDE'(accumulator);
        operand_b = WIDE'(round_term);
      end
    endcase
  end

  assign slice_a   = operand_a[slice * SLICE +: SLICE];
  assign slice_b   = operand_b[slice * SLICE +: SLICE] ^ {SLICE{subtract}};
  assign carry_in  = (slice == 3'd0) ? subtract : carry;
  assign slice_sum = (SLICE + 1)'(slice_a) + (SLICE + 1)'(slice_b) + (SLICE + 1)'(carry_in);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 1'b0;
    end else begin
      carry <= slice_sum[SLICE];
    end
  end

  // Work register
  always_comb begin
    if (work < 0) begin
      fcw_new = '0;
    end else if (work > FCW_MAX) begin
      fcw_new = '1;
    end else begin
      fcw_new = work[23:0];
    end
  end

  always_comb begin
    work_next = work;
    case (state)
      OFFSET_SHIFT: work_next = work <<< shift;
      SCALE:        work_next = work >>> shift;
      CLAMP:        work_next = WIDE'(fcw_new);
      default: begin
        // One compare per slice, because Yosys's proc reading of an indexed
        // part-select written here gives zeros in simulation.
        for (int index = 0; index < SLICES; index++) begin
          if (slice == 3'(index)) begin
            work_next[index * SLICE +: SLICE] = slice_sum[SLICE-1:0];
          end
        end
      end
    endcase
  end

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (add_state || state == OFFSET_SHIFT || state == SCALE || state == CLAMP),
    .test_enable (test_enable),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work <= work_next;
  end

  // Integrator
  // Holdover exit loads ((FCW_AVG - FCW_NOM) << SHIFT) - KP e, so that the word of that update equals FCW_AVG.
  clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (pps_align || state == LIMIT),
    .test_enable (test_enable),
    .gated_clk   (integrator_clk)
  );

  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else if (pps_align) begin
      integrator <= '0;
    end else if (work > INTEGRATOR_MAX) begin
      integrator <= INTEGRATOR_MAX[47:0];
    end else if (work < -INTEGRATOR_MAX) begin
      integrator <= -INTEGRATOR_MAX[47:0];
    end else begin
      integrator <= work[47:0];
    end
  end

  // Averager
  // The accumulator keeps AVG_SHIFT fraction bits, so the average does not stall below FCW by truncation.
  // A load that changes AVG_SHIFT seeds it again from FCW_AVG at the new shift, because the old scale
  // would multiply or divide the average by the change.
  assign rescale    = load && held_avg_shift != avg_shift;
  assign seed_word  = load ? fcw_avg : work[23:0];
  assign seed_shift = load ? held_avg_shift : avg_shift;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (state == SEED || state == STORE || load),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (state == SEED || rescale) begin
      accumulator <= 40'(seed_word) << seed_shift;
    end else if (!load) begin
      accumulator <= work[39:0];
    end
  end

  clock_gate u_fcw_avg_gate (
    .clk         (clk),
    .enable      (state == AVERAGE),
    .test_enable (test_enable),
    .gated_clk   (fcw_avg_clk)
  );

  always_ff @(posedge fcw_avg_clk or negedge rst_n) begin
    if (!rst_n) begin
      fcw_avg <= '0;
    end else begin
      fcw_avg <= 24'(work[39:0] >> avg_shift);
    end
  end

  // Control word strobes
  // The FCW_NOM strobe waits three cycles after a load, so that a commit racing the reload after rst_smp_n
  // still sends a single clean word.
  assign strobe_update  = loaded && state == CLAMP;
  assign strobe_lost    = loaded && pps_lost && !holdover;
  assign strobe_nominal = loaded && nominal_wait == 2'd1 && !locked;
  assign strobe         = strobe_update || strobe_lost || strobe_nominal;

  always_comb begin
    if (strobe_update) begin
      strobe_word = fcw_new;
    end else if (strobe_lost && locked) begin
      strobe_word = fcw_avg;
    end else begin
      strobe_word = fcw_nom;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nominal_wait <= '0;
      stb          <= 1'b0;
    end else begin
      stb <= strobe;
      if (load) begin
        nominal_wait <= 2'd3;
      end else if (nominal_wait != 2'd0) begin
        nominal_wait <= nominal_wait - 2'd1;
      end
    end
  end

  clock_gate u_fcw_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (test_enable),
    .gated_clk   (fcw_clk)
  );

  always_ff @(posedge fcw_clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_fcw <= '0;
    end else begin
      syn_fcw <= strobe_word;
    end
  end

  // The synthesizer must not load scan patterns while it generates clk_smp for the OCC.
  assign syn_fcw_stb = stb && !scan_mode;

endmodule
