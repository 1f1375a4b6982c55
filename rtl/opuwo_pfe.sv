module opuwo_pfe
  import pfe_pkg::*;
#(
  parameter int NUM_REGIONS = 24
) (
  input  logic         core_clk,
  input  logic         mgmt_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_rst_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [511:0] fill_tdata,
  input  logic [10:0]  fill_tuser,

  output logic         pf_valid,
  output logic [95:0]  pf_data,
  input  logic         pf_credit,
  output logic         pf_credit_ready,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [63:0]  hit_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // clocks and resets
  logic core_clock;
  logic mgmt_clock;
  logic core_reset;
  logic mgmt_reset;

  pfe_clock_mux u_core_clock_mux (
    .clock_func (core_clk),
    .clock_test (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (core_clock)
  );

  pfe_clock_mux u_mgmt_clock_mux (
    .clock_func (mgmt_clk),
    .clock_test (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (mgmt_clock)
  );

  pfe_reset_sync u_core_reset_sync (
    .clk     (core_clock),
    .rst_n_in(core_rst_n),
    .reset   (core_reset)
  );

  pfe_reset_sync u_mgmt_reset_sync (
    .clk     (mgmt_clock),
    .rst_n_in(mgmt_rst_n),
    .reset   (mgmt_reset)
  );

  // table initialization and readies
  logic               init_active;
  logic [ROW_W-1:0]   init_row;
  logic               core_ready;

  pfe_init u_init (
    .clk        (core_clock),
    .reset      (core_reset),
    .init_active(init_active),
    .init_row   (init_row),
    .ready      (core_ready)
  );

  // the synchronized reset takes the readies and pf_valid low from the edge at which the logic
  // enters reset, so that no transfer is taken and no request leaves while it is in reset
  logic request_valid;

  assign desc_ready = core_ready & ~core_reset;
  assign fill_tready = core_ready & ~core_reset;
  assign hit_ready = core_ready & ~core_reset;
  assign pf_credit_ready = core_ready & ~core_reset;
  assign pf_valid = request_valid & ~core_reset;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // configuration
  logic                stride_en;
  logic                pointer_en;
  logic                issue_en;
  logic [DEGREE_W-1:0] max_degree;
  logic [23:0]         filter_window;
  logic                filter_window_write;
  logic [7:0]          credit_limit;
  logic [7:0]          credit_count;
  logic [EPOCH_W-1:0]  epoch;
  logic [NUM_COUNTERS-1:0][EVENT_W-1:0] events;

  logic                         region_write;
  logic [REGION_W-1:0]          region_select;
  logic [2:0]                   region_word;
  logic [31:0]                  region_write_data;
  logic [31:0]                  region_read_data;
  logic [NUM_REGIONS-1:0]       region_active;
  logic [NUM_REGIONS-1:0][LINE_W-1:0] region_base;
  logic [NUM_REGIONS-1:0][LINE_W-1:0] region_limit;

  pfe_regs #(
    .NUM_REGIONS(NUM_REGIONS)
  ) u_regs (
    .core_clk           (core_clock),
    .core_reset         (core_reset),
    .init_active        (init_active),
    .mgmt_clk           (mgmt_clock),
    .mgmt_reset         (mgmt_reset),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .stride_en          (stride_en),
    .pointer_en         (pointer_en),
    .issue_en           (issue_en),
    .max_degree         (max_degree),
    .filter_window      (filter_window),
    .filter_window_write(filter_window_write),
    .credit_limit       (credit_limit),
    .credit_count       (credit_count),
    .epoch              (epoch),
    .events             (events),
    .region_write       (region_write),
    .region_select      (region_select),
    .region_word        (region_word),
    .region_write_data  (region_write_data),
    .region_read_data   (region_read_data)
  );

  pfe_region_table #(
    .NUM_REGIONS(NUM_REGIONS)
  ) u_region_table (
    .clk         (core_clock),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .write       (region_write),
    .select      (region_select),
    .word        (region_word),
    .write_data  (region_write_data),
    .read_data   (region_read_data),
    .active      (region_active),
    .base        (region_base),
    .limit       (region_limit)
  );

  // descriptor path
  logic                d1_valid;
  logic [LINE_W-1:0]   d1_line;
  logic [STREAM_W-1:0] d1_stream;

  pfe_desc_in u_desc_in (
    .clk        (core_clock),
    .reset      (core_reset),
    .ready      (core_ready),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .d1_valid   (d1_valid),
    .d1_line    (d1_line),
    .d1_stream  (d1_stream),
    .accepted   (events[CNT_DESC_ACCEPTED])
  );

  logic                               adjust_up_valid;
  logic [STREAM_W-1:0]                adjust_up_stream;
  logic                               adjust_down_valid;
  logic [STREAM_W-1:0]                adjust_down_stream;
  logic [NUM_SLOTS-1:0]               proposal_valid;
  logic [NUM_SLOTS-1:0][LINE_W-1:0]   proposal_line;
  logic [NUM_SLOTS-1:0][INDEX_W-1:0]  proposal_index;
  logic [STREAM_W-1:0]                proposal_stream;

  pfe_stride u_stride (
    .clk                (core_clock),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_active        (init_active),
    .init_row           (init_row),
    .stride_en          (stride_en),
    .max_degree         (max_degree),
    .d1_valid           (d1_valid),
    .d1_line            (d1_line),
    .d1_stream          (d1_stream),
    .adjust_up_valid    (adjust_up_valid),
    .adjust_up_stream   (adjust_up_stream),
    .adjust_down_valid  (adjust_down_valid),
    .adjust_down_stream (adjust_down_stream),
    .proposal_valid     (proposal_valid),
    .proposal_line      (proposal_line),
    .proposal_index     (proposal_index),
    .proposal_stream    (proposal_stream),
    .proposed           (events[CNT_STRIDE_PROPOSED]),
    .writeback_drop     (events[CNT_STREAM_WB_DROP]),
    .adjust_drop        (events[CNT_DEGREE_ADJ_DROP])
  );

  // fill path
  logic [NUM_LANES-1:0]               pointer_valid;
  logic [NUM_LANES-1:0][LINE_W-1:0]   pointer_line;
  logic [NUM_LANES-1:0][INDEX_W-1:0]  pointer_index;
  logic [NUM_LANES-1:0][REGION_W-1:0] pointer_region;
  logic [STREAM_W-1:0]                pointer_stream;

  pfe_scan #(
    .NUM_REGIONS(NUM_REGIONS)
  ) u_scan (
    .clk            (core_clock),
    .reset          (core_reset),
    .ready          (core_ready),
    .pointer_en     (pointer_en),
    .fill_tvalid    (fill_tvalid),
    .fill_tdata     (fill_tdata),
    .fill_tuser     (fill_tuser),
    .region_active  (region_active),
    .region_base    (region_base),
    .region_limit   (region_limit),
    .pointer_valid  (pointer_valid),
    .pointer_line   (pointer_line),
    .pointer_index  (pointer_index),
    .pointer_region (pointer_region),
    .pointer_stream (pointer_stream),
    .accepted       (events[CNT_FILL_ACCEPTED]),
    .found          (events[CNT_POINTER_FOUND])
  );

  // crossbar and recent-issue filter
  logic [NUM_BANKS-1:0]                    queue_full;
  logic [NUM_BANKS-1:0]                    enqueue_valid;
  logic [NUM_BANKS-1:0][QUEUE_ENTRY_W-1:0] enqueue_entry;

  pfe_filter u_filter (
    .clk                 (core_clock),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .init_active         (init_active),
    .init_row            (init_row),
    .filter_window       (filter_window),
    .filter_window_write (filter_window_write),
    .epoch               (epoch),
    .proposal_valid      (proposal_valid),
    .proposal_line       (proposal_line),
    .proposal_index      (proposal_index),
    .proposal_stream     (proposal_stream),
    .pointer_valid       (pointer_valid),
    .pointer_line        (pointer_line),
    .pointer_index       (pointer_index),
    .pointer_region      (pointer_region),
    .pointer_stream      (pointer_stream),
    .queue_full          (queue_full),
    .enqueue_valid       (enqueue_valid),
    .enqueue_entry       (enqueue_entry),
    .duplicate           (events[CNT_FILTER_DUPLICATE]),
    .conflict_drop       (events[CNT_FILTER_CONFLICT_DROP]),
    .record_drop         (events[CNT_FILTER_RECORD_DROP]),
    .queue_full_drop     (events[CNT_QUEUE_FULL_DROP])
  );

  // lane queues, arbiter and credits
  logic                record_valid;
  logic [LINE_W-1:0]   record_line;
  logic [STREAM_W-1:0] record_stream;

  pfe_issue u_issue (
    .clk           (core_clock),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .ready         (core_ready),
    .issue_en      (issue_en),
    .credit_limit  (credit_limit),
    .enqueue_valid (enqueue_valid),
    .enqueue_entry (enqueue_entry),
    .queue_full    (queue_full),
    .pf_valid      (request_valid),
    .pf_data       (pf_data),
    .pf_credit     (pf_credit),
    .credit_count  (credit_count),
    .record_valid  (record_valid),
    .record_line   (record_line),
    .record_stream (record_stream),
    .issued        (events[CNT_PF_ISSUED]),
    .credit_drop   (events[CNT_CREDIT_DROP])
  );

  // usefulness tracker
  pfe_track u_track (
    .clk                (core_clock),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_active        (init_active),
    .init_row           (init_row),
    .ready              (core_ready),
    .hit_valid          (hit_valid),
    .hit_data           (hit_data),
    .record_valid       (record_valid),
    .record_line        (record_line),
    .record_stream      (record_stream),
    .adjust_up_valid    (adjust_up_valid),
    .adjust_up_stream   (adjust_up_stream),
    .adjust_down_valid  (adjust_down_valid),
    .adjust_down_stream (adjust_down_stream),
    .accepted           (events[CNT_HIT_ACCEPTED]),
    .useful             (events[CNT_TRACK_USEFUL]),
    .unused             (events[CNT_TRACK_UNUSED]),
    .record_drop        (events[CNT_TRACK_RECORD_DROP]),
    .writeback_drop     (events[CNT_TRACK_WB_DROP])
  );

endmodule
