# ==============================================================================
# eco.tcl
# Repair on extracted parasitics after routing
# ==============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set objects $::env(OBJECTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/route_lib.tcl

read_extracted $objects/eco_routed
report_state "routed"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# A clock net over the fanout limit, which the tree step now splits, is
# split here too.
source flow/clock_fanout.tcl
pusch::split_clock_fanout 8 eco_clock_split

# The full reroute below moved slack by up to 0.07 ns and slew by 6% on run
# R4, which ended at -0.036 ns of hold with a hold margin of 0.03 ns here.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.10
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose

global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# Every signal net is routed again from its guides, which the incremental
# global route has brought up to date. Routing only the nets that the repair
# touched, after removing the wires that the router's reader refuses
# (route_lib.tcl), ended the first pass with 607,718 violations on run R4's
# database, against 19,815 for the full route.
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}
puts "ECO: [remove_wires $wired] wires removed"

# ------------------------------------------------------------------------------
# Decap, routing and antennas
# ------------------------------------------------------------------------------
set decap {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ $decap
global_connect
check_placement

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
route_eco {*}$route_args

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement -prefix FILLER_ $decap
  global_connect
  route_eco {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.log

if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# Extraction drops the router's patch wires (minimum-area patches), so the
# database is written before it.
# 6_1_fill.odb is a copy, which the spare repair that follows rewrites from
# 6_1_eco.odb.
orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
file copy -force $::env(RESULTS_DIR)/6_1_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb

read_extracted $objects/eco_final
report_state "after ECO"
