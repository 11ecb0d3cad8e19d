# Power grid

# Connect cell and SRAM supplies
# VDDARRAY! is the SRAM array supply and runs from the core VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and grid on the top metals
# The ring sits in the 41 um between the core and the pads' inner edge and is fed by
# every VDD and VSS pad. Metal1 rails join the top grid through the via stack.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps cross the macros' Metal4 VDD!, VDDARRAY! and VSS! pins and join the
# TopMetal1 stripes above. A pair of 3 um straps every 50 um leaves nine tenths of
# Metal5 over the macros to the buses that cross them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -spacing 3.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
