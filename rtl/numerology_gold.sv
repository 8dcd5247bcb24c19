// Gold sequence generator of one layer fill: c_init, the 1,600-step jump and 8 steps a cycle
module numerology_gold (
  input  logic        clk,
  input  logic [11:0] n_id,
  input  logic [4:0]  slot,
  input  logic [3:0]  symbol,
  input  logic        load,
  input  logic        advance,
  output logic [7:0]  bits
);

  // x2 state after 1,600 steps as rows of a 31 x 31 GF(2) matrix over the c_init bits.
  // Row i marks the c_init bits whose sum is x2(1600 + i).
  function automatic logic [31*31-1:0] x2_jump_rows();
    logic [30:0] depend [31];
    logic [31*31-1:0] rows;
    int head;
    for (int n = 0; n < 31; n++) begin
      depend[n] = 31'(1) << n;
    end
    // window of x2(n) to x2(n + 30), oldest at head
    head = 0;
    for (int n = 0; n < 1600; n++) begin
      depend[head] = depend[head] ^ depend[(head + 1) % 31] ^ depend[(head + 2) % 31] ^ depend[(head + 3) % 31];
      head = (head + 1) % 31;
    end
    for (int i = 0; i < 31; i++) begin
      rows[i*31 +: 31] = depend[(head + i) % 31];
    end
    return rows;
  endfunction

  function automatic logic [30:0] x1_start_state();
    logic [1630:0] x1;
    x1 = 1631'(1);
    for (int n = 0; n < 1600; n++) begin
      x1[n+31] = x1[n+3] ^ x1[n];
    end
    return x1[1630:1600];
  endfunction

  localparam logic [31*31-1:0] X2_JUMP  = x2_jump_rows();
  localparam logic [30:0]      X1_START = x1_start_state();

  function automatic logic [30:0] x1_advance(logic [30:0] state);
    for (int step = 0; step < 8; step++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  function automatic logic [30:0] x2_advance(logic [30:0] state);
    for (int step = 0; step < 8; step++) begin
      state = {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  logic [8:0]  symbol_term;
  logic [11:0] id;
  logic [10:0] id_odd;
  logic [14:0] product_low;
  logic [15:0] product_high;
  logic [20:0] init_high;
  logic [30:0] c_init;
  logic [30:0] x2_jumped;
  logic [30:0] x1;
  logic [30:0] x2;

  // c_init = 2^22 floor(n_ID/1024) + 2^10 (14 n_s + l + 1)(2 (n_ID mod 1024) + 1) + n_ID mod 1024
  assign id_odd = {id[9:0], 1'b1};

  always_ff @(posedge clk) begin
    symbol_term  <= 9'({slot, 3'b000}) + 9'({slot, 2'b00}) + 9'({slot, 1'b0}) + 9'(symbol) + 9'd1;
    id           <= n_id;
    product_low  <= 15'(symbol_term[3:0]) * 15'(id_odd);
    product_high <= 16'(symbol_term[8:4]) * 16'(id_odd);
    init_high    <= 21'(product_low) + {1'b0, product_high, 4'b0000} + {7'd0, id[11:10], 12'd0};
  end

  assign c_init = {init_high, id[9:0]};

  // Jump
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      x2_jumped[i] = ^(X2_JUMP[i*31 +: 31] & c_init);
    end
  end

  // Generator
  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= X1_START;
      x2 <= x2_jumped;
    end else if (advance) begin
      x1 <= x1_advance(x1);
      x2 <= x2_advance(x2);
    end
  end

  assign bits = x1[7:0] ^ x2[7:0];

endmodule
