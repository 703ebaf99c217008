# ==============================================================================
# names.tcl
# Net names kept apart from instance names
# ==============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc

# insert_buffer numbers buffers and nets from one counter, so a net can take
# the name of another buffer. Netlist readers refuse a net that is named as an
# instance, so such a net gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  for {set index 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr index} {
    set new ${name}_net$index
  }
  $net rename $new
  incr renamed
}
puts "Nets renamed apart from instances: $renamed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
