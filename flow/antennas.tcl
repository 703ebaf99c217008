# ==============================================================================
# antennas.tcl
# Antenna repair on the global routes, with margin
# ==============================================================================
# Diodes added now are placed before the decap fills the rows. The margin
# leaves few nets for the repair after detailed routing, which costs another
# routing pass each round. The clock tree's cells keep their places.
source flow/clock_hold.tcl
set held [pusch::hold_clock_cells]
repair_antennas -iterations 5 -ratio_margin 20
pusch::release_clock_cells $held
check_placement -verbose
