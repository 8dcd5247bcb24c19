// Flip-flop delay line of complex words
module ifft_delay #(
  parameter int W     = 14,
  parameter int DEPTH = 1
) (
  input  logic                clk,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  logic [DEPTH-1:0][2*W-1:0] line;

  generate
    if (DEPTH == 1) begin : g_single
      always_ff @(posedge clk)
        line[0] <= {in_im, in_re};
    end else begin : g_shift
      always_ff @(posedge clk)
        line <= {line[DEPTH-2:0], in_im, in_re};
    end
  endgenerate

  assign {out_im, out_re} = line[DEPTH-1];

endmodule
