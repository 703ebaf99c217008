# ==============================================================================
# clock_balance.tcl
# Clock tree buffers below the trunk sized on routed wires
# ==============================================================================
# The tree is balanced on placement estimates, but the routed wires detour
# around the macros, so some taps' registers arrive later than the estimate
# gave. With parasitics of the routes loaded, the buffers from each
# tap buffer down to the registers are sized one at a time. Each step takes
# the latest register, tries every buffer size on its path up to and
# including its tap buffer, and keeps the size that most lowers its arrival
# without making the latest register under its tap later, or any register
# there earlier than the earliest of the clock. The earliest register is then
# raised the same way, mirrored. No size may take a clock pin next to
# the cell past 0.15 ns of slew, or past its slew before. The trunk above
# the tap buffers is left as built.
namespace eval pusch {}

proc pusch::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $net
    }
  }
  return NULL
}

# Cells from a sink up to its tap buffer, nearest the sink first, and the
# trunk net that feeds that buffer
proc pusch::tap_path {net} {
  set cells {}
  while {$net ne "NULL"} {
    if {[string match clock_tap_* [$net getName]]} {
      set buffer [[$net getFirstOutput] getInst]
      lappend cells $buffer
      return [list [$net getName] $cells [[pusch::clock_input $buffer] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    set net [pusch::clock_input $inst]
  }
  return [list "" $cells ""]
}

proc pusch::arrival_range {pins} {
  set low Inf
  set high -Inf
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# Clock pins on the nets at a cell's input and output
proc pusch::neighbour_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend loads {*}[get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  }
  return $loads
}

proc pusch::worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc pusch::extreme_sink {pins late} {
  set best_pin {}
  set best [expr {$late ? -Inf : Inf}]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$late ? $arrival > $best : $arrival < $best} {
      set best $arrival
      set best_pin $pin
    }
  }
  return [list $best_pin $best]
}

# One step on the latest (late 1) or earliest (late 0) register. Returns the
# move made, or an empty list.
proc pusch::balance_step {late pins tap_of tap_pins path_of feed_taps low high} {
  set db [ord::get_db]
  # An sg13g2_buf_2 on a tap net read well on the global routes but came out
  # up to 0.3 ns late once routed, so the smallest size is sg13g2_buf_4.
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set max_slew 0.15
  lassign [pusch::extreme_sink $pins $late] pin start
  set name [get_full_name $pin]
  set tap [dict get $tap_of $name]
  set tap_group [dict get $tap_pins $tap]
  set best $start
  set move {}

  # A tap buffer's input also loads the trunk net that feeds it, so its
  # sizes are judged on every tap under that net.
  lassign [dict get $path_of $name] feed cells
  foreach inst $cells {
    set original [$inst getMaster]
    if {![string match sg13g2_buf_* [$original getName]]} continue
    set group $tap_group
    if {$inst eq [lindex $cells end]} {
      set group {}
      foreach other [dict get $feed_taps $feed] {
        lappend group {*}[dict get $tap_pins $other]
      }
    }
    lassign [pusch::arrival_range $group] group_low group_high
    set loads [pusch::neighbour_loads $inst]
    set slew_limit [expr {max($max_slew, [pusch::worst_slew $loads])}]
    foreach size $sizes {
      if {$size eq [$original getName]} continue
      $inst swapMaster [$db findMaster $size]
      set arrival [get_property $pin arrival_max_rise]
      lassign [pusch::arrival_range $group] trial_low trial_high
      set trial_slew [pusch::worst_slew $loads]
      $inst swapMaster $original
      if {$trial_slew > $slew_limit} continue
      if {$late} {
        if {$trial_high <= $group_high && $trial_low >= $low && $arrival < $best - 0.001} {
          set best $arrival
          set move [list $inst $size]
        }
      } elseif {$trial_low >= $group_low && $trial_high <= $high && $arrival > $best + 0.001} {
        set best $arrival
        set move [list $inst $size]
      }
    }
  }

  if {$move ne {}} {
    lassign $move inst size
    puts [format "Clock balance: %s %s to %s, %s register under %s from %.3f to %.3f ns" \
              [$inst getName] [[$inst getMaster] getName] $size [expr {$late ? "latest" : "earliest"}] \
              $tap $start $best]
    $inst swapMaster [$db findMaster $size]
  }
  return $move
}

proc pusch::balance_clock {clock rounds} {
  set pins {}
  set tap_of [dict create]
  set tap_pins [dict create]
  set path_of [dict create]
  set feed_taps [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
    lassign [pusch::tap_path [[sta::sta_to_db_pin $pin] getNet]] tap cells feed
    if {$tap eq ""} continue
    set name [get_full_name $pin]
    lappend pins $pin
    dict set tap_of $name $tap
    dict lappend tap_pins $tap $pin
    dict set path_of $name [list $feed $cells]
    if {![dict exists $feed_taps $feed] || $tap ni [dict get $feed_taps $feed]} {
      dict lappend feed_taps $feed $tap
    }
  }

  lassign [pusch::arrival_range $pins] start_low start_high
  puts [format "Clock balance: %d registers of %s under %d taps, %.3f to %.3f ns" \
            [llength $pins] $clock [dict size $tap_pins] $start_low $start_high]

  set moves 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    foreach late {1 0} {
      lassign [pusch::arrival_range $pins] low high
      if {[llength [pusch::balance_step $late $pins $tap_of $tap_pins $path_of $feed_taps $low $high]]} {
        incr changed
        incr moves
      }
    }
    if {!$changed} break
  }

  lassign [pusch::arrival_range $pins] low high
  puts [format "Clock balance: %d buffers resized, registers of %s from %.3f to %.3f ns (skew %.3f, was %.3f)" \
            $moves $clock $low $high [expr {$high - $low}] [expr {$start_high - $start_low}]]
  return $moves
}
