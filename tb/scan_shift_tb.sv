`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 2048;
  localparam int MAX_SHIFTS = MAX_LENGTH + PATTERN_BITS;
  localparam int RESET_RELEASE = 500;

  // ports
  logic          core_clk = 1'b0;
  logic          mgmt_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          mgmt_rst_n = 1'b0;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          desc_ready;
  logic          fill_tready;
  logic          pf_valid;
  logic [95:0]   pf_data;
  logic          pf_credit_ready;
  logic          hit_ready;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;

  opuwo_pfe dut (
    .core_clk        (core_clk),
    .mgmt_clk        (mgmt_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .mgmt_rst_n      (mgmt_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_data       (128'h0),
    .fill_tvalid     (1'b0),
    .fill_tready     (fill_tready),
    .fill_tdata      (512'h0),
    .fill_tuser      (11'h0),
    .pf_valid        (pf_valid),
    .pf_data         (pf_data),
    .pf_credit       (1'b0),
    .pf_credit_ready (pf_credit_ready),
    .hit_valid       (1'b0),
    .hit_ready       (hit_ready),
    .hit_data        (64'h0),
    .cfg_req         (1'b0),
    .cfg_we          (1'b0),
    .cfg_addr        (12'h0),
    .cfg_wdata       (32'h0),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // the functional clocks keep running, so a chain that follows one of them shifts at the wrong rate
  always #0.4673 core_clk = ~core_clk;
  always #2.0 mgmt_clk = ~mgmt_clk;
  always #5.0 scan_clk = ~scan_clk;

  // chain lengths by scan port, as the stitching reported them
  logic [31:0] length_mem [0:CHAINS-1];
  int          chain_length [0:CHAINS-1];
  bit          pattern [0:CHAINS-1][0:MAX_SHIFTS-1];
  int          compared [0:CHAINS-1];
  int          mismatches [0:CHAINS-1];
  int          unknown [0:CHAINS-1];
  bit          polarity_known [0:CHAINS-1];
  bit          inverted [0:CHAINS-1];
  int          errors = 0;

  initial begin
    string chains_file;
    int seed;
    int shifts;
    int expected;
    logic seen;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("ERROR no +chains=FILE with the chain lengths");
      $display("BENCH FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length_mem[c] = 32'hFFFF_FFFF;
    end
    $readmemh(chains_file, length_mem);
    shifts = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length_mem[c] == 32'hFFFF_FFFF || length_mem[c] == 0 || length_mem[c] > MAX_LENGTH) begin
        $display("ERROR chain %0d has no usable length in %s", c, chains_file);
        $display("BENCH FAIL");
        $finish;
      end
      chain_length[c] = int'(length_mem[c]);
      if (chain_length[c] + PATTERN_BITS > shifts) begin
        shifts = chain_length[c] + PATTERN_BITS;
      end
      compared[c] = 0;
      mismatches[c] = 0;
      unknown[c] = 0;
      polarity_known[c] = 1'b0;
      inverted[c] = 1'b0;
    end

    // random bits, a different sequence on every chain
    seed = 32'h5CA7_0001;
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < MAX_SHIFTS; n++) begin
        pattern[c][n] = 1'($random(seed));
      end
    end

    // bit n is driven before shift edge n and leaves the chain of length L before edge n + L
    for (int n = 0; n < shifts; n++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= chain_length[c] && n < chain_length[c] + PATTERN_BITS) begin
          seen = scan_out[c];
          expected = pattern[c][n - chain_length[c]];
          compared[c] = compared[c] + 1;
          if ($isunknown(seen)) begin
            unknown[c] = unknown[c] + 1;
          end else begin
            if (!polarity_known[c]) begin
              polarity_known[c] = 1'b1;
              inverted[c] = (seen != 1'(expected));
            end
            if ((seen ^ inverted[c]) != 1'(expected)) begin
              mismatches[c] = mismatches[c] + 1;
              if (mismatches[c] <= 4) begin
                $display("ERROR chain %0d, shift %0d: scan_out %b, pattern bit %0d is %0d, polarity %s",
                         c, n, seen, n - chain_length[c], expected, inverted[c] ? "inverted" : "true");
              end
            end
          end
        end
      end
      if (n == RESET_RELEASE) begin
        core_rst_n = 1'b1;
        mgmt_rst_n = 1'b1;
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][n];
      end
    end

    // report
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: length %0d, %0d bits compared, %0d wrong, %0d unknown, %s",
               c, chain_length[c], compared[c], mismatches[c], unknown[c],
               !polarity_known[c] ? "no known bit" : (inverted[c] ? "inverted" : "true"));
      if (mismatches[c] != 0 || unknown[c] != 0 || compared[c] != PATTERN_BITS) begin
        errors = errors + 1;
      end
    end
    $display("%0d shifts, resets active for the first %0d", shifts, RESET_RELEASE + 1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d chains wrong", errors);
    end
    $finish;
  end

endmodule
