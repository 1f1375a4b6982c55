module pfe_issue
  import pfe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,
  input  logic                                    ready,
  input  logic                                    issue_en,
  input  logic [7:0]                              credit_limit,
  input  logic [NUM_BANKS-1:0]                    enqueue_valid,
  input  logic [NUM_BANKS-1:0][QUEUE_ENTRY_W-1:0] enqueue_entry,
  output logic [NUM_BANKS-1:0]                    queue_full,
  output logic                                    pf_valid,
  output logic [PF_DATA_W-1:0]                    pf_data,
  input  logic                                    pf_credit,
  output logic [7:0]                              credit_count,
  output logic                                    record_valid,
  output logic [LINE_W-1:0]                       record_line,
  output logic [STREAM_W-1:0]                     record_stream,
  output logic [EVENT_W-1:0]                      issued,
  output logic [EVENT_W-1:0]                      credit_drop
);

  localparam int LANE_W = BANK_W;
  localparam int DEPTH_W = 6;

  // queue state
  logic [NUM_LANES-1:0][DEPTH_W-1:0] write_pointer;
  logic [NUM_LANES-1:0][DEPTH_W-1:0] read_pointer;
  logic [NUM_LANES-1:0][DEPTH_W:0]   occupancy;
  logic [NUM_LANES-1:0]              lane_ready;
  logic [NUM_LANES-1:0]              grant;
  logic [NUM_LANES-1:0][63:0]        queue_data;

  // occupancy never exceeds 64, so its top bit alone marks a full queue
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      queue_full[lane] = occupancy[lane][DEPTH_W];
      lane_ready[lane] = occupancy[lane] != '0;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    pfe_regfile_64x64 u_queue (
      .clk         (clk),
      .scan_en     (scan_en),
      .write_enable(enqueue_valid[lane]),
      .write_addr  (write_pointer[lane]),
      .write_data  ({3'b000, enqueue_entry[lane]}),
      .read_enable (grant[lane]),
      .read_addr   (read_pointer[lane]),
      .read_data   (queue_data[lane])
    );
  end

  // stage r: round-robin arbiter
  logic [LANE_W-1:0]    round_robin;
  logic                 can_issue;
  logic [NUM_LANES-1:0] request;
  logic [NUM_LANES-1:0] upper_request;
  logic [NUM_LANES-1:0] pick;
  logic                 issue;
  logic [LANE_W-1:0]    grant_lane;

  assign can_issue = issue_en & (credit_count != '0);
  assign request = lane_ready & {NUM_LANES{can_issue}};

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      upper_request[lane] = request[lane] & (LANE_W'(lane) >= round_robin);
    end
  end

  assign pick = (|upper_request) ? upper_request : request;
  assign grant = pick & (~pick + 1'b1);
  assign issue = |request;

  always_comb begin
    grant_lane = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      grant_lane = grant_lane | (LANE_W'(lane) & {LANE_W{grant[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin <= '0;
    end else if (issue) begin
      round_robin <= grant_lane + 1'b1;
    end
  end

  // queue pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (enqueue_valid[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 1'b1;
        end
        if (grant[lane]) begin
          read_pointer[lane] <= read_pointer[lane] + 1'b1;
        end
        if (enqueue_valid[lane] & ~grant[lane]) begin
          occupancy[lane] <= occupancy[lane] + 1'b1;
        end else if (~enqueue_valid[lane] & grant[lane]) begin
          occupancy[lane] <= occupancy[lane] - 1'b1;
        end
      end
    end
  end

  // credits: a returned credit is sampled at the port and added one edge later
  logic       credit_return;
  logic [7:0] credit_after_grant;
  logic       credit_keep;
  logic       credit_dropped;

  assign credit_after_grant = credit_count - 8'(issue);
  assign credit_keep = credit_after_grant < credit_limit;
  assign credit_dropped = credit_return & ~credit_keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credit_count <= '0;
      credit_drop <= '0;
    end else begin
      credit_return <= pf_credit & ready;
      credit_count <= credit_after_grant + 8'(credit_return & credit_keep);
      credit_drop <= EVENT_W'(credit_dropped);
    end
  end

  // stage a: request register
  logic                     a_valid;
  logic [LANE_W-1:0]        a_lane;
  logic [QUEUE_ENTRY_W-1:0] a_entry;
  logic [31:0]              sequence_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_lane <= grant_lane;
    end
  end

  assign a_entry = queue_data[a_lane][QUEUE_ENTRY_W-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      pf_valid <= 1'b0;
      pf_data <= '0;
      sequence_count <= '0;
    end else begin
      pf_valid <= a_valid;
      if (a_valid) begin
        pf_data <= {sequence_count, a_lane, a_entry};
        sequence_count <= sequence_count + 1'b1;
      end
    end
  end

  // the tracker records the request on the port
  assign record_valid = pf_valid;
  assign record_line = pf_data[LINE_W-1:0];
  assign record_stream = pf_data[LINE_W+STREAM_W-1:LINE_W];

  assign issued = EVENT_W'(pf_valid);

  // invariants
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_check
`ifndef SYNTHESIS
    always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(enqueue_valid[lane] && queue_full[lane]));
    always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (occupancy[lane] <= 7'd64);
    always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (occupancy[lane][DEPTH_W-1:0] == DEPTH_W'(write_pointer[lane] - read_pointer[lane]));
`endif
  end

`ifndef SYNTHESIS
  // the checks start once a reset has been seen
  pfe_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen());

  always @(posedge clk) if (reset === 1'b0 && u_reset_seen.seen) assert (!(issue) || (credit_count != '0));
`endif

endmodule
