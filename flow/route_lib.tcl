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

# Extraction rewrites the wires that it reads. It drops the router's patches
# and leaves turns onto extended points (2,012 wires on run R4's database),
# which the router then misreads, so that a local route after it ended with
# 607,718 violations. A database that is routed again is therefore extracted
# by a second process, and this one only reads the SPEF.
proc read_extracted_apart {odb sdc stem} {
  set script [open $stem.tcl w]
  puts $script [join [list {source $::env(SCRIPTS_DIR)/load.tcl} \
                           "load_design $odb $sdc" \
                           {source flow/route_lib.tcl} \
                           "read_extracted $stem"] \n]
  close $script
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) $stem.tcl \
      >& $stem.log
  foreach corner {slow fast} {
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
# where a path turns onto a point with an extension, and takes the wire as
# non-orthogonal (DRT-1010).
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

proc misread_wires {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [turns_onto_extension $net]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Any wire that the router still refuses (DRT-1010) names a net whose wire is
# removed before the routing starts again, at most three times. A pin without
# access (DRT-1231), which can appear on a net that was not touched, takes the
# wires of every net of its cell. Where ::route_eco_reroute_all is set, a
# fourth failure removes every signal wire and routes all nets from their
# guides, which computes the access of every pin afresh.
proc route_eco {args} {
  if {[info exists ::route_eco_reroute_all] && $::route_eco_reroute_all} {
    if {![catch {route_eco_attempts {*}$args} message]} {
      return
    }
    set names {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend names [$net getName]
      }
    }
    puts "ECO: routing failed three times ($message), [remove_wires $names] signal wires removed to route every net"
    detailed_route {*}$args
    return
  }
  route_eco_attempts {*}$args
}

proc route_eco_attempts {args} {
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
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not} $text] {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [file dirname [string map [list \\ ""] $pin]]]
      }
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    if {$names eq {}} {
      error $message
    }
    puts "ECO: [remove_wires [lsort -unique $names]] wires refused by the router removed"
  }
  error "detailed routing failed three times"
}


# ------------------------------------------------------------------------------
# Slew and capacitance on the extracted wires
# ------------------------------------------------------------------------------
proc electrical_misses {share} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 1000 -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]
        && $slack < $share * $limit} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port $pin] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A macro input gets a buffer of its own beside it, since its limit is a
# quarter of a cell's. Any other net gets a strong buffer beside its driver,
# which then drives the routed wire, detour and all. Every net is named
# before the first buffer goes in, because a buffer moves its driver onto a
# new net.
proc buffer_electrical {names} {
  set macro_pins {}
  set nets {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      utl::error FLW 951 "No pin $name."
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"
        && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      dict set nets [get_full_name $net] $net
    }
  }

  set count 0
  foreach pin $macro_pins {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [pin_location $pin] -buffer_name eco_slew -net_name eco_slew
    puts "ECO:   [get_full_name $pin]: buffer beside the macro pin"
    incr count
  }
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    set driver [lindex $driver 0]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [pin_location $driver] \
        -buffer_name eco_slew -net_name eco_slew
    puts "ECO:   $name: buffer beside its driver [get_full_name $driver]"
    incr count
  }
  return $count
}
