set lef_dir $platform/lef
set nldm $platform/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}

# slow corner until placement; the stages from the clock tree on add the fast one for hold
if {![info exists timing_corners]} {
    set timing_corners {slow}
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
set corner_suffix [dict create slow SS fast FF typical TT]
foreach corner $timing_corners {
    set suffix [dict get $corner_suffix $corner]
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavor {LVT SLVT} {
        read_liberty {*}$corner_option $nldm/asap7sc7p5t_INVBUF_${flavor}_${suffix}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $nldm/asap7sc7p5t_SIMPLE_${flavor}_${suffix}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $nldm/asap7sc7p5t_AO_${flavor}_${suffix}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $nldm/asap7sc7p5t_OA_${flavor}_${suffix}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $nldm/asap7sc7p5t_SEQ_${flavor}_${suffix}_nldm_220123.lib
    }
    read_liberty {*}$corner_option $nldm/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_220122.lib.gz
    # the memories have one view, read for every corner
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
        read_liberty {*}$corner_option $nldm/$macro.lib
    }
}

# the RVT buffer only drives the ports in the constraints
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DHL* DLL* ICG* SDFL*}
