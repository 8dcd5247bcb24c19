// Sum of two radix-4 Booth products and a constant, left in carry-save form.
// Each row is an operand times 0, 1 or 2, inverted when its digit is negative, with its sign bit
// inverted so that it adds as an unsigned number; the constant must hold -2^WIDTH for every row.
// A tree of full adders reduces the rows to a sum and a carry word, modulo 2^TOTAL.
module ifft_booth_sum #(
  parameter int                WIDTH    = 15,
  parameter int                DIGITS_A = 8,
  parameter int                DIGITS_B = 9,
  parameter int                TOTAL    = 30,
  parameter logic [TOTAL-1:0]  CONSTANT = '0
) (
  input  logic signed [WIDTH-1:0] operand_a,
  input  logic [DIGITS_A-1:0][2:0] digits_a,
  input  logic signed [WIDTH-1:0] operand_b,
  input  logic [DIGITS_B-1:0][2:0] digits_b,
  output logic [TOTAL-1:0]        sum,
  output logic [TOTAL-1:0]        carry
);

  localparam int ROWS = DIGITS_A + DIGITS_B;
  localparam int OPERANDS = ROWS + 2;

  // Operand count after a number of 3:2 rounds
  function automatic int remaining(int rounds);
    int count;
    count = OPERANDS;
    for (int round = 0; round < rounds; round++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int depth();
    int rounds;
    rounds = 0;
    while (remaining(rounds) > 2)
      rounds++;
    return rounds;
  endfunction

  localparam int DEPTH = depth();

  // Booth row: operand times the digit, sign bit inverted
  function automatic logic [WIDTH:0] booth_row(logic signed [WIDTH-1:0] operand, logic [2:0] digit);
    logic [WIDTH:0] magnitude;
    logic [WIDTH:0] signed_row;
    if (digit[1])
      magnitude = {operand[WIDTH-1], operand};
    else if (digit[0])
      magnitude = {operand, 1'b0};
    else
      magnitude = '0;
    signed_row = magnitude ^ {(WIDTH + 1){digit[2]}};
    return {!signed_row[WIDTH], signed_row[WIDTH-1:0]};
  endfunction

  // Rows, negation bits and constant
  // The negation bit of a row sits in the free low bits of the next row of the same product. The
  // last rows of the two products have different digit counts, so their bits share one word.
  logic [OPERANDS-1:0][TOTAL-1:0] operands;
  logic [TOTAL-1:0]               tail;
  logic [DIGITS_A-1:0]            negate_a;
  logic [DIGITS_B-1:0]            negate_b;

  for (genvar k = 0; k < DIGITS_A; k++) begin : g_negate_a
    assign negate_a[k] = digits_a[k][2];
  end

  for (genvar k = 0; k < DIGITS_B; k++) begin : g_negate_b
    assign negate_b[k] = digits_b[k][2];
  end

  always_comb begin
    logic [TOTAL-1:0] row;

    tail = '0;
    tail[2*(DIGITS_A-1)] = negate_a[DIGITS_A-1];
    tail[2*(DIGITS_B-1)] = tail[2*(DIGITS_B-1)] | negate_b[DIGITS_B-1];

    for (int k = 0; k < DIGITS_A; k++) begin
      row = TOTAL'(booth_row(operand_a, digits_a[k])) << (2 * k);
      if (k > 0)
        row[2*k-2] = negate_a[k-1];
      operands[k] = row;
    end

    for (int k = 0; k < DIGITS_B; k++) begin
      row = TOTAL'(booth_row(operand_b, digits_b[k])) << (2 * k);
      if (k > 0)
        row[2*k-2] = negate_b[k-1];
      operands[DIGITS_A+k] = row;
    end

    operands[ROWS] = tail;
    operands[ROWS+1] = CONSTANT;
  end

  // Carry-save tree
  for (genvar round = 0; round <= DEPTH; round++) begin : g_round
    localparam int COUNT = remaining(round);

    logic [COUNT-1:0][TOTAL-1:0] word;

    if (round == 0) begin : g_rows
      assign word = operands;
    end else begin : g_adders
      localparam int PREVIOUS = remaining(round - 1);
      localparam int ADDERS = PREVIOUS / 3;

      for (genvar group = 0; group < ADDERS; group++) begin : g_group
        logic [TOTAL-1:0] first;
        logic [TOTAL-1:0] second;
        logic [TOTAL-1:0] third;
        logic [TOTAL-2:0] majority;

        assign first = g_round[round-1].word[3*group];
        assign second = g_round[round-1].word[3*group+1];
        assign third = g_round[round-1].word[3*group+2];
        assign majority = (first[TOTAL-2:0] & second[TOTAL-2:0]) | (first[TOTAL-2:0] & third[TOTAL-2:0]) | (second[TOTAL-2:0] & third[TOTAL-2:0]);
        assign word[2*group] = first ^ second ^ third;
        assign word[2*group+1] = {majority, 1'b0};
      end

      for (genvar pass = 3 * ADDERS; pass < PREVIOUS; pass++) begin : g_pass
        assign word[pass-ADDERS] = g_round[round-1].word[pass];
      end
    end
  end

  assign sum = g_round[DEPTH].word[0];
  assign carry = g_round[DEPTH].word[1];

endmodule
