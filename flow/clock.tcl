# ==============================================================================
# clock.tcl
# Macro clock lead, constraints again, then repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------
# Each macro's clock pins go back on the gated net that clock_macros.tcl took
# them from, which is now the root of that gate's register branch, through a
# buffer at the gate. The macro then sees the clock ahead of the registers by
# the depth of their branch.
set block [ord::get_db_block]
set macro_buffer 0

foreach macro [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]] {
  set pins {}
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin net_name
    if {$inst_name ne $macro} {
      continue
    }
    set net [$block findNet $net_name]
    [[$block findInst $inst_name] findITerm $pin] connect $net
    lappend pins "$inst_name/$pin"
  }

  # The buffer stands at the net's driver, the clock gate or the clock port
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set location [[$driver getInst] getLocation]
  } else {
    set location [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getLocation]
  }
  set units [$block getDbUnitsPerMicron]
  set x [expr {[lindex $location 0] / double($units)}]
  set y [expr {[lindex $location 1] / double($units)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name macro_clock_buffer_$macro_buffer -net_name macro_clock_$macro_buffer
  incr macro_buffer
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ------------------------------------------------------------------------------
# Constraints and repair
# ------------------------------------------------------------------------------
# ORFS has unset SDC_FILE by this step, so the path comes as PUSCH_SDC. With
# the tree built, the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
source $::env(PUSCH_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
