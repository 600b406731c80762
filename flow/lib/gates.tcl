# Checks that stop the flow. Each raises an error, so the step fails and make
# stops, and prints a line starting with "gate failed" that names the check.

proc gate_failed {check text} {
    puts "gate failed: $check: $text"
    error "gate $check failed"
}

# Reads the constraints and fails on any object query that matched nothing
# while they were read.
proc read_sdc_checked {path} {
    utl::teeStringBegin
    set status [catch {read_sdc $path} message]
    set text [utl::teeStringEnd]
    if {$status} {
        gate_failed constraints "$path could not be read: $message"
    }
    set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .* not found\.?$} $text]
    if {[llength $unmatched]} {
        gate_failed constraints "[llength $unmatched] queries in $path match nothing: [lrange $unmatched 0 4]"
    }
}

# check_setup must find nothing: no unconstrained endpoint, unclocked
# register, loop or clock problem in the mode loaded.
proc check_constraints {} {
    with_output_to_variable text {check_setup -verbose}
    set text [string trim $text]
    if {$text ne ""} {
        set lines [split $text \n]
        gate_failed check_setup "[lindex $lines 0] [lrange $lines 1 5]"
    }
    puts "gate passed: check_setup clean"
}

# Every SRAM inside the core, on the manufacturing grid, clear of the others
# and turned as planned.
proc check_macros {macro_columns read_sides} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [sram_instances $::sram_master]
    set problems {}
    if {[dict size $macros] != 2 * [llength [lindex $macro_columns 0]]} {
        lappend problems "[dict size $macros] macros found"
    }
    set column 0
    foreach north [lindex $macro_columns 0] south [lindex $macro_columns 1] {
        set read_side [lindex $read_sides $column]
        incr column
        foreach row {north south} role [list $north $south] {
            if {![dict exists $macros $role]} {
                lappend problems "$role missing"
                continue
            }
            set inst [dict get $macros $role]
            set box [$inst getBBox]
            set name [$inst getName]
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                lappend problems "$name outside the core"
            }
            lassign [$inst getLocation] x y
            if {$x % $grid || $y % $grid} {
                lappend problems "$name at ([microns $x], [microns $y]) off the [microns $grid] um grid"
            }
            set want [sram_orient $row $read_side]
            if {[$inst getOrient] ne $want} {
                lappend problems "$name turned [$inst getOrient], planned $want"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                lappend problems "$name [$inst getPlacementStatus], not fixed"
            }
        }
    }
    set insts [dict values $macros]
    foreach a $insts {
        foreach b $insts {
            if {[string compare [$a getName] [$b getName]] >= 0} {
                continue
            }
            set box_a [$a getBBox]
            set box_b [$b getBBox]
            if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
                [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
                lappend problems "[$a getName] overlaps [$b getName]"
            }
        }
    }
    if {[llength $problems]} {
        gate_failed macros "[llength $problems] problems: [lrange $problems 0 4]"
    }
    puts "gate passed: [llength $insts] macros legal"
}

# Every supply pin of every instance on its own supply net, and both nets
# whole from the pins to the grid. Run global_connect ahead of it.
proc check_supplies {power_net ground_net} {
    set block [ord::get_db_block]
    set wrong 0
    set examples {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set want [expr {$type eq "POWER" ? $power_net : $ground_net}]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $want} {
                incr wrong
                if {[llength $examples] < 5} {
                    lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$wrong} {
        gate_failed supplies "$wrong supply pins off $power_net and $ground_net: $examples"
    }
    foreach net [list $power_net $ground_net] {
        if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
            gate_failed supplies "check_power_grid on $net: $connected"
        }
    }
    puts "gate passed: supply pins on $power_net and $ground_net, grid connected"
}
