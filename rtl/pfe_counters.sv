module pfe_counters
  import pfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [NUM_COUNTERS-1:0][EVENT_W-1:0] events,
  output logic [NUM_COUNTERS-1:0][31:0]        count
);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
        count[counter] <= count[counter] + 32'(events[counter]);
      end
    end
  end

endmodule
