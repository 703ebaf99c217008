# ==============================================================================
# eco_pass_cap.tcl
# Pass-cap bit on spare cells, metal only
# ==============================================================================
# The frozen database is read from the base variant beside this one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

set ::touched {}
set ::used    {}
set ::joins   {}

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 940 "Register $pattern matches [llength $found] flip-flops."
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Buffered copies of a signal: every net of the buffer tree above and below it
proc copies {net} {
  while {[set source [driver $net]] ne "NULL" && [is_buffer [$source getInst]]} {
    set net [[lindex [signal_inputs [$source getInst]] 0] getNet]
  }
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend found $out
        }
      }
    }
  }
  return $found
}

# A copy already at the Liberty fanout limit of 8 takes no further load.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc nearest_copy {net point} {
  lassign $point x y
  set best {}
  foreach copy [copies $net] {
    set source [driver $copy]
    if {$source eq "NULL" || [load_count $copy] >= 8} continue
    lassign [center [$source getInst]] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $copy]
    }
  }
  if {$best eq {}} {
    utl::error FLW 950 "Every copy of [$net getName] is at the fanout limit."
  }
  return [lindex $best 1]
}

# Loads behind buffers, and the register inputs that each one reaches
proc leaf_loads {net} {
  set loads {}
  foreach copy [copies $net] {
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc endpoints {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return [list "[plain [$inst getName]]/[[$iterm getMTerm] getName]"]
  }
  set ends {}
  set seen [dict create $inst 1]
  set queue [list $inst]
  while {[llength $queue] > 0 && [dict size $seen] < 20000} {
    set queue [lassign $queue inst]
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [set net [$out getNet]] eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
          lappend ends "[plain [$next getName]]/[[$load getMTerm] getName]"
        } elseif {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $ends]
}

# ------------------------------------------------------------------------------
# Truth tables
# ------------------------------------------------------------------------------
# A net's function over a few register outputs is held as an integer with one
# bit for each assignment of them, and cell functions come from the Liberty.
proc cell_expression {master pin} {
  set key $master/$pin
  if {![info exists ::expressions($key)]} {
    set function [[lindex [get_lib_pins $key] 0] function]
    set function [string map {! ~ * & + |} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} function
    set ::expressions($key) $function
  }
  return $::expressions($key)
}

proc variable_tables {count} {
  set tables {}
  for {set bit 0} {$bit < $count} {incr bit} {
    set table 0
    for {set row 0} {$row < (1 << $count)} {incr row} {
      if {($row >> $bit) & 1} {
        set table [expr {$table | (1 << $row)}]
      }
    }
    lappend tables $table
  }
  return $tables
}

# Every net whose value follows from the seed nets alone, through logic
proc propagate {seeds mask} {
  set known  $seeds
  set queue  [dict keys $seeds]
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    foreach load [[[ord::get_db_block] findNet $name] getITerms] {
      if {![$load isInputSignal]} continue
      set inst   [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      array unset value
      set complete 1
      foreach input [signal_inputs $inst] {
        set net [$input getNet]
        if {$net eq "NULL" || ![dict exists $known [$net getName]]} {
          set complete 0
          break
        }
        set value([[$input getMTerm] getName]) [dict get $known [$net getName]]
      }
      if {!$complete} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [set net [$out getNet]] eq "NULL"} continue
        if {[dict exists $known [$net getName]]} continue
        set expression [cell_expression [$master getName] [[$out getMTerm] getName]]
        dict set known [$net getName] [expr "($expression) & $mask"]
        lappend queue [$net getName]
      }
    }
  }
  return $known
}

