module pfe_region_table
  import pfe_pkg::*;
#(
  parameter int NUM_REGIONS = 16
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               write,
  input  logic [REGION_W-1:0]                select,
  input  logic [2:0]                         word,
  input  logic [31:0]                        write_data,
  output logic [31:0]                        read_data,
  output logic [NUM_REGIONS-1:0]             active,
  output logic [NUM_REGIONS-1:0][LINE_W-1:0] base,
  output logic [NUM_REGIONS-1:0][LINE_W-1:0] limit
);

  localparam int NUM_WORDS = 4;
  localparam int WORD_BASE_LO = 0;
  localparam int WORD_BASE_HI = 1;
  localparam int WORD_LIMIT_LO = 2;
  localparam int WORD_LIMIT_HI = 3;
  localparam int WORD_CTRL = 4;
  localparam int HI_W = LINE_W - 32;

  logic [NUM_REGIONS-1:0][NUM_WORDS-1:0][31:0] staged;
  logic [NUM_REGIONS-1:0][NUM_WORDS-1:0]       written;
  logic [NUM_REGIONS-1:0]                      refused;

  // write decode
  logic [NUM_REGIONS-1:0]                select_write;
  logic [NUM_REGIONS-1:0][NUM_WORDS-1:0] word_write;
  logic [NUM_REGIONS-1:0]                ctrl_write;
  logic [NUM_REGIONS-1:0]                commit;

  always_comb begin
    for (int r = 0; r < NUM_REGIONS; r++) begin
      select_write[r] = write & (select == REGION_W'(r));
      for (int k = 0; k < NUM_WORDS; k++) begin
        word_write[r][k] = select_write[r] & (word == 3'(k));
      end
      ctrl_write[r] = select_write[r] & (word == 3'(WORD_CTRL));
      commit[r] = ctrl_write[r] & write_data[0] & (&written[r]);
    end
  end

  // reset opens every gate, so that the synchronous clear reaches the gated registers
  for (genvar r = 0; r < NUM_REGIONS; r++) begin : gen_region

    // staged words
    for (genvar k = 0; k < NUM_WORDS; k++) begin : gen_word
      localparam int WIDTH = (k == WORD_BASE_HI || k == WORD_LIMIT_HI) ? HI_W : 32;

      logic             word_clk;
      logic [WIDTH-1:0] stored;

      pfe_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (word_write[r][k] | reset),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (reset) begin
          stored <= '0;
        end else begin
          stored <= write_data[WIDTH-1:0];
        end
      end

      assign staged[r][k] = 32'(stored);
    end

    // written flags and state
    always_ff @(posedge clk) begin
      if (reset) begin
        written[r] <= '0;
        active[r] <= 1'b0;
        refused[r] <= 1'b0;
      end else begin
        written[r] <= written[r] | word_write[r];
        if (ctrl_write[r]) begin
          active[r] <= commit[r] | (active[r] & write_data[0]);
          refused[r] <= write_data[0] & ~commit[r];
        end
      end
    end

    // active copy
    logic              active_clk;
    logic [LINE_W-1:0] active_base;
    logic [LINE_W-1:0] active_limit;

    pfe_clock_gate u_active_gate (
      .clk        (clk),
      .enable     (commit[r] | reset),
      .test_enable(scan_en),
      .gated_clk  (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (reset) begin
        active_base <= '0;
        active_limit <= '0;
      end else begin
        active_base <= {staged[r][WORD_BASE_HI][HI_W-1:0], staged[r][WORD_BASE_LO]};
        active_limit <= {staged[r][WORD_LIMIT_HI][HI_W-1:0], staged[r][WORD_LIMIT_LO]};
      end
    end

    assign base[r] = active_base;
    assign limit[r] = active_limit;

  end

  // register read
  always_comb begin
    read_data = '0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      if (select == REGION_W'(r)) begin
        if (word < 3'(NUM_WORDS)) begin
          read_data = staged[r][word[1:0]];
        end else if (word == 3'(WORD_CTRL)) begin
          read_data = {24'd0, written[r], 2'b00, refused[r], active[r]};
        end
      end
    end
  end

`ifndef SYNTHESIS
  // A random start state need not keep this rule, so it is checked only once a reset has been seen.
  bit reset_seen;

  pfe_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen(reset_seen));

  // A region can only be active with every staged word written. The check is procedural, since
  // the random-start simulation fails the concurrent form at the first edge despite its disable.
  for (genvar r = 0; r < NUM_REGIONS; r++) begin : gen_check
    always @(posedge clk) begin
      if (reset === 1'b0 && reset_seen) begin
        assert (!active[r] || &written[r]);
      end
    end
  end
`endif

endmodule
