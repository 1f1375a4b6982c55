set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
set platform $::env(PLATFORM_DIR)
set timing_corners {slow fast}
source $flow_dir/libraries.tcl
set_thread_count $::env(FIX_THREADS)
set out $::env(FIX_DIR)
source $::env(FIX_PLAN)

read_db $::env(FIX_INPUT_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# the base before the fix: every cell with its master and place
set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Each pin leaves its net, a spare's tie net or a register's old input, and joins its new one.
# Nets that gain or lose a pin lose their wires and are routed again.
set rerouted [dict create]
set used [dict create]
foreach connection $fix_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "the fix names $inst_name, which the layout does not hold"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    # spares, their tie nets and port nets are dont_touch, which holds off every edit; the mark
    # is lifted for the edit and set again after it
    set held [list $inst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getSigType] eq "CLOCK" || [$old isSpecial]} {
            error "the fix would take $inst_name/$pin off the clock or supply net [$old getName]"
        }
        lappend held $old
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    lappend held $net
    set marked [lmap object $held {expr {[$object isDoNotTouch] ? $object : [continue]}}]
    foreach object $marked {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set rerouted [$old getName] 1
    }
    $iterm connect $net
    foreach object $marked {
        $object setDoNotTouch 1
    }
    dict set rerouted $net_name 1
    if {[string match spare_* $inst_name]} {
        dict set used $inst_name [[$inst getMaster] getName]
    }
}

foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
global_connect
check_placement
drt::check_drc -output_file $out/route_drc.rpt

# the base layers: the same cells, of the same masters, in the same places, fill included
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $base $name]} {
        lappend changed "added $name"
    } elseif {[dict get $base $name] ne $now} {
        lappend changed "changed $name"
    }
}
if {[llength $changed] || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $base]} {
    error "the fix changed the base layers: [lrange $changed 0 9]"
}

set summary [open $out/fix.txt w]
dict for {name master} $used {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $summary [format "spare %s %s %.3f %.3f" $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach name [lsort [dict keys $rerouted]] {
    puts $summary "rerouted $name"
}
puts $summary "spares_used [dict size $used]"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "cells [dict size $base]"
close $summary

write_db $out/opuwo_pfe.odb
write_def $out/opuwo_pfe.def
write_verilog $out/opuwo_pfe.v
