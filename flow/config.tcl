# Flow settings

# Design
set design_top brume
set design_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set staging_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set address_macro RM_IHPSG13_1P_256x32_c2_bm_bist

# Kit views
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_lefs {}
foreach macro $design_macros {
  lappend macro_lefs $kit_ref/sg13g2_sram/lef/$macro.lef
}

# The SRAMs are characterized at -55 C where the cells use -40 C.
set corner_cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set corner_macros {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Synthesis
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
  sg13g2_antennanp sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set abc_clock_ps 8333
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Outline
# Die 3:2, core inset on whole sites and rows and wide enough for the kit flow's 16.5 um ring. The die height is a
# whole number of 60.48 um, the least step at which both insets stay the same on every side.
set die_width 2177.28
set die_height 1451.52
set core_inset_x 17.28
set core_inset_y 18.9
set site_name CoreSite

# Keep-out
# 5.0% of the die. Its top stands 1.9 um below a row edge, so that the rail there stays clear of the obstructions.
set keepout_width 359.04
set keepout_height 440.16

# Staging bank
set bank_east_column 60.0
set bank_column_gap 30.0
set bank_channel 60.0
set bank_back_gap 2.52

# Frame-address block
set address_column_gap 40.0
set address_channel 40.0

# Rows are cut this far around each macro
set macro_halo_x 4.8
set macro_halo_y 4.2

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set rail_width 0.44
set strap_m5_width 2.2
set strap_m5_pitch 25.2
set strap_m5_offset 6.3
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6

# Utilization of the synthesized netlist, which starts near 50% so that the final revision starts at 54%
set utilization_min 0.46
set utilization_max 0.52

# Placement
# Regions must stay under 65% with the final revision's 8% more area.
set region_density_limit 0.65
set final_area_growth 1.08
set place_density 0.60

# Scan
set scan_chains_core 13
set scan_chains_cfg 2
set scan_chains_hclk 1
set scan_chain_limit 500

# Routing
set signal_layer_min Metal2
set signal_layer_max Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
