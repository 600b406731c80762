# Clock figures of the final layout at one corner and one extraction, for the
# integration notes: each clock's insertion delay (mean, earliest and latest
# sink, as the clock tree check counts them) and the worst setup and hold
# slack of the paths between registers of core_clk and of reg_clk, in the
# functional mode. Port paths are left out, since this session also times a
# scan input into a scan flop's SCD pin, which scan_en holds idle there.
#
# Settings from the environment: FIGURES_CORNER (a name for the report),
# FIGURES_CELL_LIB, FIGURES_SRAM_LIB, FIGURES_DB, FIGURES_SDC, FIGURES_SPEF,
# FIGURES_OUT. One corner a session, as sign-off times the block.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  input: $name is not set"
        exit 2
    }
    return $::env($name)
}

source [file join [file dirname [info script]] .. flow lib reports.tcl]

set corner [setting FIGURES_CORNER]
foreach name {FIGURES_CELL_LIB FIGURES_SRAM_LIB FIGURES_DB FIGURES_SDC FIGURES_SPEF} {
    if {![file exists [setting $name]]} {
        puts "FAIL  input: $name [setting $name] is missing"
        exit 2
    }
}

define_corners $corner
read_liberty -corner $corner [setting FIGURES_CELL_LIB]
read_liberty -corner $corner [setting FIGURES_SRAM_LIB]
read_db [setting FIGURES_DB]
set ::clock_tree_built 1
read_sdc [setting FIGURES_SDC]
set_propagated_clock [all_clocks]
read_spef -corner $corner [setting FIGURES_SPEF]

set out [open [setting FIGURES_OUT] w]
foreach clock {core_clk reg_clk pix_clk} {
    lassign [latency_summary [clock_sink_latencies $clock $corner]] count least mean most
    if {$count == 0} {
        puts "FAIL  clock $clock: no sink with an arrival"
        exit 1
    }
    puts $out [format "clock %s %s sinks %d mean %.3f min %.3f max %.3f skew %.3f" \
        $corner $clock $count $mean $least $most [expr {$most - $least}]]
}
foreach {from to} {reg_clk core_clk core_clk reg_clk} {
    set line [format "slack %s %s->%s" $corner $from $to]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -scenes $corner -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins] \
            -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts "FAIL  slack $from->$to $check: no path"
            exit 1
        }
        append line [format " %s %.3f" $check [get_property [lindex $paths 0] slack]]
    }
    puts $out $line
}
close $out
puts "clock figures: wrote [setting FIGURES_OUT]"
