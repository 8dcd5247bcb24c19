// Radix-2 single-delay-feedback butterfly whose delay line is connected outside.
// In the first DELAY positions of each block of 2 x DELAY the input goes into the delay line and the
// stored differences of the previous block come out. In the second DELAY positions the delayed and the
// new value are added and subtracted, the sum goes out and the difference is stored.
// With ROTATE set, the differences of the last quarter of the block are multiplied by +j on the way
// into the delay line, which is the trivial rotation after the first butterfly of a radix-2² pair.
module ifft_butterfly #(
  parameter int W      = 14,
  parameter int DELAY  = 1,
  parameter bit SCALE  = 1'b0,
  parameter bit ROTATE = 1'b0
) (
  input  logic                       clk,
  input  logic                       start,
  input  logic signed [W-1:0]        in_re,
  input  logic signed [W-1:0]        in_im,
  input  logic signed [W-1:0]        delayed_re,
  input  logic signed [W-1:0]        delayed_im,
  output logic signed [W-1:0]        feed_re,
  output logic signed [W-1:0]        feed_im,
  output logic [$clog2(2*DELAY)-1:0] position,
  output logic signed [W-1:0]        out_re,
  output logic signed [W-1:0]        out_im,
  output logic [3:0]                 saturated
);

  localparam int LOG = $clog2(DELAY);

  logic phase;
  logic rotate;

  // Position in the block
  always_ff @(posedge clk) begin
    if (start)
      position <= '0;
    else
      position <= position + 1'b1;
  end

  assign phase = position[LOG];

  generate
    if (ROTATE) begin : g_rotate
      assign rotate = position[LOG-1];
    end else begin : g_plain
      assign rotate = 1'b0;
    end
  endgenerate

  // Sum and difference at full width
  logic signed [W-1:0] minuend_re;
  logic signed [W-1:0] minuend_im;
  logic signed [W-1:0] subtrahend_re;
  logic signed [W-1:0] subtrahend_im;
  logic signed [W:0]   sum_re;
  logic signed [W:0]   sum_im;
  logic signed [W:0]   diff_re;
  logic signed [W:0]   diff_im;

  assign minuend_re = rotate ? in_im : delayed_re;
  assign subtrahend_re = rotate ? delayed_im : in_re;
  assign minuend_im = rotate ? delayed_re : delayed_im;
  assign subtrahend_im = rotate ? in_re : in_im;

  assign sum_re = (W+1)'(delayed_re) + (W+1)'(in_re);
  assign sum_im = (W+1)'(delayed_im) + (W+1)'(in_im);
  assign diff_re = (W+1)'(minuend_re) - (W+1)'(subtrahend_re);
  assign diff_im = (W+1)'(minuend_im) - (W+1)'(subtrahend_im);

  logic signed [W-1:0] sum_out_re;
  logic signed [W-1:0] sum_out_im;
  logic signed [W-1:0] diff_out_re;
  logic signed [W-1:0] diff_out_im;

  generate
    if (SCALE) begin : g_scale
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [W:0] sum_round_re;
      logic signed [W:0] sum_round_im;
      logic signed [W:0] diff_round_re;
      logic signed [W:0] diff_round_im;
      /* verilator lint_on UNUSEDSIGNAL */

      // Halve with rounding
      // A rotated real part is -((d + 1) >> 1), which equals (-d) >> 1, so it gets no rounding bit.
      assign sum_round_re = sum_re + (W+1)'(1);
      assign sum_round_im = sum_im + (W+1)'(1);
      assign diff_round_re = diff_re + (W+1)'(!rotate);
      assign diff_round_im = diff_im + (W+1)'(1);

      assign sum_out_re = sum_round_re[W:1];
      assign sum_out_im = sum_round_im[W:1];
      assign diff_out_re = diff_round_re[W:1];
      assign diff_out_im = diff_round_im[W:1];

      assign saturated = '0;
    end else begin : g_saturate
      logic [3:0] clipped;

      ifft_saturate #(.IN(W + 1), .W(W)) u_sum_re (.value(sum_re), .result(sum_out_re), .saturated(clipped[0]));
      ifft_saturate #(.IN(W + 1), .W(W)) u_sum_im (.value(sum_im), .result(sum_out_im), .saturated(clipped[1]));
      ifft_saturate #(.IN(W + 1), .W(W)) u_diff_re (.value(diff_re), .result(diff_out_re), .saturated(clipped[2]));
      ifft_saturate #(.IN(W + 1), .W(W)) u_diff_im (.value(diff_im), .result(diff_out_im), .saturated(clipped[3]));

      // Saturation events of the second half
      always_ff @(posedge clk) begin
        if (phase)
          saturated <= clipped;
        else
          saturated <= '0;
      end
    end
  endgenerate

  // Output and delay line input
  always_ff @(posedge clk) begin
    out_re <= phase ? sum_out_re : delayed_re;
    out_im <= phase ? sum_out_im : delayed_im;
  end

  assign feed_re = phase ? diff_out_re : in_re;
  assign feed_im = phase ? diff_out_im : in_im;

endmodule
