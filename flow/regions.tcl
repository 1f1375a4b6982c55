set crossbar_width 24.0
set scanner_right [expr {$columns_left - $crossbar_width}]
set keepout_bottom [expr {$die_height - $keepout}]
# regions as boxes clear of the macros, with the units meant to fill them
set regions [list \
    scanner {u_scan u_region_table} [list \
        [list $core_left $stream_top $tracker_left $core_top] \
        [list $tracker_left $stream_top $scanner_right $tracker_bottom]] \
    crossbar {u_filter} [list \
        [list $scanner_right $columns_bottom $columns_left $tracker_bottom]] \
    descriptor {u_desc_in u_stride} [list \
        [list $scanner_right $stream_top $core_right $columns_bottom]] \
    issue {u_issue u_track} [list \
        [list $columns_right $columns_bottom $core_right $keepout_bottom]] \
    control {u_regs u_init u_core_* u_mgmt_*} [list \
        [list $stream_right $core_bottom $core_right $stream_top]]]

proc unit_area {block prefixes} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        foreach prefix $prefixes {
            if {[string match $prefix.* [$inst getName]]} {
                set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
                break
            }
        }
    }
    return $area
}

proc report_regions {file} {
    global block regions
    set channel [open $file w]
    puts $channel [format "%-11s %-34s %10s %10s %8s" region units cells_um2 free_um2 density]
    foreach {name units boxes} $regions {
        set free 0.0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set free [expr {$free + max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
        }
        set cells [unit_area $block $units]
        puts $channel [format "%-11s %-34s %10.0f %10.0f %7.0f%%" $name [join $units ,] $cells $free [expr {100.0 * $cells / $free}]]
    }
    close $channel
}
