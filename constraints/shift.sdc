set scan_period 10000.0

# scan clock, carried by both trees
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode: the clock muxes pass the scan clock and every scan flop loads its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set scan [at_mean_arrival scan_clk]

# data ports, all on the scan clock
set not_data {core_clk mgmt_clk scan_clk test_mode scan_en core_rst_n mgmt_rst_n}
set data_in {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $not_data} {
        lappend data_in $port
    }
}
set_input_delay {*}$scan -max [expr {0.40 * $scan_period}] $data_in
set_input_delay {*}$scan -min 0 $data_in
set_output_delay {*}$scan -max [expr {0.50 * $scan_period}] [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# the functional clocks stop at the clock muxes in this mode and are budgeted as any other input
set_input_delay {*}$scan -max [expr {0.40 * $scan_period}] [get_ports {core_clk mgmt_clk}]
set_input_delay {*}$scan -min 0 [get_ports {core_clk mgmt_clk}]

# resets
# each raw reset enters its own synchronizer, so only the way to the first stage is bounded
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
# an asynchronous input has no hold relation to the clock that samples it
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]
