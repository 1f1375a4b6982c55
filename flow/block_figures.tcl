set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set timing_corners {slow fast}
source $flow_dir/libraries.tcl
source $flow_dir/clock_latency.tcl

read_db $::env(BLOCK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PARASITICS)/SS.spef
read_spef -corner fast $::env(PARASITICS)/FF.spef

# cells, fill and taps aside, and the spare cells counted apart
set standard_cells 0
set spare_cells 0
set spare_area 0.0
set hold_cells 0
set clock_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL)} $master]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] \
            * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
        continue
    }
    incr standard_cells
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
    if {[string match ICG* $master]} {
        lappend clock_gates $inst
    }
}

# what each gate clocks, followed through the buffers and inverters of its branch
proc gated_sinks {gate} {
    set registers 0
    set memory_pins 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr memory_pins
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                incr registers
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    list $registers $memory_pins
}

set gated_registers 0
set gated_memory_pins 0
foreach gate $clock_gates {
    lassign [gated_sinks $gate] registers memory_pins
    incr gated_registers $registers
    incr gated_memory_pins $memory_pins
}

set figures [open $::env(FIGURES) w]
puts $figures "standard_cells $standard_cells"
puts $figures "spare_cells $spare_cells"
puts $figures [format "spare_area_um2 %.2f" $spare_area]
puts $figures "hold_cells $hold_cells"
puts $figures "clock_gates [llength $clock_gates]"
puts $figures "gated_registers $gated_registers"
puts $figures "gated_memory_clock_pins $gated_memory_pins"
set pins [memory_clock_pins $block]
foreach {corner name} {fast FF slow SS} {
    lassign [memory_clock_lead $corner $pins] lead earliest latest count leaves
    puts $figures [format "memory_clock_lead_%s_ps %.1f" $name $lead]
    puts $figures [format "memory_clock_lead_%s_range_ps %.1f %.1f" $name $earliest $latest]
    puts $figures [format "register_clock_latency_%s_ps %.1f" $name $leaves]
}
puts $figures "memory_clock_pins [llength $pins]"
close $figures
