module pfe_track
  import pfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                init_active,
  input  logic [ROW_W-1:0]    init_row,
  input  logic                ready,
  input  logic                hit_valid,
  input  logic [63:0]         hit_data,
  input  logic                record_valid,
  input  logic [LINE_W-1:0]   record_line,
  input  logic [STREAM_W-1:0] record_stream,
  output logic                adjust_up_valid,
  output logic [STREAM_W-1:0] adjust_up_stream,
  output logic                adjust_down_valid,
  output logic [STREAM_W-1:0] adjust_down_stream,
  output logic [EVENT_W-1:0]  accepted,
  output logic [EVENT_W-1:0]  useful,
  output logic [EVENT_W-1:0]  unused,
  output logic [EVENT_W-1:0]  record_drop,
  output logic [EVENT_W-1:0]  writeback_drop
);
endmodule
