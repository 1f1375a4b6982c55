set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
set platform $::env(PLATFORM_DIR)
set timing_corners {slow fast}
source $flow_dir/libraries.tcl
set_thread_count $::env(ECO_THREADS)
source $eco_dir/rounds.tcl
set round $::env(ECO_ROUND)
set plan [dict get $eco_rounds $round]
set setup_target [dict get $plan setup_target]
set hold_target [dict get $plan hold_target]
set moves [dict get $plan moves]
set out $::env(ECO_ROUND_DIR)

read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# The parasitics come before the constraints, because the port budgets take their reference
# registers from the clock arrivals at the moment the SDC is read.
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set summary [open $out/round.txt w]
puts $summary "round $round"
puts $summary "moves $moves"
puts $summary [format "input_setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "input_setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "input_hold_wns_ps %.1f" [worst_slack -min -corner fast]]

proc ends_under {side corner target} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
        lappend ends [$path endpoint]
    }
    return $ends
}

# paths of the input database
set setup_ends [ends_under max slow $setup_target]
set hold_ends [ends_under min fast $hold_target]
puts $summary "input_setup_ends [llength $setup_ends]"
puts $summary "input_hold_ends [llength $hold_ends]"
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_target -format end > $out/setup_ends_in.txt
report_checks -path_delay max -corner slow -group_path_count 50 -slack_max $setup_target \
    -fields {slew capacitance fanout} > $out/setup_paths_in.txt
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_target -format end > $out/hold_ends_in.txt

if {![llength $setup_ends] && ![llength $hold_ends]} {
    puts $summary "edits none"
    close $summary
    write_db $out/opuwo_pfe.odb
    write_def $out/opuwo_pfe.def
    write_verilog $out/opuwo_pfe.v
    exit
}

remove_fillers

# placement and connections before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_nets {block} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
            }
        }
    }
    return $nets
}
set nets_before [pin_nets $block]

# Cells outside the fan-in cones of the chosen ends, and nets that touch no cell of a cone, are
# marked dont_touch, and so are the clock nets and every cell on them. Registers keep their cells
# too, because another size moves the clock pin and with it the wire of the clock tree. The repairs
# shift neighbours by a site to make room for a larger cell, so the cells outside the cones are
# also locked while they run.
proc keep_outside {block ends} {
    set cone [dict create]
    foreach inst [get_fanin -to $ends -only_cells] {
        dict set cone [get_full_name $inst] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $cone [$inst getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held [list $inst placed]
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set inside 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $cone [$inst getName]]} {
                set inside 1
            }
            if {$clock && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
            if {$clock && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held [list $inst placed]
            }
        }
        if {$clock || !$inside} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release {held} {
    foreach object $held {
        if {[llength $object] == 2} {
            [lindex $object 0] setPlacementStatus PLACED
        } else {
            $object setDoNotTouch 0
        }
    }
}

# Ahead of the repair, while every wire still has the sign-off parasitics that the round read,
# each pass walks the worst path of every end under target, and tries on each combinational cell
# that is not on a clock net and not dont_touch the SLVT twin of an LVT cell, then its larger sizes
# of the same threshold. A change is kept only where the worst slack or else the total negative
# slack gains and hold at the fast corner stays as it was or above 0. A threshold swap keeps its
# wires, so its timing here is close to sign-off's; the repair that follows prices its steps
# against area and leaves such ends as they are.
# a combinational cell that is not dont_touch and touches no clock net
proc repairable {inst} {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc path_cells {block target} {
    set cells {}
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $target] {
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[repairable $inst]} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

proc timing_score {} {
    list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]
}

proc score_gains {new old} {
    lassign $new setup tns hold
    lassign $old setup_before tns_before hold_before
    expr {$hold >= min($hold_before, 0.0) && ($setup > $setup_before + 1e-4
        || ($setup >= $setup_before - 1e-4 && $tns > $tns_before + 1e-3))}
}

# cells of the same family and threshold as a master, and larger, smallest first
proc larger_cells {master} {
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|SL)$} [$master getName] -> family vt]} {
        return {}
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp "^${family}x\[0-9\]+f?_ASAP7_75t_${vt}\$" [$other getName]]} continue
            set other_area [expr {[$other getWidth] * [$other getHeight]}]
            if {$other_area > $area} {
                lappend found [list $other_area $other]
            }
        }
    }
    lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}
}

proc try_cell {inst master} {
    set old [$inst getMaster]
    set before [timing_score]
    $inst swapMaster $master
    if {[score_gains [timing_score] $before]} {
        return 1
    }
    $inst swapMaster $old
    return 0
}

