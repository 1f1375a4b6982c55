# Scan chains reordered after the tree, so that each hop joins two registers of one leaf clock net
# where it can. A hop between leaves of different latency needs hold cells, and the gated branches
# made those hops the most common hold repair (run 09a). Each chain keeps its first and last register.

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    return $found
}

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# nearest neighbour from a place through a list of {item x y}
proc nearest_tour {start entries} {
    set tour {}
    set here $start
    while {[llength $entries]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach entry $entries {
            set gap [distance $here [lrange $entry 1 2]]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set entry [lindex $entries $best]
        lappend tour [lindex $entry 0]
        set here [lrange $entry 1 2]
        set entries [lreplace $entries $best $best]
    }
    return $tour
}

# removes the buffers and inverter pairs that drove only scan inputs and now drive nothing
proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} return
        set inst [$driver getInst]
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set block [ord::get_db_block]
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[llength [set loads [scan_loads $net]]]} {
        if {[llength $loads] != 1} {
            error "scan chain $chain forks after [llength $flops] registers"
        }
        set inst [lindex $loads 0]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $flops] < 3} continue

    set first [lindex $flops 0]
    set last [lindex $flops end]
    set groups {}
    foreach inst [lrange $flops 1 end-1] {
        dict lappend groups [leaf_of $inst] $inst
    }
    foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
        if {[leaf_of $previous] ne [leaf_of $inst]} {
            incr hops_before
        }
    }

    # leaves in a tour of their centres, registers in a tour within each leaf
    set centres {}
    dict for {leaf members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [location_of $inst] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set order [list $first]
    set here [location_of $first]
    foreach leaf [nearest_tour $here $centres] {
        set members [lmap inst [dict get $groups $leaf] {list $inst {*}[location_of $inst]}]
        set members [nearest_tour $here $members]
        lappend order {*}$members
        set here [location_of [lindex $members end]]
    }
    lappend order $last

    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        if {[leaf_of $previous] ne [leaf_of $inst]} {
            incr hops_after
        }
        set input [$inst findITerm SI]
        set source [[$previous findITerm QN] getNet]
        if {[$input getNet] eq $source} continue
        set old [$input getNet]
        $input disconnect
        $input connect $source
        remove_unloaded_buffers $old
    }
}
puts "scan hops between leaf clock nets: $hops_before before the reorder, $hops_after after"
