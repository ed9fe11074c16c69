# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 follow the rows, straps on M5, M6 and sparse M7, wide M8 and M9 for the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the deck's cut spacing between these layers.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macros: supply pins on M4 under the M5 straps
define_pdn_grid -name macros -macro -cells [list $stripe_macro_master] \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

# The descriptor banks are 6 by 11 um and draw almost 3 mW each from their clock pin
# alone, while the core's straps cross each of them once on M5 and M6 and the nearest M7
# strap can be 10 um away. M5, M6 and M7 straps five times denser over them take that
# current up to M8.
define_pdn_grid -name small_macros -macro -cells [list $descriptor_macro_master] \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid small_macros -layer $layer -width $width -spacing $spacing \
        -pitch [expr {$pitch / 5}] -offset $offset
}
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid small_macros -layers {M7 M8}

pdngen

# BIST accesses a descriptor bank every cycle, and its current reached the bumps through the
# bank's one M7 VSS strap, fed from its bottom end, and 30 um of M8. A second pair of M8
# straps over the banks, VDD first in the 6.6 um gap above the VSS strap below them, lands
# the VSS strap on the top end of each bank's M7 strap. They reach 25 um past the banks on
# either side, to two M9 straps of each net, and use the grid's own vias.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc grid_straps {net layer} {
    set found {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

proc grid_via {prefix} {
    foreach via [$::block getVias] {
        if {[string match $prefix* [$via getName]]} { return $via }
    }
    error "power: no via $prefix* in the grid"
}
set via_m7_m8 [grid_via via7_8_544_1600_]
set via_m8_m9 [grid_via via8_9_1600_1600_]
set m8_width [expr {round([lindex $strap_m8 0] * $dbu)}]
set m7_width [expr {round([lindex $strap_m7 0] * $dbu)}]
set m9_width [expr {round([lindex $strap_m9 0] * $dbu)}]
set reach [expr {round($bank_strap_reach * $dbu)}]

set banks_x {}
set banks_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $descriptor_macro_master} continue
    set box [$inst getBBox]
    lappend banks_x [$box xMin] [$box xMax]
    lappend banks_y [$box yMin] [$box yMax]
}
if {[llength $banks_x] != 4} { error "power: expected two descriptor banks" }
set bank_low [tcl::mathfunc::min {*}$banks_y]
set bank_high [tcl::mathfunc::max {*}$banks_y]
set core_high [[$block getCoreArea] yMax]

set vss_m8 [lsort -integer -index 1 [grid_straps VSS M8]]
set added [dict create straps 0 vias_m7_m8 0 vias_m8_m9 0]
foreach {net offset} $bank_strap_offsets {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set span [lindex [grid_straps $net M8] 0]
    set x_low [expr {max([lindex $span 0], [tcl::mathfunc::min {*}$banks_x] - $reach)}]
    set x_high [expr {min([lindex $span 2], [tcl::mathfunc::max {*}$banks_x] + $reach)}]
    set m7 [grid_straps $net M7]
    set m9 [grid_straps $net M9]
    foreach pair $vss_m8 {
        set y_low [expr {[lindex $pair 1] + round($offset * $dbu)}]
        set y_high [expr {$y_low + $m8_width}]
        if {$y_high > $core_high || $y_low > $bank_high || $y_high < $bank_low} continue
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] $x_low $y_low $x_high $y_high STRIPE
        dict incr added straps
        set y_centre [expr {($y_low + $y_high) / 2}]

        # a strap that meets no M7 strap of its net would carry no current
        set before [dict get $added vias_m7_m8]
        foreach box $m7 {
            lassign $box x0 y0 x1 y1
            if {$x0 < $x_low || $x1 > $x_high || $x1 - $x0 != $m7_width || $y0 > $y_low || $y1 < $y_high} continue
            odb::dbSBox_create $swire $via_m7_m8 [expr {($x0 + $x1) / 2}] $y_centre STRIPE
            dict incr added vias_m7_m8
        }
        if {[dict get $added vias_m7_m8] == $before} { error "power: the $net strap over the banks meets no M7 strap" }
        foreach box $m9 {
            lassign $box x0 y0 x1 y1
            if {$x0 < $x_low || $x1 > $x_high || $x1 - $x0 != $m9_width || $y0 > $y_low || $y1 < $y_high} continue
            odb::dbSBox_create $swire $via_m8_m9 [expr {($x0 + $x1) / 2}] $y_centre STRIPE
            dict incr added vias_m8_m9
        }
    }
}
puts "power: [dict get $added straps] M8 straps over the descriptor banks, [dict get $added vias_m7_m8] M7-M8\
    and [dict get $added vias_m8_m9] M8-M9 vias"
