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
endmodule
