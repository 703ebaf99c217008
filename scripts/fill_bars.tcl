# ==============================================================================
# fill_bars.tcl
# Two Metal3 fill bars beside a net's longest horizontal Metal3 run
# ==============================================================================
# The trial of the 'tool:' row fill_timing in signoff/pending: IN_ODB is read,
# NET's longest horizontal Metal3 run is found, and with BARS=1 two dbFill
# bars of its length and 1 um height are drawn with 0.6 um of space from the
# wire's edges (0.2 um wide). OUT_ODB is then written, for sign-off's
# parasitics check on a copy of the project that reads it.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer Metal3]
set net [$block findNet $::env(NET)]
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set best {}
set bestlen 0
set cur_layer ""
set last {}
while {1} {
  set op [$decoder next]
  if {$op == $odb::dbWireDecoder_END_DECODE} break
  if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
    set cur_layer [[$decoder getLayer] getName]
    set last {}
  } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
    set p [$decoder getPoint]
    if {[llength $last] && $cur_layer eq "Metal3" && [lindex $p 1] == [lindex $last 1]} {
      set len [expr {abs([lindex $p 0] - [lindex $last 0])}]
      if {$len > $bestlen} { set bestlen $len; set best [list $last $p] }
    }
    set last [lrange $p 0 1]
  } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
    set cur_layer [[$decoder getLayer] getName]
  }
}
lassign $best a b
set x0 [expr {min([lindex $a 0], [lindex $b 0])}]
set x1 [expr {max([lindex $a 0], [lindex $b 0])}]
set y [lindex $a 1]
set dbu [$block getDbUnitsPerMicron]
puts "longest Metal3 run of $::env(NET): [expr {$bestlen / double($dbu)}] um at y [expr {$y / double($dbu)}]"
if {$::env(BARS) eq "1"} {
  # wire 0.2 um wide: bar edges 0.6 um from the wire's edges, 1 um tall
  set half [expr {$dbu / 10}]
  set gap [expr {int(0.6 * $dbu)}]
  odb::dbFill_create $block 0 0 $layer $x0 [expr {$y + $half + $gap}] $x1 [expr {$y + $half + $gap + $dbu}]
  odb::dbFill_create $block 0 0 $layer $x0 [expr {$y - $half - $gap - $dbu}] $x1 [expr {$y - $half - $gap}]
  puts "fills: [llength [$block getFills]]"
}
write_db $::env(OUT_ODB)
