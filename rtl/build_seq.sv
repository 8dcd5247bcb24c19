// Build sequencer. A change of the synchronised request toggle copies the held request fields and starts
// a build, aborting one that is still running. The build fills layer 0, then streams 2,048 bins through
// the numerology engine while layers 1 to 3 are filled in the background, and toggles done with the tag
// once the last word of layer 3 is written. The sequencer also holds the active layer set, copied from
// the staging set after a commit, and measures the feed length of every build.
module build_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_rst_n,

  input  logic        req_toggle,
  input  logic        req_buffer,
  input  logic [1:0]  req_tag,
  input  logic [9:0]  req_sfn,
  input  logic [4:0]  req_slot,
  input  logic [3:0]  req_symbol,
  input  logic        aligned,
  output logic        done_toggle,
  output logic [1:0]  done_tag,

  input  prs_pkg::layer_cfg_t [prs_pkg::NUM_LAYERS-1:0] stage_cfg,
  input  logic        commit_pending,
  output logic        commit_ack,
  output logic [11:0] feed_max,

  output prs_pkg::layer_cfg_t [prs_pkg::NUM_LAYERS-1:0] layer_cfg,
  output logic        build_abort,
  output logic        build_buffer,
  output logic [9:0]  build_sfn,
  output logic [4:0]  build_slot,
  output logic [3:0]  build_symbol,
  output logic        fill_start,
  output logic [1:0]  fill_layer,
  input  logic        fill_busy,
  input  logic [1:0]  store_ready,
  output logic        stream_valid,
  output logic [1:0]  stream_layer,
  output logic [8:0]  stream_bin,
  input  logic        feed_valid,
  input  logic        last_write
);

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    DRAIN
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_seen;
  logic [2:0]  listen;
  logic        accept;
  logic        aligned_sync;
  logic [1:0]  aligned_settle;
  logic [1:0]  build_tag;
  logic        pending_seen;
  logic        copy;
  logic [10:0] feed_pos;
  logic [2:0]  next_fill;
  logic        layer_ready;
  logic        emit;
  logic        issue_fill;
  logic        stop;
  logic        feed_armed;
  logic        feed_running;
  logic        feed_end;
  logic [11:0] feed_cycles;
  logic [10:0] feed_bins;

  // Request and alignment synchronisers
  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_bit u_aligned_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (aligned),
    .q     (aligned_sync)
  );

  // The toggle is ignored until the synchroniser and the reference flop both hold its current level,
  // three cycles after our own reset and after every release of the clk_smp reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      listen   <= '0;
      req_seen <= 1'b0;
    end else begin
      listen   <= smp_rst_n ? {listen[1:0], 1'b1} : 3'b000;
      req_seen <= req_sync;
    end
  end

  assign accept = listen[2] && (req_sync != req_seen);

  // Request fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_buffer <= 1'b0;
      build_tag    <= '0;
      build_sfn    <= '0;
      build_slot   <= '0;
      build_symbol <= '0;
    end else if (accept) begin
      build_buffer <= req_buffer;
      build_tag    <= req_tag;
      build_sfn    <= req_sfn;
      build_slot   <= req_slot;
      build_symbol <= req_symbol;
    end
  end

  // Layer set copy
  // The synchronised aligned level reads 0 for two cycles after our own reset, whatever clk_smp holds, so
  // the copy waits until it shows the current level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_settle <= '0;
    end else begin
      aligned_settle <= {aligned_settle[0], 1'b1};
    end
  end

  assign copy = pending_seen && !commit_ack && aligned_settle[1]
                && (!aligned_sync || (accept && req_symbol == 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_seen <= 1'b0;
      commit_ack   <= 1'b0;
      layer_cfg    <= '0;
    end else begin
      pending_seen <= commit_pending;
      if (copy) begin
        commit_ack <= 1'b1;
        layer_cfg  <= stage_cfg;
      end else if (!pending_seen) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // Pass control
  assign stop        = accept || !smp_rst_n;
  assign layer_ready = store_ready[feed_pos[9]] && !fill_start && (next_fill > {1'b0, feed_pos[10:9]});
  assign emit        = (state == STREAM) && (feed_pos[8:0] != 9'd0 || layer_ready);
  assign issue_fill  = (state == STREAM) && !next_fill[2] && (feed_pos[10:9] == next_fill[1:0] - 2'd1)
                       && !fill_busy && !fill_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      build_abort  <= 1'b0;
      fill_start   <= 1'b0;
      fill_layer   <= '0;
      next_fill    <= '0;
      feed_pos     <= '0;
      stream_valid <= 1'b0;
      stream_layer <= '0;
      stream_bin   <= '0;
    end else begin
      build_abort  <= stop && state != IDLE;
      fill_start   <= accept || issue_fill;
      stream_valid <= emit && !stop;

      if (accept) begin
        state      <= STREAM;
        fill_layer <= 2'd0;
        next_fill  <= 3'd1;
        feed_pos   <= '0;
      end else if (!smp_rst_n) begin
        state <= IDLE;
      end else begin
        if (issue_fill) begin
          fill_layer <= next_fill[1:0];
          next_fill  <= next_fill + 3'd1;
        end
        if (emit) begin
          stream_layer <= feed_pos[10:9];
          stream_bin   <= feed_pos[8:0];
          feed_pos     <= feed_pos + 11'd1;
          if (feed_pos == 11'd2047) begin
            state <= DRAIN;
          end
        end
        if (state == DRAIN && last_write) begin
          state <= IDLE;
        end
      end
    end
  end

  // Done return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_toggle <= 1'b0;
      done_tag    <= '0;
    end else if (state == DRAIN && last_write) begin
      done_toggle <= !done_toggle;
      done_tag    <= build_tag;
    end
  end

  // Feed monitor
  // The first bin of a build is counted only after the abort cycle, which flushes the old build's bins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_armed   <= 1'b0;
      feed_running <= 1'b0;
      feed_end     <= 1'b0;
      feed_cycles  <= '0;
      feed_bins    <= '0;
      feed_max     <= '0;
    end else begin
      feed_end <= 1'b0;
      if (stop) begin
        feed_armed   <= accept;
        feed_running <= 1'b0;
      end else if (feed_armed && feed_valid && !build_abort) begin
        feed_armed   <= 1'b0;
        feed_running <= 1'b1;
        feed_cycles  <= 12'd1;
        feed_bins    <= 11'd1;
      end else if (feed_running) begin
        if (feed_cycles != 12'd4095) begin
          feed_cycles <= feed_cycles + 12'd1;
        end
        if (feed_valid) begin
          feed_bins <= feed_bins + 11'd1;
        end
        if (feed_valid && feed_bins == 11'd2047) begin
          feed_running <= 1'b0;
          feed_end     <= 1'b1;
        end
      end
      if (feed_end && feed_cycles > feed_max) begin
        feed_max <= feed_cycles;
      end
    end
  end

endmodule
