# Flow settings by stage

set design gci_chip
set build_dir $::env(GCI_BUILD)
set num_cores $::env(NUM_CORES)

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set bank_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set result_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_masters [list $bank_master $result_master]

set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $sram_dir/lef/$master.lef
}

# Liberty by corner
# The SRAM fast views are characterised at -55 C, the cells and pads at -40 C.
# SRAM views come from the kit, because the platform's 512x64 Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF.
set corner_cells(slow) sg13g2_stdcell_slow_1p08V_125C
set corner_pads(slow) sg13g2_io_slow_1p08V_3p0V_125C
set corner_srams(slow) slow_1p08V_125C
set corner_cells(fast) sg13g2_stdcell_fast_1p32V_m40C
set corner_pads(fast) sg13g2_io_fast_1p32V_3p6V_m40C
set corner_srams(fast) fast_1p32V_m55C
set corner_cells(typ) sg13g2_stdcell_typ_1p20V_25C
set corner_pads(typ) sg13g2_io_typ_1p2V_3p3V_25C
set corner_srams(typ) typ_1p20V_25C
foreach corner {slow fast typ} {
  set libs($corner) [list $platform_dir/lib/$corner_cells($corner).lib $platform_dir/lib/$corner_pads($corner).lib]
  foreach master $sram_masters {
    lappend libs($corner) $sram_dir/lib/${master}_$corner_srams($corner).lib
  }
}

# Synthesis
set clock_period_ps 9775
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_gate_cell sg13g2_slgcp_1
set scan_enable_net core_scan_en
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set driver_cell sg13g2_buf_4
set abc_load_ff 6.0

# Floorplan
set utilization 0.54
set site CoreSite
set row_height 3.78
set site_width 0.48
set track_x_pitch 0.48
set track_y_pitch 0.42
set core_ring_margin 40.0
set io_row_depth 180.0
set bondpad_size 70.0
set seal_ring_offset 70.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
# Signals route on Metal2 to Metal5, in the global and the detailed router; Metal1 serves only the cells' pin access.
# A Metal1 run joins the Metal2 pieces at its ends below Metal3, so a diode that the router joins on Metal3 or above
# leaves them unguarded.
set signal_layers Metal2-Metal5

# Pad order, west to east on north and south, south to north on east and west
set pads(north) {
  u_pad_iovdd_north_0 u_pad_vdd_north_0
  u_pad_link_data_0 u_pad_link_data_1 u_pad_link_data_2 u_pad_link_data_3
  u_pad_vss_north_0 u_pad_iovss_north_0
  u_pad_link_data_4 u_pad_link_data_5 u_pad_link_data_6 u_pad_link_data_7
  u_pad_iovdd_north_1 u_pad_vdd_north_1
  u_pad_link_valid u_pad_link_frame u_pad_link_strobe
  u_pad_vss_north_1 u_pad_iovss_north_1
}
set pads(east) {
  u_pad_iovss_east_0 u_pad_vss_east_0
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
  u_pad_vdd_east_0 u_pad_iovdd_east_0
  u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
  u_pad_iovss_east_1 u_pad_vss_east_1
  u_pad_out_valid u_pad_out_last u_pad_out_ready u_pad_out_irq
  u_pad_vdd_east_1 u_pad_iovdd_east_1
}
set pads(south) {
  u_pad_iovdd_south_0 u_pad_vdd_south_0 u_pad_iovss_south_0 u_pad_vss_south_0 u_pad_iovdd_south_1
  u_pad_iovss_south_1 u_pad_vdd_south_1 u_pad_iovdd_south_2 u_pad_vss_south_1 u_pad_iovss_south_2
}
set pads(west) {
  u_pad_clk u_pad_rst_n
  u_pad_ring_clk u_pad_ring_sdi u_pad_ring_load u_pad_ring_sdo
  u_pad_iovdd_west_0
  u_pad_tap_tck u_pad_tap_tms u_pad_tap_tdi u_pad_tap_trst_n u_pad_tap_tdo
  u_pad_iovss_west_0
  u_pad_scan_en u_pad_scan_mode
  u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3
  u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3
}

# Macro placement
set macro_halo 20.0
set result_gap 100.0
set bank_min_gap 60.0

# Scan
set scan_chains 4
set scan_excluded_instances {u_core.u_tap.*}
set scan_excluded_clock_port tap_tck

# Power grid
set rail_width 0.44
set metal5_strap_width 2.2
set sram_strap_pitch 30.0
set top_strap_width 5.0
# TopMetal1 feeds the rails directly, so its pitch must put a strap of each net into the narrowest channel between
# two macros (98.4 um less two 20 um halos).
set top1_strap_pitch 37.8
set top2_strap_pitch 75.6
set core_ring_width 10.0
# The kit's recommended TopMetal2 rule TM2.bR asks 5.0 um beside a line wider than 5.0 um over a parallel run of more
# than 50 um: the two 10 um rings run the whole core side, so they stand 5.0 um apart on both top metals.
set core_ring_spacing 5.0
set core_ring_offset 5.0

# Placement
set place_density 0.62
set place_setup_margin 0.1
set spare_distance 250.0
set spare_masters {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_mux2_2 sg13g2_sdfrbp_1}

# Timing
set ocv_derate 0.05

# Scan stitching
# Chains are stitched in the flow constraints, where scan_en and scan_mode are free, so shift paths are timed.
set stitch_sdc constraints/gci_flow.sdc
set scan_flop_pattern sg13g2_sdf*
set scan_no_last_pattern *sync_stage1*
set scan_column_width 30.0
set scan_lockup_cell {sg13g2_dllrq_1 D GATE_N RESET_B Q}
set pad_core_output p2c
set pad_core_input c2p

# Clock tree
set cts_sdc constraints/gci_flow.sdc
set clock_port clk
set lane_pattern u_core.g_lane*
set clock_trunk_prefix clock_trunk_
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spacing 450.0
set clock_trunk_edge_offset 10.0
set clock_trunk_layers {Metal4 Metal5}
set clock_trunk_rule clock_trunk_2w2s
set clock_mux_pattern sg13g2_mux2_*
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set link_clock_gate u_core.u_link_clock.u_clock_gate.u_cell
set gate_branch_driver sg13g2_buf_16
set gate_branch_buffer sg13g2_buf_8
set clock_balance_window 0.15e-9
set clock_tap_tolerance 0.15e-9
set clock_pad_buffer sg13g2_buf_4
set clock_pad_stages 10
set macro_clock_buffer sg13g2_buf_4
set macro_clock_stages 8
set cts_repair_tns 100
set cts_setup_passes 10
set cts_hold_margin 0.05
set cts_hold_buffer_percent 10
# Routed wires at the slow corner carry 12% more capacitance than the placement estimate, so the last repair of
# slew and capacitance before routing keeps a fifth in hand.
set cts_design_margin 20

# Routing
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50
set antenna_cell sg13g2_antennanp
set antenna_iterations 3
set antenna_ratio_margin 30
set antenna_clearance 30.0
set antenna_swap_reach 15.0
# Reach of a macro or pad input's diode: the route stage legalises them 25 to 55 um from their pins, across the halo
set macro_diode_reach 60.0
set macro_diode_pin_pattern {*CLK*}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set droute_end_iteration 64

# Parasitics
# Sign-off extracts once with the kit's rules and scales capacitance by corner through the SPEF unit.
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
array set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Timing repair on the routed database
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_hold_buffer_percent 5
