# ==============================================================================
# spares.tcl
# Tied-off spare groups on a grid over the core
# ==============================================================================
# Runs after global placement, so that the distance from every cell to its
# nearest group can be measured. Gates and ties are dont_touch. The flip-flops
# are left free, because the tree builder stops on a dont_touch sink, and are
# stitched into the scan chains with D tied low.
source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [pusch::core_box] core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# Candidate points lie on a triangular grid of pitch 225 um, and a point in a
# macro or its halo moves out past the nearest edge, far enough for a group of
# two rows and 40 um to stand clear of it. Groups then go to
# the fewest candidates that bring every cell, and every free part of the
# core, within 130 um of one. That
# leaves 20 um of the 150 um limit for legalization and the repairs after
# it, which moved the farthest cell 8 um in run R1. Cells are counted in
# 20 um bins to keep this quick.
set reach  130.0
set pitch  225.0
set bin    20.0
set rise   [expr {$pitch * sqrt(3.0) / 2.0}]
set keepouts {}
foreach name [dict keys $pusch::macros] {
    set box [[pusch::macro $name] getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $pusch::halo}] \
                           [expr {[$box yMin] / double($dbu) - $pusch::halo}] \
                           [expr {[$box xMax] / double($dbu) + $pusch::halo}] \
                           [expr {[$box yMax] / double($dbu) + $pusch::halo}]]
}

proc pusch::free_point {x y keepouts} {
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

proc pusch::move_out {x y keepouts core} {
    lassign $core cx0 cy0 cx1 cy1
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} continue
        set best {}
        foreach {distance nx ny} [list [expr {$x - $x0}] [expr {$x0 - 22.0}] $y \
                                       [expr {$x1 - $x}] [expr {$x1 + 22.0}] $y \
                                       [expr {$y - $y0}] $x [expr {$y0 - 22.0}] \
                                       [expr {$y1 - $y}] $x [expr {$y1 + 22.0}]] {
            if {$nx < $cx0 || $nx > $cx1 || $ny < $cy0 || $ny > $cy1} continue
            if {![free_point $nx $ny $keepouts]} continue
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $nx $ny]
            }
        }
        if {$best eq {}} {
            return {}
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

set candidates {}
set line 0
for {set y [expr {$core_y0 + $rise / 2.0}]} {$y < $core_y1} {set y [expr {$y + $rise}]} {
    set shift [expr {($line % 2) * $pitch / 2.0}]
    for {set x [expr {$core_x0 + $pitch / 4.0 + $shift}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
        set point [pusch::move_out $x $y $keepouts [list $core_x0 $core_y0 $core_x1 $core_y1]]
        if {$point ne {}} {
            lappend candidates $point
        }
    }
    incr line
}

# The bins to cover are those of the placed cells and every bin of the core
# outside the macros and their halos. Cells that come later, such as the
# clock tree's, can stand where global placement left no cell: in run R7 a
# group buffer of the tree stood 161 um from its nearest group.
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict set bins "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" [list $x $y]
}
for {set x [expr {$core_x0 + $bin / 2.0}]} {$x < $core_x1} {set x [expr {$x + $bin}]} {
    for {set y [expr {$core_y0 + $bin / 2.0}]} {$y < $core_y1} {set y [expr {$y + $bin}]} {
        set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
        if {![dict exists $bins $key] && [pusch::free_point $x $y $keepouts]} {
            dict set bins $key [list $x $y]
        }
    }
}

proc pusch::covered {point bins reach} {
    lassign $point px py
    set found {}
    dict for {key cell} $bins {
        lassign $cell x y
        if {hypot($x - $px, $y - $py) <= $reach} {
            lappend found $key
        }
    }
    return $found
}

set covers {}
foreach point $candidates {
    lappend covers [pusch::covered $point $bins $reach]
}

set points {}
set added 0
set open $bins
while {[dict size $open] > 0} {
    set best -1
    set count 0
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        set gain 0
        foreach key [lindex $covers $index] {
            if {[dict exists $open $key]} {
                incr gain
            }
        }
        if {$gain > $count} {
            set best  $index
            set count $gain
        }
    }
    if {$best < 0} {
        # No candidate reaches the remaining cells, so a group goes to one of them.
        set key   [lindex [dict keys $open] 0]
        set point [dict get $open $key]
        set keys  [pusch::covered $point $open $reach]
        incr added
    } else {
        set point [lindex $candidates $best]
        set keys  [lindex $covers $best]
    }
    lappend points $point
    foreach key $keys {
        dict unset open $key
    }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Each group holds two scan flip-flops on the root of clk, a NAND2, a NOR2, two
# inverters and a MUX2, with a tie-low and a tie-high cell of its own.
set clock_net  [[$block findBTerm clk] getNet]
set region_net [[$block findBTerm clk_reg] getNet]
set enable_net ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        set enable_net [[$inst findITerm SCE] getNet]
        break
    }
}
if {$enable_net eq "" || $enable_net eq "NULL"} {
    utl::error FLW 930 "No scan flip-flop with its scan enable connected."
}

