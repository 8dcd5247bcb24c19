// Clip to the symmetric IFFT range and flag the event
module ifft_saturate #(
  parameter int IN = 15,
  parameter int W  = 14
) (
  input  logic signed [IN-1:0] value,
  output logic signed [W-1:0]  result,
  output logic                 saturated
);

  localparam logic signed [IN-1:0] LIMIT = IN'((1 << (W - 1)) - 1);

  logic high;
  logic low;

  assign high = value > LIMIT;
  assign low = value < -LIMIT;
  assign saturated = high | low;

  always_comb begin
    if (high)
      result = W'(LIMIT);
    else if (low)
      result = W'(-LIMIT);
    else
      result = value[W-1:0];
  end

endmodule
