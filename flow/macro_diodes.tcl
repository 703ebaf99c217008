# ==============================================================================
# macro_diodes.tcl
# Antenna diodes beside the SRAMs' pins and the gates on their nets
# ==============================================================================
# The flow's antenna check judges an SRAM pin by the gate and metal areas of
# its LEF, not by the wiring and gates that the SRAM's GDS holds behind the
# pin. In the GDS a driver or diode protects a gate only from the metal layer
# that joins it. So every SRAM input gets a diode of its own next to the
# pin, just outside the halo, and so does every standard-cell input on an
# SRAM's net. On an output's net the driver joins only at the SRAM's pin, and
# on an input's net the SRAM's own wire adds to the gate's metal wherever the
# SRAM's diode joins through a higher layer.
#
# pusch::macro_diodes adds the diodes that are missing and places them on
# the nearest free sites, moving other cells as little as it can. A diode
# still on the net of the pin that it was added for serves that pin, and any
# other diode on the net within reach of a pin without one serves it, so the
# procedure may run again after a repair has split or rebuffered nets, and
# then only fills the gaps.
source flow/setup.tcl
source flow/clock_hold.tcl

namespace eval pusch {
    variable diode_master sg13g2_antennanp
    # Reach, in um, from a target pin to the diode that serves it. A macro's
    # diode stands beyond the halo.
    variable diode_reach_macro [expr {$halo + 25.0}]
    variable diode_reach_gate  25.0
}

proc pusch::is_diode {inst} {
    variable diode_master
    return [expr {[[$inst getMaster] getName] eq $diode_master}]
}

proc pusch::iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pusch::pin_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Targets: {kind iterm net x y}, kind "macro" for an SRAM input and "gate"
# for a standard-cell input on a net of an SRAM's pin.
proc pusch::diode_targets {} {
    set targets {}
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm getIoType] eq "INPUT"} {
                lappend targets [list macro $iterm $net {*}[iterm_point $iterm]]
            }
            dict set nets [$net getName] $net
        }
    }

    # A net that reaches two SRAM pins is visited once
    dict for {name net} $nets {
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {[[$sink_inst getMaster] isBlock] || [is_diode $sink_inst]} continue
            if {[$sink getIoType] ne "INPUT"} continue
            if {[$sink getSigType] in {POWER GROUND}} continue
            lappend targets [list gate $sink $net {*}[iterm_point $sink]]
        }
    }
    return $targets
}

# Where a new diode goes before legalization: beside a gate, at the gate; for
# a macro pin, on the first row past the halo on the pin's side.
proc pusch::diode_seed {kind iterm x y} {
    variable halo
    variable row_height
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$kind eq "gate"} {
        set origin [[$iterm getInst] getLocation]
        return [list $x [lindex $origin 1]]
    }
    set box [[$iterm getInst] getBBox]
    set gap [expr {round($halo * $dbu)}]
    set row [expr {round($row_height * $dbu)}]
    set below [expr {$y - [$box yMin]}]
    set above [expr {[$box yMax] - $y}]
    set left  [expr {$x - [$box xMin]}]
    set right [expr {[$box xMax] - $x}]
    set nearest [lindex [lsort -integer [list $below $above $left $right]] 0]
    if {$nearest == $below} {
        return [list $x [expr {[$box yMin] - $gap - $row}]]
    } elseif {$nearest == $above} {
        return [list $x [expr {[$box yMax] + $gap}]]
    } elseif {$nearest == $left} {
        return [list [expr {[$box xMin] - $gap - round(1.44 * $dbu)}] $y]
    }
    return [list [expr {[$box xMax] + $gap}] $y]
}

# Adds the missing diodes, prefixed by $prefix, and legalizes them. Returns
# the number added. The caller reroutes the nets that they join.
proc pusch::macro_diodes {prefix} {
    variable diode_master
    variable diode_reach_macro
    variable diode_reach_gate
    set block  [ord::get_db_block]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $diode_master]
    if {$master eq "NULL"} {
        utl::error FLW 960 "No master $diode_master."
    }

    # A diode added here names its pin in a property. It serves that pin
    # while both are on one net; any other diode on the net serves the
    # nearest pin in reach that has none.
    set targets [diode_targets]
    set claimed [dict create]
    set served [dict create]
    set kinds [dict create macro 0 gate 0]
    foreach target $targets {
        lassign $target kind iterm net x y
        dict incr kinds $kind
        set key [pin_key $iterm]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {![is_diode $inst]} continue
            set property [odb::dbStringProperty_find $inst pusch_diode_pin]
            if {$property ne "NULL" && [$property getValue] eq $key} {
                dict set claimed [$inst getName] 1
                dict set served $key 1
            }
        }
    }
    set missing {}
    foreach target $targets {
        lassign $target kind iterm net x y
        if {[dict exists $served [pin_key $iterm]]} continue
        set reach [expr {($kind eq "macro" ? $diode_reach_macro : $diode_reach_gate) * $dbu}]
        set best {}
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {![is_diode $inst] || [dict exists $claimed [$inst getName]]} continue
            lassign [iterm_point $other] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 0])} {
                set best [list $distance [$inst getName]]
            }
        }
        if {$best ne {}} {
            dict set claimed [lindex $best 1] 1
        } else {
            lappend missing $target
        }
    }
    puts "Diodes: [dict get $kinds macro] SRAM inputs and [dict get $kinds gate] gates on SRAM nets, [llength $missing] without a diode in reach"
    if {$missing eq {}} {
        return 0
    }

    set index 0
    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
        incr index
    }
    set held [hold_clock_cells]
    set added {}
    foreach target $missing {
        lassign $target kind iterm net x y
        while {[$block findInst "${prefix}_$index"] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master "${prefix}_$index"]
        lassign [diode_seed $kind $iterm $x $y] sx sy
        $diode setLocation [expr {int($sx)}] [expr {int($sy)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        odb::dbStringProperty_create $diode pusch_diode_pin [pin_key $iterm]
        lappend added $diode
    }
    global_connect
    detailed_placement -incremental
    release_clock_cells $held
    check_placement -verbose

    # A diode beyond its reach is reported, and one beyond twice its reach
    # stops the flow.
    set far 0
    set lost 0
    foreach target $missing diode $added {
        lassign $target kind iterm net x y
        lassign [iterm_point [$diode findITerm A]] dx dy
        set reach [expr {$kind eq "macro" ? $diode_reach_macro : $diode_reach_gate}]
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$distance > $reach} {
            puts "Diode [$diode getName] stands [format %.1f $distance] um from [[$iterm getInst] getName]/[[$iterm getMTerm] getName], against $reach um"
            incr far
            if {$distance > 2 * $reach} {
                incr lost
            }
        }
    }
    puts "Diodes: [llength $added] added as ${prefix}_*, $far beyond reach"
    if {$lost > 0} {
        utl::error FLW 961 "$lost diodes were legalized beyond twice the reach of their pins."
    }
    return [llength $added]
}
