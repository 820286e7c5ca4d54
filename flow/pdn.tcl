# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps run over the whole core and are the block's supply pins.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(SBT_STRAP_WIDTH) \
    -pitch $::env(SBT_STRAP_PITCH) -offset $::env(SBT_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# Metal5 straps cross the macros' upright Metal4 supply stripes and reach the TopMetal1
# straps above them.
define_pdn_grid -macro -name sram -cells $::env(SBT_MACRO) -voltage_domains CORE \
    -halo $::env(SBT_MACRO_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SBT_MACRO_STRAP_WIDTH) \
    -pitch $::env(SBT_MACRO_STRAP_PITCH) -offset $::env(SBT_MACRO_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
