# ==============================================================================
# clock_pre.tcl
# H-tree trunk from the clock pin to the taps
# ==============================================================================
source flow/setup.tcl

proc pusch::place_at {inst x y} {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] \
                      [expr {int($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc pusch::add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc pusch::add_cell {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    pusch::place_at $inst $x $y
    return $inst
}

proc pusch::sink_location {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pusch::centre_of {entries} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry end-1]}]
        set sum_y [expr {$sum_y + [lindex $entry end]}]
    }
    return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}

proc pusch::nearest {x y points} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master    [[ord::get_db] findMaster sg13g2_buf_16]
set matching_master [[ord::get_db] findMaster sg13g2_buf_1]
set gate_master     [[ord::get_db] findMaster sg13g2_slgcp_1]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Each macro must see its clock ahead of its wrapper registers, so its clock
# pins leave the register tree here, and get a branch of their own from
# higher up the trunk below.
set macro_clock_pins {}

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
        lappend macro_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins off the tree: [llength $macro_clock_pins]"

# ------------------------------------------------------------------------------
# Tap grid
# ------------------------------------------------------------------------------
# The registers fill the band between the north and south macro rows, so the
# grid spans the core's width and that band's height.
set tap_columns 8
set tap_rows    4
set row_reach   50.0

lassign [pusch::core_box] core_x0 core_y0 core_x1 core_y1
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y0 - $core_y0 < $row_reach} {
        set band_y0 [expr {max($band_y0, $y1)}]
    }
    if {$core_y1 - $y1 < $row_reach} {
        set band_y1 [expr {min($band_y1, $y0)}]
    }
}
puts [format "Clock taps: %d x %d over %.1f x %.1f um (band from y %.1f to %.1f um)" \
          $tap_columns $tap_rows [expr {$core_x1 - $core_x0}] [expr {$band_y1 - $band_y0}] \
          $band_y0 $band_y1]

# ------------------------------------------------------------------------------
# H-tree nodes
# ------------------------------------------------------------------------------
# Each level halves the sub-regions across their longer side, until they are
# the tap cells.
set columns 1
set rows    1
set span_x  [expr {($core_x1 - $core_x0) / 2.0}]
set span_y  [expr {($band_y1 - $band_y0) / 2.0}]
set nodes(0) [list [list [expr {($core_x0 + $core_x1) / 2.0}] [expr {($band_y0 + $band_y1) / 2.0}]]]
set level 0
while {$columns < $tap_columns || $rows < $tap_rows} {
    set split_x [expr {$rows >= $tap_rows || ($columns < $tap_columns && $span_x >= $span_y)}]
    if {$split_x} {
        set span_x [expr {$span_x / 2.0}]
        set columns [expr {$columns * 2}]
        set dx $span_x
        set dy 0.0
    } else {
        set span_y [expr {$span_y / 2.0}]
        set rows [expr {$rows * 2}]
        set dx 0.0
        set dy $span_y
    }
    set children {}
    foreach node $nodes($level) {
        lassign $node x y
        lappend children [list [expr {$x - $dx}] [expr {$y - $dy}]] [list [expr {$x + $dx}] [expr {$y + $dy}]]
    }
    incr level
    set nodes($level) $children
    puts [format "Clock trunk level %d: %2d nodes, branches of %.1f um" $level [llength $children] [expr {$dx + $dy}]]
}
set tap_level $level
set taps $nodes($tap_level)

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------
# Every register of the clock, behind its gate or on the port net itself.
# Macro clock pins are off the tree by now.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set gates {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] getMaster] eq $gate_master} {
        lappend gates [$iterm getInst]
    } else {
        lappend sinks [list $iterm "" {*}[pusch::sink_location $iterm]]
    }
}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
            lappend sinks [list $iterm [$gate getName] {*}[pusch::sink_location $iterm]]
        }
    }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# A group holds the registers of one gate, or the ungated ones, that are
# nearest one tap. A group of fewer than 8 registers, one leaf, joins its
# gate's group on a neighbouring tap where there is one. A group of more than
# 256 registers, four leaves of eight on each of eight branches, or one that
# spans more than one and a half tap pitches, is split by location, since the
# tree builder gives either a level more. clock.tcl evens out the levels that
# the builder still leaves unequal.
set max_group 256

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
        set assignment [lmap point $points {pusch::nearest {*}$point $centres}]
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
    return $assignment
}

set by_tap [dict create]
foreach sink $sinks {
    lassign $sink iterm source x y
    dict lappend by_tap [list [pusch::nearest $x $y $taps] $source] [list $iterm $x $y]
}

