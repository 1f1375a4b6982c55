rtl/pfe_pkg.sv
rtl/pfe_clock_mux.sv
rtl/pfe_clock_gate.sv
rtl/pfe_reset_sync.sv
rtl/pfe_sync_bit.sv
rtl/pfe_init.sv
rtl/pfe_reset_seen.sv
rtl/pfe_sram_256x64.sv
rtl/pfe_sram_256x32.sv
rtl/pfe_regfile_64x64.sv
rtl/pfe_desc_in.sv
rtl/pfe_stride_buffer.sv
rtl/pfe_degree_table.sv
rtl/pfe_stride.sv
rtl/pfe_scan_lane.sv
rtl/pfe_scan.sv
rtl/pfe_region_table.sv
rtl/pfe_filter_bank.sv
rtl/pfe_filter.sv
rtl/pfe_issue.sv
rtl/pfe_track_buffer.sv
rtl/pfe_track_queue.sv
rtl/pfe_track.sv
rtl/pfe_cfg_mgmt.sv
rtl/pfe_cfg_core.sv
rtl/pfe_counters.sv
rtl/pfe_regs.sv
rtl/opuwo_pfe.sv
