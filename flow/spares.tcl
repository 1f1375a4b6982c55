set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set pitch [ord::microns_to_dbu $spare_pitch]

# sites taken by fixed cells, macros with their halos, and placement blockages, by row index
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    set first [expr {max(0, ($y1 - $core_bottom) / $row_height)}]
    set last [expr {($y2 - $core_bottom + $row_height - 1) / $row_height - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend taken $index [list $x1 $x2]
    }
}

# rows by index
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows [expr {($y - $core_bottom) / $row_height}] $row
}

proc on_row {rows x y} {
    global core_bottom row_height
    set index [expr {($y - $core_bottom) / $row_height}]
    if {![dict exists $rows $index]} {
        return 0
    }
    foreach row [dict get $rows $index] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            return 1
        }
    }
    return 0
}

proc free_stretches {row taken} {
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    set blocked {}
    foreach span $taken {
        lassign $span x1 x2
        set from [expr {max(0, ($x1 - $x) / $spacing)}]
        set to [expr {min($sites, ($x2 - $x + $spacing - 1) / $spacing)}]
        if {$from < $to} {
            lappend blocked [list $from $to]
        }
    }
    set stretches {}
    set start 0
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span from to
        if {$from > $start} {
            lappend stretches [list $start $from]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $sites} {
        lappend stretches [list $start $sites]
    }
    return $stretches
}

# the group's masters and width in sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_sites 0
set group_area 0.0
foreach {master_name function count} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name in the libraries"
    }
    dict set masters $master_name $master
    incr group_sites [expr {$count * [$master getWidth] / $site_width}]
    set group_area [expr {$group_area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Cells after global placement, and the area of control logic in the tiles around the second grid.
# Global placement leaves some cells over the macros until legalization, so only cells on a row count
# towards the distance to the groups.
set cell_area 0
set cell_centres {}
set cells_off_rows 0
set tile_area [dict create]
set tile_control [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[on_row $rows $x $y]} {
        lappend cell_centres $x $y
    } else {
        incr cells_off_rows
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr cell_area $area
    set tile [list [expr {round(double($x - $core_left) / $pitch)}] [expr {round(double($y - $core_bottom) / $pitch)}]]
    dict incr tile_area $tile $area
    set control 0
    foreach unit $spare_dense_units {
        if {[string match $unit.* [$inst getName]]} {
            set control 1
        }
    }
    foreach unit $spare_data_units {
        if {[string match $unit* [$inst getName]]} {
            set control 0
        }
    }
    if {$control} {
        dict incr tile_control $tile $area
    }
}
set cell_area [expr {double($cell_area) / [$block getDbUnitsPerMicron] ** 2}]

# points of both grids, from south to north and west to east
set points {}
lassign [list [$core xMax] [$core yMax]] core_right core_top
for {set y [expr {$core_bottom + $pitch / 2}]} {$y < $core_top} {incr y $pitch} {
    for {set x [expr {$core_left + $pitch / 2}]} {$x < $core_right} {incr x $pitch} {
        lappend points [list $x $y base]
    }
}
dict for {tile control} $tile_control {
    if {$control < $spare_dense_share * [dict get $tile_area $tile]} continue
    lassign $tile column line
    lappend points [list [expr {$core_left + $column * $pitch}] [expr {$core_bottom + $line * $pitch}] dense]
}
set points [lsort -integer -index 0 $points]
set points [lsort -integer -index 1 $points]

# Each group takes the free stretch of one row nearest its point, within half a pitch each way.
# Points over macros, the monitor corner and the corridor find no row and are skipped.
set width [expr {$group_sites * $site_width}]
set groups {}
foreach point $points {
    lassign $point point_x point_y grid
    set best {}
    set first [expr {max(0, ($point_y - $pitch / 2 - $core_bottom) / $row_height)}]
    set last [expr {($point_y + $pitch / 2 - $core_bottom) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        if {![dict exists $rows $index]} continue
        set occupied [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
        foreach row [dict get $rows $index] {
            lassign [$row getOrigin] row_x row_y
            set centre_y [expr {$row_y + $row_height / 2}]
            if {abs($centre_y - $point_y) > $pitch / 2} continue
            set spacing [$row getSpacing]
            foreach stretch [free_stretches $row $occupied] {
                lassign $stretch from to
                if {$to - $from < $group_sites} continue
                set site [expr {round(double($point_x - $width / 2 - $row_x) / $spacing)}]
                set site [expr {min(max($site, $from), $to - $group_sites)}]
                set left [expr {$row_x + $site * $spacing}]
                set centre_x [expr {$left + $width / 2}]
                if {abs($centre_x - $point_x) > $pitch / 2} continue
                set distance [expr {hypot($centre_x - $point_x, $centre_y - $point_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $index $left $centre_x $centre_y]
                }
            }
        }
    }
    if {$best eq ""} continue
    lassign $best distance row index left centre_x centre_y
    dict lappend taken $index [list $left [expr {$left + $width}]]
    lappend groups [list $row $left $centre_x $centre_y $grid]
}

# the cells of each group side by side, every input on the group's tie cell
set kept {}
set group_number 0
foreach group $groups {
    lassign $group row left
    set prefix [format spare_g%03d $group_number]
    set tie [odb::dbNet_create $block ${prefix}_tie0]
    lappend kept [$tie getName]
    lassign [$row getOrigin] row_x row_y
    set x $left
    foreach {master_name function count} $spare_cells {
        set master [dict get $masters $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set name [expr {$function eq "tielo" ? "${prefix}_tielo" : "${prefix}_${function}_$k"}]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || ($function eq "tielo" && [$iterm isOutputSignal])} {
                    $iterm connect $tie
                }
            }
            lappend kept $name
            incr x [$master getWidth]
        }
    }
    incr group_number
}
set_dont_touch $kept

# figures: the largest distance from a cell's centre to the nearest group's centre
proc farthest {cell_centres group_centres} {
    set worst 0
    foreach {x y} $cell_centres {
        set nearest 1e30
        foreach {group_x group_y} $group_centres {
            set distance [expr {($x - $group_x) ** 2 + ($y - $group_y) ** 2}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return [ord::dbu_to_microns [expr {round(sqrt($worst))}]]
}
set group_count [llength $groups]
set dense_count [llength [lsearch -all -index 4 $groups dense]]
set report [open $out/spares.txt w]
puts $report "groups $group_count"
puts $report "groups_dense $dense_count"
puts $report "cells [expr {$group_count * [tcl::mathop::+ {*}[lmap {master function count} $spare_cells {set count}]]}]"
puts $report [format "area_um2 %.1f" [expr {$group_count * $group_area}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "share_percent %.2f" [expr {100.0 * $group_count * $group_area / $cell_area}]]
set group_centres [concat {*}[lmap group $groups {lrange $group 2 3}]]
puts $report [format "largest_distance_um %.2f" [farthest $cell_centres $group_centres]]
puts $report "cells_off_rows $cells_off_rows"
puts $report ""
puts $report [format "%-10s %9s %9s  %s" group x_um y_um grid]
set group_number 0
foreach group $groups {
    lassign $group row left centre_x centre_y grid
    puts $report [format "spare_g%03d %9.3f %9.3f  %s" $group_number [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] $grid]
    incr group_number
}
close $report
puts "spares: $group_count groups, $dense_count on the second grid"
