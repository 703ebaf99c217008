# ==============================================================================
# route_lib.tcl
# Extraction, reports and rerouting shared by the repair stages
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

# The router's reader joins the start of one segment to the end of the next
# where a path turns onto a point with an extension, and stops on the result
# (DRT-1010, non-orthogonal wire). Such wires, mostly at the macro pins, must
# be removed and routed again before an incremental route.
proc turns_onto_extension {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
      if {$op == $odb::dbWireDecoder_POINT_EXT && [llength $points] >= 3} {
        lassign [lindex $points end-2] x0 y0
        lassign [lindex $points end] x2 y2
        if {$x0 != $x2 && $y0 != $y2} {
          return 1
        }
      }
    } elseif {$op ni [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_ITERM \
                           $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE $odb::dbWireDecoder_RECT]} {
      set points {}
    }
  }
  return 0
}

proc refused_wires {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [turns_onto_extension $net]} {
      lappend names [$net getName]
    }
  }
  return $names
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

# ------------------------------------------------------------------------------
# Nets that an edit touched
# ------------------------------------------------------------------------------
# A net is routed again when its pins changed or one of its cells moved since
# the snapshot.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc take_snapshot {} {
  array unset ::snapshot_pins
  array unset ::snapshot_places
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      set ::snapshot_pins([$net getName]) [net_pins $net]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set ::snapshot_places([$inst getName]) [$inst getLocation]
  }
}

proc touched_nets {} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists ::snapshot_pins($name)] || $::snapshot_pins($name) ne [net_pins $net]} {
      lappend touched $name
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::snapshot_places($name)] && $::snapshot_places($name) eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  return [lsort -unique $touched]
}
