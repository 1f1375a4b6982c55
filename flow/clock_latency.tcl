proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The latency of a clock's rising edge at a pin, midway between early and late. The property
# arrival_max_rise would also hold the test_mode input delay that reaches the clock mux.
proc clock_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc register_latencies {clock corner} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend latencies [clock_latency $pin $clock $corner]
    }
    return $latencies
}

proc memory_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# how much earlier the memories' clock pins see core_clk than the registers do, on average, the
# range over the pins, and the registers' mean latency
proc memory_clock_lead {corner pins} {
    set leaves [mean [register_latencies core_clk $corner]]
    set memories [lmap name $pins {clock_latency [get_pins $name] core_clk $corner}]
    list [expr {$leaves - [mean $memories]}] [expr {$leaves - [tcl::mathfunc::max {*}$memories]}] \
        [expr {$leaves - [tcl::mathfunc::min {*}$memories]}] [llength $memories] $leaves
}
