set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design opuwo_pfe
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# outline from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {0.216 * round(sqrt($core_area * $aspect) / 0.216)}]
set core_height [expr {2.16 * round($core_width / $aspect / 2.16)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# corner keep-out, kept clear of cells, macros and pins; its rows are cut back so that it gets no taps
set keepout_left [expr {$die_width - $keepout}]
set keepout_bottom [expr {$die_height - $keepout}]
create_blockage -region [list $keepout_left $keepout_bottom $die_width $die_height]
foreach row [$block getRows] {
    if {[ord::dbu_to_microns [[$row getBBox] yMax]] <= $keepout_bottom} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set sites [expr {([ord::microns_to_dbu $keepout_left] - $x) / $spacing}]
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
