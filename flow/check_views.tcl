set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set timing_corners {slow typical fast}
source $flow_dir/libraries.tcl
read_db $::env(FINAL_DB)

# The markers bound what read_sdc prints, so that the check counts every warning of the read alone.
set sdc $::env(READBACK_SDC)
set mode [lindex [split [file rootname [file tail $sdc]] _] end]
puts "readback $mode begin"
if {[catch {read_sdc $sdc} message]} {
    puts "readback $mode error: $message"
}
puts "readback $mode end: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
