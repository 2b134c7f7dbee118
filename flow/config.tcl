# Flow settings

source flow/design.tcl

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
set bank_channel_a 60.0
# Channel B carries the high halves' captured word east and the write data west to the gap, and at 60 um the frozen
# RTL's global route overflowed there by 86 (15 at 67.56 um). Four more rows keep the rows' phase.
set bank_channel_b 75.12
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
# Percent of each bank channel that the global placer may fill
set channel_density 60
# Reach in um within which SRAM pins of one net share a pin-field buffer, and beyond which a driver needs one
set field_reach 60
# Sites kept free on each side of a pin-field buffer, so that it can be sized in place
set field_padding 4

# Scan
set scan_chains_core 13
set scan_chains_cfg 2
set scan_chains_hclk 1
set scan_chain_limit 500

# Routing
# Metal1 is opened to signals at half its tracks. With Metal2 to Metal5 alone, every track given and twenty rounds,
# the route still ended at 25 overflow at the west mouth of channel B.
set signal_layer_min Metal1
set signal_layer_max Metal5
# The bank leaves few tracks upright, so the global router is given all of them above Metal1. With 0.65 on Metal2
# and 0.5 on Metal3 it overflowed at the bank by over 10,000, and with 0.1 on both by 1,719.
set route_adjustments {Metal1 0.5 Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
# Clock nets keep off Metal1 and Metal2, whose resistance per um is 13.5 and 4.0 times that of Metal4. In a trial
# of the tree stage the global route put the 442 um upright trunk net between channels B and A on Metal2, and the
# taps in channel A came 0.15 to 0.2 ns later at fast, against the rest, than at slow. The next trial also cut the
# trunk nets to 300 um, so the layers' own share of the gain was not measured.
set clock_layer_min Metal3
set clock_layer_max Metal5
set route_rounds 20

# Fill and antenna cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp

# Trial settings
# A trial run names a file of settings that override these, so that trials can run beside each other.
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  source $::env(FLOW_TRIAL)
}
