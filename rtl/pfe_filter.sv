module pfe_filter
  import pfe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    init_active,
  input  logic [ROW_W-1:0]                        init_row,
  input  logic [23:0]                             filter_window,
  input  logic                                    filter_window_write,
  output logic [EPOCH_W-1:0]                      epoch,
  input  logic [NUM_SLOTS-1:0]                    proposal_valid,
  input  logic [NUM_SLOTS-1:0][LINE_W-1:0]        proposal_line,
  input  logic [NUM_SLOTS-1:0][INDEX_W-1:0]       proposal_index,
  input  logic [STREAM_W-1:0]                     proposal_stream,
  input  logic [NUM_LANES-1:0]                    pointer_valid,
  input  logic [NUM_LANES-1:0][LINE_W-1:0]        pointer_line,
  input  logic [NUM_LANES-1:0][INDEX_W-1:0]       pointer_index,
  input  logic [NUM_LANES-1:0][REGION_W-1:0]      pointer_region,
  input  logic [STREAM_W-1:0]                     pointer_stream,
  input  logic [NUM_BANKS-1:0]                    queue_full,
  output logic [NUM_BANKS-1:0]                    enqueue_valid,
  output logic [NUM_BANKS-1:0][QUEUE_ENTRY_W-1:0] enqueue_entry,
  output logic [EVENT_W-1:0]                      duplicate,
  output logic [EVENT_W-1:0]                      conflict_drop,
  output logic [EVENT_W-1:0]                      record_drop,
  output logic [EVENT_W-1:0]                      queue_full_drop
);
endmodule
