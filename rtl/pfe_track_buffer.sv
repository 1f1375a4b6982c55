module pfe_track_buffer
  import pfe_pkg::*;
#(
  parameter int ENTRY_W = 1 + STREAM_W + LINE_W
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               drain,
  input  logic [ROW_W-1:0]   lookup_row,
  output logic               lookup_hit,
  output logic [ENTRY_W-1:0] lookup_entry,
  input  logic               write_valid,
  input  logic [ROW_W-1:0]   write_row,
  input  logic [ENTRY_W-1:0] write_entry,
  output logic               write_drop,
  output logic               oldest_valid,
  output logic [ROW_W-1:0]   oldest_row,
  output logic [ENTRY_W-1:0] oldest_entry
);

  // slot 0 is the oldest entry, slot 1 is only valid behind slot 0
  logic [1:0]              slot_valid;
  logic [1:0][ROW_W-1:0]   slot_row;
  logic [1:0][ENTRY_W-1:0] slot_entry;

  assign oldest_valid = slot_valid[0];
  assign oldest_row = slot_row[0];
  assign oldest_entry = slot_entry[0];

  // newest value of a row at the start of the cycle
  logic [1:0] lookup_match;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      lookup_match[slot] = slot_valid[slot] && (slot_row[slot] == lookup_row);
    end
  end

  assign lookup_hit = |lookup_match;
  assign lookup_entry = lookup_match[1] ? slot_entry[1] : slot_entry[0];

  // slots left after this cycle's drain
  logic [1:0]              kept_valid;
  logic [1:0][ROW_W-1:0]   kept_row;

  always_comb begin
    if (drain) begin
      kept_valid = {1'b0, slot_valid[1]};
      kept_row = {slot_row[1], slot_row[1]};
    end else begin
      kept_valid = slot_valid;
      kept_row = slot_row;
    end
  end

  // replace the entry of the same row, else append, else drop
  logic [1:0] write_match;
  logic [1:0] write_slot;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      write_match[slot] = kept_valid[slot] && (kept_row[slot] == write_row);
    end
  end

  always_comb begin
    write_slot = 2'b00;
    write_drop = 1'b0;
    if (write_valid) begin
      if (|write_match) begin
        write_slot = write_match;
      end else if (!kept_valid[0]) begin
        write_slot = 2'b01;
      end else if (!kept_valid[1]) begin
        write_slot = 2'b10;
      end else begin
        write_drop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= kept_valid | write_slot;
    end
  end

  // A slot is clocked only when a drain shifts it or a write lands in it, and then takes the write
  // or the younger slot, never its own value.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic               load;
    logic               slot_clk;
    logic [ROW_W-1:0]   row_q;
    logic [ENTRY_W-1:0] entry_q;

    assign load = drain | write_slot[slot];

    pfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row_q <= write_slot[slot] ? write_row : slot_row[1];
      entry_q <= write_slot[slot] ? write_entry : slot_entry[1];
    end

    assign slot_row[slot] = row_q;
    assign slot_entry[slot] = entry_q;
  end

`ifndef SYNTHESIS
  // the checks start once a reset has been seen
  pfe_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen());

  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(slot_valid[1]) || (slot_valid[0]));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(slot_valid[1]) || ((slot_row[1] != slot_row[0])));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(drain) || (slot_valid[0]));
`endif

endmodule
