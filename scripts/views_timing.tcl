proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "FAIL  input: $name is not set"
        exit 2
    }
    return $default
}

source [file join [file dirname [info script]] check_results.tcl]

proc finish {} {
    puts "views timing: $::failures failures"
    exit [expr {$::failures ? 1 : 0}]
}

set design icecap_me
set step [setting VIEWS_STEP]
set views_dir [setting VIEWS_DIR]
set work_dir $views_dir/work
set pnr_dir [setting PNR_DIR]
set sram_lib [setting PNR_SRAM_LIB]
set cell_libs [dict create \
    ss [setting SLOW_LIB] \
    tt [setting TYPICAL_LIB] \
    ff [setting FAST_LIB]]
set parasitics [dict create \
    ss $pnr_dir/6_final_slow.spef \
    tt $views_dir/${design}_tt.spef \
    ff $pnr_dir/6_final_fast.spef]
set corners {ss tt ff}

# ports sampled in the models, by clock
set sample_ports {
    core_clk {m_axi_arready m_axi_arvalid}
    reg_clk {s_axil_arvalid s_axil_arready}
    pix_clk {pix_tvalid pix_tready}
}

# the final netlist with the parasitics of every corner
proc read_layout {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        read_liberty -corner $corner [dict get $::cell_libs $corner]
        read_liberty -corner $corner $::sram_lib
    }
    read_verilog $::views_dir/$::design.v
    link_design $::design
    foreach corner $::corners {
        read_spef -corner $corner [dict get $::parasitics $corner]
    }
}

# Queries that match nothing only warn, so a constraint that lost its object
# would pass unseen. They fail here.
proc read_constraints {path} {
    set status [catch {with_output_to_variable text [list read_sdc $path]} message]
    if {$status} {
        result 0 read_sdc "$path: $message"
        finish
    }
    puts -nonewline $text
    set unmatched [regexp -all -inline -line {^Warning.* not found\.?$} $text]
    result [expr {![llength $unmatched]}] read_sdc "[file tail $path], [llength $unmatched] queries that match nothing"
}

