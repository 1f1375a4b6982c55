module opuwo_pfe (cfg_ack,
    cfg_req,
    core_clk,
    core_rst_n,
    desc_valid,
    hit_valid,
    mgmt_clk,
    pf_valid,
    scan_clk,
    scan_en,
    test_mode,
    desc_data);
 output cfg_ack;
 input cfg_req;
 input core_clk;
 input core_rst_n;
 input desc_valid;
 input hit_valid;
 input mgmt_clk;
 output pf_valid;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [63:62] desc_data;

 wire net20193;
 wire net20204;
 wire net20311;
 wire net20830;
 wire net20833;
 wire net20848;
 wire net20849;
 wire net20982;
 wire clknet_0_core_clk;
 wire clknet_0_mgmt_clk;
 wire clknet_0_scan_clk;

 BUFx16f_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 BUFx16f_ASAP7_75t_L clkbuf_0_mgmt_clk (.A(mgmt_clk),
    .Y(clknet_0_mgmt_clk));
 BUFx16f_ASAP7_75t_L clkbuf_0_scan_clk (.A(scan_clk),
    .Y(clknet_0_scan_clk));
 BUFx3_ASAP7_75t_SL input20193 (.A(cfg_req),
    .Y(net20193));
 BUFx3_ASAP7_75t_SL input20204 (.A(core_rst_n),
    .Y(net20204));
 BUFx3_ASAP7_75t_SL input20311 (.A(desc_valid),
    .Y(net20311));
 BUFx3_ASAP7_75t_SL input20830 (.A(hit_valid),
    .Y(net20830));
 BUFx3_ASAP7_75t_SL input20833 (.A(scan_en),
    .Y(net20833));
 BUFx3_ASAP7_75t_SL input20848 (.A(test_mode),
    .Y(net20848));
 BUFx3_ASAP7_75t_SL output20849 (.A(net20849),
    .Y(cfg_ack));
 BUFx3_ASAP7_75t_SL output20982 (.A(net20982),
    .Y(pf_valid));
endmodule
