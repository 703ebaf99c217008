# ==============================================================================
# fill_effect.tcl
# Extraction with grounded stream fill, and path timing
# ==============================================================================
# Run by fill_effect.py under openroad -exit, with FILL_EFFECT_STEP set to
# extract or paths. The other inputs come from the environment.

read_db $::env(FILL_EFFECT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
if {$::env(FILL_EFFECT_STEP) eq "extract"} {
  # Cut resistances as in the sign-off extraction, in ohms per cut
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }

  # The fill shapes become the wires of one ground net, so that OpenRCX
  # counts them as grounded conductors. Floating fill couples less.
  if {$::env(FILL_EFFECT_BOXES) ne ""} {
    set net [odb::dbNet_create $block FILL_GROUND]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set handle [open $::env(FILL_EFFECT_BOXES)]
    while {[gets $handle line] >= 0} {
      lassign $line name x1 y1 x2 y2
      odb::dbSBox_create $wire [$tech findLayer $name] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
      incr count
    }
    close $handle
    puts "fill_effect: $count fill shapes on net FILL_GROUND"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FILL_EFFECT_RULES)
  write_spef $::env(FILL_EFFECT_SPEF)
  exit
}

# ------------------------------------------------------------------------------
# Path timing
# ------------------------------------------------------------------------------
read_liberty $::env(FILL_EFFECT_STDCELL_LIB)
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  read_liberty [file join $::env(FILL_EFFECT_SRAM_LIBS) ${master}_slow_1p08V_125C.lib]
}
read_spef $::env(FILL_EFFECT_SPEF)

# Constraints as sign-off applies them, after the tree is built
set ::clock_tree_built 1
read_sdc $::env(FILL_EFFECT_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Paths and their points, in ns. Every find_timing_paths call frees the path
# ends of the one before, so each is written out at once.
proc write_paths {out ends} {
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set required [expr {[$end data_required_time] * 1e9}]
    puts $out "path\t$endpoint\t$startpoint\t[get_property $end slack]\t$required"
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      # get_nets fails on a top-level port, whose net takes the port's name
      if {[catch {get_full_name [get_nets -of_objects $pin]} name]} {
        set name [get_full_name $pin]
      }
      puts $out "point\t$endpoint\t[get_full_name $pin]\t$name\t[get_property $point arrival]"
    }
  }
}

# Worst endpoints of the clock group, or the endpoints of an earlier run
set out [open $::env(FILL_EFFECT_OUT) w]
if {$::env(FILL_EFFECT_ENDPOINTS) eq ""} {
  write_paths $out [find_timing_paths -path_delay max -path_group $::env(FILL_EFFECT_GROUP) \
                      -group_path_count $::env(FILL_EFFECT_COUNT) -endpoint_path_count 1]
} else {
  set handle [open $::env(FILL_EFFECT_ENDPOINTS)]
  while {[gets $handle name] >= 0} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
      set pin [get_ports $pattern]
    }
    write_paths $out [find_timing_paths -path_delay max -to $pin]
  }
  close $handle
}

puts $out "wns\t[sta::format_time [sta::worst_slack_cmd max] 4]"
puts $out "tns\t[sta::format_time [sta::total_negative_slack_cmd max] 4]"
close $out
