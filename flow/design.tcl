# Design and kit settings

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
