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
endmodule
