source [file join [file dirname [info script]] clock_latency.tcl]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets of the register tree ahead of every clock gate, with the arrival at their driver at both corners
proc ungated_tree {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]] || [string match memory_* [$inst getName]]} continue
                set output [$inst findITerm Y]
                set driven [$output getNet]
                if {$driven eq "NULL"} continue
                set slow [clock_latency [get_pins [$inst getName]/Y] core_clk slow]
                set fast [clock_latency [get_pins [$inst getName]/Y] core_clk fast]
                lappend found [list $driven $slow $fast {*}[centre_of $inst]]
                lappend next $driven
            }
        }
        set nets $next
    }
    return $found
}

# The tree net near a place whose pick brings a branch nearest its targets at both corners. The
# branch's wire delay does not shrink at the fast corner as the tree's cells do, so the worse of
# the two misses is kept small. Taps stay close, so that the branch adds little wire to the tree.
proc pick_tap {taps targets x y delays} {
    lassign $targets slow_target fast_target
    lassign $delays slow_delay fast_delay
    foreach reach {20.0 40.0 80.0 400.0} {
        set best ""
        set best_cost 1e30
        foreach tap $taps {
            lassign $tap net slow fast tap_x tap_y
            if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
            set cost [expr {max(abs($slow + $slow_delay - $slow_target), abs($fast + $fast_delay - $fast_target))}]
            if {$cost < $best_cost} {
                set best $tap
                set best_cost $cost
            }
        }
        if {$best ne "" && ($best_cost < 6.0 || $reach > 60.0)} {
            return $best
        }
    }
}

proc lead_targets {} {
    global memory_clock_lead
    list [expr {[mean [register_latencies core_clk slow]] - [lindex $memory_clock_lead 0]}] \
        [expr {[mean [register_latencies core_clk fast]] - [lindex $memory_clock_lead 1]}]
}

# The channels of the memories open to the rows at one end only, at the top on the south edge and
# at the bottom elsewhere. Each memory gets its own branch: its clock gate beside the tap keeps the
# branch's wire off the tree net, and a buffer at the channel's mouth drives the clock pins.
set channels {}
foreach iterm $memory_pins {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set wide [expr {[[$inst getMaster] getName] eq "fakeram_256x64"}]
    set half_channel [expr {($wide ? $pair_channel : $column_channel) / 2}]
    if {[$inst getOrient] eq "MY"} {
        set channel_x [expr {[ord::dbu_to_microns [$box xMax]] + $half_channel}]
    } else {
        set channel_x [expr {[ord::dbu_to_microns [$box xMin]] - $half_channel}]
    }
    set row [expr {$wide ? [$box yMin] : "column"}]
    dict set channels [format "%.1f/%s" $channel_x $row] [$inst getName] $iterm
}

set targets [lead_targets]
set taps [ungated_tree $memory_root]
set branches {}
dict for {key memories} $channels {
    set x [lindex [split $key /] 0]
    set bottoms {}
    set tops {}
    dict for {name iterm} $memories {
        lappend bottoms [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin]]
        lappend tops [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMax]]
    }
    if {[tcl::mathfunc::min {*}$bottoms] <= $core_margin + 0.1} {
        set y [expr {[tcl::mathfunc::max {*}$tops] + 1.0}]
    } else {
        set y [expr {[tcl::mathfunc::min {*}$bottoms] - 1.0}]
    }
    foreach name [lsort -unique [dict keys $memories]] {
        set pins {}
        foreach iterm $memory_pins {
            if {[[$iterm getInst] getName] eq $name} {
                lappend pins $iterm
            }
        }
        set tap [pick_tap $taps $targets $x $y $memory_branch_delay]
        set gate [dict get $memory_gates $name]
        $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]
        [$gate findITerm CLK] connect [lindex $tap 0]
        $gate setLocation [ord::microns_to_dbu [lindex $tap 3]] [ord::microns_to_dbu [lindex $tap 4]]
        set names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        set mouth [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $names -location [list $x $y] \
            -buffer_name memory_clock -net_name memory_clock]
        lappend branches [list [$gate getName] [get_full_name $mouth] $names]
    }
}
detailed_placement
estimate_parasitics -placement

# later picks take each branch's own delays from the pick before, and move its gate along
for {set round 0} {$round < 4} {incr round} {
    set targets [lead_targets]
    set taps [ungated_tree $memory_root]
    set moved 0
    foreach branch $branches {
        lassign $branch gate mouth names
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $gate/CLK]] -filter "direction == output"]
        set arrivals {}
        set delays {}
        foreach corner {slow fast} {
            set arrival [mean [lmap name $names {clock_latency [get_pins $name] core_clk $corner}]]
            lappend arrivals $arrival
            lappend delays [expr {$arrival - [clock_latency $driver core_clk $corner]}]
        }
        if {abs([lindex $arrivals 0] - [lindex $targets 0]) < 3.0 && abs([lindex $arrivals 1] - [lindex $targets 1]) < 3.0} continue
        set inst [$block findInst $gate]
        lassign [centre_of [$block findInst $mouth]] x y
        set tap [pick_tap $taps $targets $x $y $delays]
        if {[lindex $tap 0] eq [[$inst findITerm CLK] getNet]} continue
        set input [$inst findITerm CLK]
        $input disconnect
        $input connect [lindex $tap 0]
        $inst setLocation [ord::microns_to_dbu [lindex $tap 3]] [ord::microns_to_dbu [lindex $tap 4]]
        incr moved
    }
    if {!$moved} break
    detailed_placement
    estimate_parasitics -placement
}

# repairs must keep the branches as built
foreach branch $branches {
    set_dont_touch [get_cells [lrange $branch 0 1]]
}
