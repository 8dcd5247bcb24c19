// Full twiddle multiplier after the second butterfly of a radix-2² pair.
// It uses three real products, k1 = c (re + im), k2 = re (s - c) and k3 = im (-s - c), so that
// re c - im s = k1 + k3 and re s + im c = k1 + k2. The coefficients arrive recoded into radix-4
// Booth digits, and each part is reduced in carry-save form with its rounding and sign-extension
// constant. The next cycle adds the two words in segments, and the last adds the carries between
// the segments and saturates. The coefficients run ahead of the data, so start comes four cycles
// before the first sample.
module ifft_twiddle #(
  parameter int W      = 14,
  parameter int POINTS = 512
) (
  input  logic                clk,
  input  logic                start,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic [1:0]          saturated
);

  localparam int SUM = W + 16;
  localparam int HALF = (W + 2) / 2;

  // Rounding constant plus -2^(W + 1) for each Booth row, eight of k1 and nine of k2 or k3
  localparam longint OFFSET = (longint'(1) << 14) - (longint'(21845 + 87381) << (W + 1));

  logic signed [15:0] cosine;
  logic signed [17:0] sine_less;
  logic signed [17:0] sine_negated;

  ifft_twiddle_rom #(.POINTS(POINTS)) u_rom (
    .clk          (clk),
    .start        (start),
    .cosine       (cosine),
    .sine_less    (sine_less),
    .sine_negated (sine_negated)
  );

  // Radix-4 Booth digits: negate, times two, times one
  function automatic logic [2:0] booth(logic [2:0] bits);
    booth[2] = bits[2];
    booth[1] = bits[1] ^ bits[0];
    booth[0] = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
  endfunction

  // Coefficient digits
  logic [7:0][2:0]     cosine_digits;
  logic [8:0][2:0]     sine_less_digits;
  logic [8:0][2:0]     sine_negated_digits;

  logic [16:0]         cosine_bits;
  logic [18:0]         sine_less_bits;
  logic [18:0]         sine_negated_bits;

  assign cosine_bits = {cosine, 1'b0};
  assign sine_less_bits = {sine_less, 1'b0};
  assign sine_negated_bits = {sine_negated, 1'b0};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      cosine_digits[k] <= booth(cosine_bits[2*k +: 3]);
    for (int k = 0; k < 9; k++) begin
      sine_less_digits[k] <= booth(sine_less_bits[2*k +: 3]);
      sine_negated_digits[k] <= booth(sine_negated_bits[2*k +: 3]);
    end
  end

  // Operand sum
  logic signed [W:0]   pair_sum;
  logic signed [W:0]   pair_re;
  logic signed [W:0]   pair_im;

  always_ff @(posedge clk) begin
    pair_sum <= (W+1)'(in_re) + (W+1)'(in_im);
    pair_re <= (W+1)'(in_re);
    pair_im <= (W+1)'(in_im);
  end

  // Products in carry-save form
  logic [SUM-1:0] tree_sum_re;
  logic [SUM-1:0] tree_carry_re;
  logic [SUM-1:0] tree_sum_im;
  logic [SUM-1:0] tree_carry_im;
  logic [SUM-1:0] saved_sum_re;
  logic [SUM-1:0] saved_carry_re;
  logic [SUM-1:0] saved_sum_im;
  logic [SUM-1:0] saved_carry_im;

  ifft_booth_sum #(
    .WIDTH    (W + 1),
    .DIGITS_A (8),
    .DIGITS_B (9),
    .TOTAL    (SUM),
    .CONSTANT (SUM'(OFFSET))
  ) u_sum_re (
    .operand_a (pair_sum),
    .digits_a  (cosine_digits),
    .operand_b (pair_im),
    .digits_b  (sine_negated_digits),
    .sum       (tree_sum_re),
    .carry     (tree_carry_re)
  );

  ifft_booth_sum #(
    .WIDTH    (W + 1),
    .DIGITS_A (8),
    .DIGITS_B (9),
    .TOTAL    (SUM),
    .CONSTANT (SUM'(OFFSET))
  ) u_sum_im (
    .operand_a (pair_sum),
    .digits_a  (cosine_digits),
    .operand_b (pair_re),
    .digits_b  (sine_less_digits),
    .sum       (tree_sum_im),
    .carry     (tree_carry_im)
  );

  always_ff @(posedge clk) begin
    saved_sum_re <= tree_sum_re;
    saved_carry_re <= tree_carry_re;
    saved_sum_im <= tree_sum_im;
    saved_carry_im <= tree_carry_im;
  end

  // Carry-propagate add in segments
  // The low 15 bits only give the carry into the result, and the upper result bits are added
  // without the carry of the lower ones. The last cycle adds both carries. A sum a + b carries
  // out exactly when b > ~a.
  logic [HALF:0]    lower_re;
  logic [HALF:0]    lower_im;
  logic [W-HALF:0]  upper_re;
  logic [W-HALF:0]  upper_im;
  logic             round_re;
  logic             round_im;

  always_ff @(posedge clk) begin
    lower_re <= (HALF+1)'(saved_sum_re[15 +: HALF]) + (HALF+1)'(saved_carry_re[15 +: HALF]);
    lower_im <= (HALF+1)'(saved_sum_im[15 +: HALF]) + (HALF+1)'(saved_carry_im[15 +: HALF]);
    upper_re <= saved_sum_re[SUM-1:15+HALF] + saved_carry_re[SUM-1:15+HALF];
    upper_im <= saved_sum_im[SUM-1:15+HALF] + saved_carry_im[SUM-1:15+HALF];
    round_re <= saved_carry_re[14:0] > ~saved_sum_re[14:0];
    round_im <= saved_carry_im[14:0] > ~saved_sum_im[14:0];
  end

  // Carries into the segments
  logic [HALF:0]     rounded_re;
  logic [HALF:0]     rounded_im;
  logic signed [W:0] product_re;
  logic signed [W:0] product_im;

  assign rounded_re = (HALF+1)'(lower_re[HALF-1:0]) + (HALF+1)'(round_re);
  assign rounded_im = (HALF+1)'(lower_im[HALF-1:0]) + (HALF+1)'(round_im);

  // Unit-magnitude coefficients keep |product| below 2^W, so W + 1 bits hold it.
  assign product_re = {upper_re + (W-HALF+1)'({lower_re[HALF] & rounded_re[HALF], lower_re[HALF] ^ rounded_re[HALF]}),
                       rounded_re[HALF-1:0]};
  assign product_im = {upper_im + (W-HALF+1)'({lower_im[HALF] & rounded_im[HALF], lower_im[HALF] ^ rounded_im[HALF]}),
                       rounded_im[HALF-1:0]};

  // Saturation
  logic signed [W-1:0] clipped_re;
  logic signed [W-1:0] clipped_im;
  logic [1:0]          clipped;

  ifft_saturate #(.IN(W + 1), .W(W)) u_saturate_re (.value(product_re), .result(clipped_re), .saturated(clipped[0]));
  ifft_saturate #(.IN(W + 1), .W(W)) u_saturate_im (.value(product_im), .result(clipped_im), .saturated(clipped[1]));

  always_ff @(posedge clk) begin
    out_re <= clipped_re;
    out_im <= clipped_im;
    saturated <= clipped;
  end

endmodule
