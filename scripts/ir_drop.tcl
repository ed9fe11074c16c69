# usage: IR_DESIGN=ODB IR_LOAD=functional|shift|bist|signoff IR_RESULTS=FOLDER IR_SOURCES=FOLDER
#        [IR_VCD=DUMP IR_WINDOW="BEGIN END"] [IR_POWER_TABLE=instances.tsv] [IR_BIST_MACRO=INSTANCE]
#        [IR_CONFIG=signoff/xfb_1200.toml] $(PNR_RUN) scripts/ir_drop.tcl
# IR_SOURCES holds the bump feeds of every offset, written by scripts/power_sources.py from
# the design's DEF. The functional load needs the workload's dump for the SRAMs' access
# rates, and for the cells' activity unless the sign-off power run's table is given. The
# bist load takes both from a memory BIST run's dump over the march of IR_BIST_MACRO, the
# macro under test. Power from a dump is counted at the core clock of the constraints,
# whatever the core period of the run that made it. The signoff load is the sign-off's
# own: every instance from its power table, macro_mw of IR_CONFIG on each macro, and the
# configuration's limit at 1.0 times.
set platform $::env(FLOW_HOME)/platforms/asap7
set load $::env(IR_LOAD)
set results $::env(IR_RESULTS)
set sources_dir $::env(IR_SOURCES)
set supply 0.7
set limit_pct 3.0
set load_scale 1.25
set sram_access_pj 4.0
set sram_shift_mw 1.0
set_thread_count 4
file mkdir $results
source scripts/ir_outputs.tcl

# typical corner, where the loads are stated
source scripts/views.tcl
read_views TT
read_db $::env(IR_DESIGN)
set block [ord::get_db_block]

# Wires take the platform's RC for switching power. The grid's sheet and via resistances
# are the ASAP7 figures that the sign-off IR check also solves with, in ohms per square
# and per cut, so that both checks see the same grid.
source $platform/setRC.tcl
set grid_ohms {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3
}
set tech [ord::get_db_tech]
dict for {layer ohms} $grid_ohms {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || $tech_layer eq ""} { error "ir-drop: no layer $layer in the technology" }
    $tech_layer setResistance $ohms
}

proc plain {name} { string map {\\ {}} $name }

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}

# Switching power needs the wires: extracted where the database is routed, else estimated.
proc load_parasitics {} {
    if {[is_routed]} {
        read_extracted_parasitics $::results/$::load.spef
        return "extracted wires"
    }
    estimate_parasitics -placement
    return "wires estimated from placement"
}

# the sign-off power run's table: total watts of each instance
proc read_power_table {path} {
    set table [open $path]
    set header [gets $table]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "ir-drop: unexpected header in $path: $header"
    }
    set power [dict create]
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "ir-drop: unparsed line in $path: $line"
        }
        dict set power [lindex $fields 0] [lindex $fields 5]
    }
    close $table
    return $power
}

