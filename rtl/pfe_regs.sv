module pfe_regs
  import pfe_pkg::*;
#(
  parameter int NUM_REGIONS = 16
) (
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  init_active,
  input  logic                                  mgmt_clk,
  input  logic                                  mgmt_reset,
  input  logic                                  cfg_req,
  input  logic                                  cfg_we,
  input  logic [11:0]                           cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic                                  cfg_ack,
  output logic [31:0]                           cfg_rdata,
  output logic                                  stride_en,
  output logic                                  pointer_en,
  output logic                                  issue_en,
  output logic [DEGREE_W-1:0]                   max_degree,
  output logic [23:0]                           filter_window,
  output logic                                  filter_window_write,
  output logic [7:0]                            credit_limit,
  input  logic [7:0]                            credit_count,
  input  logic [EPOCH_W-1:0]                    epoch,
  input  logic [NUM_COUNTERS-1:0][EVENT_W-1:0]  events,
  output logic                                  region_write,
  output logic [REGION_W-1:0]                   region_select,
  output logic [2:0]                            region_word,
  output logic [31:0]                           region_write_data,
  input  logic [31:0]                           region_read_data
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_MAX_DEGREE = 10'h001;
  localparam logic [9:0] WORD_FILTER_WINDOW = 10'h002;
  localparam logic [9:0] WORD_CREDIT_LIMIT = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_ID = 10'h005;
  localparam logic [9:0] WORD_COUNTER = 10'h010;
  localparam logic [6:0] BLOCK_REGION = 7'h10;
  localparam logic [23:0] ID_CODE = 24'h504645;

  // management side
  logic        request;
  logic        hold_we;
  logic [11:2] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ack;
  logic [31:0] core_read_data;

  pfe_cfg_mgmt u_mgmt (
    .clk           (mgmt_clk),
    .reset         (mgmt_reset),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request       (request),
    .hold_we       (hold_we),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .core_ack      (core_ack),
    .core_read_data(core_read_data)
  );

  // core side
  logic        access;
  logic [31:0] read_value;

  pfe_cfg_core u_core (
    .clk        (core_clk),
    .reset      (core_reset),
    .init_active(init_active),
    .request    (request),
    .acknowledge(core_ack),
    .access     (access),
    .read_value (read_value),
    .read_data  (core_read_data)
  );

  // address decode
  logic [9:0] word_addr;
  logic       write;
  logic [4:0] counter_index;
  logic       counter_hit;
  logic [6:0] region_index;
  logic       region_hit;

  assign word_addr = hold_addr[11:2];
  assign write = access && hold_we;

  assign counter_index = 5'(word_addr - WORD_COUNTER);
  assign counter_hit = (word_addr >= WORD_COUNTER) && (word_addr < WORD_COUNTER + 10'(NUM_COUNTERS));

  assign region_index = hold_addr[11:5] - BLOCK_REGION;
  assign region_hit = (hold_addr[11:5] >= BLOCK_REGION) && (region_index < 7'(NUM_REGIONS)) && (hold_addr[4:2] <= 3'd4);

  // region table
  assign region_write = write && region_hit;
  assign region_select = REGION_W'(region_index);
  assign region_word = hold_addr[4:2];
  assign region_write_data = hold_wdata;

  // control registers
  logic [DEGREE_W-1:0] degree_written;

  always_comb begin
    if (hold_wdata[DEGREE_W-1:0] == '0) begin
      degree_written = DEGREE_W'(1);
    end else if (hold_wdata[DEGREE_W-1:0] > DEGREE_W'(NUM_SLOTS)) begin
      degree_written = DEGREE_W'(NUM_SLOTS);
    end else begin
      degree_written = hold_wdata[DEGREE_W-1:0];
    end
  end

  assign filter_window_write = write && (word_addr == WORD_FILTER_WINDOW);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stride_en <= 1'b1;
      pointer_en <= 1'b1;
      issue_en <= 1'b1;
      max_degree <= DEGREE_W'(NUM_SLOTS);
      filter_window <= 24'h010000;
      credit_limit <= 8'hFF;
    end else if (write) begin
      if (word_addr == WORD_CTRL) begin
        stride_en <= hold_wdata[0];
        pointer_en <= hold_wdata[1];
        issue_en <= hold_wdata[2];
      end
      if (word_addr == WORD_MAX_DEGREE) begin
        max_degree <= degree_written;
      end
      if (word_addr == WORD_FILTER_WINDOW) begin
        filter_window <= hold_wdata[23:0];
      end
      if (word_addr == WORD_CREDIT_LIMIT) begin
        credit_limit <= hold_wdata[7:0];
      end
    end
  end

  // event counters
  logic [NUM_COUNTERS-1:0][31:0] count;

  pfe_counters u_counters (
    .clk   (core_clk),
    .reset (core_reset),
    .events(events),
    .count (count)
  );

  logic [31:0] counter_value;

  always_comb begin
    counter_value = '0;
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      if (counter_index == 5'(counter)) begin
        counter_value = count[counter];
      end
    end
  end

  // read data, the value at the start of the access cycle
  always_comb begin
    read_value = '0;
    if (region_hit) begin
      read_value = region_read_data;
    end else if (counter_hit) begin
      read_value = counter_value;
    end else begin
      case (word_addr)
        WORD_CTRL: read_value = {29'b0, issue_en, pointer_en, stride_en};
        WORD_MAX_DEGREE: read_value = 32'(max_degree);
        WORD_FILTER_WINDOW: read_value = 32'(filter_window);
        WORD_CREDIT_LIMIT: read_value = 32'(credit_limit);
        WORD_STATUS: read_value = 32'({epoch, credit_count});
        WORD_ID: read_value = {ID_CODE, 8'(NUM_REGIONS)};
        default: read_value = '0;
      endcase
    end
  end

endmodule
