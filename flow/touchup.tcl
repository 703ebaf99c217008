# ==============================================================================
# touchup.tcl
# Second repair on the routed database, rerouting only what changed
# ==============================================================================
# The repair stage judges the nets that it changes without their wires, and
# its full reroute moves every path a little, so a few slew, capacitance,
# fanout and hold misses are left on the routed database. They are repaired
# here on its extraction, and only the nets whose pins changed or moved are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source flow/route_lib.tcl
source flow/clock_fanout.tcl

set block   [ord::get_db_block]
set objects $::env(OBJECTS_DIR)
set reports $::env(REPORTS_DIR)

read_extracted $objects/touchup_routed
report_state "routed"

take_snapshot

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# repair_design left some signal nets over the fanout limit in run R4 (a
# repeater driving 12 loads). Their loads are split, by location, among
# buffers placed among them.
proc split_signal_fanout {limit} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set index  0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} continue
    set groups [expr {int(ceil($count / double($limit)))}]
    set size   [expr {int(ceil($count / double($groups)))}]
    set loads  [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set buffer [odb::dbInst_create $block $master touchup_fanout_[incr index]]
      set branch [odb::dbNet_create $block touchup_fanout_net_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      set xs {}
      set ys {}
      foreach member $members {
        lassign $member x y iterm
        $iterm connect $branch
        lappend xs $x
        lappend ys $y
      }
      $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
    }
    puts "Touch-up: [$net getName] with $count loads split into $groups"
  }
}

remove_fillers
global_route -start_incremental
pusch::split_clock_fanout 8 touchup_clock_split
split_signal_fanout 8
global_connect
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------
set touched [touched_nets]
puts "Touch-up: [llength $touched] nets touched, [remove_wires $touched] wires removed"
puts "Touch-up: [remove_wires [refused_wires]] wires that the router would refuse removed"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Decap, routing and antennas
# ------------------------------------------------------------------------------
set decap {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ $decap
global_connect
check_placement

set route_args [list -output_drc $reports/5_5_touchup_drc.rpt -droute_end_iter 64 -verbose 1]
route_eco {*}$route_args

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement -prefix FILLER_ $decap
  global_connect
  route_eco {*}$route_args
}
check_antennas -report_file $reports/touchup_antennas.log

if {![design_is_routed]} {
  error "touch-up left unrouted nets"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# Extraction drops the router's patch wires, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/5_5_touchup.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

read_extracted $objects/touchup_final
report_state "after touch-up"
