`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [41:0] FIRST_LINE = 42'h0_0900_0000;
  localparam int DESCRIPTORS = 12;
  localparam int CFG_TIMEOUT = 100;

  // ports
  logic          core_clk = 1'b0;
  logic          mgmt_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          mgmt_rst_n = 1'b0;
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [127:0]  desc_data = '0;
  logic          fill_tready;
  logic          pf_valid;
  logic [95:0]   pf_data;
  logic          pf_credit = 1'b0;
  logic          pf_credit_ready;
  logic          hit_ready;
  logic          cfg_req = 1'b0;
  logic          cfg_we = 1'b0;
  logic [11:0]   cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic [15:0]   scan_out;

  opuwo_pfe dut (
    .core_clk        (core_clk),
    .mgmt_clk        (mgmt_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .mgmt_rst_n      (mgmt_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .fill_tvalid     (1'b0),
    .fill_tready     (fill_tready),
    .fill_tdata      (512'h0),
    .fill_tuser      (11'h0),
    .pf_valid        (pf_valid),
    .pf_data         (pf_data),
    .pf_credit       (pf_credit),
    .pf_credit_ready (pf_credit_ready),
    .hit_valid       (1'b0),
    .hit_ready       (hit_ready),
    .hit_data        (64'h0),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // clocks, the register clock starting off the core phase
  initial begin
    forever begin
      #0.4673 core_clk = 1'b1;
      #0.4673 core_clk = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever begin
      #2.0 mgmt_clk = ~mgmt_clk;
    end
  end

  always #5.0 scan_clk = ~scan_clk;

  int  errors = 0;
  int  cycle = 0;
  bit  core_checked = 1'b0;
  bit  mgmt_checked = 1'b0;
  int  requests = 0;
  int  release_cycle = 0;
  int  ready_cycle = -1;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR cycle %0d, %0t ps: %s", cycle, $time, message);
    end
  endtask

  // every control output is known at every sampling edge once its reset has ended
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (core_checked) begin
      if ($isunknown({desc_ready, fill_tready, hit_ready, pf_credit_ready, pf_valid})) begin
        fail($sformatf("unknown control output: desc_ready %b fill_tready %b hit_ready %b pf_credit_ready %b pf_valid %b",
                       desc_ready, fill_tready, hit_ready, pf_credit_ready, pf_valid));
      end
      if (desc_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      if (pf_valid === 1'b1) begin
        requests = requests + 1;
        if ($isunknown(pf_data)) begin
          fail($sformatf("pf_data unknown: %h", pf_data));
        end else if (pf_data[41:0] !== FIRST_LINE + 42'(requests + 2) || pf_data[95:64] !== 32'(requests - 1)) begin
          fail($sformatf("request %0d: pf_data %h, expected line %h", requests, pf_data, FIRST_LINE + 42'(requests + 2)));
        end
      end
    end
  end

  always @(negedge mgmt_clk) begin
    if (mgmt_checked && $isunknown(cfg_ack)) begin
      fail($sformatf("cfg_ack is %b", cfg_ack));
    end
  end

  // four-phase register access
  task automatic cfg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge mgmt_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
      @(negedge mgmt_clk);
      waited = waited + 1;
    end
    if (waited >= CFG_TIMEOUT) begin
      fail($sformatf("no cfg_ack for the access to %h", address));
    end
    read_data = cfg_rdata;
    if (!write && $isunknown(cfg_rdata)) begin
      fail($sformatf("cfg_rdata unknown for %h: %h", address, cfg_rdata));
    end
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT) begin
      @(negedge mgmt_clk);
      waited = waited + 1;
    end
    if (waited >= CFG_TIMEOUT) begin
      fail($sformatf("cfg_ack stays high after the access to %h", address));
    end
  endtask

  initial begin
    logic [31:0] value;
    int waited;

    // both resets at their minimum length, from the unknown state of a power-up
    fork
      begin
        repeat (4) @(posedge mgmt_clk);
        #0.5;
        mgmt_rst_n = 1'b1;
        mgmt_checked = 1'b1;
      end
      begin
        repeat (4) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
        release_cycle = cycle + 1;
        @(negedge core_clk);
        core_checked = 1'b1;
      end
    join

    // the readies rise after the table initialization
    waited = 0;
    while (desc_ready !== 1'b1 && waited < 400) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    @(posedge core_clk);
    if (ready_cycle < 0) begin
      fail("readies did not rise after the core reset");
    end else if (ready_cycle - release_cycle > 262) begin
      fail($sformatf("readies rose %0d cycles after core_rst_n, at most 262 allowed", ready_cycle - release_cycle));
    end
    $display("readies rose %0d cycles after core_rst_n", ready_cycle - release_cycle);

    // a write and a read back, then the identification
    cfg_access(1'b1, 12'h004, 32'h1, value);
    cfg_access(1'b0, 12'h004, 32'h0, value);
    if (value !== 32'h1) begin
      fail($sformatf("MAX_DEGREE reads %h after a write of 1", value));
    end
    cfg_access(1'b0, 12'h014, 32'h0, value);
    if (value[31:8] !== 24'h504645) begin
      fail($sformatf("ID reads %h", value));
    end

    // credits, then one stream whose third descriptor on proposes the next line
    @(negedge core_clk);
    pf_credit = 1'b1;
    repeat (DESCRIPTORS) @(negedge core_clk);
    pf_credit = 1'b0;
    for (int i = 0; i < DESCRIPTORS; i++) begin
      desc_valid = 1'b1;
      desc_data = {64'h0000_0000_0000_0A11, 22'h0, FIRST_LINE + 42'(i)};
      @(negedge core_clk);
    end
    desc_valid = 1'b0;
    repeat (40) @(negedge core_clk);
    if (requests != DESCRIPTORS - 2) begin
      fail($sformatf("%0d requests from %0d descriptors, expected %0d", requests, DESCRIPTORS, DESCRIPTORS - 2));
    end

    $display("%0d requests, %0d errors", requests, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $display("ERROR watchdog, the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
