module pfe_stride
  import pfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               init_active,
  input  logic [ROW_W-1:0]                   init_row,
  input  logic                               stride_en,
  input  logic [DEGREE_W-1:0]                max_degree,
  input  logic                               d1_valid,
  input  logic [LINE_W-1:0]                  d1_line,
  input  logic [STREAM_W-1:0]                d1_stream,
  input  logic                               adjust_up_valid,
  input  logic [STREAM_W-1:0]                adjust_up_stream,
  input  logic                               adjust_down_valid,
  input  logic [STREAM_W-1:0]                adjust_down_stream,
  output logic [NUM_SLOTS-1:0]               proposal_valid,
  output logic [NUM_SLOTS-1:0][LINE_W-1:0]   proposal_line,
  output logic [NUM_SLOTS-1:0][INDEX_W-1:0]  proposal_index,
  output logic [STREAM_W-1:0]                proposal_stream,
  output logic [EVENT_W-1:0]                 proposed,
  output logic [EVENT_W-1:0]                 writeback_drop,
  output logic [EVENT_W-1:0]                 adjust_drop
);
endmodule
