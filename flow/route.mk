# ==============================================================================
# route.mk
# Routing, fill and final reports
# ==============================================================================
# Timing is repaired after the tree, and then on extracted parasitics after
# detailed routing (flow/eco.tcl), but not at global routing: the router's pin
# access crashed (signal 11 in FlexPA::genInstRowPattern) on the incremental
# routing after that repair, and global-route parasitics read about 0.6 ns
# worse than the extracted ones here.
export SKIP_INCREMENTAL_REPAIR       = 1

# Each SRAM input, and each gate that an SRAM drives, gets a diode of its own
# before global routing (flow/macro_diodes.tcl). Other antennas are repaired
# by the hooks, since the decap that goes into the free sites before detailed
# routing leaves no room for the stock repair's diodes.
# The repair after detailed routing waits for flow/eco.tcl, which routes every
# net again after the timing repair on extracted parasitics.
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export PRE_GLOBAL_ROUTE_TCL          = flow/route_diodes.tcl
export POST_GLOBAL_ROUTE_TCL         = flow/antennas.tcl
export PRE_DETAIL_ROUTE_TCL          = flow/decap.tcl
export FILL_CELLS                    = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export PWR_NETS_VOLTAGES = VDD 1.2
export GND_NETS_VOLTAGES = VSS 0.0
