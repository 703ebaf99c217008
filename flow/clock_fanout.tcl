# ==============================================================================
# clock_fanout.tcl
# Clock nets split to the fanout limit
# ==============================================================================
# Where a gate's registers lie within one trunk segment, the tree builder folds
# the levels of its H-tree into one net with 16 buffers on it, over the
# library's fanout limit of 8. Each such net gets a level of buffers at the
# driver, every load of the net one level deeper, so the branch stays
# balanced within itself.
namespace eval pusch {}

proc pusch::split_clock_fanout {limit prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set split  0
    set index  0

    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue

        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
            }
        }
        set count [llength $loads]
        if {$count <= $limit} continue

        set groups [expr {int(ceil($count / double($limit)))}]
        set size   [expr {int(ceil($count / double($groups)))}]
        set loads  [lsort -integer -index 0 $loads]
        lassign [[$driver getInst] getLocation] driver_x driver_y

        for {set group 0} {$group < $groups} {incr group} {
            set name   "[$net getName]_split$group"
            set buffer [odb::dbInst_create $block $master ${prefix}_[incr index]]
            set branch [odb::dbNet_create $block $name]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                [lindex $load 2] connect $branch
            }
            $buffer setLocation $driver_x $driver_y
            $buffer setPlacementStatus PLACED
        }
        incr split
    }
    puts "Clock nets split to a fanout of $limit: $split"
    return $split
}