set min_group 8
set pitch_x [expr {($core_x1 - $core_x0) / $tap_columns}]
set pitch_y [expr {($band_y1 - $band_y0) / $tap_rows}]
foreach pair [lsort -integer -index 0 [lmap {key entries} $by_tap {list [llength $entries] $key}]] {
    lassign $pair size key
    if {$size >= $min_group} continue
    lassign [lindex $taps [lindex $key 0]] tap_x tap_y
    set homes [lmap {other entries} $by_tap {
        lassign [lindex $taps [lindex $other 0]] other_x other_y
        if {[lindex $other 1] ne [lindex $key 1] || [llength $entries] < $min_group ||
            abs($other_x - $tap_x) > 1.01 * $pitch_x || abs($other_y - $tap_y) > 1.01 * $pitch_y} continue
        set other
    }]
    if {![llength $homes]} continue
    set points [lmap home $homes {lindex $taps [lindex $home 0]}]
    foreach entry [dict get $by_tap $key] {
        lassign $entry iterm x y
        dict lappend by_tap [lindex $homes [pusch::nearest $x $y $points]] $entry
    }
    dict unset by_tap $key
}

set groups [dict create]
dict for {key entries} $by_tap {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {max(int(ceil([llength $entries] / double($max_group))),
                         int(ceil($width / (1.5 * $pitch_x))), int(ceil($height / (1.5 * $pitch_y))))}]
    if {$parts < 2} {
        dict set groups [list {*}$key 0] $entries
        continue
    }
    set assignment [pusch::cluster_sinks [lmap entry $entries {lrange $entry 1 2}] $parts]
    foreach entry $entries part $assignment {
        dict lappend groups [list {*}$key $part] $entry
    }
}

set used_taps [lsort -integer -unique [lmap key [dict keys $groups] {lindex $key 0}]]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# The clock pin feeds the root through one buffer inside the core. A node
# gets its buffer only when some tap below it has registers.
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y   [expr {min(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu, $core_y1 - 5.0)}]
set feed_net [pusch::add_net clock_feed]
pusch::add_cell $trunk_master clock_feed_buffer $pin_x $pin_y $clock_net $feed_net
set trunk_nets [list $feed_net]

set needed($tap_level) [lmap index [lsearch -all $taps *] {expr {$index in $used_taps}}]
for {set level [expr {$tap_level - 1}]} {$level >= 0} {incr level -1} {
    set needed($level) [lmap {left right} $needed([expr {$level + 1}]) {expr {$left || $right}}]
}

set input_nets [list $feed_net]
for {set level 0} {$level <= $tap_level} {incr level} {
    set output_nets {}
    set index 0
    foreach node $nodes($level) need $needed($level) {
        set net NULL
        if {$need} {
            lassign $node x y
            set name [expr {$level == $tap_level ? "clock_tap_$index" : "clock_trunk_${level}_$index"}]
            set net [pusch::add_net $name]
            pusch::add_cell $trunk_master ${name}_buffer $x $y [lindex $input_nets [expr {$index / 2}]] $net
            lappend trunk_nets $net
        }
        lappend output_nets $net
        incr index
    }
    set level_nets($level) $output_nets
    set input_nets $output_nets
}

# ------------------------------------------------------------------------------
# Gate clones and matching buffers
# ------------------------------------------------------------------------------
# Each group hangs on its tap through one cell at its centre: its gate, a
# clone of the gate or, for ungated registers, a buffer of the gate's own
# output strength. The gate then drives only a local tree.
set local_nets {}
set tap_loads [dict create]
set gate_groups [dict create]
dict for {key entries} $groups {
    dict lappend gate_groups [lindex $key 1] [list [llength $entries] $key]
}

dict for {source sized} $gate_groups {
    set first 1
    foreach pair [lsort -integer -decreasing -index 0 $sized] {
        set key [lindex $pair 1]
        lassign $key tap source part
        set label [expr {$part ? "${tap}_$part" : $tap}]
        set entries [dict get $groups $key]
        lassign [pusch::centre_of $entries] x y
        set tap_net [lindex $level_nets($tap_level) $tap]

        if {$source eq ""} {
            set net [pusch::add_net clock_ungated_$label]
            pusch::add_cell $matching_master clock_ungated_${label}_buffer $x $y $tap_net $net
        } elseif {$first} {
            set gate [$block findInst $source]
            set net  [[$gate findITerm GCLK] getNet]
            [$gate findITerm CLK] connect $tap_net
            pusch::place_at $gate $x $y
        } else {
            set gate  [$block findInst $source]
            set clone [odb::dbInst_create $block $gate_master "${source}_tap$label"]
            set net   [pusch::add_net "[[[$gate findITerm GCLK] getNet] getName]_tap$label"]
            foreach pin {GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm CLK] connect $tap_net
            [$clone findITerm GCLK] connect $net
            pusch::place_at $clone $x $y
        }
        set first 0

        foreach entry $entries {
            [lindex $entry 0] connect $net
        }
        lappend local_nets $net
        dict incr tap_loads $tap
    }
}

