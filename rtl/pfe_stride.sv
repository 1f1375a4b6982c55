module pfe_stride
  import pfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               init_active,
  input  logic [ROW_W-1:0]                   init_row,
  input  logic                               stride_en,
  input  logic [DEGREE_W-1:0]                max_degree,
  input  logic                               d1_valid,
  input  logic [LINE_W-1:0]                  d1_line,
  input  logic [STREAM_W-1:0]                d1_stream,
  input  logic                               adjust_up_valid,
  input  logic [STREAM_W-1:0]                adjust_up_stream,
  input  logic                               adjust_down_valid,
  input  logic [STREAM_W-1:0]                adjust_down_stream,
  output logic [NUM_SLOTS-1:0]               proposal_valid,
  output logic [NUM_SLOTS-1:0][LINE_W-1:0]   proposal_line,
  output logic [NUM_SLOTS-1:0][INDEX_W-1:0]  proposal_index,
  output logic [STREAM_W-1:0]                proposal_stream,
  output logic [EVENT_W-1:0]                 proposed,
  output logic [EVENT_W-1:0]                 writeback_drop,
  output logic [EVENT_W-1:0]                 adjust_drop
);

  // k times a stride fits in 19 bits for k up to 5
  localparam int MULTIPLE_W = 19;
  localparam logic [63:0] INIT_ENTRY = 64'h1000_0000_0000_0000;

  // pipeline registers, named by the descriptor's cycle
  logic                      c2_valid;
  logic [LINE_W-1:0]         c2_line;
  logic [STREAM_W-1:0]       c2_stream;
  logic [LINE_W-1:0]         c2_near_diff;
  logic [2:0]                c2_match;
  logic                      c2_buffer_hit;
  logic [1:0]                c2_buffer_slot;

  logic                      c3_valid;
  logic [LINE_W-1:0]         c3_line;
  logic [STREAM_W-1:0]       c3_stream;
  logic                      c3_match_near;
  logic                      c3_use_read;
  logic [63:0]               c3_read_entry;
  logic [63:0]               c3_base_entry;
  logic [3:0]                c3_adjust;
  logic                      c3_near_zero;
  logic                      c3_near_fits;
  logic [MULTIPLE_W-1:0]     c3_near_low;
  logic [STRIDE_W-1:0]       c3_near_stride;
  logic [MULTIPLE_W-1:0]     c3_near_triple;
  logic [MULTIPLE_W-1:0]     c3_near_quintuple;
  logic                      c3_near_nonzero;

  logic                      c4_valid;
  logic [LINE_W-1:0]         c4_line;
  logic [STREAM_W-1:0]       c4_stream;
  logic [STRIDE_W-1:0]       c4_stride;
  logic [MULTIPLE_W-1:0]     c4_triple;
  logic [MULTIPLE_W-1:0]     c4_quintuple;
  logic                      c4_nonzero;
  logic [CONF_W-1:0]         c4_conf;
  logic [DEGREE_W-1:0]       c4_degree;
  logic                      c4_propose;
  logic                      c4_farthest;
  logic [63:0]               c4_entry;

  logic [63:0]               c5_entry;

  // banks and write buffers
  logic [NUM_BANKS-1:0]             bank_read;
  logic [NUM_BANKS-1:0][63:0]       read_data;
  logic [NUM_BANKS-1:0]             buffer_hit;
  logic [NUM_BANKS-1:0][1:0]        buffer_slot;
  logic [NUM_BANKS-1:0][63:0]       buffer_entry;
  logic [NUM_BANKS-1:0]             buffer_write;
  logic [NUM_BANKS-1:0]             buffer_drop;
  logic [NUM_BANKS-1:0]             head_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0]  head_row;
  logic [NUM_BANKS-1:0][63:0]       head_entry;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic             bank_enable;
    logic             bank_write;
    logic [ROW_W-1:0] bank_address;
    logic [63:0]      bank_data;

    assign bank_read[bank] = d1_valid & (d1_stream[BANK_W-1:0] == BANK_W'(bank));
    assign buffer_write[bank] = c4_valid & (c4_stream[BANK_W-1:0] == BANK_W'(bank));

    // a cycle-1 read takes the bank, the initialization or the buffer head writes it otherwise
    assign bank_enable = bank_read[bank] | init_active | head_valid[bank];
    assign bank_write = ~bank_read[bank];
    assign bank_address = bank_read[bank] ? d1_stream[STREAM_W-1:BANK_W] : (init_active ? init_row : head_row[bank]);
    assign bank_data = init_active ? INIT_ENTRY : head_entry[bank];

    pfe_sram_256x64 u_bank (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (bank_enable),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (bank_data),
      .rdata (read_data[bank])
    );

    pfe_stride_buffer u_buffer (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .read         (bank_read[bank]),
      .lookup_row   (d1_stream[STREAM_W-1:BANK_W]),
      .lookup_hit   (buffer_hit[bank]),
      .lookup_slot  (buffer_slot[bank]),
      .fetch_slot   (c2_buffer_slot),
      .fetch_entry  (buffer_entry[bank]),
      .write_valid  (buffer_write[bank]),
      .write_row    (c4_stream[STREAM_W-1:BANK_W]),
      .write_entry  (c4_entry),
      .head_valid   (head_valid[bank]),
      .head_row     (head_row[bank]),
      .head_entry   (head_entry[bank]),
      .drop         (buffer_drop[bank])
    );
  end

  // cycle 1: descriptors ahead with the same stream
  logic [2:0] d1_match;

  assign d1_match[0] = c2_valid & (c2_stream == d1_stream);
  assign d1_match[1] = c3_valid & (c3_stream == d1_stream);
  assign d1_match[2] = c4_valid & (c4_stream == d1_stream);

  always_ff @(posedge clk) begin
    if (reset) begin
      c2_valid <= 1'b0;
      c2_match <= '0;
      c2_buffer_hit <= 1'b0;
    end else begin
      c2_valid <= d1_valid;
      c2_match <= {3{d1_valid}} & d1_match;
      c2_buffer_hit <= d1_valid & buffer_hit[d1_stream[BANK_W-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    c2_line <= d1_line;
    c2_stream <= d1_stream;
    c2_near_diff <= d1_line - c2_line;
    c2_buffer_slot <= buffer_slot[d1_stream[BANK_W-1:0]];
  end

  // cycle 2: source other than the descriptor one ahead
  logic [63:0] c2_base_entry;
  logic [63:0] c2_buffer_entry;

  // The buffer entry found in cycle 1 is read out by its slot in cycle 2. It cannot move or
  // change in between: the bank does not drain while it is read, and a write-back to the same
  // row comes from the descriptor three ahead, which takes priority over the buffer anyway.
  assign c2_buffer_entry = buffer_entry[c2_stream[BANK_W-1:0]];

  always_comb begin
    if (c2_match[1]) begin
      c2_base_entry = c4_entry;
    end else if (c2_match[2]) begin
      c2_base_entry = c5_entry;
    end else begin
      c2_base_entry = c2_buffer_entry;
    end
  end

  // distance from the descriptor one ahead, whose last is its own line
  logic                  near_fits_stride;
  logic [MULTIPLE_W-1:0] near_low;

  assign near_fits_stride = (c2_near_diff[LINE_W-1:STRIDE_W-1] == '0) | (c2_near_diff[LINE_W-1:STRIDE_W-1] == '1);
  assign near_low = c2_near_diff[MULTIPLE_W-1:0];

  // degree adjustments
  logic signed [3:0] take_sum;

  pfe_degree_table u_degree_table (
    .clk         (clk),
    .reset       (reset),
    .take_valid  (c2_valid),
    .take_stream (c2_stream),
    .take_sum    (take_sum),
    .up_valid    (adjust_up_valid),
    .up_stream   (adjust_up_stream),
    .down_valid  (adjust_down_valid),
    .down_stream (adjust_down_stream),
    .drop        (adjust_drop)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      c3_valid <= 1'b0;
      c3_match_near <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
      c3_match_near <= c2_match[0];
    end
  end

  always_ff @(posedge clk) begin
    c3_line <= c2_line;
    c3_stream <= c2_stream;
    c3_use_read <= ~(c2_match[1] | c2_match[2] | c2_buffer_hit);
    c3_read_entry <= read_data[c2_stream[BANK_W-1:0]];
    c3_base_entry <= c2_base_entry;
    c3_adjust <= take_sum;
    c3_near_zero <= c2_near_diff == '0;
    c3_near_fits <= (c2_near_diff[LINE_W-1:MULTIPLE_W-1] == '0) | (c2_near_diff[LINE_W-1:MULTIPLE_W-1] == '1);
    c3_near_low <= near_low;
    c3_near_stride <= near_fits_stride ? c2_near_diff[STRIDE_W-1:0] : '0;
    c3_near_triple <= near_fits_stride ? near_low + {near_low[MULTIPLE_W-2:0], 1'b0} : '0;
    c3_near_quintuple <= near_fits_stride ? near_low + {near_low[MULTIPLE_W-3:0], 2'b00} : '0;
    c3_near_nonzero <= near_fits_stride & (c2_near_diff != '0);
  end

  // cycle 3: the base source, computed beside the loop
  logic [63:0]           base_entry;
  logic                  base_valid;
  logic [STRIDE_W-1:0]   base_stride;
  logic [LINE_W-1:0]     base_last;
  logic [MULTIPLE_W-1:0] base_single;
  logic [LINE_W-1:0]     base_diff;
  logic [MULTIPLE_W-1:0] base_low;
  logic                  base_fits_stride;
  logic                  base_renew;

  assign base_entry = c3_use_read ? c3_read_entry : c3_base_entry;
  assign base_valid = base_entry[63];
  assign base_stride = base_entry[57:42];
  assign base_last = base_entry[LINE_W-1:0];
  assign base_single = MULTIPLE_W'(signed'(base_stride));
  assign base_diff = c3_line - base_last;
  assign base_low = base_diff[MULTIPLE_W-1:0];
  assign base_fits_stride = (base_diff[LINE_W-1:STRIDE_W-1] == '0) | (base_diff[LINE_W-1:STRIDE_W-1] == '1);
  assign base_renew = base_valid & base_fits_stride;

  // last + k * stride == line, tested bit by bit without carrying through the subtraction
  logic [LINE_W-1:0]     base_once;
  logic [LINE_W-1:0]     base_twice;
  logic [LINE_W-1:0]     base_four;
  logic [LINE_W-1:0]     three_sum;
  logic [LINE_W-1:0]     three_carry;
  logic [LINE_W-1:0]     five_sum;
  logic [LINE_W-1:0]     five_carry;
  logic [5:1]            base_hit;

  assign base_once = LINE_W'(signed'(base_stride));
  assign base_twice = {base_once[LINE_W-2:0], 1'b0};
  assign base_four = {base_once[LINE_W-3:0], 2'b00};

  assign three_sum = base_last ^ base_once ^ base_twice;
  assign three_carry = {(base_last[LINE_W-2:0] & base_once[LINE_W-2:0]) | (base_last[LINE_W-2:0] & base_twice[LINE_W-2:0]) | (base_once[LINE_W-2:0] & base_twice[LINE_W-2:0]), 1'b0};
  assign five_sum = base_last ^ base_once ^ base_four;
  assign five_carry = {(base_last[LINE_W-2:0] & base_once[LINE_W-2:0]) | (base_last[LINE_W-2:0] & base_four[LINE_W-2:0]) | (base_once[LINE_W-2:0] & base_four[LINE_W-2:0]), 1'b0};

  assign base_hit[1] = sum_matches(base_last, base_once, c3_line);
  assign base_hit[2] = sum_matches(base_last, base_twice, c3_line);
  assign base_hit[3] = sum_matches(three_sum, three_carry, c3_line);
  assign base_hit[4] = sum_matches(base_last, base_four, c3_line);
  assign base_hit[5] = sum_matches(five_sum, five_carry, c3_line);

  function automatic logic sum_matches(input logic [LINE_W-1:0] first, input logic [LINE_W-1:0] second, input logic [LINE_W-1:0] target);
    logic [LINE_W-1:0] carry_in;
    logic [LINE_W-2:0] carry_out;
    carry_in = first ^ second ^ target;
    carry_out = (first[LINE_W-2:0] & second[LINE_W-2:0]) | (carry_in[LINE_W-2:0] & (first[LINE_W-2:0] ^ second[LINE_W-2:0]));
    sum_matches = ~carry_in[0] & (carry_in[LINE_W-1:1] == carry_out);
  endfunction

  // selected source
  logic                  source_valid;
  logic [STRIDE_W-1:0]   source_stride;
  logic [MULTIPLE_W-1:0] source_triple;
  logic [MULTIPLE_W-1:0] source_quintuple;
  logic                  source_nonzero;
  logic [CONF_W-1:0]     source_conf;
  logic [DEGREE_W-1:0]   source_degree;
  logic                  diff_zero;
  logic [5:1]            source_hit;
  logic [STRIDE_W-1:0]   renew_stride;
  logic [MULTIPLE_W-1:0] renew_triple;
  logic [MULTIPLE_W-1:0] renew_quintuple;
  logic                  renew_nonzero;
  logic [MULTIPLE_W-1:0] near_single;

  assign near_single = MULTIPLE_W'(signed'(c4_stride));

  always_comb begin
    if (c3_match_near) begin
      source_valid = 1'b1;
      source_stride = c4_stride;
      source_triple = c4_triple;
      source_quintuple = c4_quintuple;
      source_nonzero = c4_nonzero;
      source_conf = c4_conf;
      source_degree = c4_degree;
      diff_zero = c3_near_zero;
      source_hit[1] = c3_near_fits & (c3_near_low == near_single);
      source_hit[2] = c3_near_fits & (c3_near_low == {near_single[MULTIPLE_W-2:0], 1'b0});
      source_hit[3] = c3_near_fits & (c3_near_low == c4_triple);
      source_hit[4] = c3_near_fits & (c3_near_low == {near_single[MULTIPLE_W-3:0], 2'b00});
      source_hit[5] = c3_near_fits & (c3_near_low == c4_quintuple);
      renew_stride = c3_near_stride;
      renew_triple = c3_near_triple;
      renew_quintuple = c3_near_quintuple;
      renew_nonzero = c3_near_nonzero;
    end else begin
      source_valid = base_valid;
      source_stride = base_stride;
      source_triple = base_single + {base_single[MULTIPLE_W-2:0], 1'b0};
      source_quintuple = base_single + {base_single[MULTIPLE_W-3:0], 2'b00};
      source_nonzero = base_stride != '0;
      source_conf = base_entry[59:58];
      source_degree = base_entry[62:60];
      diff_zero = c3_line == base_last;
      source_hit = base_hit;
      renew_stride = base_renew ? base_low[STRIDE_W-1:0] : '0;
      renew_triple = base_renew ? base_low + {base_low[MULTIPLE_W-2:0], 1'b0} : '0;
      renew_quintuple = base_renew ? base_low + {base_low[MULTIPLE_W-3:0], 2'b00} : '0;
      renew_nonzero = base_renew & ~diff_zero;
    end
  end

  // merged degree for every old degree, so that the loop only selects
  logic [7:0][DEGREE_W-1:0] degree_merged;
  logic [7:0]               degree_same;
  logic [7:0]               reach_three;
  logic [7:0]               reach_four;
  logic [7:0]               reach_five;

  logic signed [4:0]        degree_limit;
  logic signed [4:0]        degree_sum [8];

  assign degree_limit = signed'({2'b00, max_degree});

  always_comb begin
    for (int degree = 0; degree < 8; degree++) begin
      degree_sum[degree] = 5'(degree) + 5'(signed'(c3_adjust));
      if (degree_sum[degree] < 5'sd1) begin
        degree_sum[degree] = 5'sd1;
      end
      if (degree_sum[degree] > degree_limit) begin
        degree_sum[degree] = degree_limit;
      end
      degree_merged[degree] = degree_sum[degree][DEGREE_W-1:0];
      degree_same[degree] = degree_sum[degree][DEGREE_W-1:0] == DEGREE_W'(degree);
      reach_three[degree] = degree_sum[degree] >= 5'sd2;
      reach_four[degree] = degree_sum[degree] >= 5'sd3;
      reach_five[degree] = degree_sum[degree] >= 5'sd4;
    end
  end

  // in-sequence test for k from 1 to degree' + 1
  logic [5:1] step_hit;
  logic       in_sequence;
  logic       keep;

  assign step_hit[1] = source_hit[1];
  assign step_hit[2] = source_hit[2];
  assign step_hit[3] = source_hit[3] & reach_three[source_degree];
  assign step_hit[4] = source_hit[4] & reach_four[source_degree];
  assign step_hit[5] = source_hit[5] & reach_five[source_degree];

  assign in_sequence = source_valid & source_nonzero & (|step_hit);
  assign keep = source_valid & (diff_zero | in_sequence);

  always_ff @(posedge clk) begin
    if (reset) begin
      c4_valid <= 1'b0;
      c4_propose <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
      c4_propose <= c3_valid & in_sequence & stride_en;
    end
  end

  always_ff @(posedge clk) begin
    c4_line <= c3_line;
    c4_stream <= c3_stream;
    c4_stride <= keep ? source_stride : renew_stride;
    c4_triple <= keep ? source_triple : renew_triple;
    c4_quintuple <= keep ? source_quintuple : renew_quintuple;
    c4_nonzero <= keep ? source_nonzero : renew_nonzero;
    if (in_sequence) begin
      c4_conf <= (source_conf == '1) ? source_conf : source_conf + 1'b1;
    end else if (keep) begin
      c4_conf <= source_conf;
    end else begin
      c4_conf <= '0;
    end
    c4_degree <= degree_merged[source_degree];
    c4_farthest <= step_hit[1] & (source_conf != '0) & degree_same[source_degree];
  end

  // cycle 4: write-back and proposals
  assign c4_entry = {1'b1, c4_degree, c4_conf, c4_stride, c4_line};

  always_ff @(posedge clk) begin
    c5_entry <= c4_entry;
  end

  logic [NUM_SLOTS-1:0][MULTIPLE_W-1:0] multiple;
  logic [NUM_SLOTS-1:0][MULTIPLE_W-1:0] offset;
  logic [NUM_SLOTS-1:0]                 next_valid;
  logic [NUM_SLOTS-1:0][LINE_W-1:0]     next_line;
  logic [2:0]                           next_count;

  assign multiple[0] = MULTIPLE_W'(signed'(c4_stride));
  assign multiple[1] = {multiple[0][MULTIPLE_W-2:0], 1'b0};
  assign multiple[2] = c4_triple;
  assign multiple[3] = {multiple[0][MULTIPLE_W-3:0], 2'b00};

  always_comb begin
    offset = multiple;
    if (c4_farthest) begin
      offset[0] = multiple[2'(c4_degree - 1'b1)];
    end
    next_count = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      next_line[slot] = c4_line + LINE_W'(signed'(offset[slot]));
      if (slot == 0) begin
        next_valid[slot] = c4_propose;
      end else begin
        next_valid[slot] = c4_propose & ~c4_farthest & (DEGREE_W'(slot) < c4_degree);
      end
      next_count = next_count + 3'(next_valid[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      proposal_valid <= '0;
      proposal_line <= '0;
      proposal_index <= '0;
      proposal_stream <= '0;
      proposed <= '0;
      writeback_drop <= '0;
    end else begin
      proposal_valid <= next_valid;
      if (c4_propose) begin
        proposal_line <= next_line;
        for (int slot = 0; slot < NUM_SLOTS; slot++) begin
          proposal_index[slot] <= line_index(next_line[slot]);
        end
        proposal_stream <= c4_stream;
      end
      proposed <= EVENT_W'(next_count);
      writeback_drop <= EVENT_W'(|buffer_drop);
    end
  end

  // at most one write-back a cycle, and none waits during the initialization
`ifndef SYNTHESIS
  // the checks start once a reset has been seen
  pfe_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen());

  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert ($onehot0(buffer_write));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(init_active) || (head_valid == '0));
  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(c4_valid) || (c4_degree != '0));
`endif

endmodule
