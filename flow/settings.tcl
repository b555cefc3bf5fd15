# -----------------------------------------------------------------------------
# settings.tcl : physical design settings by flow stage
# -----------------------------------------------------------------------------

# =============================================================================
# Kit
# =============================================================================
set platform_dir         $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters         {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lef_files $kit_dir/sg13g2_sram/lef/$master.lef
}

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
  lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

set dont_use_cells       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

# =============================================================================
# Floorplan
# =============================================================================
set target_utilization   0.53
set site_name            CoreSite
set keep_out_size        250.0
set core_to_pad          40.0
set pad_depth            180.0
set bond_pad_size        70.0
set seal_ring_offset     70.0
set pad_pitch_min        80.0

# =============================================================================
# Pad ring
# =============================================================================
# Ports and supply pad instances in placement order: west and east from
# south to north, north and south from west to east.
set pads_west {
  u_pad_vdd_west_0 u_pad_iovss_west_0 core_rst_n line_rst_n core_clk
  ingress_data[0] ingress_data[1] ingress_data[2] ingress_data[3] line_clk
  ingress_data[4] ingress_data[5] ingress_data[6] ingress_data[7]
  ingress_parity ingress_spe ingress_c1j1
  u_pad_vss_west_0 u_pad_iovdd_west_0 u_pad_vdd_west_1
}
set pads_east {
  u_pad_vss_east_0 u_pad_iovdd_east_0 bist_done bist_fail bist_start
  egress_data[0] egress_data[1] egress_data[2] egress_data[3]
  egress_c1j1 egress_spe egress_parity
  egress_data[4] egress_data[5] egress_data[6] egress_data[7]
  scan_enable test_mode u_pad_iovss_east_0 u_pad_vdd_east_0 u_pad_vss_east_1
}
set pads_north {
  u_pad_vdd_north_0 u_pad_iovss_north_0
  fabric_tx_data[0] fabric_tx_data[1] fabric_tx_data[2] fabric_tx_data[3]
  fabric_tx_data[4] fabric_tx_data[5] fabric_tx_data[6] fabric_tx_data[7]
  fabric_tx_soc fabric_tx_valid fabric_tx_parity
  fabric_tx_data[8] fabric_tx_data[9] fabric_tx_data[10] fabric_tx_data[11]
  fabric_tx_data[12] fabric_tx_data[13] fabric_tx_data[14] fabric_tx_data[15]
  u_pad_iovdd_north_0 u_pad_vss_north_0
}
# The last three south pads face the keep-out, so they are supply pads.
set pads_south {
  u_pad_iovdd_south_0 fabric_rst_n
  fabric_rx_data[0] fabric_rx_data[1] fabric_rx_data[2] fabric_rx_data[3]
  fabric_rx_data[4] fabric_rx_data[5] fabric_rx_data[6] fabric_rx_data[7]
  fabric_rx_soc fabric_rx_valid fabric_clk fabric_rx_parity fabric_rx_credit
  fabric_rx_data[8] fabric_rx_data[9] fabric_rx_data[10] fabric_rx_data[11]
  fabric_rx_data[12] fabric_rx_data[13] fabric_rx_data[14] fabric_rx_data[15]
  u_pad_vss_south_0 u_pad_iovss_south_0 u_pad_vdd_south_0
}

# =============================================================================
# Macros
# =============================================================================
set macro_channel        120.0
set macro_halo           10.0
set macro_spacing        10.0
set east_row_width       150.0
set macro_keep_out_space 60.0

# =============================================================================
# Routing
# =============================================================================
set signal_layer_min     Metal1
set signal_layer_max     Metal5
set global_route_min     Metal2
set track_pitch_x        0.48
set track_pitch_y        0.42

# =============================================================================
# Scan
# =============================================================================
set scan_chains          {core_clk 6 line_clk 1 fabric_clk 1}

# =============================================================================
# Placement
# =============================================================================
set place_density        0.60
