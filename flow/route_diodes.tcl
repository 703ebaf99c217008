# ==============================================================================
# route_diodes.tcl
# SRAM diodes before global routing
# ==============================================================================
# The diodes go in before the first global route, so that their nets are
# routed with them and the decap fills the rows around them later
# (flow/macro_diodes.tcl).
source flow/macro_diodes.tcl
pusch::macro_diodes SRAM_DIODE
