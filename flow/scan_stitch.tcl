set block [ord::get_db_block]
set functional_clocks {core_clk mgmt_clk}
set raw_resets {core_rst_n mgmt_rst_n}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc port_of {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# the functional clock port behind a clock pin, through buffers, clock gates and the clock mux
proc clock_domain {net} {
    global functional_clocks domain_of_net
    set name [$net getName]
    if {[info exists domain_of_net($name)]} {
        return $domain_of_net($name)
    }
    set domain unknown
    set port [port_of $net]
    if {$port in $functional_clocks} {
        set domain $port
    } elseif {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set domain [clock_domain [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set domain [clock_domain [[$inst findITerm A] getNet]]
        } else {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set port [port_of [$iterm getNet]]
                if {$port in $functional_clocks} {
                    set domain $port
                }
            }
        }
    }
    set domain_of_net($name) $domain
    return $domain
}

proc flop_domain {inst} {
    clock_domain [[$inst findITerm CLK] getNet]
}

# true when the fan-in of the flop's data pin, within a few gates, holds a raw reset or a register of the other domain
proc samples_across {inst} {
    global raw_resets
    set domain [flop_domain $inst]
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {[port_of $net] in $raw_resets} {
                return 1
            }
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {[string match SDFH* [[$source getMaster] getName]]} {
                if {[flop_domain $source] ne $domain} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine through vertical strips of equal count: up the west half, down the east half
proc order_chains {flops count} {
    set placed [lmap inst $flops {list $inst {*}[centre $inst]}]
    set placed [lsort -integer -index 1 $placed]
    set chains {}
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
    }
    return $chains
}

proc net_of_output {block inst term} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$term"]
        $iterm connect $net
    }
    return $net
}

# removes the tie and buffer that held a scan output low, once they drive nothing
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [driver_of $net]
        if {$loads > 0 || $driver eq ""} return
        set inst [$driver getInst]
        set upstream NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set core_flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [flop_domain $inst] {
        core_clk {lappend core_flops $inst}
        mgmt_clk {lappend mgmt_flops $inst}
        default {error "scan: no functional clock reaches [$inst getName]"}
    }
}

# chain 15 takes the management domain; the core chains follow the scan pins from west to east
set core_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $mgmt_chain} continue
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend core_ports [list $chain [$box xMin]]
}
set core_ports [lmap entry [lsort -integer -index 1 $core_ports] {lindex $entry 0}]
set chains {}
foreach chain $core_ports flops [order_chains $core_flops [llength $core_ports]] {
    lappend chains $chain $flops
}
lappend chains $mgmt_chain [lindex [order_chains $mgmt_flops 1] 0]

set report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain domain length last]
foreach {chain flops} $chains {
    # A chain never ends on a register that samples the other domain or a raw reset, because
    # scan_out would then carry a value that can go metastable.
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [samples_across [lindex $flops $last]]} {
        incr last -1
    }
    if {$last != [llength $flops] - 1} {
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of_output $block $inst QN]
    }
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set held [$scan_out_port getNet]
    $scan_out_port disconnect
    $scan_out_port connect $previous
    remove_unloaded $held
    puts $report [format "%-6d %-9s %7d  %s" $chain [flop_domain [lindex $flops 0]] [llength $flops] [[lindex $flops end] getName]]
}
close $report