proc path_repair {block target moves summary} {
    set kept 0
    for {set pass 1} {$pass <= 16} {incr pass} {
        if {[worst_slack -max -corner slow] >= $target} break
        set gained 0
        foreach inst [path_cells $block $target] {
            set master [$inst getMaster]
            if {"vt" in $moves && [regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
                set fast [[ord::get_db] findMaster $twin]
                if {$fast ne "NULL" && [try_cell $inst $fast]} {
                    incr gained
                    set master $fast
                }
            }
            if {"size" in $moves} {
                foreach bigger [larger_cells $master] {
                    if {[try_cell $inst $bigger]} {
                        incr gained
                        break
                    }
                }
            }
        }
        incr kept $gained
        puts $summary [format "path_pass %d kept %d setup_wns_ps %.1f" $pass $gained [worst_slack -max -corner slow]]
        if {!$gained} break
    }
    return $kept
}

# The router's timer and sign-off's read the same parasitics a few ps apart, and the repair's
# cones follow the router's, so the paths that sign-off found under target come first: each LVT
# cell on them, combinational, not on a clock net and not dont_touch, gets its SLVT twin, which
# keeps its wires, wherever hold at the fast corner stays as it was or above 0.
proc signoff_path_cells {block report target} {
    set names {}
    set path {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "Startpoint:*" $line]} {
            set path {}
        } elseif {[regexp {^\s+[-0-9.]+\s+slack \(} $line]} {
            if {[lindex $line 0] * 1000.0 < $target} {
                lappend names {*}$path
            }
        } elseif {[regexp {\s(\S+)/[A-Z0-9]+ \(([A-Za-z0-9_]+)\)$} $line -> name cell]} {
            lappend path $name
        }
    }
    close $channel
    set cells {}
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [repairable $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

set swapped 0
if {"vt" in $moves} {
    foreach inst [signoff_path_cells $block $out/signoff_setup_in.rpt $setup_target] {
        set master [$inst getMaster]
        if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} continue
        set fast [[ord::get_db] findMaster $twin]
        if {$fast eq "NULL"} continue
        set hold_before [worst_slack -min -corner fast]
        $inst swapMaster $fast
        if {[worst_slack -min -corner fast] < min($hold_before, 0.0)} {
            $inst swapMaster $master
        } else {
            incr swapped
        }
    }
}
puts $summary "signoff_path_swaps $swapped"

set path_ends [ends_under max slow $setup_target]
if {[llength $path_ends]} {
    set held [keep_outside $block $path_ends]
    puts $summary "path_changes [path_repair $block $setup_target $moves $summary]"
    release $held
}

global_route -start_incremental

# setup repair on the chosen cones
set setup_options [list -setup -setup_margin $setup_target -skip_pin_swap -skip_remap \
    -skip_buffer_removal -skip_cell_moves -skip_last_gasp]
if {"vt" ni $moves} {
    lappend setup_options -skip_vt_swap
}
if {"buffer" ni $moves} {
    lappend setup_options -skip_buffering
}
if {"clone" ni $moves} {
    lappend setup_options -skip_gate_cloning
}
if {[llength $setup_ends]} {
    set held [keep_outside $block $setup_ends]
    repair_timing {*}$setup_options
    release $held
}

# hold at the fast corner, on the ends that miss it now
set hold_ends [ends_under min fast $hold_target]
puts $summary "hold_ends_after_setup [llength $hold_ends]"
if {[llength $hold_ends]} {
    set held [keep_outside $block $hold_ends]
    repair_timing -hold -hold_margin $hold_target -hold_missed_only -skip_pin_swap -skip_remap \
        -skip_buffer_removal -skip_cell_moves
    release $held
}

set unit [$block getDbUnitsPerMicron]
proc move_um {inst record unit} {
    lassign $record master x y
    lassign [$inst getLocation] new_x new_y
    expr {double(abs($new_x - $x) + abs($new_y - $y)) / $unit}
}

set removed {}
dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
if {[llength $removed]} {
    error "round $round removed [llength $removed] instances of its input, starting with [lindex $removed 0]"
}

# cells of the input whose cell or place differs from the input database
proc changed_cells {block before unit} {
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict set changed $name 1
            continue
        }
        set record [dict get $before $name]
        if {[[$inst getMaster] getName] ne [lindex $record 0] || [move_um $inst $record $unit] > 0} {
            dict set changed $name 1
        }
    }
    return $changed
}

# places of the frozen database's components in um, from its DEF, fill cells aside, since the
# round takes them out and fills the rows anew
proc frozen_places {path} {
    set places [dict create]
    set scale 1.0
    set inside 0
    set name ""
    set fill 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
            set scale [expr {1.0 / $units}]
        } elseif {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside} {
            if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
                set fill [string match "FILLER*" $master]
            }
            if {!$fill && [regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $line -> x y]} {
                dict set places $name [list [expr {$x * $scale}] [expr {$y * $scale}]]
            }
        }
    }
    close $channel
    if {![dict size $places]} {
        error "no placed component in $path"
    }
    return $places
}
set frozen [frozen_places $::env(ECO_FROZEN_DEF)]
dict for {name place} $frozen {
    if {[$block findInst $name] eq "NULL"} {
        error "the frozen database's $name is not in round $round's database"
    }
}

