# Every flip-flop takes its scan twin (dfxtp to sdfxtp, edfxtp to sedfxtp and
# so on), under its own name and in its own region. The twin has two more
# pins, so the instance is rebuilt rather than swapped; SCD and SCE stay open
# until stitching.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set twins [dict create]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getMaster]
        set name [$name getName]
        if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix cell]} {
            continue
        }
        if {![dict exists $twins $name]} {
            set twin [$db findMaster ${prefix}s$cell]
            if {$twin eq "NULL" || $twin eq ""} {
                error "no scan twin for $name"
            }
            dict set twins $name $twin
        }
        set instance_name [$inst getName]
        set group [$inst getGroup]
        set scan_inst [odb::dbInst_create $block [dict get $twins $name] ${instance_name}_scan_twin]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set scan_iterm [$scan_inst findITerm $pin]
            if {$scan_iterm eq "NULL"} {
                error "scan twin of $name has no pin $pin"
            }
            $iterm disconnect
            $scan_iterm connect $net
        }
        odb::dbInst_destroy $inst
        $scan_inst rename $instance_name
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        incr swapped
    }
    puts "flip-flops swapped for scan twins: $swapped"
    return $swapped
}
