# Power grid

# Connect the supplies
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# TopMetal1 straps run north-south and are the block's supply pins. The follow-pins join them by
# via stacks. Metal5 straps belong to the SRAM grid alone: pdngen counts a Metal1 follow-pin under
# a parallel Metal5 strap as a channel that it cannot repair.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
# The supply pins run upright on Metal4, VDD! only along the bottom 38.8 um of periphery, so
# Metal5 straps cross each SRAM at a pitch that puts at least two VDD straps over that band in
# either orientation.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 12.6 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
