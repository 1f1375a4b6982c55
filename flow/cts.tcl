set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set timing_corners {slow fast}
source $flow_dir/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(PLACED_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Each memory's clock gate leaves the net before the tree is built and returns on an early branch
# after it, because the tree builder would otherwise balance the memories with the registers.
set memory_pins {}
set memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend memory_pins $iterm
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "the clock of [$inst getName] comes from [$gate getName], not from a clock gate"
        }
        dict set memory_gates [$inst getName] $gate
    }
}
foreach gate [lsort -unique [dict values $memory_gates]] {
    set clock_input [$gate findITerm CLK]
    set memory_root [$clock_input getNet]
    $clock_input disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts -out_file $out/cts_report.txt
estimate_parasitics -placement
source $flow_dir/memory_clock.tcl
source $flow_dir/scan_reorder.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The scan hops and the nets that the tree moved are held to their limits, with room for extraction.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# setup with the margin of the faster revision, then hold at the fast corner
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement

estimate_parasitics -placement
source $flow_dir/clock_report.tcl

write_db $out/cts.odb
write_def $out/cts.def
