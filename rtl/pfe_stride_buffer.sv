module pfe_stride_buffer
  import pfe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             read,
  input  logic [ROW_W-1:0] lookup_row,
  output logic             lookup_hit,
  output logic [1:0]       lookup_slot,
  input  logic [1:0]       fetch_slot,
  output logic [63:0]      fetch_entry,
  input  logic             write_valid,
  input  logic [ROW_W-1:0] write_row,
  input  logic [63:0]      write_entry,
  output logic             head_valid,
  output logic [ROW_W-1:0] head_row,
  output logic [63:0]      head_entry,
  output logic             drop
);

  localparam int DEPTH = 4;

  // slot 0 is the oldest, and used slots are contiguous from it
  logic [DEPTH-1:0]            used;
  logic [DEPTH-1:0][ROW_W-1:0] row;
  logic [DEPTH-1:0][63:0]      entry;

  logic [DEPTH-1:0]            next_used;

  logic                        drain;
  logic [DEPTH-1:0]            lookup_match;
  logic [DEPTH-1:0]            write_match;

  // lookup at the start of the cycle
  always_comb begin
    lookup_slot = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      lookup_match[slot] = used[slot] & (row[slot] == lookup_row);
      lookup_slot = lookup_slot | ({2{lookup_match[slot]}} & 2'(slot));
    end
  end

  assign lookup_hit = |lookup_match;
  assign fetch_entry = entry[fetch_slot];

  // oldest entry goes to the bank
  assign head_valid = used[0];
  assign head_row = row[0];
  assign head_entry = entry[0];

  // the bank is free only without a read
  assign drain = ~read & used[0];

  // The next state is formed both with and without a drain, and the drain, which follows the
  // late cycle-1 stream, only selects. The write-back sees the buffer after the drain.
  logic [DEPTH-1:0]                       kept_used [2];
  logic [DEPTH-1:0][ROW_W-1:0]            kept_row [2];
  logic [DEPTH-1:0][63:0]                 kept_entry [2];
  logic [DEPTH-1:0]                       kept_match [2];
  logic [DEPTH-1:0]                       kept_free [2];
  logic [DEPTH-1:0]                       merged_used [2];
  logic [DEPTH-1:0]                       merged_load [2];
  logic [1:0]                             merged_drop;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      write_match[slot] = used[slot] & (row[slot] == write_row);
    end

    // without and with the oldest entry gone
    kept_used[0] = used;
    kept_row[0] = row;
    kept_entry[0] = entry;
    kept_match[0] = write_match;
    kept_used[1] = {1'b0, used[DEPTH-1:1]};
    kept_row[1] = {row[DEPTH-1], row[DEPTH-1:1]};
    kept_entry[1] = {entry[DEPTH-1], entry[DEPTH-1:1]};
    kept_match[1] = {1'b0, write_match[DEPTH-1:1]};

    // then merge, append or drop
    for (int option = 0; option < 2; option++) begin
      kept_free[option][0] = ~kept_used[option][0];
      for (int slot = 1; slot < DEPTH; slot++) begin
        kept_free[option][slot] = ~kept_used[option][slot] & kept_used[option][slot-1];
      end

      merged_used[option] = kept_used[option];
      merged_load[option] = '0;
      merged_drop[option] = 1'b0;
      if (write_valid) begin
        if (|kept_match[option]) begin
          merged_load[option] = kept_match[option];
        end else if (|kept_free[option]) begin
          merged_used[option] = kept_used[option] | kept_free[option];
          merged_load[option] = kept_free[option];
        end else begin
          merged_drop[option] = 1'b1;
        end
      end
    end
  end

  assign next_used = drain ? merged_used[1] : merged_used[0];
  assign drop = drain ? merged_drop[1] : merged_drop[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
    end else begin
      used <= next_used;
    end
  end

  // A slot is clocked only when a drain shifts the buffer or a write-back lands in it. It then
  // takes the write-back or, in a drain, the slot behind it, and never its own value.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    logic             load;
    logic             shift;
    logic             slot_clk;
    logic [ROW_W-1:0] slot_row;
    logic [63:0]      slot_entry;

    assign load = drain | merged_load[0][slot];
    assign shift = drain & ~merged_load[1][slot];

    pfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_row <= shift ? kept_row[1][slot] : write_row;
      slot_entry <= shift ? kept_entry[1][slot] : write_entry;
    end

    assign row[slot] = slot_row;
    assign entry[slot] = slot_entry;
  end

  // used slots stay contiguous and hold distinct rows
`ifndef SYNTHESIS
  // the checks start once a reset has been seen
  pfe_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen());

  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert ((used & (used + 1'b1)) == '0);
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert ($onehot0(lookup_match));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert ($onehot0(write_match));
`endif

endmodule
