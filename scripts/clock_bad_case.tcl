source [file join [file dirname [info script]] .. flow icecap_me setup.tcl]

# a late register and a surplus of hold buffers, on a copy of the layout
read_corner_libraries
read_db $::env(CHECK_DB)
read_constraints
set block [ord::get_db_block]

set pins [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins]
set pin [lindex $pins 0]
for {set index 0} {$index < 12} {incr index} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins $pin -buffer_name bad_delay_$index \
        -net_name bad_delay_$index
}

set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
set total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set total [expr {$total + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}
set count [expr {int(ceil(2.0 * $total * $hold_area_limit / $cell_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold_bad_$index
}
puts "bad case: 12 buffers ahead of [get_full_name $pin], $count more hold buffers"

# The inverter of core_clk's tree that drives no inverter and has the fewest
# clock pins below it, none of them on a macro, taken out with its output
# net, its loads moved to its input net. The clock pins it leaves inverted
# drop out of the timed count, which must stay above the check's floor.
proc tree_cell {iterm} {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {![$iterm isInputSignal] || $cell eq ""} {
        return ""
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $cell is_clock_gate]} {
        return ""
    }
    return $cell
}

# clock pins below a net, and how many of them are on macros
proc pins_below {net} {
    set count 0
    set macros 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[tree_cell $iterm] eq ""} {
            incr count
            incr macros [[[$iterm getInst] getMaster] isBlock]
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [pins_below [$output getNet]] below below_macros
                incr count $below
                incr macros $below_macros
            }
        }
    }
    return [list $count $macros]
}

set port [get_ports [get_property [lindex [get_clocks core_clk] 0] sources]]
set queue [list [sta::sta_to_db_net [get_nets -of_objects $port]]]
set seen [dict create]
set inverter ""
set fewest 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        set cell [tree_cell $iterm]
        if {$cell eq ""} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            lappend queue [$output getNet]
            if {![get_property $cell is_inverter]} {
                continue
            }
            set drives_inverter 0
            foreach load [[$output getNet] getITerms] {
                set load_cell [lindex [get_lib_cells -quiet */[[[$load getInst] getMaster] getName]] 0]
                if {[$load isInputSignal] && $load_cell ne "" && [get_property $load_cell is_inverter]} {
                    set drives_inverter 1
                }
            }
            if {$drives_inverter} {
                continue
            }
            lassign [pins_below [$output getNet]] count macros
            if {!$macros && ($inverter eq "" || $count < $fewest)} {
                set inverter [$iterm getInst]
                set inverter_input $net
                set inverter_output [$output getNet]
                set fewest $count
            }
        }
    }
}
if {$inverter eq ""} {
    puts "bad case: every inverter of core_clk drives inverters only, so the polarity case cannot be made"
    exit 1
}
set inverter_name [$inverter getName]
$inverter setDoNotTouch 0
$inverter_input setDoNotTouch 0
$inverter_output setDoNotTouch 0
foreach load [$inverter_output getITerms] {
    if {[$load getInst] ne $inverter} {
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $inverter_input
    }
}
odb::dbInst_destroy $inverter
odb::dbNet_destroy $inverter_output
puts "bad case: inverter $inverter_name taken out of core_clk's tree, $fewest clock pins below it"

write_db $::env(BAD_DB)
