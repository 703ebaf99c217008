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
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

foreach macro [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]] {
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin net_name
    if {$inst_name eq $macro} {
      set net [$block findNet $net_name]
    }
  }

  # The buffer stands at the clock gate, or at the macro on an ungated clock
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set location [[$driver getInst] getLocation]
  } else {
    set location [[$block findInst $macro] getLocation]
  }

  # insert_buffer stops on the parasitics that the tree step left (EST-0104),
  # so the buffer is made in the database.
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$macro_buffer]
  set branch [odb::dbNet_create $block macro_clock_$macro_buffer]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin
    if {$inst_name eq $macro} {
      [[$block findInst $inst_name] findITerm $pin] connect $branch
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  incr macro_buffer
}
global_connect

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
