source [file join [file dirname [info script]] .. flow icecap_me setup.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# a ring bank turned with its read port toward the die edge
set macros [sram_instances $sram_master]
set bank [dict get $macros bank1]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM

# an AXI4 port moved to the west edge
set port [$block findBTerm {m_axi_rdata[0]}]
set die [$block getDieArea]
foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $port]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer met3] [$die xMin] $y [expr {[$die xMin] + $height}] [expr {$y + $width}]
$bpin setPlacementStatus PLACED

# a cell inside the halo of a macro
set bbox [[dict get $macros bank0] getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$bbox xMax] + 100}] [expr {[$bbox yMin] + 5440}]
        break
    }
}

# a scan output no longer gated by test_mode, and a chain cut short
set gate [$block findInst scan_out_gate_0]
set chain_end [[$gate findITerm B] getNet]
$gate setDoNotTouch 0
[$gate findITerm A] disconnect
[$gate findITerm A] connect $chain_end
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $inst setDoNotTouch 0
        $scan_input disconnect
        break
    }
}

# the first link of a chain, through a single inverter
proc first_scan_input {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return $iterm
            }
            if {$pin eq "A" && ![$iterm isOutputSignal]} {
                foreach output {X Y} {
                    set candidate [[$iterm getInst] findITerm $output]
                    if {$candidate ne "NULL"} {
                        set next [$candidate getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set scan_input [first_scan_input [$bterm getNet]]
    if {$scan_input eq ""} {
        continue
    }
    set inst [$scan_input getInst]
    set link [$scan_input getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] scan_bad_inverter]
    set inverted [odb::dbNet_create $block scan_bad_inverted]
    $inst setDoNotTouch 0
    $scan_input disconnect
    [$inverter findITerm A] connect $link
    [$inverter findITerm Y] connect $inverted
    $scan_input connect $inverted
    set location [$inst getLocation]
    $inverter setLocation [lindex $location 0] [lindex $location 1]
    $inverter setPlacementStatus PLACED
    break
}

write_db $::env(BAD_DB)
