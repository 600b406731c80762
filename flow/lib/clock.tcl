# Copies of a clock gate for each group of its sinks, by location. The gates'
# registers are spread over their units (the 160 flip-flops of a patch line
# stand by bit position across the whole patch line ring), so one gate would
# need a tree as wide as its unit behind its own delay. The copies share the
# gate's inputs and stand among their sinks, and the main tree reaches them.
# Returns the number of copies made.
proc copy_clock_gates {pattern max_sinks} {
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
        if {[llength $items] <= $max_sinks} {
            continue
        }
        set master [$gate getMaster]
        set index 0
        foreach group [split_by_location $items $max_sinks] {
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
                    $iterm disconnect
                    $iterm connect $net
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
