# ==============================================================================
# route_lib.tcl
# Extraction, reports and rerouting for the repair stage
# ==============================================================================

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

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------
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

# Any wire that the router still refuses (DRT-1010) names a net whose wire is
# removed before the routing starts again, at most three times.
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

