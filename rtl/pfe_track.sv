module pfe_track
  import pfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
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

  localparam int ENTRY_W = 1 + STREAM_W + LINE_W;

  // hit input register
  logic              hit_valid_q;
  logic [LINE_W-1:0] hit_line_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid_q <= 1'b0;
    end else begin
      hit_valid_q <= hit_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid && ready) begin
      hit_line_q <= hit_data[LINE_W-1:0];
    end
  end

  logic [63:LINE_W] unused_hit_bits;

  assign unused_hit_bits = hit_data[63:LINE_W];
  assign accepted = EVENT_W'(hit_valid_q);

  // hit lookup address
  logic [INDEX_W-1:0] hit_index;
  logic [BANK_W-1:0]  hit_bank;
  logic [ROW_W-1:0]   hit_row;

  assign hit_index = line_index(hit_line_q);
  assign hit_bank = hit_index[BANK_W-1:0];
  assign hit_row = hit_index[INDEX_W-1:BANK_W];

  // record queue
  logic                record_push_drop;
  logic                record_pop;
  logic                head_valid;
  logic [INDEX_W-1:0]  head_index;
  logic [LINE_W-1:0]   head_line;
  logic [STREAM_W-1:0] head_stream;
  logic [BANK_W-1:0]   head_bank;
  logic [ROW_W-1:0]    head_row;

  pfe_track_queue u_record_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (record_valid),
    .push_line  (record_line),
    .push_stream(record_stream),
    .push_drop  (record_push_drop),
    .pop        (record_pop),
    .head_valid (head_valid),
    .head_index (head_index),
    .head_line  (head_line),
    .head_stream(head_stream)
  );

  assign head_bank = head_index[BANK_W-1:0];
  assign head_row = head_index[INDEX_W-1:BANK_W];

  // a record waits at the head while a lookup holds its bank
  assign record_pop = head_valid && !(hit_valid_q && (hit_bank == head_bank));

  // read stage registers
  logic [ROW_W-1:0]    lookup_row_q;
  logic [LINE_W-1:0]   lookup_line_q;
  logic [ROW_W-1:0]    record_row_q;
  logic [LINE_W-1:0]   record_line_q;
  logic [STREAM_W-1:0] record_stream_q;

  always_ff @(posedge clk) begin
    if (hit_valid_q) begin
      lookup_row_q <= hit_row;
      lookup_line_q <= hit_line_q;
    end
    if (record_pop) begin
      record_row_q <= head_row;
      record_line_q <= head_line;
      record_stream_q <= head_stream;
    end
  end

  // banks
  logic [NUM_BANKS-1:0]               bank_useful;
  logic [NUM_BANKS-1:0]               bank_unused;
  logic [NUM_BANKS-1:0][STREAM_W-1:0] bank_stream;
  logic [NUM_BANKS-1:0]               bank_write_drop;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic               lookup_here;
    logic               record_here;
    logic               drain;
    logic               oldest_valid;
    logic [ROW_W-1:0]   oldest_row;
    logic [ENTRY_W-1:0] oldest_entry;
    logic               ram_enable;
    logic               ram_write;
    logic [ROW_W-1:0]   ram_address;
    logic [63:0]        ram_write_data;
    logic [63:0]        ram_read_data;

    // lookup, then record head, then drain
    assign lookup_here = hit_valid_q && (hit_bank == BANK_W'(bank));
    assign record_here = record_pop && (head_bank == BANK_W'(bank));
    assign drain = oldest_valid && !lookup_here && !record_here;

    assign ram_enable = init_active || lookup_here || record_here || drain;
    assign ram_write = init_active || drain;

    always_comb begin
      if (init_active) begin
        ram_address = init_row;
        ram_write_data = '0;
      end else begin
        ram_write_data = {oldest_entry[ENTRY_W-1], 10'b0, oldest_entry[ENTRY_W-2:0]};
        if (lookup_here) begin
          ram_address = hit_row;
        end else if (record_here) begin
          ram_address = head_row;
        end else begin
          ram_address = oldest_row;
        end
      end
    end

    pfe_sram_256x64 u_bank (
      .clk  (clk),
      .scan_en (scan_en),
      .ce   (ram_enable),
      .we   (ram_write),
      .addr (ram_address),
      .wdata(ram_write_data),
      .rdata(ram_read_data)
    );

    // decision in the cycle after the read, with the bank selects registered one-hot
    logic               lookup_on;
    logic               record_on;
    logic [ROW_W-1:0]   decision_row;
    logic               buffer_hit;
    logic [ENTRY_W-1:0] buffer_entry;
    logic [ENTRY_W-1:0] stored;
    logic               write_valid;
    logic [ENTRY_W-1:0] write_entry;
    logic [62:ENTRY_W-1] unused_read_bits;

    always_ff @(posedge clk) begin
      if (reset) begin
        lookup_on <= 1'b0;
        record_on <= 1'b0;
      end else begin
        lookup_on <= lookup_here;
        record_on <= record_here;
      end
    end

    assign decision_row = lookup_on ? lookup_row_q : record_row_q;

    assign unused_read_bits = ram_read_data[62:ENTRY_W-1];
    assign stored = buffer_hit ? buffer_entry : {ram_read_data[63], ram_read_data[ENTRY_W-2:0]};

    assign bank_useful[bank] = lookup_on && stored[ENTRY_W-1] && (stored[LINE_W-1:0] == lookup_line_q);
    assign bank_unused[bank] = record_on && stored[ENTRY_W-1];
    assign bank_stream[bank] = stored[LINE_W +: STREAM_W];

    assign write_valid = bank_useful[bank] || record_on;
    assign write_entry = record_on ? {1'b1, record_stream_q, record_line_q} : '0;

    pfe_track_buffer #(
      .ENTRY_W(ENTRY_W)
    ) u_buffer (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .drain       (drain),
      .lookup_row  (decision_row),
      .lookup_hit  (buffer_hit),
      .lookup_entry(buffer_entry),
      .write_valid (write_valid),
      .write_row   (decision_row),
      .write_entry (write_entry),
      .write_drop  (bank_write_drop[bank]),
      .oldest_valid(oldest_valid),
      .oldest_row  (oldest_row),
      .oldest_entry(oldest_entry)
    );

`ifndef SYNTHESIS
    always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(lookup_on && record_on));
    always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(init_active) || (!oldest_valid));
`endif
  end

  // adjustments go out in the decision cycle
  always_comb begin
    adjust_up_stream = '0;
    adjust_down_stream = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      adjust_up_stream = adjust_up_stream | (bank_stream[bank] & {STREAM_W{bank_useful[bank]}});
      adjust_down_stream = adjust_down_stream | (bank_stream[bank] & {STREAM_W{bank_unused[bank]}});
    end
  end

  assign adjust_up_valid = |bank_useful;
  assign adjust_down_valid = |bank_unused;

  // at most two writes a cycle can be dropped, one for a lookup and one for a record
  logic [1:0] write_drop_count;

  always_comb begin
    write_drop_count = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      write_drop_count = write_drop_count + 2'(bank_write_drop[bank]);
    end
  end

  // events, one cycle after the decision
  logic       useful_q;
  logic       unused_q;
  logic       record_drop_q;
  logic [1:0] writeback_drop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      useful_q <= 1'b0;
      unused_q <= 1'b0;
      record_drop_q <= 1'b0;
      writeback_drop_q <= '0;
    end else begin
      useful_q <= adjust_up_valid;
      unused_q <= adjust_down_valid;
      record_drop_q <= record_push_drop;
      writeback_drop_q <= write_drop_count;
    end
  end

  assign useful = EVENT_W'(useful_q);
  assign unused = EVENT_W'(unused_q);
  assign record_drop = EVENT_W'(record_drop_q);
  assign writeback_drop = EVENT_W'(writeback_drop_q);

`ifndef SYNTHESIS
  // the checks start once a reset has been seen
  pfe_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen());

  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert ($onehot0(bank_useful));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert ($onehot0(bank_unused));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert ($countones(bank_write_drop) <= 2);
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(init_active) || (!(hit_valid_q || head_valid)));
`endif

endmodule
