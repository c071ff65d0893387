# ------------------------------------------------------------------------------
# pdn.tcl  Power grid of the L and the SRAM rows
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# Metal1 rails on every row and TopMetal1 straps over the whole L, which are
# also the block's supply pins. The notch obstructions cut the straps at its
# edges. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Metal5 straps across each bank join its upright Metal4 pins VDD!, VDDARRAY!
# and VSS! to the TopMetal1 straps. A pair every 20 um, each strap 1.8 um
# wide, takes about 23% of the Metal5 tracks over the bank and leaves the rest
# to signals.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 20.00 -offset 5.00 -spacing 8.20

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
