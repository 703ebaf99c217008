# ==============================================================================
# pdn.tcl
# Core and macro grids
# ==============================================================================
source flow/setup.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Metal1 rails, Metal5 straps across and TopMetal1 straps up and down, each
# pair of straps one of each rail. TopMetal1 runs to the die edge, where the
# taps are. TopMetal2 stays empty for the chip.
#
# A Metal5 strap that covers or nears a rail of its own net takes the place of
# that rail's via stack to TopMetal1, and pdngen then leaves the rail floating.
# Each Metal5 strap is therefore 2.4 um wide and centred between two rails, and
# the straps come twice as often as 5 um straps would, 14 rows apart per rail.
set rows $pusch::row_height
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal5    -width 2.4  -pitch [expr {14 * $rows}] \
                -spacing [expr {7 * $rows - 2.4}] -offset [expr {10.5 * $rows}]
add_pdn_stripe  -grid core -layer TopMetal1 -width 5.0  -pitch 50.0 -spacing 20.0 -offset 20.0 \
                -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# Each SRAM brings VDD!, VDDARRAY! and VSS! up on Metal4 stripes across its
# whole height. Denser Metal5 straps cross them and meet the TopMetal1 straps
# above.
#
# The Metal5 straps also spread each tap's current over the macro below it,
# up to about 3.4 mA in the strap beside a tap, so they are 5 um wide. The
# offset of 5 um keeps the VDD strap beside the north tap at the east edge of
# reference0 clear of the core VSS strap above it. At 6 um pdngen drops that
# strap's via to the TopMetal1 strap of the tap.
define_pdn_grid -macro -name sram -cells [dict values $pusch::macros] -grid_over_boundary \
                -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid sram -layer Metal5 -width 5.0 -pitch 30.0 -spacing 10.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