# distance in um from a cell's place in the frozen database, 0 for a cell that it lacks
proc frozen_move_um {inst frozen unit} {
    if {![dict exists $frozen [$inst getName]]} {
        return 0.0
    }
    lassign [dict get $frozen [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    expr {abs(double($new_x) / $unit - $x) + abs(double($new_y) / $unit - $y)}
}

# A larger cell that finds no room at its place is put where there is room, which can lie beyond
# the ECO's move bound of 5 um, and the legalization can push a cell as far; over several rounds
# the moves add up. Every cell of the input that lies more than 4 um from its place in the input
# or in the frozen database gets its old cell and place back, and the others that changed are
# legalized again, until none lies that far. Only new and resized cells, and neighbours that the
# repairs shifted, move while the edits are legalized.
set restored 0
for {set pass 1} {1} {incr pass} {
    set far 0
    dict for {name record} $before {
        set inst [$block findInst $name]
        if {[move_um $inst $record $unit] <= 4.0 && [frozen_move_um $inst $frozen $unit] <= 4.0} continue
        lassign $record master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        incr far
    }
    if {$pass > 1 && !$far} break
    if {$pass > 10} {
        error "round $round still moves $far cells more than 4 um after 10 legalizations"
    }
    incr restored $far
    set changed [changed_cells $block $before $unit]
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement 5
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
puts $summary "restored_far_moves $restored"
puts $summary "legalizations [expr {$pass - 1}]"
check_placement

# what changed
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
        lappend resized $inst
    }
}

# moves against the input database
set moved {}
set largest_move 0.0
dict for {name record} $before {
    set inst [$block findInst $name]
    set move [move_um $inst $record $unit]
    if {$move > 0} {
        lappend moved $inst
        set largest_move [expr {max($largest_move, $move)}]
    }
}
set largest_frozen_move 0.0
foreach inst [$block getInsts] {
    set largest_frozen_move [expr {max($largest_frozen_move, [frozen_move_um $inst $frozen $unit])}]
}
if {$largest_move >= 5.0 || $largest_frozen_move >= 5.0} {
    error [format "round %s moved a cell %.3f um from its input and %.3f um from the frozen database, against a bound of 5 um" \
        $round $largest_move $largest_frozen_move]
}

# A threshold swap in place keeps every pin shape, so its wires stay. Nets of new, moved or
# resized cells, and nets that gained or lost a pin, are routed again.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}
set reroute [dict create]
foreach inst [concat $added $resized $moved] {
    if {$inst in $resized && $inst ni $moved} {
        set old_master [lindex [dict get $before [$inst getName]] 0]
        if {[footprint $old_master] eq [footprint [[$inst getMaster] getName]]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] 1
        }
    }
}
set nets_after [pin_nets $block]
dict for {pin net} $nets_before {
    if {![dict exists $nets_after $pin] || [dict get $nets_after $pin] ne $net} {
        dict set reroute $net 1
    }
}
dict for {pin net} $nets_after {
    if {![dict exists $nets_before $pin] || [dict get $nets_before $pin] ne $net} {
        dict set reroute $net 1
    }
}
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        error "round $round changed the clock net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set edits [open $out/edits.txt w]
foreach inst $resized {
    set record [dict get $before [$inst getName]]
    puts $edits [format "resized %s %s %s %.3f" [$inst getName] [lindex $record 0] [[$inst getMaster] getName] \
        [move_um $inst $record $unit]]
}
foreach inst $moved {
    if {$inst in $resized} continue
    puts $edits [format "moved %s %s %.3f" [$inst getName] [[$inst getMaster] getName] \
        [move_um $inst [dict get $before [$inst getName]] $unit]]
}
foreach inst $added {
    puts $edits [format "added %s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $edits
puts $summary "instances_resized [llength $resized]"
puts $summary "instances_added [llength $added]"
puts $summary "instances_moved [llength $moved]"
puts $summary [format "largest_move_um %.3f" $largest_move]
puts $summary [format "largest_move_from_frozen_um %.3f" $largest_frozen_move]
puts $summary "nets_rerouted [dict size $reroute]"

# incremental routes of the changed nets
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
drt::check_drc -output_file $out/route_drc.rpt

# Slack after the edits, on the input's parasitics with estimates for the nets routed again. The
# router's own extraction reads 10 to 20 ps below sign-off here, so the round is judged by sign-off.
puts $summary [format "estimated_setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "estimated_setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "estimated_hold_wns_ps %.1f" [worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} > $out/setup_paths_out.txt
close $summary

write_db $out/opuwo_pfe.odb
write_def $out/opuwo_pfe.def
write_verilog $out/opuwo_pfe.v
