# ==============================================================================
# clock_pre.tcl
# Clock gates cloned, macros and spares off the tree
# ==============================================================================
source flow/setup.tcl

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock gate clones
# ------------------------------------------------------------------------------
# A gate whose registers spread over a unit of 1 mm or more puts a whole
# subtree below it, which made the decoder branch 1.1 ns later than the lanes.
# Each such gate is split into clones of about 300 registers, grouped by
# location, so that the trunk reaches every group and the subtree under each
# clone stays local.
set sinks_per_clone 300
set clone_count 0

proc pusch::sink_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Lloyd's k-means on the sink locations, seeded along the longer side
proc pusch::cluster_sinks {points groups} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set centres {}
    for {set index 0} {$index < $groups} {incr index} {
        set fraction [expr {($index + 0.5) / $groups}]
        if {$x1 - $x0 >= $y1 - $y0} {
            lappend centres [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}]]
        } else {
            lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
    }

    for {set round 0} {$round < 30} {incr round} {
        set assignment {}
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lappend assignment $best
        }

        set sums [lrepeat $groups {0.0 0.0 0}]
        foreach point $points group $assignment {
            lassign [lindex $sums $group] sx sy count
            lset sums $group [list [expr {$sx + [lindex $point 0]}] \
                                   [expr {$sy + [lindex $point 1]}] [incr count]]
        }
        set moved 0
        set index 0
        foreach sum $sums {
            lassign $sum sx sy count
            if {$count > 0} {
                set centre [list [expr {$sx / $count}] [expr {$sy / $count}]]
                if {$centre ne [lindex $centres $index]} {
                    set moved 1
                }
                lset centres $index $centre
            }
            incr index
        }
        if {!$moved} break
    }
    return [list $assignment $centres]
}

foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue

    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
            lappend loads $iterm
        }
    }
    set groups [expr {int(round([llength $loads] / double($sinks_per_clone)))}]
    if {$groups < 2} continue

    set points [lmap iterm $loads {pusch::sink_location $iterm}]
    lassign [pusch::cluster_sinks $points $groups] assignment centres

    # The original gate keeps group 0, and each other group gets a clone with
    # the same clock, enable and test enable.
    for {set group 1} {$group < $groups} {incr group} {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$group"]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_clone$group"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $loads index $assignment {
            if {$index == $group} {
                $iterm connect $net
            }
        }
        lassign [lindex $centres $group] cx cy
        $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
        $clone setPlacementStatus PLACED
        incr clone_count
    }
    lassign [lindex $centres 0] cx cy
    $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
    puts "Clock gate [$gate getName]: [llength $loads] sinks in $groups groups"
}
puts "Clock gate clones: $clone_count"

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Each macro must see its clock ahead of its wrapper registers, which fixes
# the macro input hold and widens the read margin. The tree is built for the
# registers alone, and clock.tcl hangs the macros back on the gated clock
# ahead of the register branches.
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[lsearch -exact {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} $pin] < 0} {
            continue
        }
        set net [$iterm getNet]
        lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"

# ------------------------------------------------------------------------------
# Spare flip-flops
# ------------------------------------------------------------------------------
# The tree builder clustered lone spare flip-flops with registers hundreds of
# micrometres away, which broke the clock slew limit at them. Each clock's
# spares move to a net of their own behind one buffer, so that they form
# their own clusters and the builder balances that subtree like a gated one.
set spare_master [[ord::get_db] findMaster sg13g2_buf_8]
set spare_nets {}

foreach inst [$block getInsts] {
    if {![string match spare_*_flop* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend spare_nets [$net getName] $iterm
}

dict for {net_name iterms} $spare_nets {
    set buffer [odb::dbInst_create $block $spare_master spare_clock_buffer_$net_name]
    set spare_net [odb::dbNet_create $block spare_clock_$net_name]
    $spare_net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm X] connect $spare_net
    set xs {}
    set ys {}
    foreach iterm $iterms {
        $iterm connect $spare_net
        lassign [pusch::sink_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Spare flip-flops on $net_name: [llength $iterms], on their own net behind one buffer"
}
