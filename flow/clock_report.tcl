set memory_clock_pins [memory_clock_pins $block]

set report [open $out/clock_tree.txt w]
puts $report [format "%-9s %-6s %8s %8s %8s %8s" clock corner min_ps mean_ps max_ps spread_ps]
foreach clock {core_clk mgmt_clk} {
    foreach corner {slow fast} {
        set arrivals [register_latencies $clock $corner]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $report [format "%-9s %-6s %8.1f %8.1f %8.1f %8.1f" $clock $corner $low [mean $arrivals] $high [expr {$high - $low}]]
    }
}
puts $report ""
foreach corner {slow fast} {
    lassign [memory_clock_lead $corner $memory_clock_pins] lead earliest latest count
    puts $report [format "memory clock lead at the %s corner: %.1f ps (mean), %.1f to %.1f ps over %d pins" $corner \
        $lead $earliest $latest $count]
}
puts $report ""
puts $report "hold cells inserted: $hold_cells"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (propagated clocks, placement parasitics)" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $report

report_clock_skew > $out/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/cts_paths.txt
report_checks -path_delay min -group_path_count 5 > $out/cts_hold_paths.txt
report_design_area > $out/cts_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_electrical.txt
