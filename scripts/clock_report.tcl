# ==============================================================================
# clock_report.tcl
# Clock arrivals at registers and macros, one corner
# ==============================================================================
# Run by clock_report.py under openroad -exit. The inputs come from the
# environment, and every record goes to CLOCK_REPORT_OUT as tab-separated text.

# ------------------------------------------------------------------------------
# Design and corner
# ------------------------------------------------------------------------------
read_db $::env(CLOCK_REPORT_ODB)
read_liberty $::env(CLOCK_REPORT_STDCELL_LIB)

set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    lappend macro_masters $master
  }
}
set macro_masters [lsort -unique $macro_masters]
foreach master $macro_masters {
  read_liberty [file join $::env(CLOCK_REPORT_SRAM_LIBS) ${master}_$::env(CLOCK_REPORT_SRAM_CORNER).lib]
}

read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]

# The arrivals are reported without the derate, so that the macro clock lead
# and the skew describe the tree itself and not the margin for variation.
unset_timing_derate

if {$::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics "spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set out [open $::env(CLOCK_REPORT_OUT) w]
puts $out "corner\t$::env(CLOCK_REPORT_CORNER)\t$parasitics"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
}

# ------------------------------------------------------------------------------
# Branch of each clock net
# ------------------------------------------------------------------------------
# A branch is named by the first cell above a sink that is not a repeater,
# which is a clock gate, or by the clock port.
proc branch_head {net} {
  global branch_of
  set walked {}
  while {1} {
    if {$net eq "NULL"} {
      set head "-"
      break
    }
    set name [$net getName]
    if {[info exists branch_of($name)]} {
      set head $branch_of($name)
      break
    }
    lappend walked $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      set head [expr {[llength $ports] ? "port:[[lindex $ports 0] getName]" : "-"}]
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      set head "[$inst getName]:[[$inst getMaster] getName]"
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach name $walked {
    set branch_of($name) $head
  }
  return $head
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  set kind [expr {[string match RM_IHPSG13_* $master] ? "macro" : "register"}]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    set clocks "-"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set head [branch_head [$iterm getNet]]
  puts $out [join [list sink [get_full_name $pin] $kind [join $clocks ,] \
    [get_property $pin arrival_max_rise] $head] \t]
}

# ------------------------------------------------------------------------------
# Wrapper registers
# ------------------------------------------------------------------------------
# The registers in one combinational stage of a macro's data pins, found by
# tracing the netlist both ways.
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set macro_name [get_full_name $macro]
  puts $out "macro\t$macro_name\t[get_property $macro ref_name]"

  set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      puts $out "wrapper\t$macro_name\tin\t[get_full_name $start]"
    } else {
      puts $out "loose\t$macro_name\tin\t[get_full_name $start]"
    }
  }

  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set clock_pins [get_pins -quiet -of_objects [$end instance] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] == 0} {
      puts $out "loose\t$macro_name\tout\t[get_full_name $end]"
    }
    foreach clock_pin $clock_pins {
      puts $out "wrapper\t$macro_name\tout\t[get_full_name $clock_pin]"
    }
  }
}

puts $out "end"
close $out
