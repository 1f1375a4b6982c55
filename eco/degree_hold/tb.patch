--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -30,6 +30,7 @@
   localparam int CNT_FILTER_CONFLICT_DROP = 7;
   localparam int CNT_FILTER_RECORD_DROP = 8;
   localparam int CNT_QUEUE_FULL_DROP = 9;
+  localparam int CNT_DEGREE_ADJ_DROP = 11;
   localparam int CNT_TRACK_USEFUL = 12;
   localparam int CNT_TRACK_UNUSED = 13;
   localparam int CNT_TRACK_RECORD_DROP = 14;
@@ -1483,9 +1484,9 @@
     expect_register(ADDR_MAX_DEGREE, 32'h4, "MAX_DEGREE written above 4");
     cfg_write(ADDR_MAX_DEGREE, 32'h2);
     expect_register(ADDR_MAX_DEGREE, 32'h2, "MAX_DEGREE written 2");
-    cfg_write(ADDR_CTRL, 32'hFFFF_FFF8);
+    cfg_write(ADDR_CTRL, 32'hFFFF_FFF0);
     expect_register(ADDR_CTRL, 32'h0, "CTRL unnamed bits");
-    cfg_write(ADDR_CTRL, 32'hFFFF_FFFF);
+    cfg_write(ADDR_CTRL, 32'hFFFF_FFF7);
     expect_register(ADDR_CTRL, 32'h7, "CTRL");
     cfg_write(ADDR_FILTER_WINDOW, 32'hFFFF_FFFF);
     expect_register(ADDR_FILTER_WINDOW, 32'h00FF_FFFF, "FILTER_WINDOW width");
@@ -1969,6 +1970,171 @@
     check_conservation(counters, "after the tracker replace");
   endtask
 
+  task automatic send_descriptors(input logic [10:0] stream, input logic [41:0] line, input int count);
+    start_stride({53'h0, stream}, line, 1'b0);
+    gen_desc_limit = count;
+    while (gen_desc_count < count) begin
+      @(posedge core_clk);
+    end
+    gen_desc_enable = 1'b0;
+  endtask
+
+  // a descriptor two strides on is in sequence at any degree and proposes degree' lines
+  task automatic expect_degree(input logic [10:0] stream, inout logic [41:0] line, input int degree, input string what);
+    logic [31:0] first;
+    logic [31:0] last;
+    cfg_read(ADDR_COUNTERS + 12'(4 * CNT_STRIDE_PROPOSED), first);
+    line = line + 42'd2;
+    send_descriptors(stream, line, 1);
+    wait_core(12);
+    cfg_read(ADDR_COUNTERS + 12'(4 * CNT_STRIDE_PROPOSED), last);
+    if (last - first != 32'(degree)) begin
+      fail($sformatf("%s: stream %h proposed %0d lines, expected degree %0d", what, stream, last - first, degree));
+    end
+  endtask
+
+  task automatic useful_prefetch(input logic [10:0] stream, inout logic [41:0] line);
+    send_pointer_line(line, stream);
+    wait_core(30);
+    send_hit(line);
+    wait_core(10);
+    line = line + 42'd1;
+  endtask
+
+  // a second prefetch on the same tracker row overwrites the first unused
+  task automatic unused_prefetch(input logic [10:0] stream, inout logic [41:0] line);
+    logic [10:0] index;
+    index = index_of(line);
+    send_pointer_line(line, stream);
+    wait_core(30);
+    send_pointer_line(line_in_row(line + 42'h800, index[2:0], index[10:3]), stream);
+    wait_core(30);
+    line = line + 42'd1;
+  endtask
+
+  task automatic expect_tracking(input int useful, input int unused, input int dropped, input string what);
+    expect_register(ADDR_COUNTERS + 12'(4 * CNT_TRACK_USEFUL), 32'(useful), {"TRACK_USEFUL ", what});
+    expect_register(ADDR_COUNTERS + 12'(4 * CNT_TRACK_UNUSED), 32'(unused), {"TRACK_UNUSED ", what});
+    expect_register(ADDR_COUNTERS + 12'(4 * CNT_DEGREE_ADJ_DROP), 32'(dropped), {"DEGREE_ADJ_DROP ", what});
+  endtask
+
+  // degrees held while the tracker counts on, and released by a write or a core reset
+  task automatic run_degree_hold();
+    localparam logic [41:0] BASE = 42'h0_6000_0000;
+    localparam int KEPT_UP = 0;
+    localparam int KEPT_DOWN = 1;
+    localparam int HELD_UP = 2;
+    localparam int HELD_DOWN = 3;
+    logic [31:0] counters [0:NUM_COUNTERS-1];
+    logic [10:0] streams [0:3];
+    logic [41:0] lines [0:3];
+    logic [41:0] pointer_line;
+    int fall_edge;
+    int rise_edge;
+
+    arm_watchdog(40000);
+    reset_both();
+    expect_register(ADDR_CTRL, 32'h7, "CTRL after reset");
+    cfg_write(ADDR_CTRL, 32'hF);
+    expect_register(ADDR_CTRL, 32'hF, "CTRL with degree_hold written 1");
+    cfg_write(ADDR_CTRL, 32'h7);
+    expect_register(ADDR_CTRL, 32'h7, "CTRL with degree_hold written 0");
+    cfg_write(ADDR_FILTER_WINDOW, 32'h0);
+    program_region(0, BASE, BASE + 42'h1000, 1'b1);
+
+    // lines and hits in every cycle that neither point into the region nor match a prefetch
+    gen_pointer_mask = 4'b0000;
+    gen_fill_count = 0;
+    gen_fill_enable = 1'b1;
+    gen_hit_line = 42'h3_0000_0000;
+    gen_hit_count = 0;
+    gen_hit_enable = 1'b1;
+    engine_mode = ENGINE_ALWAYS;
+    mode = MODE_GEN;
+
+    // four streams of stride 1 at degree 1
+    for (int s = 0; s < 4; s++) begin
+      streams[s] = 11'h040 + 11'(s);
+      lines[s] = BASE + 42'h200 + 42'(128 * s);
+      send_descriptors(streams[s], lines[s], 2);
+      lines[s] = lines[s] + 42'd1;
+      expect_degree(streams[s], lines[s], 1, "trained stream");
+    end
+    pointer_line = BASE;
+    useful_prefetch(streams[KEPT_DOWN], pointer_line);
+    useful_prefetch(streams[HELD_DOWN], pointer_line);
+    expect_degree(streams[KEPT_DOWN], lines[KEPT_DOWN], 2, "useful prefetch");
+    expect_degree(streams[HELD_DOWN], lines[HELD_DOWN], 2, "useful prefetch");
+
+    // eight streams pending fill the table
+    for (int i = 0; i < 6; i++) begin
+      useful_prefetch(11'h100 + 11'(i), pointer_line);
+    end
+    useful_prefetch(streams[KEPT_UP], pointer_line);
+    unused_prefetch(streams[KEPT_DOWN], pointer_line);
+    expect_tracking(9, 1, 0, "with the pending table full");
+
+    // hold: new adjustments are lost, pending ones still merge
+    cfg_write(ADDR_CTRL, 32'hF);
+    expect_register(ADDR_CTRL, 32'hF, "CTRL with degree_hold set in traffic");
+    useful_prefetch(streams[HELD_UP], pointer_line);
+    unused_prefetch(streams[HELD_DOWN], pointer_line);
+    expect_tracking(10, 2, 0, "under degree_hold");
+    expect_degree(streams[HELD_UP], lines[HELD_UP], 1, "useful prefetch under degree_hold");
+    expect_degree(streams[HELD_DOWN], lines[HELD_DOWN], 2, "unused prefetch under degree_hold");
+    expect_degree(streams[KEPT_UP], lines[KEPT_UP], 2, "useful prefetch pending before degree_hold");
+    expect_degree(streams[KEPT_DOWN], lines[KEPT_DOWN], 1, "unused prefetch pending before degree_hold");
+
+    // released: the same adjustments reach the degrees, and a ninth stream pushes out the oldest
+    cfg_write(ADDR_CTRL, 32'h7);
+    expect_register(ADDR_CTRL, 32'h7, "CTRL with degree_hold cleared in traffic");
+    useful_prefetch(streams[HELD_UP], pointer_line);
+    unused_prefetch(streams[HELD_DOWN], pointer_line);
+    useful_prefetch(11'h106, pointer_line);
+    expect_tracking(12, 3, 1, "after degree_hold");
+    expect_degree(streams[HELD_UP], lines[HELD_UP], 2, "useful prefetch after degree_hold");
+    expect_degree(streams[HELD_DOWN], lines[HELD_DOWN], 1, "unused prefetch after degree_hold");
+
+    // core reset alone with the hold set and a stream running
+    cfg_write(ADDR_CTRL, 32'hF);
+    expect_register(ADDR_CTRL, 32'hF, "CTRL with degree_hold set before a core reset");
+    start_stride(64'h0000_0000_0000_0777, BASE + 42'h600, 1'b0);
+    wait_core(50);
+    expect_ready_high = 1'b0;
+    core_reset_pulse(4, fall_edge, rise_edge);
+    wait_ready(400);
+    check_ready_rise(rise_edge);
+    expect_ready_high = 1'b1;
+    wait_core(20);
+    gen_desc_enable = 1'b0;
+    expect_register(ADDR_CTRL, 32'h7, "CTRL after a core reset with degree_hold set");
+    cfg_write(ADDR_FILTER_WINDOW, 32'h0);
+    program_region(0, BASE, BASE + 42'h1000, 1'b1);
+    lines[HELD_UP] = BASE + 42'h400;
+    send_descriptors(streams[HELD_UP], lines[HELD_UP], 2);
+    lines[HELD_UP] = lines[HELD_UP] + 42'd1;
+    expect_degree(streams[HELD_UP], lines[HELD_UP], 1, "trained stream after the core reset");
+    useful_prefetch(streams[HELD_UP], pointer_line);
+    expect_degree(streams[HELD_UP], lines[HELD_UP], 2, "useful prefetch after a core reset with degree_hold set");
+    expect_tracking(1, 0, 0, "after the core reset");
+
+    // a management reset alone leaves the bit, and the hold goes on
+    cfg_write(ADDR_CTRL, 32'hF);
+    mgmt_reset_pulse();
+    expect_register(ADDR_CTRL, 32'hF, "CTRL after a management reset with degree_hold set");
+    useful_prefetch(streams[HELD_UP], pointer_line);
+    expect_tracking(2, 0, 0, "under degree_hold after a management reset");
+    expect_degree(streams[HELD_UP], lines[HELD_UP], 2, "useful prefetch under degree_hold after a management reset");
+    cfg_write(ADDR_CTRL, 32'h7);
+
+    stop_traffic();
+    wait_quiet(40, 3000);
+    mode = MODE_IDLE;
+    engine_mode = ENGINE_OFF;
+    read_counters(counters);
+    check_conservation(counters, "after degree_hold");
+  endtask
+
   // one stream for 40,000 cycles carries the transfer counters through bit 15
   task automatic run_long_stream();
     localparam int CYCLES = 40000;
@@ -2135,6 +2301,7 @@
       "tracker": begin
         play_case(test);
         run_track_replace();
+        run_degree_hold();
       end
       "long_stream": run_long_stream();
       "reset_core": run_reset_core();
