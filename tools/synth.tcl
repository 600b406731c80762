proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

proc read_names {path} {
    set channel [open $path]
    set names [regexp -all -inline {\S+} [read $channel]]
    close $channel
    if {![llength $names]} {
        error "synth.tcl: $path is empty"
    }
    return $names
}

set out [setting SYNTH_DIR]
file mkdir $out
set_thread_count [setting SYNTH_THREADS]

# libraries: cells first, since the first library gives the units
read_liberty -dont_use [read_names [setting SYNTH_DONT_USE]] [setting SYNTH_CELL_LIB]
read_liberty [setting SYNTH_MACRO_LIB]
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library [setting SYNTH_CELL_LEF] [setting SYNTH_MACRO_LEF]

# registers pair by name with the RTL and keep their polarity, so that
# the equivalence and RTL checks find every one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set files [setting SYNTH_FILES]

# the patch line ring (40 lines of 160 bits) is built from flip-flops by design
set_memory_limit 8192

# units stay modules, so that cells and paths can be counted by unit
set kept {}
foreach unit [setting SYNTH_UNITS] {
    if {[lsearch -glob $files "*/$unit.sv"] >= 0} {
        lappend kept $unit
    }
}
if {[llength $kept]} {
    set_keep_hierarchy {*}$kept
}
puts "units kept as modules: [llength $kept]"

set parameters {}
if {[info exists ::env(REFINE_LANES)] && $::env(REFINE_LANES) ne ""} {
    set parameters [list -parameter REFINE_LANES=$::env(REFINE_LANES)]
}
read_rtl -top [setting SYNTH_TOP] {*}$parameters {*}$files
link_design

# instantiated clock gates stay, also one whose enable is tied high
set gates [get_cells -hierarchical -quiet -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

read_sdc -read_dir [setting SIGNOFF_SDC_DIR] [setting SYNTH_SDC]

# Register-to-register paths are built 3.9 ns inside the period, which leaves
# room for wires, scan and repair after placement (about 8 ns of cells in a
# core stage). Port paths keep their budgets.
set_path_margin 3.9 -from [all_registers] -to [all_registers]

synthesize -stages $out/stages

write_netlist -flat -paths $out/icecap_me.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_cell_usage -flat > $out/cell_usage_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
