add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 and a ladder of straps from M5 up to an M8 and M9 mesh, whose M9 straps are
# the block's supply pins. Each layer joins only the next, so that no via stack lands on M6 or M7
# wider than their straps.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 5.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the deck's spacing, and V8 cuts the GDS check
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The memories draw their current at the middle of each M4 supply pin, so a pair of M5 straps
# stands over the middle of every bank, with more at the same pitch. Close M6 straps and a pair of
# M7 straps for every 8.36 um of width carry the current to the M8 mesh.
foreach {cells m5_straps m7_straps} {{fakeregfile_64x64 fakeram7_256x32} 3 1 fakeram_256x64 7 2} {
    define_pdn_grid -name memories_[lindex $cells 0] -macro -cells $cells -voltage_domains Core -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -layer M5 -width $m5_width -spacing 0.072 -pitch $memory_m5_pitch \
        -offset [expr {$memory_m5_pitch - 0.192}] -number_of_straps $m5_straps
    add_pdn_stripe -layer M6 -width $m6_width -spacing 0.096 -pitch $memory_m6_pitch -offset 0.6
    add_pdn_stripe -layer M7 -width $m7_width -spacing 0.096 -pitch 8.36 -offset 3.86 -number_of_straps $m7_straps
    add_pdn_connect -layers {M4 M5}
    add_pdn_connect -layers {M5 M6}
    add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -layers {M7 M8}
}

pdngen

# The grid keeps no M1 to M7 shape in the monitor's corner: pdngen cuts the rails and straps back at
# the routing obstructions. It then trims each M8 strap to its last via, and with no M7 left in the
# corner the VDD straps there would end short. Each M8 strap is drawn again to its net's easternmost
# M7 or M9 strap, as without the cut, so that the M8 and M9 mesh over the corner stays as it was.
foreach net_name {VDD VSS} {
    set east 0
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name in {M7 M9}} {
                set east [expr {max($east, [$box xMax])}]
            } elseif {$layer_name eq "M8"} {
                lappend straps [list $swire $box]
            }
        }
    }
    foreach strap $straps {
        lassign $strap swire box
        if {[$box xMax] >= $east} continue
        set layer [$box getTechLayer]
        set area [list [$box xMin] [$box yMin] $east [$box yMax]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer {*}$area STRIPE
    }
}
