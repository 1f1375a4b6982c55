module pfe_filter_bank
  import pfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     init_active,
  input  logic [ROW_W-1:0]         init_row,
  input  logic [EPOCH_W-1:0]       epoch,
  input  logic                     stride_request,
  input  logic                     any_request,
  input  logic [ROW_W-1:0]         request_row,
  input  logic [LINE_W-1:0]        request_line,
  input  logic                     request_source,
  input  logic [STREAM_W-1:0]      request_stream,
  input  logic [REGION_W-1:0]      request_region,
  output logic                     lookup,
  output logic                     sram_ce,
  output logic                     sram_we,
  output logic [ROW_W-1:0]         sram_addr,
  output logic [31:0]              sram_wdata,
  input  logic [31:0]              sram_rdata,
  input  logic                     queue_full,
  output logic                     enqueue_valid,
  output logic [QUEUE_ENTRY_W-1:0] enqueue_entry,
  output logic                     duplicate,
  output logic                     record_drop,
  output logic                     queue_full_drop
);

  // write buffer, entry 0 is the oldest
  logic [1:0]              buffer_valid;
  logic [1:0][ROW_W-1:0]   buffer_row;
  logic [1:0][EPOCH_W-1:0] buffer_epoch;
  logic [1:0][TAG_W-1:0]   buffer_tag;

  // stage x: lookup or drain
  logic forced_drain;
  logic drain;

  assign forced_drain = buffer_valid[1] & ~stride_request;
  assign lookup = any_request & ~forced_drain;
  assign drain = forced_drain | (~any_request & buffer_valid[0]);

  assign sram_ce = init_active | lookup | drain;
  assign sram_we = init_active | drain;
  assign sram_addr = init_active ? init_row : (lookup ? request_row : buffer_row[0]);
  assign sram_wdata = init_active ? '0 : {1'b1, buffer_epoch[0], buffer_tag[0]};

  // stage f registers
  logic                f_valid;
  logic [ROW_W-1:0]    f_row;
  logic [LINE_W-1:0]   f_line;
  logic                f_source;
  logic [STREAM_W-1:0] f_stream;
  logic [REGION_W-1:0] f_region;

  always_ff @(posedge clk) begin
    if (reset) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= lookup;
    end
  end

  // loaded in every cycle, so that the grant does not fan out to these enables
  always_ff @(posedge clk) begin
    f_row <= request_row;
    f_line <= request_line;
    f_source <= request_source;
    f_stream <= request_stream;
    f_region <= request_region;
  end

  // stage q registers
  logic                q_valid;
  logic [ROW_W-1:0]    q_row;
  logic [LINE_W-1:0]   q_line;
  logic                q_source;
  logic [STREAM_W-1:0] q_stream;
  logic [REGION_W-1:0] q_region;
  logic                record;

  // stage f: compare with the newest value of the row
  logic [TAG_W-1:0]   f_tag;
  logic [EPOCH_W-1:0] previous_epoch;
  logic               stage_q_hit;
  logic [1:0]         buffer_hit;
  logic               stage_q_match;
  logic [1:0]         buffer_match;
  logic               read_match;
  logic               f_match;

  assign f_tag = line_tag(f_line);
  assign previous_epoch = epoch - 1'b1;

  // a record in stage q carries the current epoch, so only its tag is compared
  assign stage_q_hit = record & (q_row == f_row);
  assign stage_q_match = line_tag(q_line) == f_tag;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      buffer_hit[entry] = buffer_valid[entry] & (buffer_row[entry] == f_row);
      buffer_match[entry] = (buffer_tag[entry] == f_tag) & ((buffer_epoch[entry] == epoch) | (buffer_epoch[entry] == previous_epoch));
    end
  end

  assign read_match = sram_rdata[31] & (sram_rdata[28:0] == f_tag) & ((sram_rdata[30:29] == epoch) | (sram_rdata[30:29] == previous_epoch));

  always_comb begin
    if (stage_q_hit) begin
      f_match = stage_q_match;
    end else if (|buffer_hit) begin
      f_match = |(buffer_hit & buffer_match);
    end else begin
      f_match = read_match;
    end
  end

  assign duplicate = f_valid & f_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= f_valid & ~f_match;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid) begin
      q_row <= f_row;
      q_line <= f_line;
      q_source <= f_source;
      q_stream <= f_stream;
      q_region <= f_region;
    end
  end

  // stage q: enqueue and record
  logic [1:0] same_row;
  logic       recordable;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      same_row[entry] = buffer_valid[entry] & (buffer_row[entry] == q_row);
    end
  end

  // the buffer has room when it is not full or when this cycle drains it
  assign recordable = (|same_row) | ~buffer_valid[1] | drain;
  assign record = q_valid & ~queue_full & recordable;

  assign queue_full_drop = q_valid & queue_full;
  assign record_drop = q_valid & ~queue_full & ~recordable;

  assign enqueue_valid = record;
  assign enqueue_entry = {epoch, q_region, q_source, q_stream, q_line};

  // write buffer update: the drain leaves first, then the record enters
  logic [1:0]              shifted_valid;
  logic [1:0][ROW_W-1:0]   shifted_row;
  logic [1:0][EPOCH_W-1:0] shifted_epoch;
  logic [1:0][TAG_W-1:0]   shifted_tag;
  logic [1:0]              shifted_same_row;
  logic [1:0]              insert;
  logic [1:0]              next_valid;

  always_comb begin
    if (drain) begin
      shifted_valid = {1'b0, buffer_valid[1]};
      shifted_row = {buffer_row[1], buffer_row[1]};
      shifted_epoch = {buffer_epoch[1], buffer_epoch[1]};
      shifted_tag = {buffer_tag[1], buffer_tag[1]};
      shifted_same_row = {1'b0, same_row[1]};
    end else begin
      shifted_valid = buffer_valid;
      shifted_row = buffer_row;
      shifted_epoch = buffer_epoch;
      shifted_tag = buffer_tag;
      shifted_same_row = same_row;
    end
  end

  always_comb begin
    insert = 2'b00;
    if (shifted_same_row[0] | ~shifted_valid[0]) begin
      insert[0] = record;
    end else begin
      insert[1] = record;
    end
  end

  assign next_valid = shifted_valid | insert;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 2'b00;
    end else begin
      buffer_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (insert[entry]) begin
        buffer_row[entry] <= q_row;
        buffer_epoch[entry] <= epoch;
        buffer_tag[entry] <= line_tag(q_line);
      end else begin
        buffer_row[entry] <= shifted_row[entry];
        buffer_epoch[entry] <= shifted_epoch[entry];
        buffer_tag[entry] <= shifted_tag[entry];
      end
    end
  end

  // invariants
`ifndef SYNTHESIS
  // the checks start once a reset has been seen
  pfe_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen());

  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(buffer_valid[1]) || (buffer_valid[0]));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(buffer_valid[1] && buffer_row[0] == buffer_row[1]));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(record && shifted_valid[1] && !(|shifted_same_row)));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(init_active && (any_request || buffer_valid[0] || q_valid)));
`endif

endmodule
