// Numerology engine. A fill decides whether its layer is sent in this symbol and where its comb lies,
// and writes the layer's Gold sequence, 8 bits a cycle, into one half of a double-buffered 2 x 288-bit
// store. The stream reads a filled half in bin order and feeds one QPSK or zero bin per cycle to the IFFT.
// Running counters of k mod K and of the RE index m replace any division. The engine's clock runs only
// while a fill, a stream or an abort is in progress.
module numerology #(
  parameter int W = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  prs_pkg::layer_cfg_t [prs_pkg::NUM_LAYERS-1:0] layer_cfg,
  input  logic [9:0]  build_sfn,
  input  logic [4:0]  build_slot,
  input  logic [3:0]  build_symbol,
  input  logic        build_abort,

  input  logic        fill_start,
  input  logic [1:0]  fill_layer,
  output logic        fill_busy,
  output logic [1:0]  store_ready,

  input  logic        stream_valid,
  input  logic [1:0]  stream_layer,
  input  logic [8:0]  stream_bin,
  output logic        in_valid,
  output logic signed [W-1:0] in_re,
  output logic signed [W-1:0] in_im
);

  // Layer 0 starts to stream while its fill is still running. Bins 0 to 143 read the upper half of the
  // sequence at no more than one bit a bin, so the stream never overtakes the generator once group 18
  // (bits 144 to 151) is in the store.
  localparam int READY_GROUP = 18;
  localparam int LAST_GROUP = 35;

  logic              engine_clk;
  logic              clock_enable;
  logic [2:0]        fill_stage;
  logic              generate_on;
  logic [5:0]        group;
  logic [7:0]        gold_bits;
  logic              decision_on;
  logic [3:0]        decision_target;
  logic [287:0]      store [2];
  logic [1:0]        half_on;
  logic [3:0]        half_target [2];
  logic              first_valid;
  logic              first_in_band;
  logic              first_half;
  logic [1:0]        first_layer;
  logic [3:0]        comb_phase;
  logic [7:0]        comb_index;
  logic [1:0]        stream_comb;
  logic [3:0]        comb_last;
  logic [7:0]        index_start;
  logic              map_valid;
  logic              map_on;
  logic [1:0]        map_bits;
  logic [11:0]       map_amp;
  logic [11:0]       amp;
  logic signed [W-1:0] amp_positive;
  logic signed [W-1:0] amp_negative;

  // Clock gate
  assign clock_enable = fill_start || stream_valid || build_abort || fill_busy || first_valid || map_valid || in_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // Fill control
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_stage  <= '0;
      fill_busy   <= 1'b0;
      generate_on <= 1'b0;
      group       <= '0;
      store_ready <= '0;
    end else begin
      fill_stage <= {fill_stage[1:0] & {2{!build_abort}}, fill_start};

      if (fill_start) begin
        fill_busy <= 1'b1;
      end else if (build_abort || (generate_on && group == 6'(LAST_GROUP))) begin
        fill_busy <= 1'b0;
      end

      if (build_abort) begin
        generate_on <= 1'b0;
      end else if (fill_stage[2]) begin
        generate_on <= 1'b1;
      end else if (group == 6'(LAST_GROUP)) begin
        generate_on <= 1'b0;
      end

      if (fill_stage[2]) begin
        group <= '0;
      end else if (generate_on) begin
        group <= group + 6'd1;
      end

      if (build_abort) begin
        store_ready <= '0;
      end else if (fill_start) begin
        store_ready[fill_layer[0]] <= 1'b0;
      end else if (generate_on && group == 6'(READY_GROUP)) begin
        store_ready[fill_layer[0]] <= 1'b1;
      end
    end
  end

  // Sequence and decision of the layer being filled
  numerology_gold u_gold (
    .clk     (engine_clk),
    .n_id    (layer_cfg[fill_layer].n_id),
    .slot    (build_slot),
    .symbol  (build_symbol),
    .load    (fill_stage[2]),
    .advance (generate_on),
    .bits    (gold_bits)
  );

  numerology_occasion u_occasion (
    .clk         (engine_clk),
    .sfn         (build_sfn),
    .slot        (build_slot),
    .symbol      (build_symbol),
    .enable      (layer_cfg[fill_layer].enable),
    .comb_code   (layer_cfg[fill_layer].comb_code),
    .nsym_code   (layer_cfg[fill_layer].nsym_code),
    .l_start     (layer_cfg[fill_layer].l_start),
    .k_off       (layer_cfg[fill_layer].k_off),
    .period_log2 (layer_cfg[fill_layer].period_log2),
    .offset      (layer_cfg[fill_layer].offset),
    .muting      (layer_cfg[fill_layer].muting),
    .layer_on    (decision_on),
    .target      (decision_target)
  );

  // Bit store
  always_ff @(posedge engine_clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g <= LAST_GROUP; g++) begin
        if (generate_on && group == 6'(g) && fill_layer[0] == 1'(h)) begin
          store[h][g*8 +: 8] <= gold_bits;
        end
      end
      if (fill_stage[2] && fill_layer[0] == 1'(h)) begin
        half_target[h] <= decision_target;
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_on <= '0;
    end else if (fill_stage[2]) begin
      half_on[fill_layer[0]] <= decision_on;
    end
  end

  // Stream position
  // Bin 0 is k = 144 and bin 368 is k = 0, both multiples of every comb, so the counters restart there
  // with k mod K = 0. Between bins 144 and 367 they run on unused.
  assign stream_comb = layer_cfg[stream_layer].comb_code;
  assign comb_last   = (stream_comb == 2'd3) ? 4'd11 : {1'b0, stream_comb, 1'b1};

  always_comb begin
    case (stream_comb)
      2'd0:    index_start = 8'd72;
      2'd1:    index_start = 8'd36;
      2'd2:    index_start = 8'd24;
      default: index_start = 8'd12;
    endcase
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= stream_valid && !build_abort;
    end
  end

  always_ff @(posedge engine_clk) begin
    first_in_band <= stream_bin < 9'd144 || stream_bin >= 9'd368;
    first_half    <= stream_layer[0];
    first_layer   <= stream_layer;
    if (stream_bin == 9'd0) begin
      comb_phase <= '0;
      comb_index <= index_start;
    end else if (stream_bin == 9'd368) begin
      comb_phase <= '0;
      comb_index <= '0;
    end else if (comb_phase == comb_last) begin
      comb_phase <= '0;
      comb_index <= comb_index + 8'd1;
    end else begin
      comb_phase <= comb_phase + 4'd1;
    end
  end

  // RE selection and store read
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_on    <= 1'b0;
    end else begin
      map_valid <= first_valid && !build_abort;
      map_on    <= first_valid && first_in_band && half_on[first_half] && comb_phase == half_target[first_half];
    end
  end

  always_ff @(posedge engine_clk) begin
    map_bits <= store[first_half][comb_index*2 +: 2];
    map_amp  <= layer_cfg[first_layer].amp;
  end

  // QPSK
  generate
    if (W >= 13) begin : g_amp_fits
      assign amp = map_amp;
    end else begin : g_amp_limit
      assign amp = (map_amp > 12'(2**(W-1) - 1)) ? 12'(2**(W-1) - 1) : map_amp;
    end
  endgenerate

  assign amp_positive = W'($signed({1'b0, amp}));
  assign amp_negative = -amp_positive;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_re    <= '0;
      in_im    <= '0;
    end else begin
      in_valid <= map_valid && !build_abort;
      in_re    <= !map_on ? '0 : map_bits[0] ? amp_negative : amp_positive;
      in_im    <= !map_on ? '0 : map_bits[1] ? amp_negative : amp_positive;
    end
  end

endmodule
