module pfe_filter
  import pfe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,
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

  localparam int NUM_CANDIDATES = NUM_SLOTS + NUM_LANES;

  // epoch
  logic [23:0] window_count;
  logic        window_end;

  assign window_end = (filter_window != '0) & (window_count == filter_window - 1'b1);

  always_ff @(posedge clk) begin
    if (reset | filter_window_write) begin
      window_count <= '0;
      epoch <= '0;
    end else if (!init_active) begin
      if (window_end) begin
        window_count <= '0;
        epoch <= epoch + 1'b1;
      end else begin
        window_count <= window_count + 1'b1;
      end
    end
  end

  // candidates in priority order: stride slots, then pointer lanes
  logic [NUM_CANDIDATES-1:0]             candidate_valid;
  logic [NUM_CANDIDATES-1:0][BANK_W-1:0] candidate_bank;
  logic [NUM_CANDIDATES-1:0][ROW_W-1:0]  candidate_row;
  logic [NUM_CANDIDATES-1:0][LINE_W-1:0] candidate_line;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      candidate_valid[slot] = proposal_valid[slot];
      candidate_bank[slot] = proposal_index[slot][BANK_W-1:0];
      candidate_row[slot] = proposal_index[slot][INDEX_W-1:BANK_W];
      candidate_line[slot] = proposal_line[slot];
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      candidate_valid[NUM_SLOTS+lane] = pointer_valid[lane];
      candidate_bank[NUM_SLOTS+lane] = pointer_index[lane][BANK_W-1:0];
      candidate_row[NUM_SLOTS+lane] = pointer_index[lane][INDEX_W-1:BANK_W];
      candidate_line[NUM_SLOTS+lane] = pointer_line[lane];
    end
  end

  // crossbar
  logic [NUM_BANKS-1:0][NUM_CANDIDATES-1:0] on_bank;
  logic [NUM_BANKS-1:0][NUM_CANDIDATES-1:0] first_on_bank;
  logic [NUM_BANKS-1:0]                     stride_request;
  logic [NUM_BANKS-1:0]                     any_request;
  logic [NUM_BANKS-1:0][ROW_W-1:0]          request_row;
  logic [NUM_BANKS-1:0][LINE_W-1:0]         request_line;
  logic [NUM_BANKS-1:0]                     request_source;
  logic [NUM_BANKS-1:0][STREAM_W-1:0]       request_stream;
  logic [NUM_BANKS-1:0][REGION_W-1:0]       request_region;
  logic [NUM_BANKS-1:0]                     lookup;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int candidate = 0; candidate < NUM_CANDIDATES; candidate++) begin
        on_bank[bank][candidate] = candidate_valid[candidate] & (candidate_bank[candidate] == BANK_W'(bank));
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      first_on_bank[bank] = on_bank[bank] & (~on_bank[bank] + 1'b1);
      stride_request[bank] = |on_bank[bank][NUM_SLOTS-1:0];
      any_request[bank] = |on_bank[bank];
    end
  end

  // one-hot select of the first candidate on each bank
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      request_row[bank] = '0;
      request_line[bank] = '0;
      request_region[bank] = '0;
      for (int candidate = 0; candidate < NUM_CANDIDATES; candidate++) begin
        request_row[bank] = request_row[bank] | (candidate_row[candidate] & {ROW_W{first_on_bank[bank][candidate]}});
        request_line[bank] = request_line[bank] | (candidate_line[candidate] & {LINE_W{first_on_bank[bank][candidate]}});
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        request_region[bank] = request_region[bank] | (pointer_region[lane] & {REGION_W{first_on_bank[bank][NUM_SLOTS+lane]}});
      end
      request_source[bank] = ~stride_request[bank];
      request_stream[bank] = stride_request[bank] ? proposal_stream : pointer_stream;
    end
  end

  // banks
  logic [NUM_BANKS-1:0] bank_duplicate;
  logic [NUM_BANKS-1:0] bank_record_drop;
  logic [NUM_BANKS-1:0] bank_queue_full_drop;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic             sram_ce;
    logic             sram_we;
    logic [ROW_W-1:0] sram_addr;
    logic [31:0]      sram_wdata;
    logic [31:0]      sram_rdata;

    pfe_filter_bank u_control (
      .clk             (clk),
      .reset           (reset),
      .init_active     (init_active),
      .init_row        (init_row),
      .epoch           (epoch),
      .stride_request  (stride_request[bank]),
      .any_request     (any_request[bank]),
      .request_row     (request_row[bank]),
      .request_line    (request_line[bank]),
      .request_source  (request_source[bank]),
      .request_stream  (request_stream[bank]),
      .request_region  (request_region[bank]),
      .lookup          (lookup[bank]),
      .sram_ce         (sram_ce),
      .sram_we         (sram_we),
      .sram_addr       (sram_addr),
      .sram_wdata      (sram_wdata),
      .sram_rdata      (sram_rdata),
      .queue_full      (queue_full[bank]),
      .enqueue_valid   (enqueue_valid[bank]),
      .enqueue_entry   (enqueue_entry[bank]),
      .duplicate       (bank_duplicate[bank]),
      .record_drop     (bank_record_drop[bank]),
      .queue_full_drop (bank_queue_full_drop[bank])
    );

    pfe_sram_256x32 u_bank (
      .clk  (clk),
      .scan_en (scan_en),
      .ce   (sram_ce),
      .we   (sram_we),
      .addr (sram_addr),
      .wdata(sram_wdata),
      .rdata(sram_rdata)
    );
  end

  // candidates that lost their bank, to a lookup or to a forced drain
  logic [NUM_CANDIDATES-1:0] served;
  logic [NUM_CANDIDATES-1:0] lost;

  always_comb begin
    served = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      served = served | (first_on_bank[bank] & {NUM_CANDIDATES{lookup[bank]}});
    end
    lost = candidate_valid & ~served;
  end

  // event counts
  logic [EVENT_W-1:0] duplicate_count;
  logic [EVENT_W-1:0] conflict_count;
  logic [EVENT_W-1:0] record_drop_count;
  logic [EVENT_W-1:0] queue_full_count;

  always_comb begin
    duplicate_count = '0;
    record_drop_count = '0;
    queue_full_count = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      duplicate_count = duplicate_count + EVENT_W'(bank_duplicate[bank]);
      record_drop_count = record_drop_count + EVENT_W'(bank_record_drop[bank]);
      queue_full_count = queue_full_count + EVENT_W'(bank_queue_full_drop[bank]);
    end
    conflict_count = '0;
    for (int candidate = 0; candidate < NUM_CANDIDATES; candidate++) begin
      conflict_count = conflict_count + EVENT_W'(lost[candidate]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      duplicate <= '0;
      conflict_drop <= '0;
      record_drop <= '0;
      queue_full_drop <= '0;
    end else begin
      duplicate <= duplicate_count;
      conflict_drop <= conflict_count;
      record_drop <= record_drop_count;
      queue_full_drop <= queue_full_count;
    end
  end

endmodule
