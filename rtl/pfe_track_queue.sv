module pfe_track_queue
  import pfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                push,
  input  logic [LINE_W-1:0]   push_line,
  input  logic [STREAM_W-1:0] push_stream,
  output logic                push_drop,
  input  logic                pop,
  output logic                head_valid,
  output logic [INDEX_W-1:0]  head_index,
  output logic [LINE_W-1:0]   head_line,
  output logic [STREAM_W-1:0] head_stream
);

  localparam int DEPTH = 4;
  localparam int RECORD_W = INDEX_W + STREAM_W + LINE_W;

  // shift register with the head in slot 0, so the bank select needs no read mux
  logic [2:0]                       count;
  logic [DEPTH-1:0][RECORD_W-1:0]   slot;
  logic [DEPTH-1:0][RECORD_W-1:0]   shifted;
  logic [RECORD_W-1:0]              incoming;
  logic                             accept;
  logic [2:0]                       fill_slot;

  assign incoming = {line_index(push_line), push_stream, push_line};
  assign accept = push && (count != 3'(DEPTH));
  assign push_drop = push && (count == 3'(DEPTH));
  assign fill_slot = pop ? count - 3'd1 : count;
  assign shifted = {slot[DEPTH-1], slot[DEPTH-1:1]};

  assign head_valid = (count != 3'd0);
  assign head_index = slot[0][RECORD_W-1 -: INDEX_W];
  assign head_stream = slot[0][LINE_W +: STREAM_W];
  assign head_line = slot[0][LINE_W-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count - 3'(pop) + 3'(accept);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (accept && (fill_slot == 3'(position))) begin
        slot[position] <= incoming;
      end else if (pop) begin
        slot[position] <= shifted[position];
      end
    end
  end

`ifndef SYNTHESIS
  // the checks start once a reset has been seen
  pfe_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen());

  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(pop) || (head_valid));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (count <= 3'(DEPTH));
`endif

endmodule