# One net, two or three, each of either polarity, whose AND is the target.
# Of the answers with the fewest nets, the one whose drivers lie nearest the
# point is taken. A net at the fanout limit takes no further load, and a
# buffered copy of it, which propagate also finds, stands in for it.
proc find_product {known target mask point} {
  lassign $point x y
  set names {}
  set tables {}
  set costs {}
  dict for {name table} $known {
    set net [[ord::get_db_block] findNet $name]
    set source [driver $net]
    if {$source eq "NULL" || [load_count $net] >= 8} continue
    lassign [center [$source getInst]] cx cy
    lappend names  $name
    lappend tables $table
    lappend costs  [expr {hypot($cx - $x, $cy - $y)}]
  }
  set best {}
  set count [llength $names]
  for {set i 0} {$i < $count} {incr i} {
    set table [lindex $tables $i]
    foreach polarity {0 1} {
      if {($table ^ ($polarity * $mask)) == $target} {
        set cost [lindex $costs $i]
        if {$best eq {} || [llength [lindex $best 1]] > 1 || $cost < [lindex $best 0]} {
          set best [list $cost [list [list [lindex $names $i] $polarity]]]
        }
      }
    }
  }
  if {$best ne {}} {
    return [lindex $best 1]
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      foreach {pi pj} {0 0 0 1 1 0 1 1} {
        set product [expr {([lindex $tables $i] ^ ($pi * $mask)) & ([lindex $tables $j] ^ ($pj * $mask))}]
        if {$product != $target} continue
        set cost [expr {[lindex $costs $i] + [lindex $costs $j]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost [list [list [lindex $names $i] $pi] [list [lindex $names $j] $pj]]]
        }
      }
    }
  }
  if {$best ne {}} {
    return [lindex $best 1]
  }

  # Only terms that hold at every row of the target can be part of the AND
  set literals {}
  for {set i 0} {$i < $count} {incr i} {
    foreach polarity {0 1} {
      set table [expr {[lindex $tables $i] ^ ($polarity * $mask)}]
      if {($table & $target) == $target && $table != $mask} {
        lappend literals [list $i $polarity $table]
      }
    }
  }
  set size [llength $literals]
  for {set a 0} {$a < $size} {incr a} {
    lassign [lindex $literals $a] i pi ti
    for {set b [expr {$a + 1}]} {$b < $size} {incr b} {
      lassign [lindex $literals $b] j pj tj
      if {$j == $i} continue
      set pair [expr {$ti & $tj}]
      for {set c [expr {$b + 1}]} {$c < $size} {incr c} {
        lassign [lindex $literals $c] k pk tk
        if {$k == $i || $k == $j || ($pair & $tk) != $target} continue
        set cost [expr {[lindex $costs $i] + [lindex $costs $j] + [lindex $costs $k]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost [list [list [lindex $names $i] $pi] [list [lindex $names $j] $pj] \
                                     [list [lindex $names $k] $pk]]]
        }
      }
    }
  }
  return [lindex $best 1]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Only the groups on clk are taken. The four spare_r flip-flops are on clk_reg.
