# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met4 runs north-south and met5 east-west. The met5 straps run out to the
# die edge, where the chip's grid joins them, and are the block's supply
# pins. The keep-out's obstructions stop the met1 rails and the met4 straps
# at its edge.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $::env(GRID_MET4_PITCH) -offset $::env(GRID_MET4_OFFSET)
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $::env(GRID_MET5_PITCH) -offset $::env(GRID_MET5_OFFSET) \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The met5 straps cross each SRAM and drop onto its met4 vccd1 and vssd1 pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACRO) \
    -orient {R0 R180 MX MY} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
