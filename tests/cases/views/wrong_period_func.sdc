# libraries: asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -corner slow, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib -corner slow, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -corner slow, fakeram_256x64.lib -corner slow, fakeram7_256x32.lib -corner slow, fakeregfile_64x64.lib -corner slow, asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz -corner typical, asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz -corner typical, asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz -corner typical, asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz -corner typical, asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib -corner typical, asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz -corner typical, asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz -corner typical, asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz -corner typical, asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz -corner typical, asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib -corner typical, asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz -corner typical, fakeram_256x64.lib -corner typical, fakeram7_256x32.lib -corner typical, fakeregfile_64x64.lib -corner typical, asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib -corner fast, asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib -corner fast, asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz -corner fast, fakeram_256x64.lib -corner fast, fakeram7_256x32.lib -corner fast, fakeregfile_64x64.lib -corner fast
###############################################################################
# Created by write_sdc
###############################################################################
current_design opuwo_pfe
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 934.6000 [get_ports {core_clk}]
set_clock_uncertainty -setup 28.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name mgmt_clk -period 4000.0000 [get_ports {mgmt_clk}]
set_clock_uncertainty -setup 120.0000 mgmt_clk
set_clock_uncertainty -hold 8.0000 mgmt_clk
set_propagated_clock [get_clocks {mgmt_clk}]
set_input_delay 0.0000 -clock [get_clocks {mgmt_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_mgmt.addr_q[4]$_DFF_P_/CLK}] [get_ports {cfg_req}]
set_input_delay 2000.0000 -clock [get_clocks {mgmt_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_mgmt.addr_q[4]$_DFF_P_/CLK}] [get_ports {cfg_req}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {desc_data[62]}]
set_input_delay 373.8400 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {desc_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {desc_data[63]}]
set_input_delay 373.8400 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {desc_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {desc_valid}]
set_input_delay 373.8400 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {desc_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {hit_valid}]
set_input_delay 420.5700 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {hit_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {scan_clk}]
set_input_delay 373.8400 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {scan_clk}]
set_output_delay 0.0000 -clock [get_clocks {mgmt_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_mgmt.addr_q[4]$_DFF_P_/CLK}] [get_ports {cfg_ack}]
set_output_delay 2000.0000 -clock [get_clocks {mgmt_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_mgmt.addr_q[4]$_DFF_P_/CLK}] [get_ports {cfg_ack}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {pf_valid}]
set_output_delay 467.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_region_table.gen_region[10].active_base[32]$_SDFF_PP0_/CLK}] [get_ports {pf_valid}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {cfg_ack}]
set_load -pin_load 5.0000 [get_ports {pf_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_req}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {desc_data[62]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
