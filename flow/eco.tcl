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

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
# The kit's rules are nominal only. Capacitance is scaled by 1.12 at the slow
# corner and by 0.88 at the fast one, the spread of the kit's other rule sets,
# so that repair sees the parasitics that sign-off times with.
define_process_corner -ext_model_index 0 X

proc read_extracted {stem} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $stem.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $stem.spef > $stem.$corner.spef
    read_spef -corner $corner $stem.$corner.spef
  }
}

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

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

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# The router refuses some of the old wires at the macro pins once the repairs
# are placed (DRT-1010, non-orthogonal wire), though it reads the routed
# database itself without complaint. Every signal net is therefore routed
# again from its guides, which the incremental global route has brought up to
# date.
proc remove_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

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

# DRT-1010 names the wires that the router refuses. They are removed and the
# routing starts again, at most three times.
proc route_eco {args} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names {}
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {
      lappend names [string map [list \\ ""] $name]
    }
    if {$names eq {}} {
      error $message
    }
    puts "ECO: [remove_wires [lsort -unique $names]] wires refused by the router removed"
  }
  error "detailed routing failed three times"
}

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
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

read_extracted $objects/eco_final
report_state "after ECO"