foreach gate $gates {
    if {![dict exists $gate_groups [$gate getName]]} {
        utl::error FLW 911 "Clock gate [$gate getName] has no registers, so its clock pin would float."
    }
}
dict for {tap count} $tap_loads {
    if {$count > 8} {
        utl::error FLW 910 "clock_tap_$tap has $count groups, over the fanout limit of 8."
    }
}
puts "Clock groups: [llength $local_nets] on [llength $used_taps] taps"
foreach tap $used_taps {
    set counts {}
    dict for {key entries} $groups {
        if {[lindex $key 0] == $tap} {
            lappend counts [llength $entries]
        }
    }
    puts [format "  clock_tap_%-2d at (%6.1f, %6.1f): groups of %s" $tap {*}[lindex $taps $tap] [join [lsort -integer $counts] ", "]]
}

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------
# A macro must see its clock ahead of its wrapper registers, which fixes its
# input hold and widens its read margin. Its clock leaves the feed above the
# root, at the point of the feed's path nearest the macro, and reaches a
# clone of its gate beside its clock pins. The feed is common to every
# register, so these loads do not skew the tree. Macros that leave the feed
# at one point towards one side and one row share a buffer, which keeps the
# feed within the fanout limit. A buffer whose farthest macro is 800 um or
# more away is an sg13g2_buf_16, a nearer one an sg13g2_buf_8.
set long_feed   800.0
set feed_strong [[ord::get_db] findMaster sg13g2_buf_16]
set feed_light  [[ord::get_db] findMaster sg13g2_buf_8]
lassign [lindex $nodes(0) 0] root_x root_y
set macro_feeds [dict create]

foreach macro [lsort -unique [lmap entry $macro_clock_pins {lindex $entry 0}]] {
    set inst [$block findInst $macro]
    set pins {}
    foreach entry $macro_clock_pins {
        lassign $entry name pin net_name
        if {$name eq $macro} {
            lappend pins [$inst findITerm $pin]
            set gated_net $net_name
        }
    }
    lassign [pusch::centre_of [lmap iterm $pins {
        set box [$iterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }]] x y

    # The feed runs south from the pin to the root's row, then west to the root.
    set south_run [list $pin_x [expr {min(max($y, $root_y), $pin_y)}]]
    set west_run  [list [expr {min(max($x, $root_x), $pin_x)}] $root_y]
    lassign [lindex [list $south_run $west_run] [pusch::nearest $x $y [list $south_run $west_run]]] tap_x tap_y
    set side [expr {$x < $tap_x ? "west" : "east"}]
    dict lappend macro_feeds [list $tap_x $tap_y $side [format %.0f $y]] [list $macro $gated_net $pins $x $y]
}

set feed_index 0
set macro_index 0
dict for {feed macros} $macro_feeds {
    lassign $feed tap_x tap_y
    set longest [tcl::mathfunc::max {*}[lmap entry $macros {
        expr {abs([lindex $entry 3] - $tap_x) + abs([lindex $entry 4] - $tap_y)}
    }]]
    set feed_master [expr {$longest >= $long_feed ? $feed_strong : $feed_light}]
    set macro_feed [pusch::add_net clock_macro_$feed_index]
    pusch::add_cell $feed_master clock_macro_${feed_index}_buffer $tap_x $tap_y $feed_net $macro_feed
    lappend trunk_nets $macro_feed

    foreach entry $macros {
        lassign $entry macro gated_net pins x y
        set branch [pusch::add_net macro_clock_$macro_index]
        set driver [[$block findNet $gated_net] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getMaster] eq $gate_master} {
            set gate  [$driver getInst]
            set clone [odb::dbInst_create $block $gate_master macro_clock_gate_$macro_index]
            foreach pin {GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm CLK] connect $macro_feed
            [$clone findITerm GCLK] connect $branch
            pusch::place_at $clone $x $y
        } else {
            pusch::add_cell $matching_master macro_clock_buffer_$macro_index $x $y $macro_feed $branch
        }
        foreach iterm $pins {
            $iterm connect $branch
        }
        puts [format "Macro %s: clock from the feed at (%.0f, %.0f) through clock_macro_%d" \
                  $macro $tap_x $tap_y $feed_index]
        incr macro_index
    }
    puts [format "  clock_macro_%d: %s, farthest macro %.0f um" $feed_index [$feed_master getName] $longest]
    incr feed_index
}

# ------------------------------------------------------------------------------
# Wire rule
# ------------------------------------------------------------------------------
# Trunk wires take the default rule, as every other net does. With a rule of
# double width and spacing (clock_trunk, trial T2), detailed routing connected
# the trunk, but the repair stage's incremental rerouting, which also reroutes
# neighbouring nets, changed the wires of 65 of the 70 trunk nets and left 38
# of them open, with 73 Min_Area markers, all on those nets (runs/t2.rst).
# The delay estimates of doc/plan.rst 10.4 use the fitted clock RC, which is
# that of the default width.
puts "Trunk: [llength $trunk_nets] nets on the default wire rule"

# ------------------------------------------------------------------------------
# Local trees
# ------------------------------------------------------------------------------
# The tree builder makes only the trees below the gates and matching buffers,
# and the clk_reg tree. Its arguments replace CTS_CLUSTER_SIZE and
# CTS_BUF_DISTANCE, so the leaf size of 8, which the library's fanout limit
# sets, is given here.
set tree_nets {}
foreach net $local_nets {
    if {[llength [$net getITerms]] > 2} {
        lappend tree_nets [$net getName]
    }
}
lappend tree_nets [[[$block findBTerm clk_reg] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 \
                         -distance_between_buffers 250 -repair_clock_nets \
                         -clk_nets [join $tree_nets " "]]
puts "Local clock trees: [llength $tree_nets] nets"
