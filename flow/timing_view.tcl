set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corner $::env(CORNER)
# this corner alone, so that no delay of another corner reaches the model
set timing_corners [list $corner]
source $flow_dir/libraries.tcl
set out $::env(VIEWS_DIR)

read_db $::env(FINAL_DB)
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $out/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
