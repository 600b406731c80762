add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins met5

# rails
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# met4 straps: one pair in the middle of each vertical channel and of each
# edge strip, where they run the whole core height. The central channel's
# rails are fed from its ends and from the channels, so no straps stand over
# the macro columns, whose via stacks would take met2 and met3 tracks.
set strap_width 1.6
set strap_pitch 40.0
set channel_strap_spacing 20.0
set core_left [dict get $marks core_left]
set core_right [dict get $marks core_right]
foreach strip_left [list 0.0 [expr {$core_right - $core_left - $edge_strip}]] {
    add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing [expr {$edge_strip / 2 - 2 * $strap_width}] \
        -pitch $edge_strip -offset [expr {$strip_left + $edge_strip / 4 - $strap_width / 2}] -number_of_straps 1
}
for {set channel 1} {[dict exists $marks col[expr {$channel + 1}]_left]} {incr channel} {
    set middle [expr {([dict get $marks ch${channel}_left] + [dict get $marks ch${channel}_right]) / 2.0 - $core_left}]
    add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing [expr {$channel_strap_spacing - $strap_width}] \
        -pitch $strap_pitch -offset [expr {$middle - $channel_strap_spacing / 2}] -number_of_straps 1
}

# met5 straps across the block, pairs every 40 um in the stretches between
# the macros' supply ring sides
set core_bottom [dict get $marks core_bottom]
set core_height [expr {[dict get $marks core_top] - $core_bottom}]
set ring_straps {}
foreach inst [dict values [sram_instances $sram_master]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            continue
        }
        foreach {layer box} [macro_ring_sides $iterm] {
            lassign $box x0 y0 x1 y1
            lappend ring_straps [list [expr {($y0 + $y1) / 2.0 - $core_bottom}] [$net getName]]
        }
    }
}
set ring_straps [lsort -unique $ring_straps]
set ring_centers [lmap strap $ring_straps {lindex $strap 0}]
foreach band [strap_bands $ring_centers 0.0 $core_height 5.0] {
    lassign $band low high
    set count [expr {int(($high - $low - $strap_pitch / 2 - $strap_width) / $strap_pitch) + 1}]
    if {$count < 1} {
        continue
    }
    set used [expr {($count - 1) * $strap_pitch + $strap_pitch / 2 + $strap_width}]
    add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
        -pitch $strap_pitch -offset [expr {$low + ($high - $low - $used) / 2}] -number_of_straps $count
}

# The rotated macros have the met4 sides of their supply ring horizontal, in
# pairs at each end. A pair of met5 straps across the block lies over each
# pair of sides and joins it by via4.
foreach {lower upper} [lsort -real -index 0 $ring_straps] {
    lassign $lower lower_center lower_net
    lassign $upper upper_center upper_net
    add_pdn_stripe -grid core -layer met5 -width $strap_width -offset $lower_center \
        -spacing [expr {$upper_center - $lower_center - $strap_width}] -pitch $strap_pitch -number_of_straps 1 \
        -starts_with [expr {$lower_net eq $ground_net ? "GROUND" : "POWER"}]
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -macro -name sram -cells $sram_master -orient {R90 R270 MXR90 MYR90} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
