# ==============================================================================
# clock_trunk.tcl
# Clock arrivals along the trunk and below each tap, one corner
# ==============================================================================
# Run under openroad -exit with the environment of clock_report.tcl
# (CLOCK_REPORT_ODB, _SDC, _SPEF, _STDCELL_LIB, _SRAM_LIBS, _SRAM_CORNER) and
# CLOCK_TRUNK_OUT. It writes tab-separated records:
#   net    NAME DRIVER MASTER ARRIVAL_NS LOADS WIRE_UM
#   group  TAP HEAD REGISTERS EARLIEST_NS LATEST_NS
#   late   PIN ARRIVAL_NS CELLS (name master arrival pins, up to the tap)
# for every trunk, tap and feed net, and for every group of registers below a
# tap that share their first cell that is not a repeater (a clock gate), or
# none (head "-"). Arrivals are the latest rising arrivals without derate.

read_db $::env(CLOCK_REPORT_ODB)
read_liberty $::env(CLOCK_REPORT_STDCELL_LIB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match RM_IHPSG13_* $master]} {
    read_liberty [file join $::env(CLOCK_REPORT_SRAM_LIBS) ${master}_$::env(CLOCK_REPORT_SRAM_CORNER).lib]
  }
}
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
if {$::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
# Timing is updated once here: a pin's arrival property read before the
# first update stops OpenROAD 26Q2 with a segmentation fault.
report_wns

set out [open $::env(CLOCK_TRUNK_OUT) w]

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------
# Routed length: the sum of the distances between successive points of each
# path of the net's wire.
proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION \
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) \
                                    + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [format %.0f [expr {$length / double($::dbu)}]]
}

foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^(clock_feed|clock_trunk_\d+_\d+|clock_tap_\d+|clock_macro_\d+)$} $name]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  puts $out [join [list net $name [$inst getName] [[$inst getMaster] getName] \
    [get_property $pin arrival_max_rise] [expr {[llength [$net getITerms]] - 1}] [wire_um $net]] \t]
}

# ------------------------------------------------------------------------------
# Registers below each tap
# ------------------------------------------------------------------------------
# Walks up from a register's clock net to the tap net, noting the first cell
# with more than one input (a clock gate) on the way.
proc tap_and_head {net} {
  set head "-"
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[regexp {^clock_tap_\d+$} $name]} {
      return [list $name $head]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "port" $head]
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $inputs] != 1} {
      if {$head eq "-"} {
        set head [$inst getName]
      }
      set clk [$inst findITerm CLK]
      if {$clk eq "NULL"} {
        return [list "other" $head]
      }
      set net [$clk getNet]
    } else {
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [list "-" $head]
}

foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  lassign [tap_and_head [[sta::sta_to_db_pin $pin] getNet]] tap head
  set key [list $tap $head]
  if {![info exists count($key)]} {
    set count($key) 0
    set early($key) $arrival
    set late($key) $arrival
  }
  incr count($key)
  set early($key) [expr {min($early($key), $arrival)}]
  set late($key) [expr {max($late($key), $arrival)}]
}
# The latest registers, within CLOCK_TRUNK_WINDOW ns of the latest, each with
# the cells between it and its tap: name, master, output arrival and the pins
# of the net that it drives.
set latest -Inf
foreach key [array names late] {
  set latest [expr {max($latest, $late($key))}]
}
set window [expr {[info exists ::env(CLOCK_TRUNK_WINDOW)] ? $::env(CLOCK_TRUNK_WINDOW) : 0.03}]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < $latest - $window || abs($arrival) > 1e6} continue
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && ![regexp {^clock_tap_\d+$} [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lappend chain "[$inst getName] [[$inst getMaster] getName] [format %.3f [get_property $output arrival_max_rise]] [llength [$net getITerms]]"
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    set clk [$inst findITerm CLK]
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : ($clk eq "NULL" ? "NULL" : [$clk getNet])}]
  }
  puts $out [join [list late [get_full_name $pin] [format %.3f $arrival] [join $chain " | "]] \t]
}

foreach key [lsort [array names count]] {
  lassign $key tap head
  puts $out [join [list group $tap $head $count($key) [format %.3f $early($key)] [format %.3f $late($key)]] \t]
}
puts $out "end"
close $out