proc take {kind point} {
  lassign $point x y
  set patterns [dict get {nand2 {spare_g*_nand2} nor2 {spare_g*_nor2} inv {spare_g*_inv?}
                          mux2 {spare_g*_mux2} flop {spare_g*_flop?}} $kind]
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $patterns $name] || [lsearch -exact $::used $name] >= 0} continue
    regexp {^(spare_g\d+)_} $name -> group
    set free 1
    foreach pin {D A B A0 A1 S RESET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || ![string match ${group}_* [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {!$free} continue
    lassign [center $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    utl::error FLW 941 "No free spare $kind."
  }
  lassign $best distance inst
  $inst setDoNotTouch 0
  lappend ::used [$inst getName]
  lappend ::joins [list [$inst getName] [[$inst getMaster] getName] $distance]
  return $inst
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::touched $name
  return $net
}

# A literal is a net and a polarity, 1 where the net carries the complement.
proc gate {kind inputs name} {
  set sources {}
  foreach net $inputs {
    lappend sources [[driver $net] getInst]
  }
  set inst [take $kind [centroid $sources]]
  foreach pin [dict get {nand2 {A B} nor2 {A B} inv {A}} $kind] net $inputs {
    connect [$inst findITerm $pin] $net
  }
  set out [new_net $name]
  connect [$inst findITerm Y] $out
  return $out
}

proc invert {literal name} {
  lassign $literal net polarity
  return [list [gate inv [list $net] $name] [expr {1 - $polarity}]]
}

proc literal_net {name} {
  return [[ord::get_db_block] findNet $name]
}

proc and2 {first second name} {
  lassign $first  net_a polarity_a
  lassign $second net_b polarity_b
  if {$polarity_a != $polarity_b} {
    if {$polarity_a == 0} {
      lassign [invert $first ${name}_a_n] net_a polarity_a
    } else {
      lassign [invert $second ${name}_b_n] net_b polarity_b
    }
  }
  if {$polarity_a == 0} {
    return [list [gate nand2 [list $net_a $net_b] ${name}_n] 1]
  }
  return [list [gate nor2 [list $net_a $net_b] $name] 0]
}

proc product {terms name} {
  set literals {}
  foreach term $terms {
    lassign $term net_name polarity
    lappend literals [list [literal_net $net_name] $polarity]
  }
  set result [lindex $literals 0]
  set count  [llength $literals]
  for {set index 1} {$index < $count} {incr index} {
    set suffix [expr {$index == $count - 1 ? "" : "_$index"}]
    set result [and2 $result [lindex $literals $index] $name$suffix]
  }
  return $result
}

# Y follows when_set where the select literal is true.
proc wire_mux {inst select when_clear when_set out} {
  lassign $select net polarity
  if {$polarity} {
    lassign [list $when_set $when_clear] when_clear when_set
  }
  connect [$inst findITerm S]  $net
  connect [$inst findITerm A0] $when_clear
  connect [$inst findITerm A1] $when_set
  connect [$inst findITerm X]  $out
}

# ==============================================================================
# Nets of the change
# ==============================================================================
# Incremental global routing records every net whose pins change from here on.
global_route -start_incremental

# ------------------------------------------------------------------------------
# CONTROL address and write
# ------------------------------------------------------------------------------
# Synthesis left no single net for a write to CONTROL (address 0x01). The
# address decode and the write strobe are found by their function over the
# held address and the handshake registers: among the nets computed from
# acc_addr alone, one to three whose AND is acc_addr == 0x01, and among those
# computed from the handshake, the write (acc_valid & acc_we, where acc_valid
# is core_ready & request_sync.q & ~xack). The held address and data are
# clk_reg registers, read only while the request is synchronized.
set read_flop [register {register_port.xrdata\[1\]$*}]

set seeds {}
foreach bit {0 1 2 3 4 5 6 7} table [variable_tables 8] {
  set net [pin_net [register "register_port.acc_addr\\\[$bit\\\]\$*"] Q]
  dict set seeds [$net getName] $table
}
set address_mask [expr {(1 << 256) - 1}]
set control_address 1
set address_terms [find_product [propagate $seeds $address_mask] [expr {1 << $control_address}] \
                       $address_mask [center $read_flop]]
if {$address_terms eq {}} {
  utl::error FLW 942 "No net, pair or triple of nets decodes the CONTROL address."
}

set seeds {}
foreach name {acc_we core_ready request_sync.q xack} table [variable_tables 4] {
  set net [pin_net [register "register_port.$name\$*"] Q]
  dict set seeds [$net getName] $table
}
set handshake_mask 0xFFFF
set write_table    [expr {1 << 0x7}]
set write_terms [find_product [propagate $seeds $handshake_mask] $write_table \
                     $handshake_mask [center $read_flop]]
if {$write_terms eq {}} {
  utl::error FLW 943 "No net, pair or triple of nets gives the register write."
}
puts "ECO: CONTROL address from $address_terms, write from $write_terms"

set wdata [pin_net [register {register_port.acc_wdata\[1\]$*}] Q]

# ------------------------------------------------------------------------------
# Read data of bit 1
# ------------------------------------------------------------------------------
# xrdata[1] loads acc_rdata[1] on every access through a MUX2 that otherwise
# holds its own output. The read data is the mux input that is not the hold.
set hold_net [pin_net $read_flop Q]
set load_mux {}
set net [pin_net $read_flop D]
while {[set source [driver $net]] ne "NULL"} {
  set inst [$source getInst]
  if {[is_buffer $inst]} {
    set net [[lindex [signal_inputs $inst] 0] getNet]
    continue
  }
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    set load_mux $inst
  }
  break
}
if {$load_mux eq {}} {
  utl::error FLW 944 "xrdata\[1\] is not loaded through a MUX2."
}
set hold_copies [copies $hold_net]
set read_pin {}
foreach pin {A0 A1} {
  if {[lsearch -exact $hold_copies [pin_net $load_mux $pin]] < 0} {
    lappend read_pin [$load_mux findITerm $pin]
  }
}
if {[llength $read_pin] != 1} {
  utl::error FLW 945 "The read data of bit 1 is not one input of [$load_mux getName]."
}
set read_pin [lindex $read_pin 0]
set read_net [$read_pin getNet]

# ------------------------------------------------------------------------------
# CRC result at the READ exit
# ------------------------------------------------------------------------------
# crc_ok feeds its own hold, the status word (egress, COUNT, LAST_STATUS) and
# the next state. Only the loads whose cone reaches the state register take
# the OR with the cap. The check below makes sure that no register sees both.
set crc_flop [register {sequencer.crc_ok$*}]
set crc_net  [pin_net $crc_flop Q]
set exit_loads {}
set exit_ends  {}
set other_ends {}
foreach load [leaf_loads $crc_net] {
  set ends [endpoints $load]
  if {[lsearch -glob $ends {sequencer.state?*}] >= 0} {
    lappend exit_loads $load
    lappend exit_ends {*}$ends
  } else {
    lappend other_ends {*}$ends
  }
}
foreach end $exit_ends {
  if {[lsearch -exact $other_ends $end] >= 0} {
    utl::error FLW 946 "crc_ok reaches $end both through the READ exit and otherwise."
  }
}

# The cap must not reach crc_ok's own next value, which the status word
# reports. On run R8's netlist one inverter of crc_ok fed both, through
# separate loads. Such an inverter keeps crc_ok, and its loads that reach the
# state alone take the complement of the OR instead (exit_inverted).
set crc_end "[plain [$crc_flop getName]]/D"
set direct_loads  {}
set exit_inverted {}
foreach load $exit_loads {
  if {[lsearch -exact [endpoints $load] $crc_end] < 0} {
    lappend direct_loads $load
    continue
  }
  set inst [$load getInst]
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    utl::error FLW 949 "The READ exit load [plain [$inst getName]] also reaches $crc_end."
  }
  foreach sub [[pin_net $inst Y] getITerms] {
    if {![$sub isInputSignal]} continue
    set ends [endpoints $sub]
    set to_state [expr {[lsearch -glob $ends {sequencer.state?*}] >= 0}]
    set to_crc   [expr {[lsearch -exact $ends $crc_end] >= 0}]
    if {$to_state && $to_crc} {
      utl::error FLW 949 "The READ exit load [plain [[$sub getInst] getName]] behind [plain [$inst getName]] also reaches $crc_end."
    }
    if {$to_state} {
      lappend exit_inverted $sub
    }
  }
}
set exit_loads $direct_loads
if {$exit_loads eq {} && $exit_inverted eq {}} {
  utl::error FLW 947 "No load of crc_ok reaches the state register."
}
foreach load $exit_loads {
  puts "ECO: READ exit load [plain [[$load getInst] getName]]/[[$load getMTerm] getName]"
}
foreach load $exit_inverted {
  puts "ECO: READ exit load [plain [[$load getInst] getName]]/[[$load getMTerm] getName], of the complement"
}

