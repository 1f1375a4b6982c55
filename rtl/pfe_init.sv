module pfe_init
  import pfe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  output logic             init_active,
  output logic [ROW_W-1:0] init_row,
  output logic             ready
);

  logic done;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_row <= '0;
      done <= 1'b0;
    end else if (!done) begin
      init_row <= init_row + 1'b1;
      if (init_row == {ROW_W{1'b1}}) begin
        done <= 1'b1;
      end
    end
  end

  assign init_active = ~reset & ~done;

  // readies rise in the cycle after the last row is written
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= done | (init_row == {ROW_W{1'b1}});
    end
  end

endmodule
