// 512-point IFFT, radix-2² single-delay feedback with decimation in frequency, for the layers of a build.
// Bins enter in natural order one per cycle, frames of 512 back to back, and leave in bit-reversed order.
// Nine butterflies with delays 256 down to 1 run on a fixed schedule counted from the first bin of a
// build; the 256 and 128 word delay lines are SRAM macros and the others are flops.
module ifft512 #(
  parameter int W = 14
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                clear,
  input  logic                in_valid,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                busy,
  output logic                out_valid,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic [8:0]          out_index,
  output logic [1:0]          out_frame,
  output logic [4:0]          sat_events
);

  // First sample at each unit, in cycles after the first bin
  // A butterfly takes its delay plus one cycle, a full twiddle four and the W8 unit three.
  localparam int STAGE1 = 1;
  localparam int STAGE2 = STAGE1 + 256 + 1;
  localparam int TWIDDLE512 = STAGE2 + 128 + 1;
  localparam int STAGE3 = TWIDDLE512 + 4;
  localparam int STAGE4 = STAGE3 + 64 + 1;
  localparam int TWIDDLE128 = STAGE4 + 32 + 1;
  localparam int STAGE5 = TWIDDLE128 + 4;
  localparam int STAGE6 = STAGE5 + 16 + 1;
  localparam int TWIDDLE32 = STAGE6 + 8 + 1;
  localparam int STAGE7 = TWIDDLE32 + 4;
  localparam int STAGE8 = STAGE7 + 4 + 1;
  localparam int ROTATE8 = STAGE8 + 2 + 1;
  localparam int STAGE9 = ROTATE8 + 3;

  // LAT = 536 cycles from the first bin at the input to out_index 0 of frame 0
  localparam int LAT = STAGE9 + 1 + 1;

  localparam int TWIDDLE_LEAD = 4;
  localparam int COUNT = $clog2(LAT + 1);

  // Datapath clock, stopped between builds
  logic datapath_clk;
  logic running;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | running),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Build control
  logic             input_open;
  logic [8:0]       input_index;
  logic [2:0]       input_frames;
  logic [COUNT-1:0] elapsed;
  logic             launch;
  logic             accept;
  logic             last_output;
  logic             stop;

  assign launch = in_valid & !running & !clear;
  assign accept = launch | (input_open & in_valid);
  assign last_output = out_valid & (out_index == 9'd511) & (out_frame == 2'(input_frames - 3'd1));
  assign stop = clear | last_output;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      input_open <= 1'b0;
      input_index <= '0;
      input_frames <= '0;
      elapsed <= '0;
    end else if (stop) begin
      running <= 1'b0;
      input_open <= 1'b0;
      elapsed <= '0;
    end else if (launch) begin
      running <= 1'b1;
      input_open <= 1'b1;
      input_index <= 9'd1;
      input_frames <= 3'd1;
      elapsed <= COUNT'(1);
    end else if (running) begin
      if (elapsed != COUNT'(LAT))
        elapsed <= elapsed + 1'b1;
      if (input_open && in_valid) begin
        input_index <= input_index + 1'b1;
        if (input_index == '0)
          input_frames <= input_frames + 1'b1;
      end
      if (!in_valid || (input_frames == 3'd4 && input_index == 9'd511))
        input_open <= 1'b0;
    end
  end

  assign busy = running;

  // Unit starts
  logic start_stage2;
  logic start_twiddle512;
  logic start_stage3;
  logic start_stage4;
  logic start_twiddle128;
  logic start_stage5;
  logic start_stage6;
  logic start_twiddle32;
  logic start_stage7;
  logic start_stage8;
  logic start_rotate8;
  logic start_stage9;
  logic start_output;
  logic start_count6;

  assign start_stage2 = running & (elapsed == COUNT'(STAGE2 - 1));
  assign start_twiddle512 = running & (elapsed == COUNT'(TWIDDLE512 - TWIDDLE_LEAD));
  assign start_stage3 = running & (elapsed == COUNT'(STAGE3 - 1));
  assign start_stage4 = running & (elapsed == COUNT'(STAGE4 - 1));
  assign start_twiddle128 = running & (elapsed == COUNT'(TWIDDLE128 - TWIDDLE_LEAD));
  assign start_stage5 = running & (elapsed == COUNT'(STAGE5 - 1));
  assign start_stage6 = running & (elapsed == COUNT'(STAGE6 - 1));
  assign start_twiddle32 = running & (elapsed == COUNT'(TWIDDLE32 - TWIDDLE_LEAD));
  assign start_count6 = running & (elapsed == COUNT'(TWIDDLE32 - 1));
  assign start_stage7 = running & (elapsed == COUNT'(STAGE7 - 1));
  assign start_stage8 = running & (elapsed == COUNT'(STAGE8 - 1));
  assign start_rotate8 = running & (elapsed == COUNT'(ROTATE8 - 1));
  assign start_stage9 = running & (elapsed == COUNT'(STAGE9 - 1));
  assign start_output = running & (elapsed == COUNT'(LAT - 1));

  // Input register, zero after the last bin
  logic signed [W-1:0] input_re;
  logic signed [W-1:0] input_im;

  always_ff @(posedge datapath_clk) begin
    input_re <= accept ? in_re : '0;
    input_im <= accept ? in_im : '0;
  end

  // Butterflies leave their position and saturation outputs open where they are not needed.
  /* verilator lint_off PINCONNECTEMPTY */

  // Stage 1, delay 256 in SRAM
  logic signed [W-1:0] stage1_re;
  logic signed [W-1:0] stage1_im;
  logic signed [W-1:0] stage1_feed_re;
  logic signed [W-1:0] stage1_feed_im;

  // Only the low 2 x W bits of a macro word are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]          stage1_position;
  logic [31:0]         line256_data;
  logic [7:0]          stage2_position;
  logic [31:0]         line128_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ifft_butterfly #(.W(W), .DELAY(256), .SCALE(1'b1), .ROTATE(1'b1)) u_stage1 (
    .clk        (datapath_clk),
    .start      (launch),
    .in_re      (input_re),
    .in_im      (input_im),
    .delayed_re (line256_data[W-1:0]),
    .delayed_im (line256_data[2*W-1:W]),
    .feed_re    (stage1_feed_re),
    .feed_im    (stage1_feed_im),
    .position   (stage1_position),
    .out_re     (stage1_re),
    .out_im     (stage1_im),
    .saturated  ()
  );

  // The read address leads the write address by three, which the macro's read latency absorbs.
  ram_256x32 u_dl256 (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .write_enable  (running),
    .write_address (stage1_position[7:0]),
    .write_data    (32'({stage1_feed_im, stage1_feed_re})),
    .read_enable   (running),
    .read_address  (stage1_position[7:0] + 8'd3),
    .read_data     (line256_data)
  );

  // Stage 2, delay 128 in the lower half of an SRAM
  logic signed [W-1:0] stage2_re;
  logic signed [W-1:0] stage2_im;
  logic signed [W-1:0] stage2_feed_re;
  logic signed [W-1:0] stage2_feed_im;

  ifft_butterfly #(.W(W), .DELAY(128), .SCALE(1'b1), .ROTATE(1'b0)) u_stage2 (
    .clk        (datapath_clk),
    .start      (start_stage2),
    .in_re      (stage1_re),
    .in_im      (stage1_im),
    .delayed_re (line128_data[W-1:0]),
    .delayed_im (line128_data[2*W-1:W]),
    .feed_re    (stage2_feed_re),
    .feed_im    (stage2_feed_im),
    .position   (stage2_position),
    .out_re     (stage2_re),
    .out_im     (stage2_im),
    .saturated  ()
  );

  ram_256x32 u_dl128 (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .write_enable  (running),
    .write_address ({1'b0, stage2_position[6:0]}),
    .write_data    (32'({stage2_feed_im, stage2_feed_re})),
    .read_enable   (running),
    .read_address  ({1'b0, stage2_position[6:0] + 7'd3}),
    .read_data     (line128_data)
  );

  // Twiddle W512
  logic signed [W-1:0] twiddle512_re;
  logic signed [W-1:0] twiddle512_im;
  logic [1:0]          twiddle512_saturated;

  ifft_twiddle #(.W(W), .POINTS(512)) u_twiddle512 (
    .clk       (datapath_clk),
    .start     (start_twiddle512),
    .in_re     (stage2_re),
    .in_im     (stage2_im),
    .out_re    (twiddle512_re),
    .out_im    (twiddle512_im),
    .saturated (twiddle512_saturated)
  );

  // Stage 3, delay 64
  logic signed [W-1:0] stage3_re;
  logic signed [W-1:0] stage3_im;
  logic signed [W-1:0] stage3_feed_re;
  logic signed [W-1:0] stage3_feed_im;
  logic signed [W-1:0] stage3_delayed_re;
  logic signed [W-1:0] stage3_delayed_im;

  ifft_butterfly #(.W(W), .DELAY(64), .SCALE(1'b1), .ROTATE(1'b1)) u_stage3 (
    .clk        (datapath_clk),
    .start      (start_stage3),
    .in_re      (twiddle512_re),
    .in_im      (twiddle512_im),
    .delayed_re (stage3_delayed_re),
    .delayed_im (stage3_delayed_im),
    .feed_re    (stage3_feed_re),
    .feed_im    (stage3_feed_im),
    .position   (),
    .out_re     (stage3_re),
    .out_im     (stage3_im),
    .saturated  ()
  );

  ifft_delay #(.W(W), .DEPTH(64)) u_line64 (
    .clk    (datapath_clk),
    .in_re  (stage3_feed_re),
    .in_im  (stage3_feed_im),
    .out_re (stage3_delayed_re),
    .out_im (stage3_delayed_im)
  );

  // Stage 4, delay 32
  logic signed [W-1:0] stage4_re;
  logic signed [W-1:0] stage4_im;
  logic signed [W-1:0] stage4_feed_re;
  logic signed [W-1:0] stage4_feed_im;
  logic signed [W-1:0] stage4_delayed_re;
  logic signed [W-1:0] stage4_delayed_im;

  ifft_butterfly #(.W(W), .DELAY(32), .SCALE(1'b1), .ROTATE(1'b0)) u_stage4 (
    .clk        (datapath_clk),
    .start      (start_stage4),
    .in_re      (stage3_re),
    .in_im      (stage3_im),
    .delayed_re (stage4_delayed_re),
    .delayed_im (stage4_delayed_im),
    .feed_re    (stage4_feed_re),
    .feed_im    (stage4_feed_im),
    .position   (),
    .out_re     (stage4_re),
    .out_im     (stage4_im),
    .saturated  ()
  );

  ifft_delay #(.W(W), .DEPTH(32)) u_line32 (
    .clk    (datapath_clk),
    .in_re  (stage4_feed_re),
    .in_im  (stage4_feed_im),
    .out_re (stage4_delayed_re),
    .out_im (stage4_delayed_im)
  );

  // Twiddle W128
  logic signed [W-1:0] twiddle128_re;
  logic signed [W-1:0] twiddle128_im;
  logic [1:0]          twiddle128_saturated;

  ifft_twiddle #(.W(W), .POINTS(128)) u_twiddle128 (
    .clk       (datapath_clk),
    .start     (start_twiddle128),
    .in_re     (stage4_re),
    .in_im     (stage4_im),
    .out_re    (twiddle128_re),
    .out_im    (twiddle128_im),
    .saturated (twiddle128_saturated)
  );

  // Stage 5, delay 16
  logic signed [W-1:0] stage5_re;
  logic signed [W-1:0] stage5_im;
  logic signed [W-1:0] stage5_feed_re;
  logic signed [W-1:0] stage5_feed_im;
  logic signed [W-1:0] stage5_delayed_re;
  logic signed [W-1:0] stage5_delayed_im;

  ifft_butterfly #(.W(W), .DELAY(16), .SCALE(1'b1), .ROTATE(1'b1)) u_stage5 (
    .clk        (datapath_clk),
    .start      (start_stage5),
    .in_re      (twiddle128_re),
    .in_im      (twiddle128_im),
    .delayed_re (stage5_delayed_re),
    .delayed_im (stage5_delayed_im),
    .feed_re    (stage5_feed_re),
    .feed_im    (stage5_feed_im),
    .position   (),
    .out_re     (stage5_re),
    .out_im     (stage5_im),
    .saturated  ()
  );

  ifft_delay #(.W(W), .DEPTH(16)) u_line16 (
    .clk    (datapath_clk),
    .in_re  (stage5_feed_re),
    .in_im  (stage5_feed_im),
    .out_re (stage5_delayed_re),
    .out_im (stage5_delayed_im)
  );

  // Stage 6, delay 8, first stage without scaling
  logic signed [W-1:0] stage6_re;
  logic signed [W-1:0] stage6_im;
  logic signed [W-1:0] stage6_feed_re;
  logic signed [W-1:0] stage6_feed_im;
  logic signed [W-1:0] stage6_delayed_re;
  logic signed [W-1:0] stage6_delayed_im;
  logic [3:0]          stage6_saturated;

  ifft_butterfly #(.W(W), .DELAY(8), .SCALE(1'b0), .ROTATE(1'b0)) u_stage6 (
    .clk        (datapath_clk),
    .start      (start_stage6),
    .in_re      (stage5_re),
    .in_im      (stage5_im),
    .delayed_re (stage6_delayed_re),
    .delayed_im (stage6_delayed_im),
    .feed_re    (stage6_feed_re),
    .feed_im    (stage6_feed_im),
    .position   (),
    .out_re     (stage6_re),
    .out_im     (stage6_im),
    .saturated  (stage6_saturated)
  );

  ifft_delay #(.W(W), .DEPTH(8)) u_line8 (
    .clk    (datapath_clk),
    .in_re  (stage6_feed_re),
    .in_im  (stage6_feed_im),
    .out_re (stage6_delayed_re),
    .out_im (stage6_delayed_im)
  );

  // Twiddle W32
  logic signed [W-1:0] twiddle32_re;
  logic signed [W-1:0] twiddle32_im;
  logic [1:0]          twiddle32_saturated;

  ifft_twiddle #(.W(W), .POINTS(32)) u_twiddle32 (
    .clk       (datapath_clk),
    .start     (start_twiddle32),
    .in_re     (stage6_re),
    .in_im     (stage6_im),
    .out_re    (twiddle32_re),
    .out_im    (twiddle32_im),
    .saturated (twiddle32_saturated)
  );

  // Stage 7, delay 4
  logic signed [W-1:0] stage7_re;
  logic signed [W-1:0] stage7_im;
  logic signed [W-1:0] stage7_feed_re;
  logic signed [W-1:0] stage7_feed_im;
  logic signed [W-1:0] stage7_delayed_re;
  logic signed [W-1:0] stage7_delayed_im;
  logic [3:0]          stage7_saturated;

  ifft_butterfly #(.W(W), .DELAY(4), .SCALE(1'b0), .ROTATE(1'b1)) u_stage7 (
    .clk        (datapath_clk),
    .start      (start_stage7),
    .in_re      (twiddle32_re),
    .in_im      (twiddle32_im),
    .delayed_re (stage7_delayed_re),
    .delayed_im (stage7_delayed_im),
    .feed_re    (stage7_feed_re),
    .feed_im    (stage7_feed_im),
    .position   (),
    .out_re     (stage7_re),
    .out_im     (stage7_im),
    .saturated  (stage7_saturated)
  );

  ifft_delay #(.W(W), .DEPTH(4)) u_line4 (
    .clk    (datapath_clk),
    .in_re  (stage7_feed_re),
    .in_im  (stage7_feed_im),
    .out_re (stage7_delayed_re),
    .out_im (stage7_delayed_im)
  );

  // Stage 8, delay 2
  logic signed [W-1:0] stage8_re;
  logic signed [W-1:0] stage8_im;
  logic signed [W-1:0] stage8_feed_re;
  logic signed [W-1:0] stage8_feed_im;
  logic signed [W-1:0] stage8_delayed_re;
  logic signed [W-1:0] stage8_delayed_im;
  logic [3:0]          stage8_saturated;

  ifft_butterfly #(.W(W), .DELAY(2), .SCALE(1'b0), .ROTATE(1'b0)) u_stage8 (
    .clk        (datapath_clk),
    .start      (start_stage8),
    .in_re      (stage7_re),
    .in_im      (stage7_im),
    .delayed_re (stage8_delayed_re),
    .delayed_im (stage8_delayed_im),
    .feed_re    (stage8_feed_re),
    .feed_im    (stage8_feed_im),
    .position   (),
    .out_re     (stage8_re),
    .out_im     (stage8_im),
    .saturated  (stage8_saturated)
  );

  ifft_delay #(.W(W), .DEPTH(2)) u_line2 (
    .clk    (datapath_clk),
    .in_re  (stage8_feed_re),
    .in_im  (stage8_feed_im),
    .out_re (stage8_delayed_re),
    .out_im (stage8_delayed_im)
  );

  // Twiddles W8
  logic signed [W-1:0] rotate8_re;
  logic signed [W-1:0] rotate8_im;
  logic [1:0]          rotate8_saturated;

  ifft_rotate_w8 #(.W(W)) u_rotate8 (
    .clk       (datapath_clk),
    .start     (start_rotate8),
    .in_re     (stage8_re),
    .in_im     (stage8_im),
    .out_re    (rotate8_re),
    .out_im    (rotate8_im),
    .saturated (rotate8_saturated)
  );

  // Stage 9, delay 1
  logic signed [W-1:0] stage9_feed_re;
  logic signed [W-1:0] stage9_feed_im;
  logic signed [W-1:0] stage9_delayed_re;
  logic signed [W-1:0] stage9_delayed_im;
  logic [3:0]          stage9_saturated;

  ifft_butterfly #(.W(W), .DELAY(1), .SCALE(1'b0), .ROTATE(1'b0)) u_stage9 (
    .clk        (datapath_clk),
    .start      (start_stage9),
    .in_re      (rotate8_re),
    .in_im      (rotate8_im),
    .delayed_re (stage9_delayed_re),
    .delayed_im (stage9_delayed_im),
    .feed_re    (stage9_feed_re),
    .feed_im    (stage9_feed_im),
    .position   (),
    .out_re     (out_re),
    .out_im     (out_im),
    .saturated  (stage9_saturated)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  ifft_delay #(.W(W), .DEPTH(1)) u_line1 (
    .clk    (datapath_clk),
    .in_re  (stage9_feed_re),
    .in_im  (stage9_feed_im),
    .out_re (stage9_delayed_re),
    .out_im (stage9_delayed_im)
  );

  // Output position
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_frame <= '0;
    end else if (stop) begin
      out_valid <= 1'b0;
    end else if (start_output) begin
      out_valid <= 1'b1;
      out_index <= '0;
      out_frame <= '0;
    end else if (out_valid) begin
      {out_frame, out_index} <= {out_frame, out_index} + 1'b1;
    end
  end

  // Saturation events
  // A unit's events count from its first valid result, because before that it works on the
  // previous build's data.
  logic [7:0] counting;
  logic [7:0] count_start;
  logic [4:0] event_sum;

  assign count_start = {start_output, start_stage9, start_rotate8, start_stage8,
                        start_stage7, start_count6, start_stage5, start_stage3};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n)
      counting <= '0;
    else if (stop)
      counting <= '0;
    else
      counting <= counting | count_start;
  end

  // Each unit flags every saturated part in its own flop, so the count starts from flops.
  logic [23:0] events;

  assign events = {{4{counting[7]}} & stage9_saturated,
                   {2{counting[6]}} & rotate8_saturated,
                   {4{counting[5]}} & stage8_saturated,
                   {4{counting[4]}} & stage7_saturated,
                   {2{counting[3]}} & twiddle32_saturated,
                   {4{counting[2]}} & stage6_saturated,
                   {2{counting[1]}} & twiddle128_saturated,
                   {2{counting[0]}} & twiddle512_saturated};

  always_comb begin
    event_sum = '0;
    for (int k = 0; k < 24; k++)
      event_sum = event_sum + 5'(events[k]);
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n)
      sat_events <= '0;
    else if (stop)
      sat_events <= '0;
    else
      sat_events <= event_sum;
  end

endmodule
