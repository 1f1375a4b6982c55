module pfe_scan
  import pfe_pkg::*;
#(
  parameter int NUM_REGIONS = 16
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               ready,
  input  logic                               pointer_en,
  input  logic                               fill_tvalid,
  input  logic [511:0]                       fill_tdata,
  input  logic [10:0]                        fill_tuser,
  input  logic [NUM_REGIONS-1:0]             region_active,
  input  logic [NUM_REGIONS-1:0][LINE_W-1:0] region_base,
  input  logic [NUM_REGIONS-1:0][LINE_W-1:0] region_limit,
  output logic [NUM_LANES-1:0]               pointer_valid,
  output logic [NUM_LANES-1:0][LINE_W-1:0]   pointer_line,
  output logic [NUM_LANES-1:0][INDEX_W-1:0]  pointer_index,
  output logic [NUM_LANES-1:0][REGION_W-1:0] pointer_region,
  output logic [STREAM_W-1:0]                pointer_stream,
  output logic [EVENT_W-1:0]                 accepted,
  output logic [EVENT_W-1:0]                 found
);
endmodule
