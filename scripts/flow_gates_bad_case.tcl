source [file join [file dirname [info script]] .. flow icecap_me setup.tcl]

set case $::env(GATE_CASE)
set scratch $::env(GATE_DIR)
file mkdir $scratch
read_libraries
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set macros [sram_instances $sram_master]

proc bad_constraints {path edit} {
    set channel [open $::sdc_file]
    set text [read $channel]
    close $channel
    set text [{*}$edit $text]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    set ::sdc_file $path
}

switch $case {
    unmatched {
        # a false path to a port that does not exist
        bad_constraints $scratch/unmatched.sdc {apply {{text} {
            return "$text\nset_false_path -to \[get_ports no_such_port\]\n"
        }}}
        read_constraints
    }
    unconstrained {
        # the vector stream outputs lose their output delays
        bad_constraints $scratch/unconstrained.sdc {apply {{text} {
            return [regsub -all -line {^set_output_delay .*\$vector_outputs$} $text {}]
        }}}
        read_constraints
        check_constraints
    }
    macro_outside {
        set inst [dict get $macros bank3]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + [dbu 200]}] $y
        $inst setPlacementStatus FIRM
        check_macros $macro_columns $read_sides
    }
    macro_overlap {
        set inst [dict get $macros bank1]
        lassign [[dict get $macros bank0] getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + [dbu 300]}] $y
        $inst setPlacementStatus FIRM
        check_macros $macro_columns $read_sides
    }
    macro_grid {
        set inst [dict get $macros bank2]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 1}] $y
        $inst setPlacementStatus FIRM
        check_macros $macro_columns $read_sides
    }
    macro_orient {
        set inst [dict get $macros bank1]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        check_macros $macro_columns $read_sides
    }
    supply {
        # one cell's power pin off the grid
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VPWR] ne "NULL"} {
                [$inst findITerm VPWR] disconnect
                break
            }
        }
        check_supplies $power_net $ground_net
    }
    default {
        error "no bad case $case"
    }
}
puts "bad case $case passed every gate"
