module pfe_region_table
  import pfe_pkg::*;
#(
  parameter int NUM_REGIONS = 16
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               write,
  input  logic [REGION_W-1:0]                select,
  input  logic [2:0]                         word,
  input  logic [31:0]                        write_data,
  output logic [31:0]                        read_data,
  output logic [NUM_REGIONS-1:0]             active,
  output logic [NUM_REGIONS-1:0][LINE_W-1:0] base,
  output logic [NUM_REGIONS-1:0][LINE_W-1:0] limit
);
endmodule
