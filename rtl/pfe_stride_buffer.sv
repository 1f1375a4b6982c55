module pfe_stride_buffer
  import pfe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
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
  logic [DEPTH-1:0][ROW_W-1:0] next_row;
  logic [DEPTH-1:0][63:0]      next_entry;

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
  logic [DEPTH-1:0][ROW_W-1:0]            merged_row [2];
  logic [DEPTH-1:0][63:0]                 merged_entry [2];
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
      merged_row[option] = kept_row[option];
      merged_entry[option] = kept_entry[option];
      merged_drop[option] = 1'b0;
      if (write_valid) begin
        if (|kept_match[option]) begin
          for (int slot = 0; slot < DEPTH; slot++) begin
            if (kept_match[option][slot]) begin
              merged_entry[option][slot] = write_entry;
            end
          end
        end else if (|kept_free[option]) begin
          for (int slot = 0; slot < DEPTH; slot++) begin
            if (kept_free[option][slot]) begin
              merged_used[option][slot] = 1'b1;
              merged_row[option][slot] = write_row;
              merged_entry[option][slot] = write_entry;
            end
          end
        end else begin
          merged_drop[option] = 1'b1;
        end
      end
    end
  end

  assign next_used = drain ? merged_used[1] : merged_used[0];
  assign next_row = drain ? merged_row[1] : merged_row[0];
  assign next_entry = drain ? merged_entry[1] : merged_entry[0];
  assign drop = drain ? merged_drop[1] : merged_drop[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
    end else begin
      used <= next_used;
    end
  end

  always_ff @(posedge clk) begin
    row <= next_row;
    entry <= next_entry;
  end

  // used slots stay contiguous and hold distinct rows
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (used & (used + 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(lookup_match));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(write_match));

endmodule
