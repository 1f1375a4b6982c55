set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# slow corner, LVT first
set nldm $platform/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
    lappend libs \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# the outside driver of the constraints is an RVT buffer, which is read for timing only
lappend libs $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
# memories last, since the first library sets the units
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    lappend libs $nldm/$macro.lib
}
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# cells
# DFFHQx4 has no scan twin, and the asynchronous flop none at all, so neither may hold state
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
if {[info exists ::env(SLVT_PRICE)]} {
    set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE)]
}

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# logic is optimized across the units and then grouped into them, so that flat names keep the unit's path
set_keep_hierarchy -all -across

set files {}
foreach line [split [string trim [read [open $::env(FILE_LIST)]]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend files $line
    }
}
read_rtl -top opuwo_pfe -parameter NUM_REGIONS=$::env(NUM_REGIONS) {*}$files
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist -flat -paths $out/opuwo_pfe.v
