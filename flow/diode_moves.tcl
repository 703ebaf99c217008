# ==============================================================================
# diode_moves.tcl
# SRAM diodes through the repairs after routing
# ==============================================================================
source flow/macro_diodes.tcl

# The resizer counts a diode toward a driver's fanout, while sign-off's
# fanout limit leaves diodes out, so diodes leave their nets while
# repair_design runs. Returns each lifted diode with its net's name.
proc pusch::lift_diodes {} {
    set lifted {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_diode $inst]} continue
        set iterm [$inst findITerm A]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend lifted [list [$inst getName] [$net getName]]
        $iterm disconnect
    }
    puts "Diodes: [llength $lifted] taken off their nets"
    return $lifted
}

# Puts lifted diodes back. A diode added for a pin joins that pin's net as
# it is now, and any other diode its own net, or is removed with that net.
proc pusch::drop_diodes {lifted} {
    set block [ord::get_db_block]
    set removed 0
    foreach entry $lifted {
        lassign $entry name net_name
        set inst [$block findInst $name]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        [$inst findITerm A] connect $net
    }
    puts "Diodes: [expr {[llength $lifted] - $removed}] put back, $removed removed with their nets"
    follow_pins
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