# power of every instance, in watts, before scaling
set power [dict create]
set sram_power [dict create]
set speed 1.0
if {$load in {functional bist}} {
    if {$load eq "functional"} {
        set constraints constraints/xfb_func.sdc
        set scope xfb_tb/dut
    } else {
        set constraints constraints/xfb_bist.sdc
        set scope xfb_bist_tb/dut
    }
    lassign $::env(IR_WINDOW) window_begin window_end
    read_vcd -scope $scope -begin_time $window_begin -end_time $window_end -nets $::env(IR_VCD)

    # The dump's own core clock must be read before the constraints, whose clock then takes
    # over the port. The locked BIST bench runs at 1 ns whatever the grade, so its cells'
    # dynamic power is scaled up to the constraints' clock. The fabric domain and the cells
    # at the clock ports, which already run at the constraints' clock, are scaled too, a
    # small excess on the safe side.
    set dump_clock [get_property [get_ports core_clk] activity]
    if {[lindex $dump_clock 2] ne "vcd" || [lindex $dump_clock 0] <= 0} {
        error "ir-drop: the dump $::env(IR_VCD) has no core clock in the window"
    }
    read_sdc $constraints
    set grade_clock [get_property [get_ports core_clk] activity]
    if {[lindex $grade_clock 2] ne "clock"} { error "ir-drop: $constraints gives core_clk no clock" }
    set speed [expr {[lindex $grade_clock 0] / [lindex $dump_clock 0]}]
    set core_hz [expr {[lindex $grade_clock 0] / 2.0}]
    set sram_access_mw [expr {$sram_access_pj * 1e-12 * $core_hz * 1e3}]
    puts [format "ir-drop: dump clocked at %.1f ps, constraints at %.1f ps; dynamic power of the dump's cells\
        times %.4f, an SRAM access every cycle %.3f mW" [expr {2e12 / [lindex $dump_clock 0]}] \
        [expr {1e12 / $core_hz}] $speed $sram_access_mw]

    if {$load eq "functional" && [info exists ::env(IR_POWER_TABLE)] && $::env(IR_POWER_TABLE) ne ""} {
        set power [read_power_table $::env(IR_POWER_TABLE)]
        set cell_source "cells from $::env(IR_POWER_TABLE)"
    } else {
        set wires [load_parasitics]
        set cell_source "cells from the dump $::env(IR_VCD), $window_begin to $window_end ps, $wires"
    }

    # Each SRAM counts 4 pJ an access at the grade's core clock, scaled by its access rate: the
    # rising edges of its gated clock per core cycle (transitions against the dump's core
    # clock's), which the chip enable's duty must match
    set clock_density [lindex $dump_clock 0]
    foreach sram $srams {
        set sta_inst [sta::db_inst_to_sta [$block findInst $sram]]
        set enable [get_property [get_pins -of_objects $sta_inst -filter "name == ce_in"] activity]
        set clock [get_property [get_pins -of_objects $sta_inst -filter "name == clk"] activity]
        if {[lindex $enable 2] ne "vcd" || [lindex $clock 2] ne "vcd"} {
            error "ir-drop: the dump has no chip enable or gated clock of $sram"
        }
        set edges [expr {[lindex $clock 0] / $clock_density}]
        set duty [lindex $enable 1]
        if {[dict exists $power [plain $sram]]} {
            set view_mw [expr {1e3 * [dict get $power [plain $sram]]}]
        } else {
            set view [sta::instance_power $sta_inst [sta::cmd_corner]]
            set view_mw [expr {1e3 * ([lindex $view 2] + $speed * ([lindex $view 0] + [lindex $view 1]))}]
        }
        puts [format "ir-drop: %s clocked in %.1f%% of the window's cycles, chip enable high %.1f%%,\
            view %.3f mW at the grade" [plain $sram] [expr {100.0 * $edges}] [expr {100.0 * $duty}] $view_mw]
        if {abs($edges - $duty) > 0.01} {
            error "ir-drop: gated clock edges of $sram differ from its chip enable's duty"
        }
        dict set sram_power [plain $sram] [expr {$sram_access_mw * 1e-3 * $edges}]
    }
    # the window must be the march of the macro under test, which is accessed in about
    # every cycle of it
    if {$load eq "bist"} {
        set tested [plain $::env(IR_BIST_MACRO)]
        if {![dict exists $sram_power $tested]} { error "ir-drop: no SRAM $tested" }
        set rate [expr {[dict get $sram_power $tested] / ($sram_access_mw * 1e-3)}]
        if {$rate < 0.95} {
            error [format "ir-drop: %s is clocked in only %.1f%% of the window's cycles" $tested [expr {100.0 * $rate}]]
        }
        set cell_source "$cell_source, $tested under test"
    }
} elseif {$load eq "shift"} {
    read_sdc constraints/xfb_shift.sdc
    set cell_source "cells at half the scan flops toggling each shift cycle, [load_parasitics]"
    # The tester holds the functional inputs; scan data toggles like the flops.
    set_power_activity -input -activity 0
    set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5
    set outputs {}
    foreach register [all_registers -edge_triggered -cells] {
        foreach pin [get_pins -of_objects $register -filter "direction == output"] { lappend outputs $pin }
    }
    set_power_activity -pins $outputs -activity 0.5 -duty 0.5
    foreach sram $srams {
        dict set sram_power [plain $sram] [expr {$sram_shift_mw * 1e-3}]
    }
} elseif {$load eq "signoff"} {
    if {![info exists ::env(IR_POWER_TABLE)] || ![file isfile $::env(IR_POWER_TABLE)]} {
        error "ir-drop: the signoff load needs the sign-off power run's table as IR_POWER_TABLE"
    }
    set config $::env(IR_CONFIG)
    set macro_mw [dict create]
    foreach line [split [exec python3 scripts/power_sources.py settings $config] \n] {
        switch [lindex $line 0] {
            limit_pct { set limit_pct [lindex $line 1] }
            macro_mw { dict set macro_mw [lindex $line 1] [lindex $line 2] }
            default { error "ir-drop: unread setting of $config: $line" }
        }
    }
    set load_scale 1.0
    set power [read_power_table $::env(IR_POWER_TABLE)]
    # as the sign-off charges them: each macro's own view, plus macro_mw of its type
    foreach sram $srams {
        set master [[[$block findInst $sram] getMaster] getName]
        if {![dict exists $power [plain $sram]]} { error "ir-drop: no power of $sram in the table" }
        set added [expr {[dict exists $macro_mw $master] ? [dict get $macro_mw $master] : 0.0}]
        dict set sram_power [plain $sram] [expr {[dict get $power [plain $sram]] + 1e-3 * $added}]
    }
    set cell_source "every instance from $::env(IR_POWER_TABLE), macro_mw of $config\
        ([join [lmap {name value} $macro_mw {format "%s %s mW" $name $value}] {, }])"
} else {
    error "ir-drop: IR_LOAD is functional, shift, bist or signoff, not $load"
}