# ------------------------------------------------------------------------------
# Descriptor accept and core reset
# ------------------------------------------------------------------------------
# The shadow settings load on pkt_start (desc_accept of the register file).
# The reset is that of the register file's own flip-flops.
set accept_net [pin_net [register {ingress.pkt_start$*}] Q]
set shadow_flop [register {registers.set_llr_shift\[0\]$*}]
set shadow_ends {}
foreach load [leaf_loads $accept_net] {
  lappend shadow_ends {*}[endpoints $load]
}
if {[lsearch -exact $shadow_ends "[plain [$shadow_flop getName]]/D"] < 0} {
  utl::error FLW 948 "pkt_start does not load the shadow settings."
}
set reset_net [pin_net [register {registers.bist_refused$*}] RESET_B]

# ==============================================================================
# Change
# ==============================================================================
# control_address  acc_addr == CONTROL          (decode, either polarity)
# control_write    write & control_address      (pass_cap load enable)
# registers.pass_cap      <= control_write ? acc_wdata[1] : pass_cap
# registers.set_pass_cap  <= pkt_start ? pass_cap : set_pass_cap
# read data bit 1         =  control_address ? pass_cap : old read data
# READ exit               sees crc_ok | set_pass_cap
set address [product $address_terms control_address]
set write   [product $write_terms register_write]
set control_write [and2 $address $write control_write]

