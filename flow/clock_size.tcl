# ==============================================================================
# clock_size.tcl
# Clock tree below the trunk sized on global routes
# ==============================================================================
# The global routes hold the detours of the trunk and tap nets, which
# placement estimates miss. The sizes are set ahead of routing, since an
# incremental route of resized clock buffers on the routed database refused
# pins (DRT-1231) and its route of every net from the guides did not
# converge. They are set in a session of their own, because the estimate
# from a fresh global route after the sizing stopped with EST-0104.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FASTROUTE_TCL)
pin_access
global_route
estimate_parasitics -global_routing

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

source flow/clock_balance.tcl
source flow/clock_hold.tcl
pusch::balance_clock clk 200

# Only the resized cells move.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
                              -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set held {}
foreach inst [pusch::hold_clock_cells] {
  if {[dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    lappend held $inst
  } else {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
pusch::release_clock_cells $held
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_1_clock_size.odb
