module pfe_issue
  import pfe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    ready,
  input  logic                                    issue_en,
  input  logic [7:0]                              credit_limit,
  input  logic [NUM_BANKS-1:0]                    enqueue_valid,
  input  logic [NUM_BANKS-1:0][QUEUE_ENTRY_W-1:0] enqueue_entry,
  output logic [NUM_BANKS-1:0]                    queue_full,
  output logic                                    pf_valid,
  output logic [PF_DATA_W-1:0]                    pf_data,
  input  logic                                    pf_credit,
  output logic [7:0]                              credit_count,
  output logic                                    record_valid,
  output logic [LINE_W-1:0]                       record_line,
  output logic [STREAM_W-1:0]                     record_stream,
  output logic [EVENT_W-1:0]                      issued,
  output logic [EVENT_W-1:0]                      credit_drop
);
endmodule
