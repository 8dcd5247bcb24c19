// Twiddles of the last radix-2² pair, where a block of eight needs only 1, +j, W8 and +j W8.
// Positions 5 and 7 are multiplied by (1 + j) x 181/256 by shift and add, positions 3 and 7 are
// then rotated by +j, and the rest pass through. Start comes one cycle before the first sample.
module ifft_rotate_w8 #(
  parameter int W = 14
) (
  input  logic                clk,
  input  logic                start,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic [1:0]          saturated
);

  // Position in the block of eight
  logic [2:0] position;
  logic       scale;
  logic       rotate;

  always_ff @(posedge clk) begin
    if (start)
      position <= '0;
    else
      position <= position + 1'b1;
  end

  assign scale = position[2] & position[0];
  assign rotate = position[1] & position[0];

  // Difference and sum at full width
  logic signed [W:0] pair_re;
  logic signed [W:0] pair_im;
  logic              scale_pair;
  logic              rotate_pair;

  always_ff @(posedge clk) begin
    pair_re <= scale ? (W+1)'(in_re) - (W+1)'(in_im) : (W+1)'(in_re);
    pair_im <= scale ? (W+1)'(in_re) + (W+1)'(in_im) : (W+1)'(in_im);
    scale_pair <= scale;
    rotate_pair <= rotate;
  end

  // Multiply by 181/256 with rounding
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [W+8:0] weighted_re;
  logic signed [W+8:0] weighted_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [W:0]   scaled_re;
  logic signed [W:0]   scaled_im;
  logic                rotate_scaled;

  assign weighted_re = ((W+9)'(pair_re) <<< 7) + ((W+9)'(pair_re) <<< 5) + ((W+9)'(pair_re) <<< 4)
                     + ((W+9)'(pair_re) <<< 2) + (W+9)'(pair_re) + (W+9)'(128);
  assign weighted_im = ((W+9)'(pair_im) <<< 7) + ((W+9)'(pair_im) <<< 5) + ((W+9)'(pair_im) <<< 4)
                     + ((W+9)'(pair_im) <<< 2) + (W+9)'(pair_im) + (W+9)'(128);

  always_ff @(posedge clk) begin
    scaled_re <= scale_pair ? weighted_re[W+8:8] : pair_re;
    scaled_im <= scale_pair ? weighted_im[W+8:8] : pair_im;
    rotate_scaled <= rotate_pair;
  end

  // Rotation by +j and saturation
  // Saturation is symmetric, so rotating before it gives the same result as rotating after it.
  logic signed [W:0]   turned_re;
  logic signed [W:0]   turned_im;
  logic signed [W-1:0] clipped_re;
  logic signed [W-1:0] clipped_im;
  logic [1:0]          clipped;

  assign turned_re = rotate_scaled ? -scaled_im : scaled_re;
  assign turned_im = rotate_scaled ? scaled_re : scaled_im;

  ifft_saturate #(.IN(W + 1), .W(W)) u_saturate_re (.value(turned_re), .result(clipped_re), .saturated(clipped[0]));
  ifft_saturate #(.IN(W + 1), .W(W)) u_saturate_im (.value(turned_im), .result(clipped_im), .saturated(clipped[1]));

  always_ff @(posedge clk) begin
    out_re <= clipped_re;
    out_im <= clipped_im;
    saturated <= clipped;
  end

endmodule
