module pfe_scan
  import pfe_pkg::*;
#(
  parameter int NUM_REGIONS = 16
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               ready,
  input  logic                               pointer_en,
  input  logic                               fill_tvalid,
  input  logic [511:0]                       fill_tdata,
  input  logic [10:0]                        fill_tuser,
  input  logic [NUM_REGIONS-1:0]             region_active,
  input  logic [NUM_REGIONS-1:0][LINE_W-1:0] region_base,
  input  logic [NUM_REGIONS-1:0][LINE_W-1:0] region_limit,
  output logic [NUM_LANES-1:0]               pointer_valid,
  output logic [NUM_LANES-1:0][LINE_W-1:0]   pointer_line,
  output logic [NUM_LANES-1:0][INDEX_W-1:0]  pointer_index,
  output logic [NUM_LANES-1:0][REGION_W-1:0] pointer_region,
  output logic [STREAM_W-1:0]                pointer_stream,
  output logic [EVENT_W-1:0]                 accepted,
  output logic [EVENT_W-1:0]                 found
);

  // fill input register, without the byte offsets of the words
  logic                        fill_valid;
  logic [NUM_LANES-1:0][63:6]  fill_word;
  logic [STREAM_W-1:0]         fill_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_tvalid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_tvalid && ready) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        fill_word[i] <= fill_tdata[64*i+6+:58];
      end
      fill_stream <= fill_tuser;
    end
  end

  // pointer_en is taken in the compare cycle, together with the region table
  logic                compare_valid;
  logic [STREAM_W-1:0] compare_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= fill_valid & pointer_en;
    end
  end

  always_ff @(posedge clk) begin
    compare_stream <= fill_stream;
  end

  for (genvar i = 0; i < NUM_LANES; i++) begin : gen_lane
    pfe_scan_lane #(
      .NUM_REGIONS(NUM_REGIONS)
    ) u_lane (
      .clk           (clk),
      .reset         (reset),
      .fill_word     (fill_word[i]),
      .compare_valid (compare_valid),
      .region_active (region_active),
      .region_base   (region_base),
      .region_limit  (region_limit),
      .pointer_valid (pointer_valid[i]),
      .pointer_line  (pointer_line[i]),
      .pointer_index (pointer_index[i]),
      .pointer_region(pointer_region[i])
    );
  end

  // candidate stream
  always_ff @(posedge clk) begin
    pointer_stream <= compare_stream;
  end

  // events
  assign accepted = EVENT_W'(fill_valid);

  logic [EVENT_W-1:0] found_count;

  always_comb begin
    found_count = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      found_count = found_count + EVENT_W'(pointer_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      found <= '0;
    end else begin
      found <= found_count;
    end
  end

endmodule
