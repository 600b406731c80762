source [file join [file dirname [info script]] .. flow icecap_me setup.tcl]

source [file join [file dirname [info script]] check_results.tcl]

foreach name {CHECK_DB CHECK_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL  input: no file in $name"
        exit 1
    }
}

# limits of the project, or latency, skew and hold area share from
# CHECK_LIMITS for the self test
if {[info exists ::env(CHECK_LIMITS)]} {
    lassign $::env(CHECK_LIMITS) clock_latency_limit clock_skew_limit hold_area_limit
}

# the routed layout at the slow corner, with its extracted parasitics
read_corner_libraries
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CHECK_SPEF)

# insertion delay and skew of core_clk at every register and macro clock pin
set latencies [clock_sink_latencies core_clk slow]
set macro_pins 0
foreach pin [dict keys $latencies] {
    if {[regexp {/clk[01]$} $pin]} {
        incr macro_pins
    }
}
lassign [latency_summary $latencies] count least mean most
if {$count < $clock_sinks_min || $macro_pins != $clock_macro_pins} {
    puts "FAIL  input: $count clock pins of core_clk timed, $macro_pins of them on macros"
    exit 1
}
set latest ""
set earliest ""
dict for {pin latency} $latencies {
    if {$latency == $most} {
        set latest $pin
    }
    if {$latency == $least} {
        set earliest $pin
    }
}
result [expr {$most <= $clock_latency_limit}] insertion_delay \
    [format "%.3f ns at most (%s), mean %.3f, over %d pins; limit %.3f" $most $latest $mean $count $clock_latency_limit]
result [expr {$most - $least <= $clock_skew_limit}] skew \
    [format "%.3f ns from %s to %s; limit %.3f" [expr {$most - $least}] $earliest $latest $clock_skew_limit]

# hold buffers against all standard cells, by area
set hold 0.0
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold [expr {$hold + $area}]
    }
}
if {$total <= 0.0} {
    puts "FAIL  input: no standard cells"
    exit 1
}
result [expr {$hold / $total <= $hold_area_limit}] hold_buffers \
    [format "%.0f um2, %.2f%% of %.0f um2 of standard cells; limit %.2f%%" $hold [expr {100.0 * $hold / $total}] \
        $total [expr {100.0 * $hold_area_limit}]]
puts [format "measured %.3f %.3f %.5f" $most [expr {$most - $least}] [expr {$hold / $total}]]

if {$failures} {
    puts "$failures of 3 clock tree checks failed"
    exit 1
}
puts "all clock tree checks passed"
