# ==============================================================================
# fit_wire_rc.tcl
# Worst paths under one parasitic source
# ==============================================================================
# Run through ORFS (make ... run RUN_SCRIPT=scripts/fit_wire_rc.tcl) with
# RC_SOURCE set to spef, placement or global_routing, RC_OUT to a folder and,
# for spef, RC_SPEF_SLOW and RC_SPEF_FAST. RC_ENDPOINTS names the stem of an
# earlier run's tables, whose endpoints are then timed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RC_ODB) $::env(RC_SDC)
set_propagated_clock [all_clocks]

set source $::env(RC_SOURCE)
set out    $::env(RC_OUT)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
switch $source {
  spef {
    read_spef -corner slow $::env(RC_SPEF_SLOW)
    read_spef -corner fast $::env(RC_SPEF_FAST)
  }
  placement {
    estimate_parasitics -placement -spef_file $out/$source.spef
  }
  global_routing {
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing -spef_file $out/$source.spef
  }
  default {
    error "RC_SOURCE must be spef, placement or global_routing"
  }
}

puts "== $source"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
proc path_row {path} {
  set pin [get_full_name [get_property $path endpoint]]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  return [format "%s,%.4f,%.4f" $pin $arrival [get_property $path slack]]
}

foreach {check corner} {max slow min fast} {
  set stream [open $out/$source.$check.csv w]
  puts $stream "endpoint,arrival,slack"

  if {[info exists ::env(RC_ENDPOINTS)]} {
    set list [open $::env(RC_ENDPOINTS).$check.csv]
    gets $list
    while {[gets $list line] >= 0} {
      set pin [lindex [split $line ,] 0]
      puts $stream [path_row [find_timing_paths -to [get_pins $pin] -path_delay $check -corner $corner]]
    }
    close $list
  } else {
    set rows {}
    foreach path [find_timing_paths -path_delay $check -corner $corner -sort_by_slack \
                    -group_path_count 100 -endpoint_path_count 1] {
      lappend rows [list [get_property $path slack] [path_row $path]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 99] {
      puts $stream [lindex $row 1]
    }
  }
  close $stream
}
