// Twiddle coefficients exp(+j 2 pi (h + 2k) i / POINTS) for the positions of a radix-2² block.
// The exponent is folded into the first octant and looked up in tables of rounded 16-bit values,
// which also hold the sum and difference of sine and cosine. The quadrant unfold then gives the
// cosine and the two coefficients sine - cosine and -sine - cosine that the multiplier recodes.
// The coefficients for position 0 leave four cycles after start.
module ifft_twiddle_rom #(
  parameter int POINTS = 512
) (
  input  logic               clk,
  input  logic               start,
  output logic signed [15:0] cosine,
  output logic signed [17:0] sine_less,
  output logic signed [17:0] sine_negated
);

  localparam int BITS = $clog2(POINTS);
  localparam int ENTRIES = POINTS / 8 + 1;
  localparam int INDEX = $clog2(ENTRIES);

  // Rounded half away from zero and limited to 32,767
  function automatic int rounded(int entry, bit use_sine);
    real angle;
    int value;
    angle = 2.0 * 3.141592653589793 * entry / POINTS;
    value = int'((use_sine ? $sin(angle) : $cos(angle)) * 32768.0);
    if (value > 32767)
      value = 32767;
    return value;
  endfunction

  // Octant tables
  logic [14:0]        cosine_table [ENTRIES];
  logic [14:0]        sine_table [ENTRIES];
  logic [15:0]        total_table [ENTRIES];
  logic signed [15:0] difference_table [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int COSINE = rounded(entry, 1'b0);
    localparam int SINE = rounded(entry, 1'b1);

    assign cosine_table[entry] = 15'(COSINE);
    assign sine_table[entry] = 15'(SINE);
    assign total_table[entry] = 16'(SINE + COSINE);
    assign difference_table[entry] = 16'(SINE - COSINE);
  end

  // Position in the block
  logic [BITS-1:0] position;

  always_ff @(posedge clk) begin
    if (start)
      position <= '0;
    else
      position <= position + 1'b1;
  end

  // Exponent and octant fold
  logic             half;
  logic             quarter;
  logic [BITS-3:0]  offset;
  logic [BITS-1:0]  exponent;
  logic [BITS-3:0]  remainder;
  logic             mirror;
  logic [INDEX-1:0] fold_index;

  assign {half, quarter, offset} = position;
  assign exponent = (half ? BITS'(offset) : '0) + (quarter ? BITS'({offset, 1'b0}) : '0);
  assign remainder = exponent[BITS-3:0];
  assign mirror = remainder > (BITS-2)'(POINTS / 8);
  assign fold_index = mirror ? INDEX'(POINTS / 4 - remainder) : INDEX'(remainder);

  logic [INDEX-1:0] table_index;
  logic             table_mirror;
  logic [1:0]       table_quadrant;

  always_ff @(posedge clk) begin
    table_index <= fold_index;
    table_mirror <= mirror;
    table_quadrant <= exponent[BITS-1:BITS-2];
  end

  // Table lookup
  // A mirrored octant swaps sine and cosine, which negates their difference.
  logic [14:0]        octant_cosine;
  logic [14:0]        octant_sine;
  logic [15:0]        octant_total;
  logic signed [15:0] octant_difference;
  logic [1:0]         quadrant;

  always_ff @(posedge clk) begin
    octant_cosine <= table_mirror ? sine_table[table_index] : cosine_table[table_index];
    octant_sine <= table_mirror ? cosine_table[table_index] : sine_table[table_index];
    octant_total <= total_table[table_index];
    octant_difference <= table_mirror ? -difference_table[table_index] : difference_table[table_index];
    quadrant <= table_quadrant;
  end

  // Quadrant unfold
  // The exponent stays below three quarters of a turn, so quadrant 3 never occurs.
  logic signed [17:0] plus_cosine;
  logic signed [17:0] plus_sine;
  logic signed [17:0] plus_total;
  logic signed [17:0] plus_difference;

  assign plus_cosine = 18'(octant_cosine);
  assign plus_sine = 18'(octant_sine);
  assign plus_total = 18'(octant_total);
  assign plus_difference = 18'(octant_difference);

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine <= 16'(plus_cosine);
        sine_less <= plus_difference;
        sine_negated <= -plus_total;
      end
      2'd1: begin
        cosine <= 16'(-plus_sine);
        sine_less <= plus_total;
        sine_negated <= plus_difference;
      end
      default: begin
        cosine <= 16'(-plus_cosine);
        sine_less <= -plus_difference;
        sine_negated <= plus_total;
      end
    endcase
  end

endmodule
