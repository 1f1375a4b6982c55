set core_period 934.6
set mgmt_period 4000.0
set scan_period 10000.0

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

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode and scan_en stay free here, so that functional and shift paths, and the registers behind
# clock gates, are repaired in one pass. The scan clock reaches the trees only through the clock muxes,
# which never pass it together with a functional clock.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk mgmt_clk}]
# test_mode changes only while every clock is stopped, so the kit cells of the clock muxes get no gating check
set_disable_inferred_clock_gating [get_cells {u_core_clock_mux.u_mux u_mgmt_clock_mux.u_mux}]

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
set scan [at_mean_arrival scan_clk]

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

# test ports, south, timed as in shift
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay {*}$scan -max [expr {0.40 * $scan_period}] $test_in
set_input_delay {*}$scan -min 0 $test_in
set_output_delay {*}$scan -max [expr {0.50 * $scan_period}] $test_out
set_output_delay {*}$scan -min 0 $test_out

# In func mode the chains' end flops drive the scan outputs on the functional clocks, within the
# functional budgets, so the repairs see both relations.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.40 * $core_period}] -add_delay $core_scan_in
set_input_delay {*}$core -min 0 -add_delay $core_scan_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] -add_delay $core_scan_out
set_output_delay {*}$core -min 0 -add_delay $core_scan_out
set_input_delay {*}$mgmt -max [expr {0.40 * $mgmt_period}] -add_delay [get_ports {scan_in[15]}]
set_input_delay {*}$mgmt -min 0 -add_delay [get_ports {scan_in[15]}]
set_output_delay {*}$mgmt -max [expr {0.50 * $mgmt_period}] -add_delay [get_ports {scan_out[15]}]
set_output_delay {*}$mgmt -min 0 -add_delay [get_ports {scan_out[15]}]

# In shift mode every data port is timed on the scan clock, whose mean arrival at the registers lies
# later than the core clock's by the clock mux and the scan clock's own buffers. The functional ports
# carry that relation as well, so that hold repair sees their shift-mode hold too.
set shift_free {core_clk mgmt_clk scan_clk test_mode scan_en core_rst_n mgmt_rst_n}
set shift_in {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $shift_free && ![string match {scan_in*} $name]} {
        lappend shift_in $port
    }
}
set shift_out {}
foreach port [all_outputs] {
    if {![string match {scan_out*} [get_full_name $port]]} {
        lappend shift_out $port
    }
}
set_input_delay {*}$scan -max [expr {0.40 * $scan_period}] -add_delay $shift_in
set_input_delay {*}$scan -min 0 -add_delay $shift_in
set_output_delay {*}$scan -max [expr {0.50 * $scan_period}] -add_delay $shift_out
set_output_delay {*}$scan -min 0 -add_delay $shift_out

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