# cells from the timer unless the table gave them, SRAMs as above, all times the margin
set total 0.0
set missing {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $sram_power $name]} {
        set watts [dict get $sram_power $name]
    } elseif {[dict size $power] > 0} {
        if {[dict exists $power $name]} {
            set watts [dict get $power $name]
        } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [[$inst getMaster] getName]]} {
            set watts 0.0
        } else {
            lappend missing $name
            continue
        }
    } else {
        lassign [sta::instance_power [sta::db_inst_to_sta $inst] [sta::cmd_corner]] internal switching leakage watts
        set watts [expr {$leakage + $speed * ($internal + $switching)}]
    }
    set scaled [expr {$load_scale * $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $scaled
    set total [expr {$total + $scaled}]
}
if {[llength $missing]} {
    error "ir-drop: [llength $missing] instances have no power in the table, first [lindex $missing 0]"
}
set sram_total [expr {$load_scale * [tcl::mathop::+ 0.0 {*}[dict values $sram_power]]}]
puts [format "ir-drop: %s load, %s, %d SRAMs %.2f mW, %.2f mW in all at %.2f times" \
    $load $cell_source [llength $srams] [expr {1e3 * $sram_total}] [expr {1e3 * $total}] $load_scale]
write_rail_currents $load $total

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# feeds of every offset, in the generator's order
set index [open $sources_dir/offsets.csv]
if {[gets $index] ne "net,offset_x_um,offset_y_um,bumps,points,supply_v"} {
    error "ir-drop: unexpected header in $sources_dir/offsets.csv"
}
set feeds {}
while {[gets $index line] >= 0} {
    lassign [split $line ,] net offset_x offset_y bumps points volts
    if {$volts != $supply} { error "ir-drop: the feeds in $sources_dir are for $volts V, not $supply V" }
    lappend feeds [list $net $offset_x $offset_y $bumps]
}
close $index
if {![llength $feeds]} { error "ir-drop: no feeds in $sources_dir/offsets.csv" }

# worst drop over the instance pins of a net, from the solver's voltage file
proc worst_drop {path net} {
    set channel [open $path]
    gets $channel
    set worst -1.0
    set where ""
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} { error "ir-drop: unparsed line in $path: $line" }
        set drop [expr {$net eq "VDD" ? $::supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where [plain [lindex $fields 0]]
        }
    }
    close $channel
    if {$worst < 0} { error "ir-drop: no pin voltages in $path" }
    return [list $worst $where]
}

set sweep [open $results/$load.csv w]
puts $sweep "load,net,offset_x_um,offset_y_um,bumps,worst_drop_mv,worst_drop_pct,instance"
set faults {}
foreach net {VDD VSS} {
    set worst($net) {-1}
    foreach feed $feeds {
        lassign $feed feed_net offset_x offset_y bumps
        if {$feed_net ne $net} continue
        # the results keep the feeds they were solved with
        set sources $results/$load.$net.$offset_x.$offset_y.vsrc
        file copy -force $sources_dir/$net.$offset_x.$offset_y.vsrc $sources
        # a grid that no bump pad reaches at some offset is unfed there, which fails
        if {$bumps == 0} {
            lappend faults [format "%s has no strap under any bump pad at offset %d, %d um" \
                $net $offset_x $offset_y]
            continue
        }
        analyze_power_grid -net $net -vsrc $sources -voltage_file $results/$load.$net.voltage.csv
        lassign [worst_drop $results/$load.$net.voltage.csv $net] drop where
        set percent [expr {100.0 * $drop / $supply}]
        puts $sweep [format "%s,%s,%d,%d,%d,%.2f,%.3f,%s" $load $net $offset_x $offset_y $bumps \
            [expr {1e3 * $drop}] $percent $where]
        if {$drop > [lindex $worst($net) 0]} {
            set worst($net) [list $drop $percent $offset_x $offset_y $where]
            keep_worst_solution $load $net
        }
    }
    if {[lindex $worst($net) 0] < 0} {
        lappend faults "$net is fed by no bump at any offset"
        continue
    }
    lassign $worst($net) drop percent offset_x offset_y where
    puts [format "ir-drop: %s %s worst %.2f mV (%.2f%% of %.2f V) at bump offset %d, %d um, at %s%s" \
        $load $net [expr {1e3 * $drop}] $percent $supply $offset_x $offset_y $where \
        [expr {$load eq "bist" ? ", under test $tested" : ""}]]
    if {$percent > $limit_pct} {
        lappend faults [format "%s drop %.2f%% over %.1f%%" $net $percent $limit_pct]
    }
}
close $sweep
write_worst_offsets $load [array get worst]

# IR_DIAGNOSE: each net solved again at its worst offset, with every wire piece's current
# and the grid written as a network, for scripts/ir_path.py
if {[info exists ::env(IR_DIAGNOSE)] && $::env(IR_DIAGNOSE) ne ""} {
    foreach net {VDD VSS} {
        if {[lindex $worst($net) 0] < 0} continue
        lassign $worst($net) drop percent offset_x offset_y where
        set sources $results/$load.$net.$offset_x.$offset_y.vsrc
        analyze_power_grid -net $net -vsrc $sources -voltage_file $results/$load.$net.diagnosed_voltage.csv \
            -enable_em -em_outfile $results/$load.$net.em.csv
        write_pg_spice -net $net -vsrc $sources $results/$load.$net.sp
    }
}

foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    puts "IR-DROP FAIL"
    exit 1
}
puts "IR-DROP PASS"