set read_mux [take mux2 [centroid [list $load_mux [[driver $read_net] getInst]]]]

set exit_cells {}
foreach load [concat $exit_loads $exit_inverted] {
  lappend exit_cells [$load getInst]
}
set exit_point [centroid [concat $exit_cells [list $crc_flop]]]
set or_gate [take nor2 $exit_point]
if {$exit_loads ne {}} {
  set or_inv [take inv [center $or_gate]]
}

set shadow     [take flop [center $or_gate]]
set shadow_mux [take mux2 [center $shadow]]

set control_gate [[driver [lindex $control_write 0]] getInst]
set cap_mux [take mux2 [centroid [list $control_gate $read_mux $shadow_mux [[driver $wdata] getInst]]]]
set cap [take flop [center $cap_mux]]

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# The spare flip-flops keep CLK, SCE, SCD and Q, so they stay on their chains,
# and take the names that synthesis gives the two registers.
set cap_net    [pin_net $cap Q]
set shadow_net [pin_net $shadow Q]

set cap_next [new_net pass_cap_next]
wire_mux $cap_mux $control_write $cap_net $wdata $cap_next
connect [$cap findITerm D] $cap_next
connect [$cap findITerm RESET_B] [nearest_copy $reset_net [center $cap]]

set shadow_next [new_net set_pass_cap_next]
wire_mux $shadow_mux [list [nearest_copy $accept_net [center $shadow_mux]] 0] \
    $shadow_net $cap_net $shadow_next
connect [$shadow findITerm D] $shadow_next
connect [$shadow findITerm RESET_B] [nearest_copy $reset_net [center $shadow]]

set renamed {}
foreach {inst name} [list $cap {registers.pass_cap$_DFFE_PN0P_} $shadow {registers.set_pass_cap$_DFFE_PN0P_}] {
  lappend renamed [list [$inst getName] $name]
  $inst rename $name
}

# ------------------------------------------------------------------------------
# Read-back and READ exit
# ------------------------------------------------------------------------------
set read_data [new_net control_read_data_1]
wire_mux $read_mux $address $read_net $cap_net $read_data
connect $read_pin $read_data

set crc_copy [nearest_copy $crc_net [center $or_gate]]
connect [$or_gate findITerm A] $crc_copy
connect [$or_gate findITerm B] $shadow_net
set exit_n [new_net crc_ok_or_cap_n]
connect [$or_gate findITerm Y] $exit_n
foreach load $exit_inverted {
  connect $load $exit_n
}
if {$exit_loads ne {}} {
  connect [$or_inv findITerm A] $exit_n
  set exit_net [new_net crc_ok_or_cap]
  connect [$or_inv findITerm Y] $exit_net
  foreach load $exit_loads {
    connect $load $exit_net
  }
}

# Gates are kept from repair as before, now with their new connections.
foreach name $::used {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![string match *_flop? $name]} {
    $inst setDoNotTouch 1
  }
}

