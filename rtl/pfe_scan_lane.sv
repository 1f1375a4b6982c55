module pfe_scan_lane
  import pfe_pkg::*;
#(
  parameter int NUM_REGIONS = 16
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic [63:6]                        fill_word,
  input  logic                               compare_valid,
  input  logic [NUM_REGIONS-1:0]             region_active,
  input  logic [NUM_REGIONS-1:0][LINE_W-1:0] region_base,
  input  logic [NUM_REGIONS-1:0][LINE_W-1:0] region_limit,
  output logic                               pointer_valid,
  output logic [LINE_W-1:0]                  pointer_line,
  output logic [INDEX_W-1:0]                 pointer_index,
  output logic [REGION_W-1:0]                pointer_region
);

  // region compare
  logic [LINE_W-1:0]      word_line;
  logic [NUM_REGIONS-1:0] word_hit;

  assign word_line = fill_word[LINE_W+5:6];

  always_comb begin
    for (int r = 0; r < NUM_REGIONS; r++) begin
      word_hit[r] = region_active[r] & (word_line >= region_base[r]) & (word_line < region_limit[r]);
    end
  end

  logic [LINE_W-1:0]      compare_line;
  logic                   compare_upper_zero;
  logic [NUM_REGIONS-1:0] compare_hit;

  always_ff @(posedge clk) begin
    compare_line <= word_line;
    compare_upper_zero <= (fill_word[63:LINE_W+6] == '0);
    compare_hit <= word_hit;
  end

  // lowest matching region
  logic [NUM_REGIONS-1:0] first_hit;
  logic                   lower_hit;
  logic [REGION_W-1:0]    hit_region;

  always_comb begin
    lower_hit = 1'b0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      first_hit[r] = compare_hit[r] & ~lower_hit;
      lower_hit = lower_hit | compare_hit[r];
    end
  end

  always_comb begin
    hit_region = '0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      hit_region = hit_region | ({REGION_W{first_hit[r]}} & REGION_W'(r));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_valid <= 1'b0;
    end else begin
      pointer_valid <= compare_valid & compare_upper_zero & (|compare_hit);
    end
  end

  always_ff @(posedge clk) begin
    pointer_line <= compare_line;
    pointer_index <= line_index(compare_line);
    pointer_region <= hit_region;
  end

endmodule
