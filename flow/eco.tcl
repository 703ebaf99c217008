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
set ::route_eco_reroute_all 1

read_extracted_apart 5_route.odb 5_route.sdc $objects/eco_routed
report_state "routed"

# ------------------------------------------------------------------------------
# Cells and nets before repair
# ------------------------------------------------------------------------------
proc inst_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc record_state {} {
  set ::before_insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    dict set ::before_insts [$inst getName] [inst_state $inst]
  }
  set ::before_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::before_nets [$net getName] [net_pins $net]
    }
  }
}

record_state

# The clock tree's cells keep their places through every legalization below
# (flow/clock_hold.tcl), apart from cells that a repair added or resized.
source flow/clock_hold.tcl

proc hold_clock_tree {} {
  set held {}
  foreach inst [pusch::hold_clock_cells] {
    set name [$inst getName]
    if {[dict exists $::before_insts $name] && [dict get $::before_insts $name] eq [inst_state $inst]} {
      lappend held $inst
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  return $held
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# A clock net over the fanout limit, which the tree step now splits, is
# split here too.
source flow/clock_fanout.tcl
pusch::split_clock_fanout 8 eco_clock_split

# Repair moves estimate a changed net from the global route, which on a
# routed database can fail for a net (RSZ-0074 on _069533_, trial T2). Such a
# net and its cells are kept from repair, and the repair is run again, at
# most ten times.
proc repair_kept {args} {
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {repair_timing {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\] .* net '([^']+)'} $text -> name]} {
      error $message
    }
    puts "ECO: repair stopped on $name, whose global route misses a pin, so the net and its cells are kept from repair"
    set net [get_nets $name]
    set_dont_touch $net
    lappend ::kept_from_repair $net
    foreach pin [get_pins -quiet -of_objects $net] {
      set inst [get_cells -of_objects $pin]
      set_dont_touch $inst
      lappend ::kept_from_repair $inst
    }
  }
  error "repair stopped ten times"
}

set ::kept_from_repair {}
repair_kept -setup -setup_margin 0.10
source flow/rebuffer_chains.tcl
if {[pusch::remove_rebuffer_chains 3]} {
  repair_kept -setup -setup_margin 0.10
  pusch::remove_rebuffer_chains 3
}
repair_kept -hold -hold_margin 0.10
foreach object $::kept_from_repair {
  unset_dont_touch $object
}

# repair_design judges every net by wire load models here (EST-0027), so it
# never sees an extracted wire. It runs on placement estimates instead,
# after the timing repair on the extracted parasitics. Global-route
# estimates need a route to every pin, which the guides of a routed
# database do not always give (RSZ-0074).
# The resizer counts a diode toward its driver's fanout limit, which
# sign-off applies without diodes, so a net that only its diodes take over
# the limit is kept from this repair.
source flow/diode_moves.tcl
set held [pusch::hold_diode_nets 8]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
pusch::release_diode_nets $held
set held [hold_clock_tree]
detailed_placement
pusch::release_clock_cells $held
check_placement -verbose

# A repair that put an SRAM pin on a new net takes its diode along, and a
# pin left without one gets a new diode (flow/macro_diodes.tcl).
pusch::follow_pins
pusch::macro_diodes SRAM_DIODE

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------
# A net is routed again where its pins changed or where one of its cells was
# added, moved, flipped or resized. Every other wire stays as routed.
proc touched_nets {} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_insts $name] && [dict get $::before_insts $name] eq [inst_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]} {
      lappend touched $name
    }
  }
  return [lsort -unique $touched]
}

set touched [touched_nets]
puts "ECO: [llength $touched] nets touched, [remove_wires $touched] wires removed"
set misread [misread_wires]
puts "ECO: [remove_wires $misread] wires that the router would misread removed"
global_route -end_incremental

# Diodes join nets that may still hold their wires.
set held [hold_clock_tree]
repair_antennas -iterations 5 -ratio_margin 20
pusch::release_clock_cells $held
check_placement -verbose
set touched [touched_nets]
puts "ECO: [llength $touched] nets touched with diodes, [remove_wires $touched] more wires removed"

# ------------------------------------------------------------------------------
# Decap, routing and antennas
# ------------------------------------------------------------------------------
set decap {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ $decap
global_connect
check_placement

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
route_eco {*}$route_args
record_state

# ------------------------------------------------------------------------------
# Slew and capacitance on the extracted wires
# ------------------------------------------------------------------------------
# Nets that detour around the macros are longer than their placement
# estimate, so repair_design leaves them over. They are judged again on their
# extracted wires, and buffered within 10% of a limit, since sign-off
# extracts apart.
for {set round 1} {$round <= 2} {incr round} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_electrical.odb
  read_extracted_apart 5_4_eco_electrical.odb 5_route.sdc $objects/eco_electrical_$round
  set misses [electrical_misses 0.10]
  puts "ECO: electrical round $round, [llength $misses] pins within 10% of their limit"
  if {$misses eq {}} break

  remove_fillers
  global_route -start_incremental
  puts "ECO: [buffer_electrical $misses] buffers inserted"
  set held [hold_clock_tree]
  detailed_placement
  pusch::release_clock_cells $held
  check_placement -verbose
  pusch::follow_pins
  pusch::macro_diodes SRAM_DIODE
  puts "ECO: electrical round $round, [remove_wires [touched_nets]] wires removed"
  global_route -end_incremental

  filler_placement -prefix FILLER_ $decap
  global_connect
  route_eco {*}$route_args
  record_state
}
file delete $::env(RESULTS_DIR)/5_4_eco_electrical.odb

# The stream's cumulative ratios stand slightly above the router's own
# (200.8 against 199.9 on one gate of run R10), and repair_antennas takes no
# margin on a routed database. So the last rounds repair against cumulative
# limits 10% below the technology's, which are put back before any check.
# A round ends the loop when it adds no diode.
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[pusch::is_diode $inst]} {
      incr count
    }
  }
  return $count
}

proc repair_antennas_with_margin {margin} {
  set limits {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set rule [$layer getDefaultAntennaRule]
    if {[$layer getType] ne "ROUTING" || $rule eq "NULL"} continue
    lappend limits $rule [$rule getCAR]
    $rule setCAR [expr {[$rule getCAR] * (1.0 - $margin)}]
  }
  set failed [catch {repair_antennas} message]
  foreach {rule limit} $limits {
    $rule setCAR $limit
  }
  if {$failed} {
    error $message
  }
}

for {set round 1} {$round <= 3} {incr round} {
  remove_fillers
  set diodes [diode_count]
  set held [hold_clock_tree]
  repair_antennas_with_margin 0.10
  set added [expr {[diode_count] - $diodes}]
  if {$added > 0} {
    detailed_placement
  }
  pusch::release_clock_cells $held
  if {$added == 0} {
    filler_placement -prefix FILLER_ $decap
    global_connect
    break
  }
  puts "ECO: antenna round $round, $added diodes, [remove_wires [touched_nets]] wires removed"
  filler_placement -prefix FILLER_ $decap
  global_connect
  route_eco {*}$route_args
  record_state
}
check_antennas -report_file $reports/eco_antennas.log

if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

read_extracted_apart 6_1_fill.odb 5_route.sdc $objects/eco_final
report_state "after ECO"
