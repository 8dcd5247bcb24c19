package prs_pkg;

  // layer settings, as staged on clk_cfg and active on clk_core
  typedef struct packed {
    logic [11:0] amp;
    logic [31:0] muting;
    logic [11:0] offset;
    logic [3:0]  period_log2;
    logic [11:0] n_id;
    logic [3:0]  k_off;
    logic [3:0]  l_start;
    logic [1:0]  nsym_code;
    logic [1:0]  comb_code;
    logic        enable;
  } layer_cfg_t;

  localparam int NUM_LAYERS = 4;

endpackage