proc pusch::add_cell {name master x y} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pusch::tie {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc pusch::spare_flop {name x y low high clock enable} {
    set flop [add_cell $name sg13g2_sdfrbp_1 $x $y]
    tie $flop D       $low
    tie $flop RESET_B $high
    tie $flop CLK     $clock
    tie $flop SCE     $enable
    return $flop
}

proc pusch::spare_ties {prefix x y} {
    set block [ord::get_db_block]
    set low   [odb::dbNet_create $block ${prefix}_low]
    set high  [odb::dbNet_create $block ${prefix}_high]
    set row [expr {$y + $pusch::row_height}]
    tie [add_cell ${prefix}_tielo sg13g2_tielo [expr {$x + 4.0}] $row] L_LO $low
    tie [add_cell ${prefix}_tiehi sg13g2_tiehi [expr {$x + 6.0}] $row] L_HI $high
    return [list $low $high]
}

set group 0
foreach point $points {
    lassign $point x y
    set prefix spare_g$group
    lassign [pusch::spare_ties $prefix $x $y] low high

    pusch::spare_flop ${prefix}_flop0 [expr {$x - 19.0}] $y $low $high $clock_net $enable_net
    pusch::spare_flop ${prefix}_flop1 [expr {$x + 1.0}]  $y $low $high $clock_net $enable_net

    set row  [expr {$y + $pusch::row_height}]
    set nand [pusch::add_cell ${prefix}_nand2 sg13g2_nand2_1 [expr {$x - 8.0}] $row]
    set nor  [pusch::add_cell ${prefix}_nor2  sg13g2_nor2_1  [expr {$x - 6.0}] $row]
    set inv0 [pusch::add_cell ${prefix}_inv0  sg13g2_inv_1   [expr {$x - 4.0}] $row]
    set inv1 [pusch::add_cell ${prefix}_inv1  sg13g2_inv_1   [expr {$x - 2.5}] $row]
    set mux  [pusch::add_cell ${prefix}_mux2  sg13g2_mux2_1  [expr {$x - 1.0}] $row]
    foreach {inst pins} [list $nand {A B} $nor {A B} $inv0 {A} $inv1 {A} $mux {A0 A1 S}] {
        foreach pin $pins {
            pusch::tie $inst $pin $low
        }
    }
    incr group
}

# Four flip-flops on clk_reg sit beside the register port, under the pin gap.
set gap [pusch::north_row]
set x [expr {([dict get $gap gap_west] + [dict get $gap gap_east]) / 2.0}]
set y [expr {$core_y1 - $pusch::halo - 40.0}]
lassign [pusch::spare_ties spare_r $x $y] low high
for {set index 0} {$index < 4} {incr index} {
    pusch::spare_flop spare_r_flop$index [expr {$x - 15.0 + 10.0 * $index}] \
        [expr {$y - $pusch::row_height}] $low $high $region_net $enable_net
}

# Gates and ties are kept from repair and removal once they are wired and
# powered, since global_connect skips dont_touch cells.
global_connect
set total 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
    if {![[$inst getMaster] isBlock]} {
        incr total
    }
}
set spares [expr {$group * 9 + 6}]
puts [format "Spares: %d groups (%d added for coverage), %d cells, %.2f%% of %d instances" \
          $group $added $spares [expr {100.0 * $spares / $total}] $total]
