set core_period 934.6
set mgmt_period 4000.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
# Setup uncertainty is 3% of the period, and never under the specification's floor of 28 ps:
# 28.04 ps at 934.6 ps. At the 900.9 ps of the 1.11 GHz revision 3% is 27.03 ps, so the floor of
# 28 ps holds there.
set core_setup_uncertainty [expr {max(28.0, 0.03 * $core_period)}]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# management clock
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 120 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# functional mode: the clock muxes pass the functional clocks and every scan flop loads its data input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mgmt [at_mean_arrival mgmt_clk]

# host side, west
set host_in [get_ports {desc_valid desc_data[*] fill_tvalid fill_tdata[*] fill_tuser[*]}]
set host_out [get_ports {desc_ready fill_tready}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $host_out
set_output_delay {*}$core -min 0 $host_out

# fetch engine side, east
set fetch_in [get_ports {pf_credit hit_valid hit_data[*]}]
set fetch_out [get_ports {pf_valid pf_data[*] pf_credit_ready hit_ready}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $fetch_in
set_input_delay {*}$core -min 0 $fetch_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $fetch_out
set_output_delay {*}$core -min 0 $fetch_out

# register port, south
set cfg_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$mgmt -max 2000 $cfg_in
set_input_delay {*}$mgmt -min 0 $cfg_in
set_output_delay {*}$mgmt -max 2000 $cfg_out
set_output_delay {*}$mgmt -min 0 $cfg_out

# scan ports, south; chain 15 is stitched through the management domain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$mgmt -max [expr {0.40 * $mgmt_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$mgmt -max [expr {0.50 * $mgmt_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[15]}]

# the scan clock stops at the clock muxes in this mode and is budgeted as any other input
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_clk]
set_input_delay {*}$core -min 0 [get_ports scan_clk]

# resets
# each raw reset enters its own synchronizer, so only the way to the first stage is bounded
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
# an asynchronous input has no hold relation to the clock that samples it
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# register port crossings
# request, held address and held write data reach the core synchronizers, bounded in place of a clock relation
set_max_delay 900 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# acknowledge and held read data reach the management synchronizers, bounded likewise
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# the two clocks are asynchronous, so no hold relation exists across either crossing
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# likewise for the way back
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
