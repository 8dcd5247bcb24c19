// Reset synchroniser: asserts at once, releases on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // In shift and capture the port drives the domain directly, so ATPG controls the reset.
  assign rst_n = scan_mode ? rst_in_n : held;

endmodule
