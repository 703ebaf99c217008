# ==============================================================================
# diode_moves.tcl
# SRAM diodes through the repairs after routing
# ==============================================================================
source flow/macro_diodes.tcl

# The resizer counts a diode toward its driver's fanout, while sign-off's
# fanout limit leaves diodes out. Nets whose loads other than diodes are
# within the limit, and which only their diodes take over it, are set
# dont_touch and returned, so that repair_design leaves them as they are.
# A net that is already dont_touch stays so.
proc pusch::hold_diode_nets {limit} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[is_diode [$iterm getInst]]} {
                incr diodes
            } else {
                incr loads
            }
        }
        incr loads [llength [lsearch -all -inline [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
        if {$diodes > 0 && $loads <= $limit && $loads + $diodes > $limit && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "Diodes: [llength $held] nets over the fanout limit of $limit only by their diodes, kept from repair_design"
    return $held
}

proc pusch::release_diode_nets {held} {
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# A diode added for a pin moves to the pin's net where a repair put the pin
# on a new net.
proc pusch::follow_pins {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_diode $inst]} continue
        set property [odb::dbStringProperty_find $inst pusch_diode_pin]
        if {$property eq "NULL"} continue
        set key [$property getValue]
        set cut [string last / $key]
        set owner [$block findInst [string range $key 0 [expr {$cut - 1}]]]
        if {$owner eq "NULL"} continue
        set pin [$owner findITerm [string range $key [expr {$cut + 1}] end]]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set iterm [$inst findITerm A]
        if {[$iterm getNet] eq [$pin getNet]} continue
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [$pin getNet]
        incr moved
    }
    puts "Diodes: $moved moved to the new net of their pin"
    return $moved
}
