package pfe_pkg;

  localparam int LINE_W = 42;
  localparam int STREAM_W = 11;
  localparam int INDEX_W = 11;
  localparam int BANK_W = 3;
  localparam int ROW_W = 8;
  localparam int TAG_W = 29;
  localparam int EPOCH_W = 2;
  localparam int REGION_W = 5;
  localparam int DEGREE_W = 3;
  localparam int STRIDE_W = 16;
  localparam int CONF_W = 2;

  localparam int NUM_BANKS = 8;
  localparam int NUM_LANES = 8;
  localparam int NUM_SLOTS = 4;

  // lane queue entry and prefetch request
  localparam int QUEUE_ENTRY_W = 61;
  localparam int PF_DATA_W = 96;

  // event counters
  localparam int NUM_COUNTERS = 17;
  localparam int EVENT_W = 4;
  localparam int CNT_DESC_ACCEPTED = 0;
  localparam int CNT_FILL_ACCEPTED = 1;
  localparam int CNT_HIT_ACCEPTED = 2;
  localparam int CNT_PF_ISSUED = 3;
  localparam int CNT_STRIDE_PROPOSED = 4;
  localparam int CNT_POINTER_FOUND = 5;
  localparam int CNT_FILTER_DUPLICATE = 6;
  localparam int CNT_FILTER_CONFLICT_DROP = 7;
  localparam int CNT_FILTER_RECORD_DROP = 8;
  localparam int CNT_QUEUE_FULL_DROP = 9;
  localparam int CNT_STREAM_WB_DROP = 10;
  localparam int CNT_DEGREE_ADJ_DROP = 11;
  localparam int CNT_TRACK_USEFUL = 12;
  localparam int CNT_TRACK_UNUSED = 13;
  localparam int CNT_TRACK_RECORD_DROP = 14;
  localparam int CNT_TRACK_WB_DROP = 15;
  localparam int CNT_CREDIT_DROP = 16;

  function automatic logic [STREAM_W-1:0] stream_hash(input logic [63:0] key);
    stream_hash = key[10:0] ^ key[21:11] ^ key[32:22] ^ key[43:33] ^ key[54:44] ^ {2'b00, key[63:55]};
  endfunction

  function automatic logic [INDEX_W-1:0] line_index(input logic [LINE_W-1:0] line);
    line_index = line[10:0] ^ line[21:11] ^ line[32:22] ^ {2'b00, line[41:33]};
  endfunction

  function automatic logic [TAG_W-1:0] line_tag(input logic [LINE_W-1:0] line);
    line_tag = line[39:11];
  endfunction

endpackage
