`timescale 1ns/1ps

module pfe_tb;

  localparam int MAX_STIM = 32768;
  localparam int MAX_EXPECT = 32768;
  localparam int MAX_CONFIG = 1024;
  localparam int NUM_COUNTERS = 17;
  localparam int MAX_LOG = 16384;
  localparam int PREDICT_DEPTH = 256;
  localparam int CFG_TIMEOUT = 400;
  localparam int PRINT_LIMIT = 40;
  localparam int ERROR_LIMIT = 400;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_MAX_DEGREE = 12'h004;
  localparam logic [11:0] ADDR_FILTER_WINDOW = 12'h008;
  localparam logic [11:0] ADDR_CREDIT_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ID = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;

  localparam int CNT_DESC_ACCEPTED = 0;
  localparam int CNT_FILL_ACCEPTED = 1;
  localparam int CNT_HIT_ACCEPTED = 2;
  localparam int CNT_PF_ISSUED = 3;
  localparam int CNT_STRIDE_PROPOSED = 4;
  localparam int CNT_POINTER_FOUND = 5;
  localparam int CNT_FILTER_DUPLICATE = 6;
  localparam int CNT_FILTER_CONFLICT_DROP = 7;
  localparam int CNT_FILTER_RECORD_DROP = 8;
  localparam int CNT_QUEUE_FULL_DROP = 9;
  localparam int CNT_TRACK_USEFUL = 12;
  localparam int CNT_TRACK_UNUSED = 13;
  localparam int CNT_TRACK_RECORD_DROP = 14;
  localparam int CNT_TRACK_WB_DROP = 15;
  localparam int CNT_CREDIT_DROP = 16;

  localparam int MODE_IDLE = 0;
  localparam int MODE_CASE = 1;
  localparam int MODE_TAIL = 2;
  localparam int MODE_GEN = 3;

  localparam int ENGINE_OFF = 0;
  localparam int ENGINE_POOL = 1;
  localparam int ENGINE_COUNT = 2;
  localparam int ENGINE_ALWAYS = 3;
  localparam int ENGINE_EARLY = 4;

  // ports
  logic          core_clk = 1'b0;
  logic          mgmt_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          mgmt_rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [127:0]  desc_data = '0;
  logic          fill_tvalid = 1'b0;
  logic          fill_tready;
  logic [511:0]  fill_tdata = '0;
  logic [10:0]   fill_tuser = '0;
  logic          pf_valid;
  logic [95:0]   pf_data;
  logic          pf_credit = 1'b0;
  logic          pf_credit_ready;
  logic          hit_valid = 1'b0;
  logic          hit_ready;
  logic [63:0]   hit_data = '0;
  logic          cfg_req = 1'b0;
  logic          cfg_we = 1'b0;
  logic [11:0]   cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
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
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .fill_tvalid     (fill_tvalid),
    .fill_tready     (fill_tready),
    .fill_tdata      (fill_tdata),
    .fill_tuser      (fill_tuser),
    .pf_valid        (pf_valid),
    .pf_data         (pf_data),
    .pf_credit       (pf_credit),
    .pf_credit_ready (pf_credit_ready),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // clocks
  real core_period = 0.9346;

  initial begin
    real high_time;
    real low_time;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.9346;
    end
    high_time = core_period / 2.0;
    low_time = core_period - high_time;
    forever begin
      #(low_time) core_clk = 1'b1;
      #(high_time) core_clk = 1'b0;
    end
  end

  // a held register clock stays high, a stopped scan clock low, both keep their edge grid
  bit mgmt_clock_hold = 1'b0;
  bit scan_clock_enable = 1'b1;

  // the register clock starts 1.37 ns late, so its edges drift through every core phase
  initial begin
    #1.37;
    forever begin
      #2.0 mgmt_clk = ~mgmt_clk | mgmt_clock_hold;
    end
  end

  initial begin
    forever begin
      #5.0 scan_clk = ~scan_clk & scan_clock_enable;
    end
  end

  // error reporting
  int errors = 0;
  int cycle = 0;
  int watchdog_cycle = 400000;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d, %0t ps: %s", cycle, $time, message);
    end
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
      forever begin
        #100.0;
      end
    end
  endtask

  // the simulator ends only at the end of the time step, so the caller is held until then
  task automatic abort_bench(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d, %0t ps: %s", cycle, $time, message);
    $display("BENCH FAIL");
    $finish;
    forever begin
      #100.0;
    end
  endtask

  task automatic arm_watchdog(input int cycles);
    watchdog_cycle = cycle + cycles;
  endtask

  // hash functions
  function automatic logic [10:0] stream_of(input logic [63:0] key);
    return key[10:0] ^ key[21:11] ^ key[32:22] ^ key[43:33] ^ key[54:44] ^ {2'b00, key[63:55]};
  endfunction

  function automatic logic [10:0] index_of(input logic [41:0] line);
    return line[10:0] ^ line[21:11] ^ line[32:22] ^ {2'b00, line[41:33]};
  endfunction

  function automatic logic [2:0] bank_of(input logic [41:0] line);
    logic [10:0] index;
    index = index_of(line);
    return index[2:0];
  endfunction

  function automatic logic [11:0] region_address(input int region, input int word);
    return 12'h200 + 12'(32 * region) + 12'(4 * word);
  endfunction

  function automatic logic [63:0] pointer_word(input logic [41:0] line);
    return {16'h0000, line, 6'h00};
  endfunction

  // case files, each word one bit wider than its format so that unloaded words show
  logic [32:0]   meta_mem [0:7];
  logic [44:0]   config_mem [0:MAX_CONFIG-1];
  logic [720:0]  stim_mem [0:MAX_STIM-1];
  logic [128:0]  expect_mem [0:MAX_EXPECT-1];
  logic [32:0]   counters_mem [0:NUM_COUNTERS-1];
  int            config_count = 0;
  int            stim_count = 0;
  int            expect_count = 0;
  int            drain_cycles = 0;

  // core agent state
  int            mode = MODE_IDLE;
  int            case_start = 0;
  int            case_end = 0;
  int            expect_index = 0;
  bit            case_done = 1'b0;
  bit            core_known = 1'b0;
  bit            ready_now = 1'b0;
  bit            ready_before = 1'b0;
  bit            expect_ready_high = 1'b0;
  int            ready_fall_cycle = 0;
  int            ready_rise_cycle = 0;
  realtime       ready_rise_time = 0;
  logic          pf_valid_now = 1'b0;
  int            issued_since_reset = 0;
  int            desc_since_reset = 0;
  int            fill_since_reset = 0;
  int            hit_since_reset = 0;
  int            first_desc_cycle = -1;
  int            first_fill_cycle = -1;
  int            first_hit_cycle = -1;
  logic [41:0]   first_desc_line = '0;
  int            quiet_cycles = 0;

  // credit count as the specification derives it from the port
  int            credit_model = 0;
  int            credit_limit_model = 255;
  int            credit_drops = 0;
  bit [3:0]      credit_history = '0;
  int            last_credit_cycle = -1;

  // fetch engine
  int            engine_mode = ENGINE_OFF;
  int            engine_free = 0;
  int            engine_pending = 0;

  // traffic generator
  logic [63:0]   gen_desc_key = '0;
  logic [41:0]   gen_desc_line = '0;
  logic [41:0]   gen_desc_stride = 42'd1;
  bit            gen_desc_enable = 1'b0;
  int            gen_desc_count = 0;
  int            gen_desc_limit = 0;
  bit            gen_fill_enable = 1'b0;
  int            gen_fill_count = 0;
  logic [41:0]   gen_pointer_line [0:3];
  logic [3:0]    gen_pointer_mask = '0;
  int            gen_pointer_period = 1;
  bit            gen_hit_enable = 1'b0;
  logic [41:0]   gen_hit_line = '0;
  int            gen_hit_count = 0;

  // directed transfers, each offered in one cycle
  bit            direct_fill = 1'b0;
  logic [511:0]  direct_fill_data = '0;
  logic [10:0]   direct_fill_user = '0;
  bit            direct_hit = 1'b0;
  logic [41:0]   direct_hit_line = '0;

  // stride predictions for a single stream with stride 1 and degree 1
  bit            predict_stride = 1'b0;
  int            predict_cycle [0:PREDICT_DEPTH-1];
  logic [41:0]   predict_line [0:PREDICT_DEPTH-1];
  int            predict_head = 0;
  int            predict_tail = 0;

  // logs of the current phase
  int            request_count = 0;
  int            request_cycle [0:MAX_LOG-1];
  logic [95:0]   request_data [0:MAX_LOG-1];
  int            fill_log_count = 0;
  int            fill_log_cycle [0:MAX_LOG-1];

  // throughput and latency of a played case
  bit            measure_latency = 1'b0;
  int            window_start = 0;
  int            window_end = 0;
  int            desc_offered = 0;
  int            desc_taken = 0;
  int            fill_offered = 0;
  int            fill_taken = 0;
  int            case_desc_count = 0;
  int            case_fill_count = 0;
  int            desc_edge [0:MAX_STIM-1];
  logic [41:0]   desc_line [0:MAX_STIM-1];
  int            desc_previous [0:MAX_STIM-1];
  int            desc_latency [0:MAX_STIM-1];
  int            fill_edge [0:MAX_STIM-1];
  int            fill_previous [0:MAX_STIM-1];
  int            fill_latency [0:MAX_STIM-1];
  int            last_desc_of_stream [0:2047];
  int            last_fill_of_stream [0:2047];

  // register master state
  int            cfg_req_cycle = 0;
  int            cfg_ack_cycle = 0;
  int            cfg_mgmt_cycles = 0;
  realtime       cfg_ack_time = 0;
  bit            mgmt_known = 1'b0;
  bit            core_side_busy = 1'b1;
  bit            write_done = 1'b0;

  initial begin
    for (int i = 0; i < 4; i++) begin
      gen_pointer_line[i] = '0;
    end
    for (int i = 0; i < PREDICT_DEPTH; i++) begin
      predict_cycle[i] = 0;
      predict_line[i] = '0;
    end
  end

  // core agent: samples the outputs and drives the inputs of each cycle at its falling edge
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycle) begin
      abort_bench("watchdog, the run did not finish");
    end
    sample_core();
    check_core();
    drive_core();
  end

  task automatic sample_core();
    ready_before = ready_now;
    pf_valid_now = pf_valid;
    ready_now = (desc_ready === 1'b1);
    core_side_busy = !core_rst_n || !ready_now;
  endtask

  task automatic check_core();
    logic [41:0] line;
    logic [2:0] lane;
    int remaining;

    if (!core_known) begin
      return;
    end

    // outputs known and readies equal
    if ($isunknown({desc_ready, fill_tready, hit_ready, pf_credit_ready})) begin
      fail($sformatf("unknown ready: desc %b fill %b hit %b credit %b", desc_ready, fill_tready, hit_ready, pf_credit_ready));
    end else if (!(desc_ready == fill_tready && desc_ready == hit_ready && desc_ready == pf_credit_ready)) begin
      fail($sformatf("readies differ: desc %b fill %b hit %b credit %b", desc_ready, fill_tready, hit_ready, pf_credit_ready));
    end
    if ($isunknown(pf_valid)) begin
      fail("pf_valid is unknown");
    end
    if (ready_now && !ready_before) begin
      ready_rise_cycle = cycle;
      ready_rise_time = $realtime - core_period / 2.0;
    end
    if (!ready_now && ready_before) begin
      ready_fall_cycle = cycle;
    end
    if (expect_ready_high && !ready_now) begin
      fail("readies low outside a core reset");
    end

    // reset state
    if (!ready_now) begin
      if (pf_valid === 1'b1) begin
        fail("prefetch request while the readies are low");
      end
      issued_since_reset = 0;
      desc_since_reset = 0;
      fill_since_reset = 0;
      hit_since_reset = 0;
      credit_model = 0;
      credit_drops = 0;
      credit_limit_model = 255;
      predict_head = predict_tail;
      quiet_cycles = 0;
      first_desc_cycle = -1;
      first_fill_cycle = -1;
      first_hit_cycle = -1;
      return;
    end

    // request fields
    if (pf_valid === 1'b1) begin
      quiet_cycles = 0;
      line = pf_data[41:0];
      lane = pf_data[63:61];
      if ($isunknown(pf_data)) begin
        fail($sformatf("pf_data unknown: %h", pf_data));
      end
      if (pf_data[95:64] !== 32'(issued_since_reset)) begin
        fail($sformatf("sequence %0d, expected %0d", pf_data[95:64], issued_since_reset));
      end
      if (lane !== bank_of(line)) begin
        fail($sformatf("line %h in lane %0d, its filter bank is %0d", line, lane, bank_of(line)));
      end
      if (pf_data[53] === 1'b0 && pf_data[58:54] !== 5'd0) begin
        fail($sformatf("stride request with region %0d", pf_data[58:54]));
      end
      if (request_count < MAX_LOG) begin
        request_cycle[request_count] = cycle;
        request_data[request_count] = pf_data;
      end
      request_count = request_count + 1;
      issued_since_reset = issued_since_reset + 1;
    end else begin
      quiet_cycles = quiet_cycles + 1;
    end

    // a grant two cycles before the request takes the credit that was counted before it
    if (pf_valid === 1'b1 && credit_model == 0) begin
      fail("prefetch request without a credit");
    end
    remaining = (pf_valid === 1'b1 && credit_model > 0) ? credit_model - 1 : credit_model;
    if (credit_history[2]) begin
      if (remaining < credit_limit_model) begin
        credit_model = remaining + 1;
      end else begin
        credit_model = remaining;
        credit_drops = credit_drops + 1;
      end
    end else begin
      credit_model = remaining;
    end

    if (mode == MODE_CASE) begin
      check_case_request();
    end else if (mode == MODE_TAIL) begin
      if (pf_valid === 1'b1) begin
        fail($sformatf("request %h after the end of the case", pf_data));
      end
    end else if (predict_stride) begin
      check_predicted_request();
    end else if (mode == MODE_IDLE && pf_valid === 1'b1 && expect_ready_high) begin
      fail($sformatf("request %h with no traffic", pf_data));
    end
  endtask

  task automatic check_predicted_request();
    while (predict_head != predict_tail && predict_cycle[predict_head % PREDICT_DEPTH] < cycle) begin
      fail($sformatf("missing stride request for line %h in cycle %0d", predict_line[predict_head % PREDICT_DEPTH], predict_cycle[predict_head % PREDICT_DEPTH]));
      predict_head = predict_head + 1;
    end
    if (pf_valid === 1'b1) begin
      if (predict_head != predict_tail && predict_cycle[predict_head % PREDICT_DEPTH] == cycle) begin
        if (pf_data[41:0] !== predict_line[predict_head % PREDICT_DEPTH] || pf_data[53] !== 1'b0 || pf_data[52:42] !== stream_of(gen_desc_key) || pf_data[60:59] !== 2'd0) begin
          fail($sformatf("request %h, expected stride line %h of stream %h", pf_data, predict_line[predict_head % PREDICT_DEPTH], stream_of(gen_desc_key)));
        end
        predict_head = predict_head + 1;
      end else begin
        fail($sformatf("unexpected request %h", pf_data));
      end
    end
  endtask

  task automatic check_case_request();
    int k;
    logic [128:0] entry;
    k = cycle - case_start;
    while (expect_index < expect_count && int'(expect_mem[expect_index][127:96]) < k) begin
      entry = expect_mem[expect_index];
      fail($sformatf("missing request %0d of the case: cycle %0d, pf_data %h", expect_index, entry[127:96], entry[95:0]));
      expect_index = expect_index + 1;
    end
    if (pf_valid === 1'b1) begin
      entry = (expect_index < expect_count) ? expect_mem[expect_index] : '0;
      if (expect_index < expect_count && int'(entry[127:96]) == k) begin
        if (pf_data !== entry[95:0]) begin
          fail($sformatf("request %0d in case cycle %0d: pf_data %h, expected %h", expect_index, k, pf_data, entry[95:0]));
        end
        expect_index = expect_index + 1;
      end else begin
        fail($sformatf("unexpected request in case cycle %0d: pf_data %h", k, pf_data));
      end
      if (measure_latency) begin
        attribute_request(k);
      end
    end
    if (k >= case_end - 1) begin
      while (expect_index < expect_count) begin
        entry = expect_mem[expect_index];
        fail($sformatf("missing request %0d of the case: cycle %0d, pf_data %h", expect_index, entry[127:96], entry[95:0]));
        expect_index = expect_index + 1;
      end
      mode = MODE_TAIL;
      case_done = 1'b1;
    end
  endtask

  // a stride request belongs to the newest descriptor of its stream that it lies a whole number of strides ahead of
  task automatic attribute_request(input int k);
    logic [41:0] line;
    logic [41:0] step;
    logic [41:0] offset;
    logic [63:0] word;
    logic [511:0] data;
    int index;
    int steps;
    bit found;
    line = pf_data[41:0];
    found = 1'b0;
    steps = 0;
    if (pf_data[53] === 1'b0) begin
      index = last_desc_of_stream[pf_data[52:42]];
      while (index >= 0 && steps < 16 && !found) begin
        if (desc_previous[index] >= 0) begin
          step = desc_line[index] - desc_line[desc_previous[index]];
          offset = line - desc_line[index];
          for (int i = 1; i <= 4; i++) begin
            if (step != 0 && offset == 42'(step * i)) begin
              found = 1'b1;
            end
          end
        end
        if (found) begin
          if (desc_latency[index] < 0) begin
            desc_latency[index] = k - desc_edge[index];
          end
        end else begin
          index = desc_previous[index];
          steps = steps + 1;
        end
      end
    end else begin
      index = last_fill_of_stream[pf_data[52:42]];
      while (index >= 0 && steps < 16 && !found) begin
        data = stim_mem[fill_edge[index]][640:129];
        for (int w = 0; w < 8; w++) begin
          word = data[64 * w +: 64];
          if (word[63:48] == 16'h0 && word[47:6] == line) begin
            found = 1'b1;
          end
        end
        if (found) begin
          if (fill_latency[index] < 0) begin
            fill_latency[index] = k - fill_edge[index];
          end
        end else begin
          index = fill_previous[index];
          steps = steps + 1;
        end
      end
    end
  endtask

  task automatic drive_core();
    logic [720:0] word;
    logic [10:0] stream;
    int k;
    bit accepted;

    desc_valid = 1'b0;
    fill_tvalid = 1'b0;
    hit_valid = 1'b0;
    pf_credit = 1'b0;

    if (mode == MODE_CASE) begin
      k = cycle - case_start;
      if (k < stim_count) begin
        word = stim_mem[k];
        pf_credit = word[718];
        hit_valid = word[717];
        hit_data = word[716:653];
        fill_tvalid = word[652];
        fill_tuser = word[651:641];
        fill_tdata = word[640:129];
        desc_valid = word[128];
        desc_data = word[127:0];
        if (!ready_now) begin
          fail("readies low while a case is played");
        end
        if (k >= window_start && k < window_end) begin
          desc_offered = desc_offered + 1;
          fill_offered = fill_offered + 1;
          desc_taken = desc_taken + (ready_now ? 1 : 0);
          fill_taken = fill_taken + ((fill_tready === 1'b1) ? 1 : 0);
        end
        if (measure_latency && desc_valid && ready_now) begin
          stream = stream_of(desc_data[127:64]);
          desc_edge[case_desc_count] = k;
          desc_line[case_desc_count] = desc_data[41:0];
          desc_previous[case_desc_count] = last_desc_of_stream[stream];
          desc_latency[case_desc_count] = -1;
          last_desc_of_stream[stream] = case_desc_count;
          case_desc_count = case_desc_count + 1;
        end
        if (measure_latency && fill_tvalid && ready_now) begin
          fill_edge[case_fill_count] = k;
          fill_previous[case_fill_count] = last_fill_of_stream[fill_tuser];
          fill_latency[case_fill_count] = -1;
          last_fill_of_stream[fill_tuser] = case_fill_count;
          case_fill_count = case_fill_count + 1;
        end
      end
    end

    if (mode == MODE_GEN) begin
      if (gen_desc_enable && (gen_desc_limit == 0 || gen_desc_count < gen_desc_limit)) begin
        desc_valid = 1'b1;
        desc_data = {gen_desc_key, 22'h0, gen_desc_line};
      end
      if (gen_fill_enable) begin
        fill_tvalid = 1'b1;
        fill_tuser = 11'(gen_fill_count);
        for (int w = 0; w < 8; w++) begin
          if (w < 4 && gen_pointer_mask[w] && (gen_fill_count % gen_pointer_period) == 0) begin
            fill_tdata[64 * w +: 64] = pointer_word(gen_pointer_line[w] + 42'(gen_fill_count));
          end else begin
            fill_tdata[64 * w +: 64] = {16'hA5C3, 8'(w), 8'h00, 32'(gen_fill_count)};
          end
        end
      end
      if (gen_hit_enable) begin
        hit_valid = 1'b1;
        hit_data = {22'h0, gen_hit_line + 42'(gen_hit_count)};
      end
    end

    if (direct_fill) begin
      fill_tvalid = 1'b1;
      fill_tuser = direct_fill_user;
      fill_tdata = direct_fill_data;
      direct_fill = 1'b0;
    end
    if (direct_hit) begin
      hit_valid = 1'b1;
      hit_data = {22'h0, direct_hit_line};
      direct_hit = 1'b0;
    end

    // fetch engine
    case (engine_mode)
      ENGINE_POOL: begin
        if (engine_free > 0 && ready_now) begin
          pf_credit = 1'b1;
          engine_free = engine_free - 1;
        end
      end
      ENGINE_COUNT: begin
        if (engine_pending > 0 && ready_now) begin
          pf_credit = 1'b1;
          engine_pending = engine_pending - 1;
        end
      end
      ENGINE_ALWAYS: begin
        pf_credit = ready_now;
      end
      ENGINE_EARLY: begin
        pf_credit = !ready_now;
      end
      default: begin
      end
    endcase
    if (engine_mode == ENGINE_POOL && pf_valid_now === 1'b1) begin
      engine_free = engine_free + 1;
    end

    // transfers of this cycle
    accepted = pf_credit && ready_now;
    credit_history = {credit_history[2:0], accepted};
    if (accepted) begin
      last_credit_cycle = cycle;
    end

    if (desc_valid && ready_now) begin
      if (first_desc_cycle < 0) begin
        first_desc_cycle = cycle;
        first_desc_line = desc_data[41:0];
      end
      desc_since_reset = desc_since_reset + 1;
      if (mode == MODE_GEN) begin
        if (predict_stride && gen_desc_count >= 2) begin
          predict_cycle[predict_tail % PREDICT_DEPTH] = cycle + 10;
          predict_line[predict_tail % PREDICT_DEPTH] = gen_desc_line + gen_desc_stride;
          predict_tail = predict_tail + 1;
        end
        gen_desc_count = gen_desc_count + 1;
        gen_desc_line = gen_desc_line + gen_desc_stride;
      end
    end
    if (fill_tvalid && ready_now) begin
      if (first_fill_cycle < 0) begin
        first_fill_cycle = cycle;
      end
      fill_since_reset = fill_since_reset + 1;
      if (mode == MODE_GEN) begin
        if (fill_log_count < MAX_LOG) begin
          fill_log_cycle[fill_log_count] = cycle;
        end
        fill_log_count = fill_log_count + 1;
        gen_fill_count = gen_fill_count + 1;
      end
    end
    if (hit_valid && ready_now) begin
      if (first_hit_cycle < 0) begin
        first_hit_cycle = cycle;
      end
      hit_since_reset = hit_since_reset + 1;
      if (mode == MODE_GEN) begin
        gen_hit_count = gen_hit_count + 1;
      end
    end
  endtask

  // register port checks
  logic mgmt_req_before = 1'b0;
  logic mgmt_ack_before = 1'b0;
  int   mgmt_reset_edges = 0;

  always @(negedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_reset_edges = mgmt_reset_edges + 1;
      if (mgmt_reset_edges >= 3) begin
        mgmt_known = 1'b1;
        if (cfg_ack !== 1'b0) begin
          fail($sformatf("cfg_ack %b during a management reset", cfg_ack));
        end
      end
    end else begin
      mgmt_reset_edges = 0;
      if (mgmt_known) begin
        if ($isunknown(cfg_ack)) begin
          fail("cfg_ack is unknown");
        end else if (cfg_ack && !mgmt_ack_before && !mgmt_req_before) begin
          fail("cfg_ack rose without a request");
        end else if (!cfg_ack && mgmt_ack_before && mgmt_req_before && !core_side_busy) begin
          fail("cfg_ack fell while cfg_req was high");
        end
      end
    end
    mgmt_req_before = cfg_req;
    mgmt_ack_before = (cfg_ack === 1'b1);
  end

  // register master, on the scan clock while mgmt_clk is held in test mode
  bit cfg_on_scan_clock = 1'b0;

  task automatic cfg_edge();
    if (cfg_on_scan_clock) begin
      @(negedge scan_clk);
    end else begin
      @(negedge mgmt_clk);
    end
  endtask

  task automatic cfg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    int started;
    done = 1'b0;
    read_data = '0;
    waited = 0;
    cfg_edge();
    while (cfg_ack !== 1'b0) begin
      if (!mgmt_rst_n) begin
        return;
      end
      waited = waited + 1;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("cfg_ack stays high before an access to %h", address));
        return;
      end
      cfg_edge();
    end
    if (!mgmt_rst_n) begin
      return;
    end
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_req_cycle = cycle;
    started = 0;
    waited = 0;
    forever begin
      cfg_edge();
      started = started + 1;
      if (!mgmt_rst_n) begin
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the access to %h", address));
        cfg_req = 1'b0;
        return;
      end
    end
    read_data = cfg_rdata;
    cfg_ack_cycle = cycle;
    cfg_ack_time = $realtime;
    if (!write && $isunknown(cfg_rdata)) begin
      fail($sformatf("cfg_rdata unknown for %h: %h", address, cfg_rdata));
    end
    cfg_req = 1'b0;
    waited = 0;
    forever begin
      cfg_edge();
      started = started + 1;
      if (!mgmt_rst_n) begin
        return;
      end
      if (cfg_ack === 1'b0) begin
        break;
      end
      waited = waited + 1;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("cfg_ack stays high after the access to %h", address));
        return;
      end
    end
    cfg_mgmt_cycles = started;
    done = 1'b1;
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    cfg_access(1'b1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("write of %h to %h did not complete", data, address));
    end else if (address[11:2] == ADDR_CREDIT_LIMIT[11:2]) begin
      credit_limit_model = int'(data[7:0]);
    end
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, address, 32'h0, data, done);
    if (!done) begin
      fail($sformatf("read of %h did not complete", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic program_region(input int region, input logic [41:0] base, input logic [41:0] limit, input bit enable);
    cfg_write(region_address(region, 0), base[31:0]);
    cfg_write(region_address(region, 1), {22'h0, base[41:32]});
    cfg_write(region_address(region, 2), limit[31:0]);
    cfg_write(region_address(region, 3), {22'h0, limit[41:32]});
    cfg_write(region_address(region, 4), {31'h0, enable});
  endtask

  task automatic read_counters(output logic [31:0] values [0:NUM_COUNTERS-1]);
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      cfg_read(ADDR_COUNTERS + 12'(4 * n), values[n]);
    end
  endtask

  // waiting
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (!ready_now) begin
      waited = waited + 1;
      if (waited > limit) begin
        abort_bench("readies did not rise after the core reset");
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_quiet(input int cycles, input int limit);
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (quiet_cycles < cycles) begin
      waited = waited + 1;
      if (waited > limit) begin
        fail("prefetch requests did not stop");
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic clear_logs();
    request_count = 0;
    fill_log_count = 0;
    first_desc_cycle = -1;
    first_fill_cycle = -1;
    first_hit_cycle = -1;
  endtask

  task automatic stop_traffic();
    gen_desc_enable = 1'b0;
    gen_fill_enable = 1'b0;
    gen_hit_enable = 1'b0;
  endtask

  task automatic start_stride(input logic [63:0] key, input logic [41:0] line, input bit predict);
    gen_desc_key = key;
    gen_desc_line = line;
    gen_desc_stride = 42'd1;
    gen_desc_count = 0;
    gen_desc_limit = 0;
    predict_head = predict_tail;
    predict_stride = predict;
    gen_desc_enable = 1'b1;
    mode = MODE_GEN;
  endtask

  // a line of the given filter and tracker bank and row, with the upper bits of base
  function automatic logic [41:0] line_in_row(input logic [41:0] base, input logic [2:0] bank, input logic [7:0] row);
    logic [41:0] upper;
    upper = {base[41:11], 11'h0};
    return {base[41:11], {row, bank} ^ index_of(upper)};
  endfunction

  // one line whose word 0 points at target, the other words are not pointers
  task automatic send_pointer_line(input logic [41:0] target, input logic [10:0] stream);
    for (int w = 0; w < 8; w++) begin
      direct_fill_data[64 * w +: 64] = (w == 0) ? pointer_word(target) : {16'hC35A, 8'(w), 40'h0};
    end
    direct_fill_user = stream;
    direct_fill = 1'b1;
    wait (!direct_fill);
  endtask

  task automatic send_hit(input logic [41:0] line);
    direct_hit_line = line;
    direct_hit = 1'b1;
    wait (!direct_hit);
  endtask

  // index of the first core edge from now
  function automatic int next_edge();
    return core_clk ? cycle + 1 : cycle;
  endfunction

  // resets, each released away from the clock edges
  task automatic core_reset_pulse(input int cycles, output int fall_edge, output int rise_edge);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    fall_edge = next_edge();
    repeat (cycles) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    rise_edge = next_edge();
  endtask

  // the master keeps cfg_req low until the port is out of reset, two edges after the release
  task automatic mgmt_reset_pulse();
    cfg_req = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (4) @(negedge mgmt_clk);
    #0.5;
    mgmt_rst_n = 1'b1;
    repeat (2) @(posedge mgmt_clk);
  endtask

  task automatic check_ready_rise(input int rise_edge);
    int delay;
    delay = ready_rise_cycle - rise_edge;
    $display("readies rose %0d cycles after core_rst_n", delay);
    if (delay > 262 || delay < 256) begin
      fail($sformatf("readies rose %0d cycles after core_rst_n, expected 256 to 262", delay));
    end
  endtask

  task automatic assert_resets();
    @(negedge mgmt_clk);
    #0.5;
    cfg_req = 1'b0;
    mgmt_rst_n = 1'b0;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
  endtask

  task automatic reset_both();
    int rise_edge;
    mode = MODE_IDLE;
    expect_ready_high = 1'b0;
    predict_stride = 1'b0;
    stop_traffic();
    engine_mode = ENGINE_OFF;
    assert_resets();
    repeat (4) @(posedge core_clk);
    core_known = 1'b1;
    repeat (4) @(negedge mgmt_clk);
    #0.5;
    mgmt_rst_n = 1'b1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    rise_edge = next_edge();
    wait_ready(400);
    check_ready_rise(rise_edge);
    expect_ready_high = 1'b1;
  endtask

  // case playback
  task automatic load_case(input string name);
    string folder;
    int errors_before;
    errors_before = errors;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++) begin
      meta_mem[i] = {1'b1, 32'h0};
    end
    for (int i = 0; i < MAX_CONFIG; i++) begin
      config_mem[i] = {1'b1, 44'h0};
    end
    for (int i = 0; i < MAX_STIM; i++) begin
      stim_mem[i] = {1'b1, 720'h0};
    end
    for (int i = 0; i < MAX_EXPECT; i++) begin
      expect_mem[i] = {1'b1, 128'h0};
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counters_mem[i] = {1'b1, 32'h0};
    end
    $readmemh({folder, "meta.hex"}, meta_mem);
    for (int i = 0; i < 5; i++) begin
      if (meta_mem[i][32] !== 1'b0) begin
        abort_bench($sformatf("%smeta.hex has no word %0d", folder, i));
      end
    end
    config_count = int'(meta_mem[0][31:0]);
    stim_count = int'(meta_mem[1][31:0]);
    expect_count = int'(meta_mem[2][31:0]);
    drain_cycles = int'(meta_mem[3][31:0]);
    $display("case %s: %0d register writes, %0d cycles, %0d requests, %0d drain cycles, epoch offset %0d",
             name, config_count, stim_count, expect_count, drain_cycles, meta_mem[4][31:0]);
    if (config_count > MAX_CONFIG || stim_count > MAX_STIM || expect_count > MAX_EXPECT || stim_count < 1) begin
      abort_bench("case larger than the bench holds");
    end
    if (config_count > 0) begin
      $readmemh({folder, "config.hex"}, config_mem, 0, config_count - 1);
    end
    $readmemh({folder, "stim.hex"}, stim_mem, 0, stim_count - 1);
    if (expect_count > 0) begin
      $readmemh({folder, "expect.hex"}, expect_mem, 0, expect_count - 1);
    end
    $readmemh({folder, "counters.hex"}, counters_mem);
    for (int i = 0; i < config_count; i++) begin
      if (config_mem[i][44] !== 1'b0) begin
        fail($sformatf("config.hex word %0d missing", i));
      end
    end
    for (int i = 0; i < stim_count; i++) begin
      if (stim_mem[i][720:719] !== 2'b00) begin
        fail($sformatf("stim.hex word %0d missing or malformed", i));
        break;
      end
    end
    for (int i = 0; i < expect_count; i++) begin
      if (expect_mem[i][128] !== 1'b0) begin
        fail($sformatf("expect.hex word %0d missing", i));
        break;
      end
      if (i > 0 && expect_mem[i][127:96] <= expect_mem[i - 1][127:96]) begin
        fail($sformatf("expect.hex word %0d out of order", i));
        break;
      end
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (counters_mem[i][32] !== 1'b0) begin
        fail($sformatf("counters.hex word %0d missing", i));
      end
    end
    if (errors > errors_before) begin
      abort_bench($sformatf("case %s could not be read", name));
    end
  endtask

  task automatic find_window();
    int run_start;
    int run_length;
    window_start = 0;
    window_end = 0;
    run_start = 0;
    run_length = 0;
    for (int k = 0; k < stim_count; k++) begin
      if (stim_mem[k][128] && stim_mem[k][652]) begin
        if (run_length == 0) begin
          run_start = k;
        end
        run_length = run_length + 1;
        if (run_length > window_end - window_start) begin
          window_start = run_start;
          window_end = k + 1;
        end
      end else begin
        run_length = 0;
      end
    end
  endtask

  task automatic play_case(input string name);
    logic [31:0] counters [0:NUM_COUNTERS-1];
    load_case(name);
    find_window();
    arm_watchdog(20000 + 2 * stim_count + drain_cycles + 80 * config_count);
    reset_both();
    clear_logs();
    for (int i = 0; i < config_count; i++) begin
      cfg_write(config_mem[i][43:32], config_mem[i][31:0]);
    end
    for (int s = 0; s < 2048; s++) begin
      last_desc_of_stream[s] = -1;
      last_fill_of_stream[s] = -1;
    end
    case_desc_count = 0;
    case_fill_count = 0;
    desc_offered = 0;
    desc_taken = 0;
    fill_offered = 0;
    fill_taken = 0;
    expect_index = 0;
    case_done = 1'b0;
    @(posedge core_clk);
    case_start = cycle + 1;
    case_end = stim_count + drain_cycles;
    mode = MODE_CASE;
    $display("case %s: stimulus starts %0d cycles after the last register write was requested", name, case_start - cfg_req_cycle);
    if (case_start - cfg_req_cycle > int'(meta_mem[4][31:0])) begin
      fail($sformatf("stimulus starts %0d cycles after the last register write, the case tolerates %0d",
                     case_start - cfg_req_cycle, meta_mem[4][31:0]));
    end
    while (!case_done) begin
      @(posedge core_clk);
    end
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      cfg_read(ADDR_COUNTERS + 12'(4 * n), counters[n]);
      if (counters[n] !== counters_mem[n][31:0]) begin
        fail($sformatf("case %s: counter %0d reads %0d, expected %0d", name, n, counters[n], counters_mem[n][31:0]));
      end
    end
    mode = MODE_IDLE;
    $display("case %s: %0d requests compared, %0d errors so far", name, expect_count, errors);
  endtask

  task automatic report_throughput();
    real desc_rate;
    real fill_rate;
    if (window_end - window_start < 100) begin
      fail($sformatf("the workload offers both inputs in only %0d consecutive cycles", window_end - window_start));
      return;
    end
    desc_rate = real'(desc_taken) / real'(desc_offered);
    fill_rate = real'(fill_taken) / real'(fill_offered);
    $display("throughput window: cycles %0d to %0d", window_start, window_end - 1);
    $display("FIGURE fill_lines_per_cycle %0.4f", fill_rate);
    $display("FIGURE desc_per_cycle %0.4f", desc_rate);
  endtask

  task automatic report_latency();
    int desc_worst;
    int fill_worst;
    int desc_seen;
    int fill_seen;
    desc_worst = -1;
    fill_worst = -1;
    desc_seen = 0;
    fill_seen = 0;
    for (int i = 0; i < case_desc_count; i++) begin
      if (desc_latency[i] >= 0) begin
        desc_seen = desc_seen + 1;
        if (desc_latency[i] > desc_worst) begin
          desc_worst = desc_latency[i];
        end
      end
    end
    for (int i = 0; i < case_fill_count; i++) begin
      if (fill_latency[i] >= 0) begin
        fill_seen = fill_seen + 1;
        if (fill_latency[i] > fill_worst) begin
          fill_worst = fill_latency[i];
        end
      end
    end
    $display("latency measured on %0d descriptors and %0d lines", desc_seen, fill_seen);
    if (desc_seen == 0 || fill_seen == 0) begin
      fail("latency case gave no request to measure");
      return;
    end
    $display("FIGURE desc_latency_cycles %0d", desc_worst);
    $display("FIGURE fill_latency_cycles %0d", fill_worst);
  endtask

  // sums that every drained run must keep: a candidate is dropped once or issued once
  task automatic check_conservation(input logic [31:0] counters [0:NUM_COUNTERS-1], input string what);
    longint candidates;
    longint outcomes;
    candidates = longint'(counters[CNT_STRIDE_PROPOSED]) + longint'(counters[CNT_POINTER_FOUND]);
    outcomes = longint'(counters[CNT_FILTER_DUPLICATE]) + longint'(counters[CNT_FILTER_CONFLICT_DROP])
             + longint'(counters[CNT_FILTER_RECORD_DROP]) + longint'(counters[CNT_QUEUE_FULL_DROP])
             + longint'(counters[CNT_PF_ISSUED]);
    if (candidates != outcomes) begin
      fail($sformatf("%s: %0d candidates but %0d dropped or issued", what, candidates, outcomes));
    end
    if (counters[CNT_PF_ISSUED] !== 32'(issued_since_reset)) begin
      fail($sformatf("%s: PF_ISSUED %0d, %0d requests seen", what, counters[CNT_PF_ISSUED], issued_since_reset));
    end
    if (counters[CNT_CREDIT_DROP] !== 32'(credit_drops)) begin
      fail($sformatf("%s: CREDIT_DROP %0d, expected %0d", what, counters[CNT_CREDIT_DROP], credit_drops));
    end
  endtask

  task automatic check_status_credits(input string what);
    logic [31:0] value;
    cfg_read(ADDR_STATUS, value);
    if (int'(value[7:0]) != credit_model) begin
      fail($sformatf("%s: STATUS credit count %0d, expected %0d", what, value[7:0], credit_model));
    end
  endtask

  // core reset alone in mid-traffic
  task automatic run_reset_core();
    localparam logic [41:0] POINTER_BASE = 42'h0_4000_0000;
    localparam logic [41:0] REPEAT_BASE = 42'h1_8000_0000;
    localparam int REPEAT_LINES = 40;
    logic [7:0] lanes;
    logic [31:0] counters [0:NUM_COUNTERS-1];
    int fall_edge;
    int rise_edge;
    int waited;
    int first_credit;
    int held;
    bit found;

    arm_watchdog(20000);
    reset_both();
    cfg_write(ADDR_FILTER_WINDOW, 32'h0);
    program_region(0, POINTER_BASE, POINTER_BASE + 42'h10_0000, 1'b1);
    expect_register(region_address(0, 4), 32'h0000_00F1, "region 0 after programming");

    // stride, pointer and hit traffic with eight credits in circulation
    gen_pointer_line[0] = POINTER_BASE + 42'h100;
    gen_pointer_mask = 4'b0001;
    gen_pointer_period = 2;
    gen_fill_count = 0;
    gen_fill_enable = 1'b1;
    gen_hit_line = 42'h3_0000_0000;
    gen_hit_enable = 1'b1;
    engine_free = 8;
    engine_mode = ENGINE_POOL;
    start_stride(64'h0123_4567_89AB_CDEF, 42'h1_0000_0000, 1'b0);
    wait_core(300);
    if (request_count == 0) begin
      fail("no prefetch request before the core reset");
    end

    // reset while credits are held, a request is in flight and a credit is being returned
    waited = 0;
    while (!(credit_model > 0 && pf_valid_now === 1'b1 && pf_credit === 1'b1) && waited < 200) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (waited >= 200) begin
      fail("traffic never held credits with a request in flight");
    end
    held = credit_model;
    $display("core reset with %0d credits held", held);

    // the fetch engine leaves reset early and offers credits while pf_credit_ready is low
    engine_mode = ENGINE_EARLY;
    clear_logs();
    expect_ready_high = 1'b0;
    write_done = 1'b0;
    fork
      begin
        cfg_write(ADDR_MAX_DEGREE, 32'h3);
        write_done = 1'b1;
      end
    join_none
    core_reset_pulse(4, fall_edge, rise_edge);
    if (ready_now || ready_fall_cycle < fall_edge || ready_fall_cycle - fall_edge > 2) begin
      fail($sformatf("readies fell %0d cycles after core_rst_n, expected within 2", ready_fall_cycle - fall_edge));
    end
    wait_ready(400);
    check_ready_rise(rise_edge);
    expect_ready_high = 1'b1;
    request_count = 0;

    // first cycle after the readies rise
    if (first_desc_cycle != ready_rise_cycle || first_fill_cycle != ready_rise_cycle || first_hit_cycle != ready_rise_cycle) begin
      fail($sformatf("first transfers in cycles %0d, %0d, %0d, readies rose in %0d",
                     first_desc_cycle, first_fill_cycle, first_hit_cycle, ready_rise_cycle));
    end
    wait (write_done);
    if (cfg_ack_time <= ready_rise_time) begin
      fail("register write served before the initialization ended");
    end

    // credits offered during the reset are lost, so nothing may issue yet
    engine_mode = ENGINE_OFF;
    wait_core(40);
    if (request_count != 0) begin
      fail($sformatf("%0d requests issued before any credit was returned", request_count));
    end
    engine_free = 8;
    engine_mode = ENGINE_POOL;
    wait_core(1);
    first_credit = last_credit_cycle;
    wait_core(10);
    if (request_count == 0 || request_cycle[0] != first_credit + 4) begin
      fail($sformatf("first request after the reset in cycle %0d, its credit came in cycle %0d",
                     (request_count > 0) ? request_cycle[0] : -1, first_credit));
    end
    wait_core(150);

    // register state after the reset
    expect_register(ADDR_MAX_DEGREE, 32'h3, "write made during the reset");
    expect_register(ADDR_CTRL, 32'h7, "CTRL after the core reset");
    expect_register(ADDR_FILTER_WINDOW, 32'h0001_0000, "FILTER_WINDOW after the core reset");
    expect_register(ADDR_CREDIT_LIMIT, 32'hFF, "CREDIT_LIMIT after the core reset");
    expect_register(region_address(0, 0), 32'h0, "region 0 base after the core reset");
    expect_register(region_address(0, 4), 32'h0, "region 0 control after the core reset");

    // drain and count
    stop_traffic();
    wait_quiet(40, 3000);
    found = 1'b0;
    for (int i = 0; i < request_count && i < MAX_LOG; i++) begin
      if (request_data[i][53] == 1'b0 && request_data[i][41:0] == first_desc_line + 42'd3) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("no request for line %h, which needs the descriptor of the first cycle", first_desc_line + 42'd3));
    end
    read_counters(counters);
    if (counters[CNT_DESC_ACCEPTED] !== 32'(desc_since_reset) || counters[CNT_FILL_ACCEPTED] !== 32'(fill_since_reset)
        || counters[CNT_HIT_ACCEPTED] !== 32'(hit_since_reset)) begin
      fail($sformatf("accepted counters %0d %0d %0d, transfers seen %0d %0d %0d", counters[CNT_DESC_ACCEPTED],
                     counters[CNT_FILL_ACCEPTED], counters[CNT_HIT_ACCEPTED], desc_since_reset, fill_since_reset, hit_since_reset));
    end
    if (counters[CNT_POINTER_FOUND] !== 32'h0) begin
      fail("pointer candidates after the reset cleared the region table");
    end
    check_conservation(counters, "after the core reset");
    check_status_credits("after the core reset");

    // the initialization clears the filter, so lines recorded in every bank before a reset issue again after it
    for (int pass = 0; pass < 2; pass++) begin
      cfg_write(ADDR_FILTER_WINDOW, 32'h0);
      clear_logs();
      engine_mode = ENGINE_ALWAYS;
      start_stride(64'h0000_0000_0000_0999, REPEAT_BASE, 1'b1);
      gen_desc_limit = REPEAT_LINES;
      wait_core(REPEAT_LINES + 30);
      stop_traffic();
      predict_stride = 1'b0;
      lanes = '0;
      for (int i = 0; i < request_count && i < MAX_LOG; i++) begin
        lanes[request_data[i][63:61]] = 1'b1;
      end
      if (request_count != REPEAT_LINES - 2 || lanes != 8'hFF) begin
        fail($sformatf("pass %0d of the repeated stream: %0d requests on lanes %b, expected %0d on every lane",
                       pass, request_count, lanes, REPEAT_LINES - 2));
      end
      if (pass == 0) begin
        expect_ready_high = 1'b0;
        core_reset_pulse(4, fall_edge, rise_edge);
        wait_ready(400);
        check_ready_rise(rise_edge);
        expect_ready_high = 1'b1;
      end
    end
    mode = MODE_IDLE;
    engine_mode = ENGINE_OFF;
    play_case("short");
  endtask

  // management reset in each cycle of a register transfer
  task automatic run_reset_mgmt();
    localparam logic [41:0] POINTER_BASE = 42'h0_5000_0000;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] counters [0:NUM_COUNTERS-1];
    logic [11:0] target;
    logic [11:0] address;
    logic [11:0] unnamed [0:4];
    int transfer_cycles;
    int fall_edge;
    int rise_edge;
    int regions;
    int enable_start;
    int enable_done;
    int lines_after;
    int lines_during;
    bit done;

    arm_watchdog(60000);
    unnamed = '{12'h018, 12'h03C, 12'h084, 12'h1FC, 12'h214};
    reset_both();
    target = region_address(1, 0);
    cfg_write(ADDR_FILTER_WINDOW, 32'h0);
    cfg_write(ADDR_MAX_DEGREE, 32'h3);
    cfg_write(ADDR_CREDIT_LIMIT, 32'hF0);
    cfg_write(region_address(1, 2), 32'h1357_9BDF);
    cfg_write(region_address(2, 0), 32'h2468_ACE0);
    cfg_write(target, 32'h0);
    transfer_cycles = cfg_mgmt_cycles;
    $display("a register write takes %0d register clock cycles", transfer_cycles);

    // traffic whose every request is predicted
    engine_free = 16;
    engine_mode = ENGINE_POOL;
    start_stride(64'h0000_0000_0000_0321, 42'h2_0000_0000, 1'b1);
    wait_core(40);
    old_value = 32'h0;
    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      new_value = 32'hC0DE_0000 | 32'(k << 4) | 32'h5;
      fork
        cfg_access(1'b1, target, new_value, value, done);
        begin
          repeat (k + 1) @(negedge mgmt_clk);
          #0.5;
          mgmt_reset_pulse();
        end
      join
      cfg_access(1'b0, target, 32'h0, value, done);
      if (!done) begin
        fail($sformatf("first read after a management reset in cycle %0d of a write did not complete", k));
      end else if (value !== old_value && value !== new_value) begin
        fail($sformatf("management reset in cycle %0d of a write: target reads %h, neither %h nor %h", k, value, old_value, new_value));
      end
      expect_register(region_address(1, 2), 32'h1357_9BDF, "other region word after a management reset");
      expect_register(region_address(2, 0), 32'h2468_ACE0, "other region word after a management reset");
      expect_register(ADDR_CTRL, 32'h7, "CTRL after a management reset");
      expect_register(ADDR_MAX_DEGREE, 32'h3, "MAX_DEGREE after a management reset");
      expect_register(ADDR_CREDIT_LIMIT, 32'hF0, "CREDIT_LIMIT after a management reset");
      old_value = 32'h0BAD_0000 | 32'(k);
      cfg_write(target, old_value);
      expect_register(target, old_value, "write after a management reset");
    end
    stop_traffic();
    wait_core(20);
    predict_stride = 1'b0;
    if (predict_head != predict_tail) begin
      fail("predicted requests left over");
    end
    read_counters(counters);
    check_conservation(counters, "after the management resets");
    if (counters[CNT_DESC_ACCEPTED] !== 32'(desc_since_reset)) begin
      fail($sformatf("DESC_ACCEPTED %0d, %0d descriptors seen", counters[CNT_DESC_ACCEPTED], desc_since_reset));
    end
    mode = MODE_IDLE;
    engine_mode = ENGINE_OFF;

    // register behaviour
    cfg_read(ADDR_ID, value);
    regions = int'(value[7:0]);
    if (value[31:8] !== 24'h504645 || regions < 4 || regions > 24) begin
      fail($sformatf("ID reads %h", value));
    end
    cfg_write(ADDR_MAX_DEGREE, 32'h0);
    expect_register(ADDR_MAX_DEGREE, 32'h1, "MAX_DEGREE written 0");
    cfg_write(ADDR_MAX_DEGREE, 32'hFFFF_FFFF);
    expect_register(ADDR_MAX_DEGREE, 32'h4, "MAX_DEGREE written above 4");
    cfg_write(ADDR_MAX_DEGREE, 32'h2);
    expect_register(ADDR_MAX_DEGREE, 32'h2, "MAX_DEGREE written 2");
    cfg_write(ADDR_CTRL, 32'hFFFF_FFF8);
    expect_register(ADDR_CTRL, 32'h0, "CTRL unnamed bits");
    cfg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h7, "CTRL");
    cfg_write(ADDR_FILTER_WINDOW, 32'hFFFF_FFFF);
    expect_register(ADDR_FILTER_WINDOW, 32'h00FF_FFFF, "FILTER_WINDOW width");
    cfg_write(ADDR_FILTER_WINDOW, 32'h0);
    cfg_write(ADDR_CREDIT_LIMIT, 32'hFFFF_FF5A);
    expect_register(ADDR_CREDIT_LIMIT, 32'h5A, "CREDIT_LIMIT width");
    cfg_write(region_address(0, 1), 32'hFFFF_FFFF);
    expect_register(region_address(0, 1), 32'h3FF, "REGION_BASE_HI width");
    cfg_write(region_address(0, 3), 32'hFFFF_FC00);
    expect_register(region_address(0, 3), 32'h0, "REGION_LIMIT_HI unnamed bits");
    expect_register(region_address(0, 4), 32'h0000_00A0, "written flags of region 0");
    cfg_write(ADDR_COUNTERS, 32'hFFFF_FFFF);
    expect_register(ADDR_COUNTERS, counters[CNT_DESC_ACCEPTED], "counter after a write");
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, {22'h0, 2'b00, 8'(credit_model)}, "STATUS after a write");
    for (int i = 0; i < 6; i++) begin
      address = (i == 5) ? region_address(regions, 0) : unnamed[i];
      cfg_write(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, "unnamed address");
    end

    // both resets together, in each cycle of a write
    for (int k = 0; k <= transfer_cycles; k++) begin
      cfg_write(target, 32'h0BAD_0000);
      fork
        cfg_access(1'b1, target, 32'hD0D0_0000 | 32'(k), value, done);
        begin
          repeat (k + 1) @(negedge mgmt_clk);
          #0.5;
          expect_ready_high = 1'b0;
          core_rst_n = 1'b0;
          cfg_req = 1'b0;
          mgmt_rst_n = 1'b0;
          repeat (4) @(negedge mgmt_clk);
          #0.5;
          mgmt_rst_n = 1'b1;
          core_rst_n = 1'b1;
          rise_edge = next_edge();
          repeat (2) @(posedge mgmt_clk);
        end
      join
      wait_ready(400);
      check_ready_rise(rise_edge);
      expect_ready_high = 1'b1;
      expect_register(target, 32'h0, "write interrupted by both resets");
      expect_register(ADDR_MAX_DEGREE, 32'h4, "MAX_DEGREE after both resets");
      expect_register(region_address(0, 4), 32'h0, "region 0 control after both resets");
      cfg_write(region_address(1, 2), 32'h600D_0000 | 32'(k));
      expect_register(region_address(1, 2), 32'h600D_0000 | 32'(k), "write after both resets");
    end

    // a core reset between the base and limit words leaves the region unable to enable
    cfg_write(ADDR_FILTER_WINDOW, 32'h0);
    cfg_write(region_address(3, 0), POINTER_BASE[31:0]);
    cfg_write(region_address(3, 1), {22'h0, POINTER_BASE[41:32]});
    expect_ready_high = 1'b0;
    core_reset_pulse(4, fall_edge, rise_edge);
    wait_ready(400);
    expect_ready_high = 1'b1;
    cfg_write(ADDR_FILTER_WINDOW, 32'h0);
    cfg_write(region_address(3, 2), POINTER_BASE[31:0] + 32'h1_0000);
    cfg_write(region_address(3, 3), {22'h0, POINTER_BASE[41:32]});
    cfg_write(region_address(3, 4), 32'h1);
    expect_register(region_address(3, 4), 32'h0000_00C2, "region control after a refused enable");
    clear_logs();
    engine_mode = ENGINE_ALWAYS;
    gen_pointer_line[0] = POINTER_BASE + 42'h10;
    gen_pointer_mask = 4'b0001;
    gen_pointer_period = 1;
    gen_fill_count = 0;
    gen_fill_enable = 1'b1;
    mode = MODE_GEN;
    wait_core(60);
    stop_traffic();
    wait_core(30);
    if (request_count != 0) begin
      fail($sformatf("%0d pointer requests from a refused region", request_count));
    end
    cfg_write(region_address(3, 0), POINTER_BASE[31:0]);
    cfg_write(region_address(3, 1), {22'h0, POINTER_BASE[41:32]});
    cfg_write(region_address(3, 4), 32'h1);
    enable_start = cfg_req_cycle;
    enable_done = cfg_ack_cycle;
    expect_register(region_address(3, 4), 32'h0000_00F1, "region control after a full write");
    clear_logs();
    gen_fill_enable = 1'b1;
    wait_core(40);
    stop_traffic();
    wait_quiet(30, 2000);
    lines_after = 0;
    lines_during = 0;
    for (int i = 0; i < fill_log_count; i++) begin
      lines_after = lines_after + ((fill_log_cycle[i] > enable_done) ? 1 : 0);
      lines_during = lines_during + ((fill_log_cycle[i] >= enable_start) ? 1 : 0);
    end
    if (request_count < lines_after || request_count > lines_during) begin
      fail($sformatf("%0d pointer requests from %0d lines once the region was complete", request_count, lines_after));
    end
    for (int i = 0; i < request_count && i < MAX_LOG; i++) begin
      if (request_data[i][53] !== 1'b1 || request_data[i][58:54] !== 5'd3) begin
        fail($sformatf("request %h not from region 3", request_data[i]));
      end
    end
    mode = MODE_IDLE;
    engine_mode = ENGINE_OFF;
    play_case("short");
  endtask

  function automatic logic [31:0] staged_pattern(input int region, input int word);
    logic [31:0] value;
    value = {8'(region), 8'(word), 16'h5A3C} ^ {16'h0, 8'(region), 8'(3 * word)};
    return (word % 2 == 1) ? {22'h0, 5'(region), 2'(word), 3'b101} : value;
  endfunction

  // a region rewritten while lines stream in
  task automatic run_region_update();
    localparam logic [41:0] OLD_BASE = 42'h001_0000_0100;
    localparam logic [41:0] NEW_BASE = 42'h002_8000_0100;
    localparam logic [41:0] SPAN = 42'h800;
    logic [31:0] value;
    logic [31:0] counters [0:NUM_COUNTERS-1];
    logic [41:0] line;
    int region;
    int update_start;
    int update_done;
    int disable_start;
    int disable_done;
    int fill_index;
    int last_old;
    int first_new;
    int hits [0:MAX_LOG-1];
    int fall_edge;
    int rise_edge;
    int missing;

    arm_watchdog(20000);
    reset_both();
    cfg_read(ADDR_ID, value);
    region = int'(value[7:0]) - 1;
    cfg_write(ADDR_FILTER_WINDOW, 32'h0);

    // every staged word of every region holds its own value
    for (int r = 0; r <= region; r++) begin
      for (int w = 0; w < 4; w++) begin
        cfg_write(region_address(r, w), staged_pattern(r, w));
      end
    end
    for (int r = 0; r <= region; r++) begin
      for (int w = 0; w < 4; w++) begin
        expect_register(region_address(r, w), staged_pattern(r, w), "staged region word");
      end
      expect_register(region_address(r, 4), 32'h0000_00F0, "written flags");
    end
    program_region(region, OLD_BASE, OLD_BASE + SPAN, 1'b1);

    // word 0 lies in the old region, word 1 in the new one, words 2 and 3 only in mixtures of the two
    gen_pointer_line[0] = OLD_BASE;
    gen_pointer_line[1] = NEW_BASE;
    gen_pointer_line[2] = 42'h001_8000_0000;
    gen_pointer_line[3] = {NEW_BASE[41:32], OLD_BASE[31:0]};
    gen_pointer_mask = 4'b1111;
    gen_pointer_period = 1;
    gen_fill_count = 0;
    engine_free = 16;
    engine_mode = ENGINE_POOL;
    clear_logs();
    gen_fill_enable = 1'b1;
    mode = MODE_GEN;
    wait_core(40);
    cfg_write(region_address(region, 0), NEW_BASE[31:0]);
    cfg_write(region_address(region, 1), {22'h0, NEW_BASE[41:32]});
    cfg_write(region_address(region, 2), NEW_BASE[31:0] + SPAN[31:0]);
    cfg_write(region_address(region, 3), {22'h0, NEW_BASE[41:32]});
    cfg_write(region_address(region, 4), 32'h1);
    update_start = cfg_req_cycle;
    update_done = cfg_ack_cycle;
    wait_core(40);
    cfg_write(region_address(region, 4), 32'h0);
    disable_start = cfg_req_cycle;
    disable_done = cfg_ack_cycle;
    wait_core(40);
    stop_traffic();
    wait_quiet(30, 2000);
    mode = MODE_IDLE;
    engine_mode = ENGINE_OFF;
    expect_register(region_address(region, 4), 32'h0000_00F0, "region control after the disable");

    // each line gives one request, from the table of its cycle
    for (int i = 0; i < fill_log_count; i++) begin
      hits[i] = 0;
    end
    last_old = -1;
    first_new = fill_log_count;
    for (int i = 0; i < request_count && i < MAX_LOG; i++) begin
      line = request_data[i][41:0];
      fill_index = int'(request_data[i][52:42]);
      if (request_data[i][53] !== 1'b1 || int'(request_data[i][58:54]) != region || fill_index >= fill_log_count) begin
        fail($sformatf("request %h is not a pointer of region %0d from a line sent", request_data[i], region));
      end else if (line == OLD_BASE + 42'(fill_index)) begin
        hits[fill_index] = hits[fill_index] + 1;
        if (fill_index > last_old) begin
          last_old = fill_index;
        end
        if (fill_log_cycle[fill_index] > update_done) begin
          fail($sformatf("line %0d, accepted after the update, used the old region", fill_index));
        end
      end else if (line == NEW_BASE + 42'(fill_index)) begin
        hits[fill_index] = hits[fill_index] + 1;
        if (fill_index < first_new) begin
          first_new = fill_index;
        end
        if (fill_log_cycle[fill_index] < update_start) begin
          fail($sformatf("line %0d, accepted before the update, used the new region", fill_index));
        end
        if (fill_log_cycle[fill_index] > disable_done) begin
          fail($sformatf("line %0d, accepted after the disable, used the region", fill_index));
        end
      end else begin
        fail($sformatf("request %h lies in neither the old nor the new region", request_data[i]));
      end
    end
    if (last_old >= first_new) begin
      fail($sformatf("line %0d used the old region after line %0d used the new one", last_old, first_new));
    end
    for (int i = 0; i < fill_log_count; i++) begin
      if (fill_log_cycle[i] < disable_start && hits[i] != 1) begin
        fail($sformatf("line %0d gave %0d requests, expected 1", i, hits[i]));
      end
      if (fill_log_cycle[i] > disable_done && hits[i] != 0) begin
        fail($sformatf("line %0d gave %0d requests after the disable", i, hits[i]));
      end
    end
    $display("%0d lines, the last on the old region %0d, the first on the new region %0d", fill_log_count, last_old, first_new);
    read_counters(counters);
    check_conservation(counters, "after the region update");

    // every region enables once all its words are written
    for (int r = 0; r <= region; r++) begin
      cfg_write(region_address(r, 4), 32'h1);
      expect_register(region_address(r, 4), 32'h0000_00F1, "region control after an enable");
      cfg_write(region_address(r, 4), 32'h0);
      expect_register(region_address(r, 4), 32'h0000_00F0, "region control after a disable");
    end

    // after a core reset, every region refuses its enable until the one word left out is written
    expect_ready_high = 1'b0;
    core_reset_pulse(4, fall_edge, rise_edge);
    wait_ready(400);
    check_ready_rise(rise_edge);
    expect_ready_high = 1'b1;
    arm_watchdog(40000);
    for (int r = 0; r <= region; r++) begin
      missing = r % 4;
      for (int w = 0; w < 4; w++) begin
        if (w != missing) begin
          cfg_write(region_address(r, w), staged_pattern(r, w));
        end
      end
      cfg_write(region_address(r, 4), 32'h1);
      expect_register(region_address(r, 4), {24'h0, 4'hF & ~(4'h1 << missing), 4'h2}, "region control after a refused enable");
      cfg_write(region_address(r, missing), staged_pattern(r, missing));
      cfg_write(region_address(r, 4), 32'h1);
      expect_register(region_address(r, 4), 32'h0000_00F1, "region control after the last word and an enable");
    end
    play_case("short");
  endtask

  // credits withheld, limited, returned one at a time and in a stream
  task automatic run_credits();
    localparam int DESCRIPTORS = 600;
    localparam logic [41:0] BASE = 42'h3_0000_0000;
    logic [31:0] counters [0:NUM_COUNTERS-1];
    logic [31:0] expected [0:NUM_COUNTERS-1];
    logic [41:0] queue_line [0:7][0:63];
    int queue_fill [0:7];
    int queue_read [0:7];
    int proposals;
    int queued;
    int lane;
    int credit_cycle;
    int issued_before;
    logic [41:0] line;

    arm_watchdog(20000);
    reset_both();
    cfg_write(ADDR_FILTER_WINDOW, 32'h0);
    cfg_write(ADDR_CREDIT_LIMIT, 32'h8);
    clear_logs();

    // sustained descriptors with no credit: every lane queue fills and then drops
    engine_mode = ENGINE_OFF;
    start_stride(64'h0000_0000_0000_0777, BASE, 1'b0);
    gen_desc_limit = DESCRIPTORS;
    wait_core(DESCRIPTORS + 30);
    if (gen_desc_count != DESCRIPTORS) begin
      fail($sformatf("%0d of %0d descriptors accepted", gen_desc_count, DESCRIPTORS));
    end
    if (request_count != 0) begin
      fail($sformatf("%0d requests issued with no credit", request_count));
    end
    for (int q = 0; q < 8; q++) begin
      queue_fill[q] = 0;
      queue_read[q] = 0;
    end
    proposals = 0;
    for (int n = 2; n < DESCRIPTORS; n++) begin
      line = BASE + 42'(n + 1);
      lane = int'(bank_of(line));
      proposals = proposals + 1;
      if (queue_fill[lane] < 64) begin
        queue_line[lane][queue_fill[lane]] = line;
        queue_fill[lane] = queue_fill[lane] + 1;
      end
    end
    queued = 0;
    for (int q = 0; q < 8; q++) begin
      queued = queued + queue_fill[q];
    end
    check_status_credits("with credits withheld");

    // credits beyond the limit are dropped while issue is off
    cfg_write(ADDR_CTRL, 32'h3);
    engine_pending = 20;
    engine_mode = ENGINE_COUNT;
    wait_core(40);
    if (request_count != 0) begin
      fail($sformatf("%0d requests issued with issue_en clear", request_count));
    end
    if (credit_model != 8 || credit_drops != 12) begin
      fail($sformatf("bench credit model at %0d with %0d drops, expected 8 and 12", credit_model, credit_drops));
    end
    check_status_credits("at the credit limit");
    expect_register(ADDR_COUNTERS + 12'(4 * CNT_CREDIT_DROP), 32'd12, "CREDIT_DROP at the limit");

    // issue on: the eight credits go in eight cycles, one lane after another
    cfg_write(ADDR_CTRL, 32'h7);
    wait_core(30);
    if (request_count != 8) begin
      fail($sformatf("%0d requests from 8 credits", request_count));
    end
    for (int i = 1; i < request_count && i < 8; i++) begin
      if (request_cycle[i] != request_cycle[i - 1] + 1) begin
        fail("requests of the held credits not in consecutive cycles");
      end
    end

    // single credits, each followed by one request four cycles later
    for (int i = 0; i < 3; i++) begin
      issued_before = request_count;
      engine_pending = 1;
      wait_core(2);
      credit_cycle = last_credit_cycle;
      wait_core(12);
      if (request_count != issued_before + 1) begin
        fail($sformatf("%0d requests from one credit", request_count - issued_before));
      end else if (request_cycle[issued_before] != credit_cycle + 4) begin
        fail($sformatf("request in cycle %0d from the credit of cycle %0d", request_cycle[issued_before], credit_cycle));
      end
    end

    // a credit every cycle drains the queues at one request a cycle
    issued_before = request_count;
    engine_mode = ENGINE_ALWAYS;
    wait_core(queued + 40);
    engine_mode = ENGINE_OFF;
    wait_core(10);
    if (request_count != queued) begin
      fail($sformatf("%0d requests, %0d candidates were queued", request_count, queued));
    end
    for (int i = issued_before + 1; i < request_count && i < MAX_LOG; i++) begin
      if (request_cycle[i] != request_cycle[i - 1] + 1) begin
        fail($sformatf("gap before request %0d with a credit every cycle", i));
        break;
      end
    end

    // order: round robin over the lanes from lane 0, oldest entry first
    lane = 0;
    for (int i = 0; i < request_count && i < MAX_LOG; i++) begin
      while (queue_read[lane] >= queue_fill[lane]) begin
        lane = (lane + 1) % 8;
      end
      line = queue_line[lane][queue_read[lane]];
      queue_read[lane] = queue_read[lane] + 1;
      if (request_data[i][41:0] !== line || int'(request_data[i][63:61]) != lane) begin
        fail($sformatf("request %0d is line %h in lane %0d, expected line %h in lane %0d",
                       i, request_data[i][41:0], request_data[i][63:61], line, lane));
        break;
      end
      lane = (lane + 1) % 8;
    end

    // counters
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      expected[n] = 32'h0;
    end
    expected[CNT_DESC_ACCEPTED] = 32'(DESCRIPTORS);
    expected[CNT_PF_ISSUED] = 32'(queued);
    expected[CNT_STRIDE_PROPOSED] = 32'(proposals);
    expected[CNT_QUEUE_FULL_DROP] = 32'(proposals - queued);
    expected[CNT_CREDIT_DROP] = 32'(credit_drops);
    read_counters(counters);
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (counters[n] !== expected[n]) begin
        fail($sformatf("counter %0d reads %0d, expected %0d", n, counters[n], expected[n]));
      end
    end
    check_status_credits("after the drain");
    mode = MODE_IDLE;
    play_case("short");
  endtask

  // on every tracker bank, four records in consecutive cycles, the third on the row of the second
  task automatic run_track_replace();
    localparam logic [41:0] BASE = 42'h0_7000_0000;
    logic [31:0] counters [0:NUM_COUNTERS-1];
    logic [41:0] lines [0:7][0:3];

    arm_watchdog(20000);
    reset_both();
    cfg_write(ADDR_FILTER_WINDOW, 32'h0);
    program_region(0, BASE, BASE + 42'h1_0000, 1'b1);
    mode = MODE_GEN;
    for (int bank = 0; bank < 8; bank++) begin
      lines[bank][0] = line_in_row(BASE, 3'(bank), 8'd10);
      lines[bank][1] = line_in_row(BASE, 3'(bank), 8'd20);
      lines[bank][2] = line_in_row(BASE + 42'h800, 3'(bank), 8'd20);
      lines[bank][3] = line_in_row(BASE, 3'(bank), 8'd30);

      // queue the four pointers in one lane while credits are withheld
      clear_logs();
      engine_mode = ENGINE_OFF;
      for (int i = 0; i < 4; i++) begin
        send_pointer_line(lines[bank][i], 11'(100 + i));
        wait_core(4);
      end
      wait_core(20);
      if (request_count != 0) begin
        fail($sformatf("bank %0d: %0d requests with no credit", bank, request_count));
      end

      // four credits in consecutive cycles issue them back to back and leave none
      engine_pending = 4;
      engine_mode = ENGINE_COUNT;
      wait_core(30);
      engine_mode = ENGINE_OFF;
      if (request_count != 4) begin
        fail($sformatf("bank %0d: %0d requests from four queued pointers", bank, request_count));
      end
      for (int i = 0; i < request_count && i < 4; i++) begin
        if (request_data[i][41:0] !== lines[bank][i] || request_cycle[i] != request_cycle[0] + i) begin
          fail($sformatf("bank %0d: request %0d is line %h in cycle %0d, expected line %h in cycle %0d",
                         bank, i, request_data[i][41:0], request_cycle[i], lines[bank][i], request_cycle[0] + i));
        end
      end
      wait_core(10);
    end

    // the row of the second line now holds the third, so only the third is useful there
    for (int bank = 0; bank < 8; bank++) begin
      send_hit(lines[bank][0]);
      wait_core(4);
      send_hit(lines[bank][2]);
      wait_core(4);
      send_hit(lines[bank][3]);
      wait_core(4);
    end
    wait_core(20);
    mode = MODE_IDLE;
    read_counters(counters);
    if (counters[CNT_TRACK_USEFUL] !== 32'd24 || counters[CNT_TRACK_UNUSED] !== 32'd8
        || counters[CNT_TRACK_RECORD_DROP] !== 32'd0 || counters[CNT_TRACK_WB_DROP] !== 32'd0) begin
      fail($sformatf("tracker counters useful %0d unused %0d record drop %0d write drop %0d, expected 24 8 0 0",
                     counters[CNT_TRACK_USEFUL], counters[CNT_TRACK_UNUSED], counters[CNT_TRACK_RECORD_DROP],
                     counters[CNT_TRACK_WB_DROP]));
    end
    if (counters[CNT_POINTER_FOUND] !== 32'd32 || counters[CNT_HIT_ACCEPTED] !== 32'd24) begin
      fail($sformatf("POINTER_FOUND %0d, HIT_ACCEPTED %0d, expected 32 and 24", counters[CNT_POINTER_FOUND],
                     counters[CNT_HIT_ACCEPTED]));
    end
    check_conservation(counters, "after the tracker replace");
  endtask

  // one stream for 40,000 cycles carries the transfer counters through bit 15
  task automatic run_long_stream();
    localparam int CYCLES = 40000;
    logic [31:0] counters [0:NUM_COUNTERS-1];

    arm_watchdog(CYCLES + 20000);
    reset_both();
    cfg_write(ADDR_FILTER_WINDOW, 32'h0);
    clear_logs();
    gen_pointer_mask = 4'b0000;
    gen_fill_count = 0;
    gen_fill_enable = 1'b1;
    gen_hit_line = 42'h3F0_0000_0000;
    gen_hit_count = 0;
    gen_hit_enable = 1'b1;
    engine_mode = ENGINE_ALWAYS;
    start_stride(64'h0000_0000_0000_0555, 42'h0_2000_0000, 1'b1);
    gen_desc_limit = CYCLES;
    while (gen_desc_count < CYCLES) begin
      @(posedge core_clk);
    end
    stop_traffic();
    wait_core(30);
    if (predict_head != predict_tail) begin
      fail("predicted requests left over");
    end
    predict_stride = 1'b0;
    mode = MODE_IDLE;
    engine_mode = ENGINE_OFF;

    // counts of the port against the counters
    read_counters(counters);
    if (counters[CNT_DESC_ACCEPTED] !== 32'(desc_since_reset) || counters[CNT_FILL_ACCEPTED] !== 32'(fill_since_reset)
        || counters[CNT_HIT_ACCEPTED] !== 32'(hit_since_reset)) begin
      fail($sformatf("accepted counters %0d %0d %0d, transfers seen %0d %0d %0d", counters[CNT_DESC_ACCEPTED],
                     counters[CNT_FILL_ACCEPTED], counters[CNT_HIT_ACCEPTED], desc_since_reset, fill_since_reset, hit_since_reset));
    end
    if (desc_since_reset != CYCLES || fill_since_reset < CYCLES || hit_since_reset < CYCLES) begin
      fail($sformatf("%0d descriptors, %0d lines and %0d hits accepted, expected at least %0d each",
                     desc_since_reset, fill_since_reset, hit_since_reset, CYCLES));
    end
    if (counters[CNT_STRIDE_PROPOSED] !== 32'(CYCLES - 2) || counters[CNT_PF_ISSUED] !== 32'(CYCLES - 2)
        || counters[CNT_POINTER_FOUND] !== 32'h0) begin
      fail($sformatf("STRIDE_PROPOSED %0d, PF_ISSUED %0d, POINTER_FOUND %0d, expected %0d, %0d and 0",
                     counters[CNT_STRIDE_PROPOSED], counters[CNT_PF_ISSUED], counters[CNT_POINTER_FOUND], CYCLES - 2, CYCLES - 2));
    end
    check_conservation(counters, "after the long stream");
  endtask

  // outputs of the stopped domains
  bit clocks_stopped = 1'b0;

  always @(desc_ready, fill_tready, hit_ready, pf_credit_ready, pf_valid, cfg_ack) begin
    if (clocks_stopped) begin
      fail($sformatf("output changed with both domain clocks stopped: readies %b %b %b %b, pf_valid %b, cfg_ack %b",
                     desc_ready, fill_tready, hit_ready, pf_credit_ready, pf_valid, cfg_ack));
    end
  end

  task automatic expect_outputs_low(input string what);
    if ({desc_ready, fill_tready, hit_ready, pf_credit_ready, pf_valid, cfg_ack} !== 6'b0) begin
      fail($sformatf("%s: readies %b %b %b %b, pf_valid %b, cfg_ack %b, expected all low", what,
                     desc_ready, fill_tready, hit_ready, pf_credit_ready, pf_valid, cfg_ack));
    end
  endtask

  // the clock muxes switch while every clock is low, so that they pass no edge
  task automatic set_test_mode(input logic value);
    do begin
      @(negedge core_clk);
      #0.1;
    end while (mgmt_clk || scan_clk);
    test_mode = value;
  endtask

  // both domains on scan_clk in test mode
  task automatic run_test_clock();
    localparam int STOPPED_CYCLES = 400;
    localparam logic [31:0] WINDOW = 32'h0012_3456;
    int scan_edges;

    arm_watchdog(20000);

    // both resets on the functional clocks
    assert_resets();
    repeat (4) @(posedge core_clk);
    core_known = 1'b1;
    repeat (4) @(negedge mgmt_clk);

    // test mode with the scan clock stopped
    scan_clock_enable = 1'b0;
    wait (scan_clk === 1'b0);
    set_test_mode(1'b1);
    expect_outputs_low("both resets asserted");
    clocks_stopped = 1'b1;
    wait_core(4);

    // released resets reach no register while the scan clock is stopped
    #0.2;
    mgmt_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(STOPPED_CYCLES);
    clocks_stopped = 1'b0;
    expect_outputs_low($sformatf("%0d core cycles after the release with the scan clock stopped", STOPPED_CYCLES));

    // readies on the scan clock alone, within the reset bound
    scan_clock_enable = 1'b1;
    scan_edges = 0;
    do begin
      @(posedge scan_clk);
      scan_edges = scan_edges + 1;
      @(negedge scan_clk);
    end while (desc_ready !== 1'b1 && scan_edges < 400);
    if (desc_ready !== 1'b1) begin
      abort_bench("readies did not rise on the scan clock");
    end
    $display("readies rose %0d scan_clk cycles after the scan clock started", scan_edges);
    if (scan_edges > 262 || scan_edges < 256) begin
      fail($sformatf("readies rose %0d scan_clk cycles after the scan clock started, expected 256 to 262", scan_edges));
    end
    expect_ready_high = 1'b1;

    // register port with mgmt_clk held high
    mgmt_clock_hold = 1'b1;
    wait (mgmt_clk === 1'b1);
    cfg_on_scan_clock = 1'b1;
    cfg_write(ADDR_FILTER_WINDOW, WINDOW);
    expect_register(ADDR_FILTER_WINDOW, WINDOW, "FILTER_WINDOW in test mode");
    cfg_on_scan_clock = 1'b0;
    mgmt_clock_hold = 1'b0;

    // both resets on the scan clock, then back to the functional clocks
    expect_ready_high = 1'b0;
    assert_resets();
    repeat (4) @(posedge scan_clk);
    @(negedge scan_clk);
    if (desc_ready !== 1'b0) begin
      fail("readies still high 4 scan_clk cycles after core_rst_n");
    end
    set_test_mode(1'b0);
    play_case("short");
  endtask

  // run selection
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("run %s, core clock period %0.4f ns", test, core_period);
    case (test)
      "workload": begin
        play_case("workload");
        report_throughput();
      end
      "latency": begin
        measure_latency = 1'b1;
        play_case("latency");
        report_latency();
      end
      "stride", "filter", "pointer", "short": begin
        play_case(test);
      end
      "tracker": begin
        play_case(test);
        run_track_replace();
      end
      "long_stream": run_long_stream();
      "reset_core": run_reset_core();
      "reset_mgmt": run_reset_mgmt();
      "region_update": run_region_update();
      "credits": run_credits();
      "test_clock": run_test_clock();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
