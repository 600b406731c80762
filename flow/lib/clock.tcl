# Copies of a clock gate for each group of its sinks, by location. The gates'
# registers are spread over their units (the 160 flip-flops of a patch line
# stand by bit position across the whole patch line ring), so one gate would
# need a tree as wide as its unit behind its own delay. A group holds at most
# max_sinks sinks within max_span microns (half perimeter of their box), since
# a group of interleaved registers that spans half a unit still needs a deep
# tree of its own. The copies share the gate's inputs, and every gate, copy
# or not, stands at the middle of its sinks, where the main tree reaches it.
# Returns the number of copies made.
proc copy_clock_gates {pattern max_sinks max_span} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set copies 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set items {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        if {![llength $items]} {
            continue
        }
        set groups [split_by_span $items $max_sinks [dbu $max_span]]
        set master [$gate getMaster]
        set index 0
        foreach group $groups {
            set x 0
            set y 0
            foreach item $group {
                incr x [lindex $item 0]
                incr y [lindex $item 1]
            }
            set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
            set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
            set copy $gate
            if {$index > 0} {
                set copy [odb::dbInst_create $block $master "[$gate getName]_copy_$index"]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach item $group {
                    set iterm [lindex $item 2]
                    set inst [$iterm getInst]
                    set kept [$inst isDoNotTouch]
                    $inst setDoNotTouch 0
                    $iterm disconnect
                    $iterm connect $net
                    $inst setDoNotTouch $kept
                }
                incr copies
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    return $copies
}

# Splits items {x y ...} in halves across the longer side of their box until
# each part holds at most size items within span (half perimeter, dbu).
proc split_by_span {items size span} {
    if {[llength $items] < 2} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && $width + $height <= $span} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_by_span [lrange $sorted $half end] $size $span]]
}
