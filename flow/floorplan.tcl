set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design opuwo_pfe
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# the frozen outline
set block [ord::get_db_block]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The monitor's corner and its clearance are left open on M1 to M7: no rows, so no cells or taps,
# a hard placement blockage, and routing obstructions on M1 to M7 and V1 to V6 that global and detailed
# routing, every repair and the ECO rounds keep out of. The grid is cut back in grid.tcl.
set keepout_left [expr {$die_width - $keepout}]
set keepout_bottom [expr {$die_height - $keepout}]
set open_left [expr {$keepout_left - $keepout_clearance}]
set open_bottom [expr {$keepout_bottom - $keepout_clearance}]
set open_area [list $open_left $open_bottom $die_width $die_height]
create_blockage -region $open_area
set tech [ord::get_db_tech]
foreach layer_name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [ord::microns_to_dbu $open_left] [ord::microns_to_dbu $open_bottom] \
        [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}
foreach row [$block getRows] {
    if {[ord::dbu_to_microns [[$row getBBox] yMax]] <= $open_bottom} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set sites [expr {([ord::microns_to_dbu $open_left] - $x) / $spacing}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
}

source $flow_dir/macros.tcl

# rows, taps and end caps; channels under the minimum width lose their rows
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $tap_distance -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
    -row_min_width $row_min_width

source $flow_dir/pins.tcl
source $flow_dir/grid.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/regions.tcl
report_regions $out/floorplan_regions.txt

write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
