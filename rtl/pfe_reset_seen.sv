// Rises at the first clock edge that sees reset asserted, in simulation only. The units check their
// invariants from then on, since a random start state need not keep them.
module pfe_reset_seen (
  input  logic clk,
  input  logic reset,
  output bit   seen
);

  initial seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      seen <= 1'b1;
    end
  end

endmodule
