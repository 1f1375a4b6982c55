# the cycle-1 stream-table address path is also read against the faster revision's period
set faster_revision_gap 33.7
set stream_banks_pattern u_stride*u_macro

proc worst_of {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return [list none - -]
    }
    set path [lindex $paths 0]
    list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]
}

proc macro_pins {pattern direction names} {
    set pins {}
    foreach cell [get_cells $pattern] {
        foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
            foreach name $names {
                if {[string match $name [get_property $pin lib_pin_name]]} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

set timing [open $out/place_timing.txt w]
foreach clock {core_clk mgmt_clk scan_clk} {
    lassign [worst_of -path_group $clock] slack start end
    puts $timing [format "%-9s setup worst %9s ps  %s -> %s" $clock $slack $start $end]
}
puts $timing [format "all clocks: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $timing ""
puts $timing [format "%-34s %9s  %s" group slack "start -> end"]

set stream_reads [macro_pins $stream_banks_pattern output {rd_out*}]
set stream_addresses [macro_pins $stream_banks_pattern input {addr_in* ce_in we_in}]
set queue_reads [macro_pins u_issue*u_macro output {rdata_out*}]
set filter_inputs [macro_pins u_filter*u_macro input {addr_in* ce_in we_in wd_in*}]
set groups [list \
    "stride loop (descriptor cycle 3)" [list -from [get_cells u_stride.*] -to [get_cells u_stride.*]] \
    "stream table read (cycle 2)" [list -from $stream_reads] \
    "fill broadcast (fill cycle 1)" [list -from [get_cells u_scan.*] -to [get_cells u_scan.*]] \
    "crossbar (cycle 5)" [list -from [get_cells {u_stride.proposal_* u_scan.*}] -to [concat [get_cells u_filter.*] $filter_inputs]] \
    "lane queue read (cycle 8)" [list -from $queue_reads] \
    "stream address (cycle 1)" [list -from [get_cells u_desc_in.*] -to $stream_addresses] \
    "any path to the stream banks" [list -to $stream_addresses]]
foreach {name options} $groups {
    if {[catch {worst_of {*}$options} worst]} {
        set worst [list none - -]
    }
    lassign $worst slack start end
    puts $timing [format "%-34s %9s  %s -> %s" $name $slack $start $end]
    if {$name eq "stream address (cycle 1)" && $slack ne "none"} {
        puts $timing [format "%-34s %9.1f  at 900.9 ps" "stream address (cycle 1)" [expr {$slack - $faster_revision_gap}]]
    }
}
close $timing

report_checks -path_delay max -group_path_count 20 -format end > $out/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/place_paths.txt
report_design_area > $out/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.txt
