# ==============================================================================
# grt_repair.tcl
# Repair on global-route parasitics before routing
# ==============================================================================
# Placement estimates miss the detours that nets take around the macros, which
# left up to 2 ns unseen in run R2, so slew, capacitance and timing are
# repaired again on a global route. The repaired placement replaces 4_cts.odb
# and the route stage routes it afresh: the router's pin access crashed on
# the incremental route after such a repair (signal 11 in genInstRowPattern).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_clock_size.odb 4_cts.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

estimate_parasitics -global_routing
report_state "global route"

set block [ord::get_db_block]
set clock_masters [dict create]
foreach inst [$block getInsts] {
  dict set clock_masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Slew, capacitance and timing
# ------------------------------------------------------------------------------
# The fitted wire RC reads about 0.25 ns pessimistic on average at global
# route, and its most optimistic endpoint about 0.43 ns optimistic
# (runs/rc_calibration.rst). The setup margin covers the difference.
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -verbose
source flow/rebuffer_chains.tcl
if {[pusch::remove_rebuffer_chains 3]} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.25 -repair_tns 100 -verbose
  pusch::remove_rebuffer_chains 3
}
repair_timing -hold -hold_margin 0.10 -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
                              -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The tree keeps its places, but for cells that the repair resized.
source flow/clock_hold.tcl
set held {}
foreach inst [pusch::hold_clock_cells] {
  set name [$inst getName]
  if {[dict exists $clock_masters $name] && [dict get $clock_masters $name] eq [[$inst getMaster] getName]} {
    lappend held $inst
  } else {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
pusch::release_clock_cells $held
check_placement -verbose

estimate_parasitics -placement
report_state "repaired, placement estimate"

orfs_write_db $::env(RESULTS_DIR)/4_2_grt_repair.odb
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
