set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# floorplan
set utilization [expr {[info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : 0.63}]
set aspect 1.3
set core_margin 2.16
set keepout 30.0
set pair_channel 10.0
set column_channel 12.0
set column_gap 1.5
set east_band 20.0
set macro_halo {2.0 1.08}
set row_min_width 14.0
set tap_distance 25.0

# pins
set pin_keepout_gap 2.0
set west_pin_floor 44.0

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set mesh_width 1.6
set mesh_pitch 21.6

# scan
set scan_chains 16
set mgmt_chain 15

# placement
set place_density 0.70
set setup_margin 34.0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25.0
set memory_clock_lead 50.0
set memory_clock_buffer BUFx12_ASAP7_75t_L
set memory_branch_delay 110.0
set hold_margin 5.0
