module pfe_desc_in
  import pfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                ready,
  input  logic                desc_valid,
  input  logic [127:0]        desc_data,
  output logic                d1_valid,
  output logic [LINE_W-1:0]   d1_line,
  output logic [STREAM_W-1:0] d1_stream,
  output logic [EVENT_W-1:0]  accepted
);

  logic        accept;
  logic [63:0] key;

  assign accept = desc_valid & ready;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      d1_line <= desc_data[LINE_W-1:0];
      key <= desc_data[127:64];
    end
  end

  // stream index
  assign d1_stream = stream_hash(key);

  assign accepted = EVENT_W'(d1_valid);

endmodule
