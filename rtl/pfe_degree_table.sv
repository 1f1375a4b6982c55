module pfe_degree_table
  import pfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                take_valid,
  input  logic [STREAM_W-1:0] take_stream,
  output logic signed [3:0]   take_sum,
  input  logic                up_valid,
  input  logic [STREAM_W-1:0] up_stream,
  input  logic                down_valid,
  input  logic [STREAM_W-1:0] down_stream,
  output logic [EVENT_W-1:0]  drop
);

  localparam int ENTRIES = 8;
  localparam logic [3:0] SUM_HIGH = 4'b0100;
  localparam logic [3:0] SUM_LOW = 4'b1100;

  // adjustments arrive late from the tracker's read data, so they are registered and applied
  // in the next cycle ahead of its take, which keeps the order take, up, down of every cycle
  logic [1:0]                       adjust_valid;
  logic [1:0][STREAM_W-1:0]         adjust_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      adjust_valid <= '0;
    end else begin
      adjust_valid <= {down_valid, up_valid};
    end
  end

  always_ff @(posedge clk) begin
    adjust_stream <= {down_stream, up_stream};
  end

  // entry 0 is the oldest, and used entries are contiguous from it
  logic [ENTRIES-1:0]               used;
  logic [ENTRIES-1:0][STREAM_W-1:0] stream;
  logic [ENTRIES-1:0][3:0]          sum;

  // every compare is made against the registered table, so the steps below only select
  logic [ENTRIES-1:0]               up_match;
  logic [ENTRIES-1:0]               down_match;
  logic [ENTRIES-1:0]               take_match;
  logic                             up_is_down;
  logic                             take_is_up;
  logic                             take_is_down;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      up_match[index] = used[index] & (stream[index] == adjust_stream[0]);
      down_match[index] = used[index] & (stream[index] == adjust_stream[1]);
      take_match[index] = used[index] & (stream[index] == take_stream);
    end
  end

  assign up_is_down = adjust_stream[0] == adjust_stream[1];
  assign take_is_up = take_stream == adjust_stream[0];
  assign take_is_down = take_stream == adjust_stream[1];

  // last cycle's up, then its down, each pushing out the oldest entry when the table is full
  logic       up_new;
  logic       up_drop;
  logic       down_on_new;
  logic       down_new;
  logic       down_drop;
  logic [1:0] drop_count;

  assign up_new = adjust_valid[0] & ~(|up_match);
  assign up_drop = up_new & used[ENTRIES-1];
  assign down_on_new = adjust_valid[1] & up_new & up_is_down;
  assign down_new = adjust_valid[1] & ~down_on_new & ~(|(down_match & ~ENTRIES'(up_drop)));
  assign down_drop = down_new & (used[ENTRIES-1] | (up_new & used[ENTRIES-2]));
  assign drop_count = {1'b0, up_drop} + {1'b0, down_drop};

  // table with the new entries appended after the used ones
  localparam int SPAN = ENTRIES + 3;

  logic [SPAN-1:0]               span_used;
  logic [SPAN-1:0][STREAM_W-1:0] span_stream;
  logic [SPAN-1:0][3:0]          span_sum;
  logic [SPAN-1:0]               span_take;
  logic [SPAN-1:0]               first_free;
  logic [SPAN-1:0]               second_free;
  logic [3:0]                    adjusted;

  always_comb begin
    for (int index = 0; index < SPAN; index++) begin
      if (index == 0) begin
        first_free[index] = ~used[0];
        second_free[index] = 1'b0;
      end else if (index < ENTRIES) begin
        first_free[index] = ~used[index] & used[index-1];
        second_free[index] = first_free[index-1];
      end else if (index == ENTRIES) begin
        first_free[index] = used[ENTRIES-1];
        second_free[index] = first_free[index-1];
      end else begin
        first_free[index] = 1'b0;
        second_free[index] = first_free[index-1];
      end

      span_used[index] = 1'b0;
      span_stream[index] = '0;
      span_sum[index] = '0;
      span_take[index] = 1'b0;
      adjusted = '0;
      if (index < ENTRIES && used[index]) begin
        adjusted = sum[index];
        if (adjust_valid[0] && up_match[index] && adjusted != SUM_HIGH) begin
          adjusted = adjusted + 4'd1;
        end
        if (adjust_valid[1] && down_match[index] && adjusted != SUM_LOW) begin
          adjusted = adjusted - 4'd1;
        end
        span_used[index] = 1'b1;
        span_stream[index] = stream[index];
        span_sum[index] = adjusted;
        span_take[index] = take_match[index];
      end else if (up_new && first_free[index]) begin
        span_used[index] = 1'b1;
        span_stream[index] = adjust_stream[0];
        span_sum[index] = down_on_new ? 4'b0000 : 4'b0001;
        span_take[index] = take_is_up;
      end else if (down_new && (up_new ? second_free[index] : first_free[index])) begin
        span_used[index] = 1'b1;
        span_stream[index] = adjust_stream[1];
        span_sum[index] = 4'b1111;
        span_take[index] = take_is_down;
      end
      span_take[index] = span_take[index] & take_valid;
    end
  end

  // the descriptor in its cycle 2 takes its stream's sum, unless the entry was pushed out
  logic [SPAN-1:0] span_dropped;

  assign span_dropped = {{(SPAN-2){1'b0}}, drop_count == 2'd2, drop_count != 2'd0};

  always_comb begin
    take_sum = '0;
    for (int index = 0; index < SPAN; index++) begin
      take_sum = take_sum | ({4{span_take[index] & ~span_dropped[index]}} & span_sum[index]);
    end
  end

  // Drop the pushed-out entries at the front and close the gap of the taken one. The
  // table is compacted for each possible drop count, and the late count only selects.
  localparam int DROPS = 3;

  logic [DROPS-1:0][SPAN-1:0]                  taken_before;
  logic [DROPS-1:0][ENTRIES-1:0]               shifted_used;
  logic [DROPS-1:0][ENTRIES-1:0][STREAM_W-1:0] shifted_stream;
  logic [DROPS-1:0][ENTRIES-1:0][3:0]          shifted_sum;
  logic [ENTRIES-1:0]                          next_used;
  logic [ENTRIES-1:0][STREAM_W-1:0]            next_stream;
  logic [ENTRIES-1:0][3:0]                     next_sum;

  for (genvar drops = 0; drops < DROPS; drops++) begin : gen_drops
    logic [SPAN-1:0] kept_take;

    assign kept_take = span_take & ~((SPAN'(1) << drops) - 1'b1);

    for (genvar index = 0; index < SPAN; index++) begin : gen_taken
      assign taken_before[drops][index] = |kept_take[index:0];
    end

    for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
      localparam int FIRST = index + drops;

      assign shifted_used[drops][index] = taken_before[drops][FIRST] ? span_used[FIRST+1] : span_used[FIRST];
      assign shifted_stream[drops][index] = taken_before[drops][FIRST] ? span_stream[FIRST+1] : span_stream[FIRST];
      assign shifted_sum[drops][index] = taken_before[drops][FIRST] ? span_sum[FIRST+1] : span_sum[FIRST];
    end
  end

  always_comb begin
    next_used = shifted_used[0];
    next_stream = shifted_stream[0];
    next_sum = shifted_sum[0];
    if (drop_count == 2'd1) begin
      next_used = shifted_used[1];
      next_stream = shifted_stream[1];
      next_sum = shifted_sum[1];
    end
    if (drop_count == 2'd2) begin
      next_used = shifted_used[2];
      next_stream = shifted_stream[2];
      next_sum = shifted_sum[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      drop <= '0;
    end else begin
      used <= next_used;
      drop <= EVENT_W'(drop_count);
    end
  end

  always_ff @(posedge clk) begin
    stream <= next_stream;
    sum <= next_sum;
  end

`ifndef SYNTHESIS
  // the checks start once a reset has been seen
  pfe_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen());

  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert ((used & (used + 1'b1)) == '0);
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert ($onehot0(span_take & ~span_dropped));
`endif

endmodule