proc worst_slack {corner delay args} {
    set worst ""
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

switch $step {
    constraints {
        # The project's constraints, read on the final layout with the tree
        # built, are written out with every query and port budget resolved.
        # With all three corners loaded, each port budget counts from the
        # register nearest the mean clock arrival at every corner.
        read_layout
        set ::clock_tree_built 1
        read_constraints [setting VIEWS_SOURCE_SDC]
        set target [setting VIEWS_TARGET]
        write_sdc -digits 6 $target.tmp

        # The SRAM derates name the library of its typical view, which a
        # chip may load under another name, and the writer's date line would
        # change the file at every run.
        set channel [open $target.tmp]
        set text [read $channel]
        close $channel
        set text [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/"]
        set text [regsub -line {^# [A-Z][a-z][a-z] [A-Z][a-z][a-z] .*$} $text \
            "# from [setting VIEWS_SOURCE_SDC] on the final layout, with the tree built"]
        set written {}
        foreach line [split $text \n] {
            if {[string match set_timing_derate* $line] && $line in $written} {
                continue
            }
            lappend written $line
        }
        set channel [open $target w]
        puts -nonewline $channel [join $written \n]
        close $channel
        file delete $target.tmp
        foreach name [lsort [array names ::clock_arrival::chosen]] {
            lassign [split $name ,] clock pin
            puts "reference pin $clock $pin"
        }
    }
    slack {
        # worst slack of every path, of the input paths and of the output
        # paths at each corner
        set path [setting VIEWS_CHECK_SDC]
        set reference [setting VIEWS_REFERENCE none]
        if {$reference ne "none"} {
            set channel [open $path]
            set sourced [regexp -all -inline -line {^\s*source\s.*$} [read $channel]]
            close $channel
            set text "[file tail $path], [llength $sourced] source commands"
            if {[llength $sourced]} {
                append text ": [string trim [lindex $sourced 0]]"
            }
            result [expr {![llength $sourced]}] sdc_source $text
        }
        read_layout
        set ::clock_tree_built 1
        read_constraints $path
        set figures {}
        foreach corner $corners {
            foreach delay {max min} {
                foreach {paths filter} [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
                    set slack [worst_slack $corner $delay {*}$filter]
                    if {$slack eq ""} {
                        result 0 slack "no $paths path at $corner ($delay)"
                        continue
                    }
                    dict set figures "$corner $delay $paths" [format %.4f $slack]
                }
            }
        }
        if {$reference eq "none"} {
            set channel [open [setting VIEWS_FIGURES] w]
            dict for {key value} $figures {
                puts $channel "$key $value"
            }
            close $channel
            dict for {key value} $figures {
                puts "slack $key $value"
            }
            finish
        }

        # the same slack as the project's constraints, to 0.1 ps
        set channel [open $reference]
        set expected {}
        foreach line [split [string trim [read $channel]] \n] {
            dict set expected [lrange $line 0 2] [lindex $line 3]
        }
        close $channel
        foreach corner $corners {
            set text {}
            set same 1
            dict for {key value} $expected {
                if {[lindex $key 0] ne $corner} {
                    continue
                }
                set found [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]
                if {$found eq "none" || abs($found - $value) > 0.0001} {
                    set same 0
                    lappend text "[lrange $key 1 2] $found for $value"
                } else {
                    lappend text "[lrange $key 1 2] $found"
                }
            }
            result [expr {$same && [llength $text]}] slack/$corner [join $text {, }]
        }
        finish
    }
    liberty {
        # one corner's model in a wrapper; the timer takes a model's clock
        # tree delays from the library that it linked first
        set corner [setting VIEWS_CORNER]
        set library ${design}_$corner
        set status [catch {read_liberty $views_dir/$library.lib} message]
        result [expr {!$status}] read_liberty "$library.lib[expr {$status ? ": $message" : ""}]"
        if {$status} {
            finish
        }
        set ports {}
        dict for {clock sampled} $sample_ports {
            lappend ports $clock {*}$sampled
        }
        set channel [open $work_dir/model_check_$corner.v w]
        puts $channel "module model_check ([join $ports {, }]);"
        foreach port $ports {
            set pin [get_lib_pins -quiet $library/$design/$port]
            if {![llength $pin]} {
                result 0 pins "no $port in $library"
                finish
            }
            puts $channel "  [get_property $pin direction] $port;"
        }
        puts $channel "  $design block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $work_dir/model_check_$corner.v
        link_design model_check

        # the layout's figures at this corner
        set flat {}
        set figures [setting VIEWS_FIGURES_DIR $work_dir]/flat_$corner.txt
        if {![file exists $figures]} {
            result 0 input "no layout figures in $figures"
            finish
        }
        set channel [open $figures]
        foreach line [split [string trim [read $channel]] \n] {
            switch [lindex $line 0] {
                latency {dict set flat [lrange $line 0 1] [lrange $line 2 3]}
                arrival {dict set flat [lrange $line 0 2] [lindex $line 3]}
            }
        }
        close $channel

        set_load 0.020 [all_outputs]
        dict for {clock sampled} $sample_ports {
            create_clock -name $clock -period 100 [get_ports $clock]
            foreach port $sampled {
                if {[get_property [get_ports $port] direction] eq "output"} {
                    set_output_delay 0 -clock $clock [get_ports $port]
                }
            }
        }
        set_propagated_clock [all_clocks]

        # clock insertion: the model's clock tree paths against the layout's
        # latency, to 5 ps
        dict for {clock sampled} $sample_ports {
            with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
            if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency\n} $text -> least most]} {
                result 0 insertion/$clock "no internal clock latency in $library"
                continue
            }
            lassign [dict get $flat "latency $clock"] layout_least layout_most
            result [expr {abs($least - $layout_least) <= 0.005 && abs($most - $layout_most) <= 0.005}] insertion/$clock \
                "$corner min $least max $most, layout $layout_least $layout_most"
        }

        # port arcs: setup and hold at an input, clock to output against the
        # layout's latest arrival, to 10 ps
        dict for {clock sampled} $sample_ports {
            foreach port $sampled {
                if {[get_property [get_ports $port] direction] eq "input"} {
                    with_output_to_variable text [list report_edges -from block/$clock -to block/$port -digits 4]
                    set arcs {}
                    foreach line [split $text \n] {
                        if {[regexp {^\S+ -> \S+ (setup|hold)$} $line -> role]} {
                        } elseif {[info exists role] && [regexp {^\s+([v^] -> [v^]) (\S+)$} $line -> edge values]} {
                            lappend arcs "$role $edge [lindex [split $values :] end]"
                        }
                    }
                    unset -nocomplain role
                    result [expr {[llength $arcs] >= 2}] arc/$port "$corner [join $arcs {, }]"
                    continue
                }
                with_output_to_variable text [list report_checks -to [get_ports $port] -path_delay max -format end -digits 4]
                if {![regexp -line "^$port \\(output\\)\\s+\\S+\\s+(-?\[0-9.\]+)\\s" $text -> arrival]} {
                    result 0 arc/$port "no path to $port in $library"
                    continue
                }
                set layout_arrival [dict get $flat "arrival $clock $port"]
                result [expr {abs($arrival - $layout_arrival) <= 0.010}] arc/$port \
                    "$corner clock to output $arrival, layout $layout_arrival"
            }
        }
        finish
    }
    default {
        puts "FAIL  input: VIEWS_STEP must be constraints, slack or liberty, not '$step'"
        exit 2
    }
}