# ==============================================================================
# Routing
# ==============================================================================
# The router's reader misreads a wire that turns onto an extended point. On
# run R2's database, which held 2,007 such wires, the first pass of the
# router ended with 611,869 violations, so the script stops on such a
# database.
source flow/route_lib.tcl

set misread [llength [misread_wires]]
if {$misread > 0} {
  utl::error FLW 949 "$misread wires turn onto an extended point, which the router misreads."
}

set ::touched [lsort -unique $::touched]
puts "ECO: [llength $::touched] nets touched, [remove_wires $::touched] wires removed"
global_route -end_incremental

route_eco -output_drc $reports/eco_pass_cap_drc.rpt -droute_end_iter 64 -verbose 1

if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
set routed_antennas [check_antennas -report_file $reports/eco_pass_cap_antennas_route.log]
puts "ECO: antenna violations after the route $routed_antennas"

# ------------------------------------------------------------------------------
# Antenna repair on the upper layers
# ------------------------------------------------------------------------------
# Diodes would add cells, so a net over its antenna ratio is routed again on
# other layers. Its guides below Metal4 that span more than one gcell move two
# layers up, which keeps their direction, and each gcell left below (pins and
# bends) gets a guide on every layer up to Metal5. Long runs then sit on the
# upper layers, and the lower layers at a gate hold only its own gcell's metal.
if {$routed_antennas > 0} {
  set tech   [ord::get_db_tech]
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set top    [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set floor  [expr {$bottom + 2}]
  set grid_x [[$block getGCellGrid] getGridX]
  set gcell  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

  set report [open $reports/eco_pass_cap_antennas_route.log]
  set violators {}
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $report]] {
    lappend violators [plain $name]
  }
  close $report
  set violators [lsort -unique $violators]

  foreach name $violators {
    set net [$block findNet $name]
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [[$guide getLayer] getRoutingLevel] [$guide getBox] [$guide isConnectedToTerm]]
    }
    $net clearGuides

    set lifted 0
    set stacks {}
    foreach guide $guides {
      lassign $guide level box term
      set single [expr {[$box dx] < 2 * $gcell && [$box dy] < 2 * $gcell}]
      set target $level
      if {!$single && $level >= $bottom && $level < $floor && $level + 2 <= $top} {
        set target [expr {$level + 2}]
        incr lifted
      }
      set layer [$tech findRoutingLayer $target]
      [odb::dbGuide_create $net $layer $layer $box 0] setIsConnectedToTerm $term
      if {$single && $level < $floor} {
        dict set stacks "[$box xMin] [$box yMin]" $box
      }
    }
    dict for {corner box} $stacks {
      for {set level $bottom} {$level <= $top} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set above [$tech findRoutingLayer [expr {min($level + 1, $top)}]]
        odb::dbGuide_create $net $layer $above $box 0
      }
    }
    puts "ECO: antenna repair of $name, $lifted guides lifted, [dict size $stacks] gcells stacked"
  }
  puts "ECO: [remove_wires $violators] wires removed for the antenna repair"

  route_eco -output_drc $reports/eco_pass_cap_drc.rpt -droute_end_iter 64 -verbose 1

  if {![design_is_routed]} {
    error "ECO left unrouted nets after the antenna repair"
  }
}

set antennas [check_antennas -report_file $reports/eco_pass_cap_antennas.log]
if {$routed_antennas > 0 && $antennas > 0} {
  puts "ECO: antenna repair did not clear the violations, $routed_antennas before and $antennas after"
} elseif {$routed_antennas > 0} {
  puts "ECO: antenna repair cleared $routed_antennas violations"
}

# ==============================================================================
# Result
# ==============================================================================
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

puts "ECO: spare cells used (distance to the logic each one joins)"
foreach join $::joins {
  lassign $join name master distance
  set final $name
  foreach pair $renamed {
    if {[lindex $pair 0] eq $name} {
      set final "$name, now [lindex $pair 1]"
    }
  }
  puts [format "ECO:   %-58s %-16s %7.1f um" $final $master $distance]
}
puts "ECO: antenna violations $antennas"
