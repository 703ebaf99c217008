# ==============================================================================
# clock_hold.tcl
# Clock tree cells held through legalization
# ==============================================================================
# The legalizations after the tree (diodes, antenna repair, timing repair)
# may move any PLACED cell, and a moved buffer or register changes the wires
# of the tree that was built and balanced. Every placed cell on a clock net,
# trunk, gates, buffers and sinks alike, is set LOCKED around them, so that
# only the other cells make room. Diodes on the SRAMs' clock pins have no
# output, and stay free.
namespace eval pusch {}

proc pusch::has_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc pusch::hold_clock_cells {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            if {![has_output $inst]} continue
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    puts "Clock: [llength $held] cells on clock nets held in place"
    return $held
}

proc pusch::release_clock_cells {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
