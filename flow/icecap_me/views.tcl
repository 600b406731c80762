source [file join [file dirname [info script]] setup.tcl]
set_thread_count [setting VIEWS_THREADS $threads]

set views_dir [setting VIEWS_DIR $root/build/views]
set work_dir $views_dir/work
set step [setting VIEWS_STEP ""]

# cell library and parasitics of each corner; the typical corner is
# extracted here on the nominal rules
set view_corners {ss tt ff}
set corner_views [dict create \
    ss [list $slow_lib $build_dir/6_final_slow.spef] \
    tt [list $typical_lib ""] \
    ff [list $fast_lib $build_dir/6_final_fast.spef]]

# ports sampled by the check, by clock
set sample_ports {
    core_clk {m_axi_arready mv_tready m_axi_arvalid mv_tvalid}
    reg_clk {s_axil_arvalid s_axil_arready}
    pix_clk {pix_tvalid pix_tready}
}

# ports held by case analysis in functional mode, which the models leave
# untimed
set untimed_ports {test_mode scan_en {scan_out\[*\]}}

source $root/scripts/check_results.tcl

switch $step {
    abstract {
        read_db $build_dir/6_final.odb
        set lef $views_dir/$design.lef
        write_abstract_lef -bloat_occupied_layers $lef

        # Met5 holds only the supply straps, which are the block's pins, and
        # they stop 10 um short of the edge. The written met5 obstruction
        # would keep the chip's straps from reaching them, so it is dropped.
        set channel [open $lef]
        set lines [split [read -nonewline $channel] \n]
        close $channel
        set kept {}
        set obstruction 0
        set skip 0
        foreach line $lines {
            set word [string trim $line]
            if {$word eq "OBS"} {
                set obstruction 1
            } elseif {$obstruction && $word eq "END"} {
                set obstruction 0
                set skip 0
            } elseif {$obstruction && [regexp {^LAYER (\S+) ;$} $word -> layer]} {
                set skip [expr {$layer eq "met5"}]
            }
            if {!$skip} {
                lappend kept $line
            }
        }
        set channel [open $lef w]
        puts $channel [join $kept \n]
        close $channel
    }
    model {
        # One corner a session: with several loaded, the fast model takes the
        # slow corner's clock-to-output and hides hold misses at the chip.
        set corner [setting VIEWS_CORNER ""]
        if {![dict exists $corner_views $corner]} {
            error "VIEWS_CORNER must be one of $view_corners, not '$corner'"
        }
        lassign [dict get $corner_views $corner] cell_lib spef
        read_liberty $cell_lib
        read_liberty $sram_lib
        read_db $build_dir/6_final.odb

        # constraints without driving cells, whose delay would enter every arc
        set ::clock_tree_built 1
        read_constraints [setting VIEWS_SDC $work_dir/timing_model.sdc]
        set_propagated_clock [all_clocks]

        if {$spef eq ""} {
            extract_parasitics -ext_model_file $extraction_rules.nom.calibre
            set spef $views_dir/${design}_$corner.spef
            write_spef $spef
        }
        read_spef $spef

        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

        # Flat figures for the model check, timed as the writer times them:
        # with no derates and ideal transitions at the clock ports.
        unset_timing_derate
        set channel [open $work_dir/flat_$corner.txt w]
        dict for {clock ports} $sample_ports {
            with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
            if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> least most]} {
                error "no latency of $clock in:\n$text"
            }
            puts $channel "latency $clock $least $most"
            foreach port $ports {
                if {[get_property [get_ports $port] direction] ne "output"} {
                    continue
                }
                with_output_to_variable text [list report_checks -to [get_ports $port] -path_delay max -format end -digits 4]
                if {![regexp -line "^$port \\(output\\)\\s+\\S+\\s+(-?\[0-9.\]+)\\s" $text -> arrival]} {
                    error "no arrival at $port in:\n$text"
                }
                puts $channel "arrival $clock $port $arrival"
            }
        }
        close $channel
    }
    check {
        # every view read back in a session of its own
        read_lef $tech_lef
        set status [catch {read_lef $views_dir/$design.lef} message]
        result [expr {!$status}] read_lef "$design.lef[expr {$status ? ": $message" : ""}]"
        define_corners {*}$view_corners
        foreach corner $view_corners {
            set status [catch {read_liberty -corner $corner $views_dir/${design}_$corner.lib} message]
            result [expr {!$status}] read_liberty "${design}_$corner.lib[expr {$status ? ": $message" : ""}]"
        }
        if {$failures} {
            puts "views check: $failures failures"
            exit 1
        }

        # abstract: obstructions on the signal layers, supplies on met5
        set master [[ord::get_db] findMaster $design]
        set obstructed {}
        foreach box [$master getObstructions] {
            lappend obstructed [[$box getTechLayer] getName]
        }
        set obstructed [lsort -unique $obstructed]
        set missing {}
        foreach layer {met1 met2 met3 met4} {
            if {$layer ni $obstructed} {
                lappend missing $layer
            }
        }
        set text "layers [join $obstructed {, }]"
        if {[llength $missing]} {
            append text ", none on [join $missing {, }]"
        }
        result [expr {![llength $missing] && "met5" ni $obstructed}] obstructions $text
        set lef_pins {}
        set supply_shapes {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                set shapes 0
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[[$box getTechLayer] getName] eq "met5"} {
                            incr shapes
                        }
                    }
                }
                dict set supply_shapes [$mterm getName] $shapes
            } else {
                lappend lef_pins [$mterm getName]
            }
        }
        set bare [dict keys [dict filter $supply_shapes value 0]]
        result [expr {[dict size $supply_shapes] == 2 && ![llength $bare]}] supply_pins \
            "met5 shapes by net: $supply_shapes"

        # the same ports in the abstract and in every model, each timed but
        # those held by case analysis
        set wrapper_ports {}
        dict for {clock ports} $sample_ports {
            lappend wrapper_ports $clock {*}$ports
        }
        set channel [open $work_dir/views_check.v w]
        puts $channel "module views_check ([join $wrapper_ports {, }]);"
        set connections {}
        foreach port $wrapper_ports {
            set direction [expr {[[$master findMTerm $port] getIoType] eq "OUTPUT" ? "output" : "input"}]
            puts $channel "  $direction $port;"
            lappend connections ".$port\($port\)"
        }
        puts $channel "  $design block ([join $connections {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $work_dir/views_check.v
        link_design views_check

        foreach corner $view_corners {
            set library ${design}_$corner
            set model_pins [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
            set extra {}
            foreach pin $model_pins {
                if {$pin ni $lef_pins} {
                    lappend extra $pin
                }
            }
            set absent {}
            foreach pin $lef_pins {
                if {$pin ni $model_pins} {
                    lappend absent $pin
                }
            }
            set text "[llength $model_pins] ports"
            if {[llength $extra]} {
                append text ", not in the LEF: [lrange $extra 0 4]"
            }
            if {[llength $absent]} {
                append text ", not in the model: [lrange $absent 0 4]"
            }
            result [expr {![llength $extra] && ![llength $absent]}] pins/$corner $text

            set timed {}
            foreach arcs [get_timing_edges -of_objects [get_lib_cells $library/$design]] {
                if {[regexp {^\S+ (\S+) -> (\S+)$} [get_property $arcs full_name] -> from to]} {
                    lappend timed $from $to
                }
            }
            set untimed {}
            foreach pin $model_pins {
                set held 0
                foreach pattern $untimed_ports {
                    if {[string match $pattern $pin]} {
                        set held 1
                    }
                }
                if {$pin ni $timed && !$held} {
                    lappend untimed $pin
                }
            }
            set text "[llength [lsort -unique $timed]] ports with arcs"
            if {[llength $untimed]} {
                append text ", none at [lrange $untimed 0 4]"
            }
            result [expr {![llength $untimed]}] arcs/$corner $text
        }

        # sampled arcs at each corner, least and most of each edge's delay in
        # ns; the fast corner's clock-to-output and period must lie below the
        # typical and these below the slow
        set_load 0.020 [all_outputs]
        puts "arc [join [lmap corner $view_corners {format "%15s" $corner}] {}]"
        dict for {clock ports} $sample_ports {
            foreach to [list $clock {*}$ports] {
                with_output_to_variable text [list report_edges -from block/$clock -to block/$to -digits 3]
                set rows 0
                foreach line [split $text \n] {
                    if {[regexp {^\S+ -> \S+ (.+)$} $line -> role]} {
                        continue
                    }
                    if {![regexp {^\s+([v^] -> [v^]) (\S+)$} $line -> edge values]} {
                        continue
                    }
                    set values [split $values :]
                    if {[llength $values] != 2 * [llength $view_corners]} {
                        result 0 sample "$clock -> $to $role $edge: [llength $values] values"
                        continue
                    }
                    incr rows
                    set row [format "%-14s -> %-14s %-12s %s" $clock $to $role $edge]
                    set latest {}
                    foreach {least most} $values {
                        append row [format " %7.3f:%-7.3f" $least $most]
                        lappend latest $most
                    }
                    puts $row
                    if {$role in {"Reg Clk to Q" period}} {
                        lassign $latest slow typical fast
                        result [expr {$fast < $typical && $typical < $slow}] corner_order \
                            "$clock -> $to $role $edge: ss $slow, tt $typical, ff $fast"
                    }
                }
                if {!$rows} {
                    result 0 sample "no arc from $clock to $to"
                }
            }
        }
        puts "views check: $failures failures"
        exit [expr {$failures ? 1 : 0}]
    }
    default {
        error "VIEWS_STEP must be abstract, model or check, not '$step'"
    }
}
