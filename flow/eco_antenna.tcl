# ==============================================================================
# eco_antenna.tcl
# Antenna rounds on the repaired database until the router's check is clean
# ==============================================================================
# A trial, not part of the flow: make's stages do not run it. It repeats the
# repair stage's antenna round on the final stage's 6_1_fill.odb while
# check_antennas finds a violation, at most three times: diodes from
# repair_antennas against cumulative limits 10% below the technology's,
# legalization with the clock tree held, and a route of the nets whose pins
# or cells changed. A violation left after the last round, or a round that
# adds no diode, stops it. Run from the project's root with
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
#       NUM_CORES=14 run RUN_SCRIPT=flow/eco_antenna.tcl RUN_LOG_NAME_STEM=6_0_eco_antenna
# On run R11 its first two rounds each added one diode on net10231 and left
# the gate of registers.status_copy[18]/D at 207.35 (runs/r11.rst,
# section 4).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
set_propagated_clock [all_clocks]

set objects $::env(OBJECTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/route_lib.tcl
set ::route_eco_reroute_all 1
source flow/macro_diodes.tcl

# ------------------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------------------
proc cell_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc pin_names {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc snapshot {} {
  set ::cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      dict set ::cells_before [$inst getName] [cell_state $inst]
    }
  }
  set ::nets_before [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::nets_before [$net getName] [pin_names $net]
    }
  }
}

# Nets of every added, moved or resized cell, and nets whose pins changed
proc changed_nets {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [pin_names $net]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# ------------------------------------------------------------------------------
# Check and repair
# ------------------------------------------------------------------------------
# The count comes from the checker's own summary line. A run that prints
# none stops the stage.
proc antenna_violations {report} {
  utl::teeStringBegin
  check_antennas -report_file $report
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $text -> count]} {
    error "check_antennas printed no count of net violations"
  }
  return $count
}

proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[pusch::is_diode $inst]} {
      incr count
    }
  }
  return $count
}

# Cumulative limits 10% below the technology's for the repair, put back
# before any check
proc repair_with_margin {margin} {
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

set decap {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $reports/5_5_eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1]
set count [antenna_violations $reports/eco_antenna_0.log]
puts "ECO antenna: $count nets over their ratio on the repair stage's database"

# The global router is started on the database's guides, which
# repair_antennas needs in this session, as in the repair stage.
if {$count > 0} {
  remove_fillers
  global_route -start_incremental
  global_route -end_incremental
}
for {set round 1} {$round <= 3 && $count > 0} {incr round} {
  snapshot
  remove_fillers
  set diodes [diode_count]
  set held [pusch::hold_clock_cells]
  repair_with_margin 0.10
  set added [expr {[diode_count] - $diodes}]
  if {$added == 0} {
    error "ECO antenna: round $round added no diode for $count nets"
  }
  detailed_placement
  pusch::release_clock_cells $held
  check_placement -verbose
  set changed [changed_nets]
  puts "ECO antenna: round $round, $added diodes, [llength $changed] nets changed, [remove_wires $changed] wires removed"
  filler_placement -prefix FILLER_ $decap
  global_connect
  route_eco {*}$route_args
  set count [antenna_violations $reports/eco_antenna_$round.log]
  puts "ECO antenna: $count nets over their ratio after round $round"
}
if {$count > 0} {
  error "ECO antenna: $count nets still over their ratio"
}
if {![design_is_routed]} {
  error "ECO antenna left unrouted nets"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
read_extracted_apart 6_1_fill.odb 5_route.sdc $objects/eco_antenna_final
report_state "after antenna rounds"
