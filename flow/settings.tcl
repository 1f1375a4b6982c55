set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# floorplan
# The outline is frozen: the die measured from the synthesized area at 63% utilization and an aspect
# of 1.3, at the RTL freeze. The floorplan check holds the starting utilization near 63%.
set die_width 236.736
set die_height 183.6
set core_margin 2.16
# The monitor's corner, and the clearance that every block shape on M1 to M7 keeps from it: the widest
# spacing of the kit's rules on M1 to M7 and V1 to V7, between wide M4 to M7 shapes (72 nm).
set keepout 30.0
set keepout_clearance 0.072
# Between the tracker row and the corner a corridor without rows lets the nets between the east band
# and the tracker banks turn north and run west over the banks on M6, as they did through the corner.
set tracker_corridor 10.8
set pair_channel 10.0
set column_channel 12.0
set column_gap 1.5
set stack_gap 0.1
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
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 21.6
set mesh_width 1.6
set m8_pitch 10.8
set m9_pitch 10.8
set memory_m5_pitch 2.09
set memory_m6_pitch 2.7

# scan
set scan_chains 16
set mgmt_chain 15

# placement
set place_density 0.70
set setup_margin 34.0
# farthest that a port buffer may stand from its port after global placement
set port_buffer_reach 20.0

# spare cells, a group: cell, name, count
set spare_cells {
    SDFHx1_ASAP7_75t_L sdfh 1
    AO22x1_ASAP7_75t_L ao22 1
    NAND2x1_ASAP7_75t_L nand2 2
    TIELOx1_ASAP7_75t_L tielo 1
    NOR2x1_ASAP7_75t_L nor2 2
    AO21x1_ASAP7_75t_L ao21 1
    OA21x2_ASAP7_75t_L oa21 1
    INVx1_ASAP7_75t_L inv 2
    BUFx2_ASAP7_75t_L buf 1
}
# A group is 85 sites (1.24 um2). Groups stand on a square grid over the rows, and on a second grid
# half a pitch off the first in tiles whose cell area is at least half control logic, which gives those
# tiles twice the groups. A pitch of 48 rows (12.96 um) gives about 155 groups, 1.5% of the cell area
# after routing (12,800 um2), and leaves no cell more than about 9 um from a group.
set spare_pitch 12.96
set spare_dense_share 0.5
set spare_dense_units {u_regs u_track u_stride u_issue}
# the stride buffer's slots and the bank wrappers are data paths
set spare_data_units {u_stride.gen_bank}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25.0
# lead of the memory clocks over the register leaves, and a first guess of a branch's delay, at slow and fast
set memory_clock_lead {50.0 27.0}
set memory_branch_delay {130.0 95.0}
set memory_clock_buffer BUFx12_ASAP7_75t_L
# A memory's clock gate drives the wire from its tap to the channel's mouth. The smallest gate made
# that delay slow and unlike at the two corners (run 09c).
set memory_gate_cell ICGx4_ASAP7_75t_L
set hold_margin 10.0
# Sign-off reads hold on the routed layout 1 to 4 ps lower than the router's repair does (run 08), so
# the repair after routing keeps 8 ps.
set routed_hold_margin 8.0
