// Occasion, muting and symbol range of one layer, and the comb position of its REs in this symbol
module numerology_occasion (
  input  logic        clk,
  input  logic [9:0]  sfn,
  input  logic [4:0]  slot,
  input  logic [3:0]  symbol,
  input  logic        enable,
  input  logic [1:0]  comb_code,
  input  logic [1:0]  nsym_code,
  input  logic [3:0]  l_start,
  input  logic [3:0]  k_off,
  input  logic [3:0]  period_log2,
  input  logic [11:0] offset,
  input  logic [31:0] muting,
  output logic        layer_on,
  output logic [3:0]  target
);

  // k' of Table 7.4.1.7.3-1 for symbol l_start + relative
  function automatic logic [3:0] comb_shift(logic [1:0] code, logic [3:0] relative);
    logic [3:0] shift;
    shift = 4'd0;
    case (code)
      2'd0: shift = {3'd0, relative[0]};
      2'd1: begin
        case (relative[1:0])
          2'd1:    shift = 4'd2;
          2'd2:    shift = 4'd1;
          2'd3:    shift = 4'd3;
          default: shift = 4'd0;
        endcase
      end
      2'd2: begin
        case (relative)
          4'd1, 4'd7:  shift = 4'd3;
          4'd2, 4'd8:  shift = 4'd1;
          4'd3, 4'd9:  shift = 4'd4;
          4'd4, 4'd10: shift = 4'd2;
          4'd5, 4'd11: shift = 4'd5;
          default:     shift = 4'd0;
        endcase
      end
      default: begin
        case (relative)
          4'd1:    shift = 4'd6;
          4'd2:    shift = 4'd3;
          4'd3:    shift = 4'd9;
          4'd4:    shift = 4'd1;
          4'd5:    shift = 4'd7;
          4'd6:    shift = 4'd4;
          4'd7:    shift = 4'd10;
          4'd8:    shift = 4'd2;
          4'd9:    shift = 4'd8;
          4'd10:   shift = 4'd5;
          4'd11:   shift = 4'd11;
          default: shift = 4'd0;
        endcase
      end
    endcase
    return shift;
  endfunction

  logic [14:0] slot_index;
  logic [11:0] occasion_offset;
  logic [4:0]  relative;
  logic [15:0] difference;
  logic        in_range;
  logic [3:0]  shift;
  logic [14:0] occasion_slot;
  logic [3:0]  comb;
  logic [4:0]  position;
  logic [3:0]  symbols;
  logic [14:0] period_mask;
  logic [4:0]  occasion;
  logic        muted;

  assign comb = (comb_code == 2'd3) ? 4'd12 : {1'b0, comb_code, 1'b0} + 4'd2;
  assign symbols = (nsym_code == 2'd3) ? 4'd12 : {1'b0, nsym_code, 1'b0} + 4'd2;

  // The settings and the symbol hold still for the whole fill, so only the arithmetic is staged.
  always_ff @(posedge clk) begin
    slot_index      <= {1'b0, sfn, 4'b0000} + {3'b000, sfn, 2'b00} + 15'(slot);
    relative        <= {1'b0, symbol} - {1'b0, l_start};
    occasion_offset <= offset;

    difference <= {1'b0, slot_index} - 16'(occasion_offset);
    in_range   <= !relative[4] && relative[3:0] < symbols;
    shift      <= comb_shift(comb_code, relative[3:0]);

    // (s - OFFSET) mod 20,480
    occasion_slot <= difference[15] ? difference[14:0] + 15'd20480 : difference[14:0];
    position      <= 5'(k_off) + 5'(shift);
  end

  assign target = (position >= 5'(comb)) ? 4'(position - 5'(comb)) : position[3:0];

  // Occasion number and muting bit
  assign period_mask = ~(15'h7fff << period_log2);
  assign occasion    = 5'(occasion_slot >> period_log2);
  assign muted       = !muting[occasion];
  assign layer_on    = enable && in_range && (occasion_slot & period_mask) == 15'd0 && !muted;

endmodule
