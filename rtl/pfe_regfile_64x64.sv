module pfe_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic gated_clk;

  // the macro draws its clock energy whether or not it is enabled
  pfe_clock_gate u_gate (
    .clk        (clk),
    .enable     (write_enable | read_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk     (gated_clk),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rclk     (gated_clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(read_data)
  );

endmodule
