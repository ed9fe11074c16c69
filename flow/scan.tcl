# Plain flops become their scan twins (SDFH, QN only) with SE on scan_en; SI waits for stitching.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} continue
        if {![dict exists $::scan_flop_map $size]} { error "scan: no scan twin for $master_name" }
        set twin [$db findMaster [dict get $::scan_flop_map $size]_$flavour]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    puts "scan: $swapped flops swapped to scan flops"
}

# The shift group of a flop is the group of the clock mux that drives its clock pin, through
# clock gates, buffers and inverters.
proc clock_group {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "scan: [$inst getName] has an open clock pin" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan: clock net [$net getName] of [$inst getName] has no driver" }
        set source [$driver getInst]
        dict for {pattern group} $::group_clock_sources {
            if {[regexp $pattern [$source getName]]} { return $group }
        }
        set master_name [[$source getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set iterm [$source findITerm A]
        } else {
            error "scan: clock of [$inst getName] passes $master_name [$source getName]"
        }
    }
    error "scan: clock of [$inst getName] is deeper than 16 cells"
}

# Flops of each group are ordered along a serpentine over bands of the stripe and cut into
# equal chains. Once the clock tree stands, the flops of one clock net follow each other, so
# that most links share their clock path and need no hold buffers. A synchronizer's first
# stage is followed by its own second stage, so that it feeds no other flop.
proc stitch_scan_chains {band_height by_clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend flops [clock_group $inst] $inst
    }

    set follower {}
    foreach flop [concat {*}[dict values $flops]] {
        if {[regexp $::synchronizer_stage_pattern [$flop getName]]} {
            dict set follower [$flop getName] [next_stage $flop]
        }
    }
    set followers [lmap inst [dict values $follower] { $inst getName }]

    set test_mode [[$block findBTerm test_mode] getNet]
    set chains {}
    set chain 0
    foreach group [lsort -integer [dict keys $flops]] {
        set keyed {}
        foreach flop [dict get $flops $group] {
            if {[$flop getName] in $followers} continue
            set anchor $flop
            set cluster [$flop getName]
            if {$by_clock} {
                set clock_net [[$flop findITerm CLK] getNet]
                set anchor [[$clock_net getFirstOutput] getInst]
                set cluster [$clock_net getName]
            }
            lappend keyed [concat [serpentine $anchor $band_height] [list $cluster] \
                [serpentine $flop $band_height] [list $flop]]
        }
        set order {}
        set keyed [lsort -real -index 4 $keyed]
        set keyed [lsort -integer -index 3 $keyed]
        set keyed [lsort -index 2 $keyed]
        set keyed [lsort -real -index 1 $keyed]
        foreach item [lsort -integer -index 0 $keyed] {
            set flop [lindex $item 5]
            lappend order $flop
            if {[dict exists $follower [$flop getName]]} { lappend order [dict get $follower [$flop getName]] }
        }

        set total [llength $order]
        set start 0
        for {set part 0} {$part < $::chains_per_group} {incr part} {
            set end [expr {($part + 1) * $total / $::chains_per_group}]
            # a synchronizer pair stays together
            if {$end < $total && [[lindex $order [expr {$end - 1}]] getName] in [dict keys $follower]} { incr end }
            set members [lrange $order $start [expr {$end - 1}]]
            set start $end

            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            foreach flop $members {
                set input [$flop findITerm SI]
                if {[$input getNet] ne "NULL"} { $input disconnect }
                $input connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block [$block makeNewNetName]]
                    [$flop findITerm QN] connect $previous
                }
            }
            gate_scan_output $block $chain $previous $test_mode
            lappend chains [list $chain $group $members]
            incr chain
        }
    }
    return $chains
}

# {band along} of an instance on a serpentine over horizontal bands
proc serpentine {inst band_height} {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * [[ord::get_db_block] getDbUnitsPerMicron]))}]
    list $band [expr {double($band % 2 ? -$x : $x)}]
}

# The flop whose D a synchronizer stage drives, through gates that nothing else reads.
proc next_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads [lmap load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
            set load
        }]
        if {[llength $loads] != 1} { error "scan: synchronizer stage [$flop getName] feeds [llength $loads] pins" }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "D"} { return $inst }
        if {[[$inst getMaster] isSequential]} {
            error "scan: synchronizer stage [$flop getName] feeds [$inst getName]"
        }
        set net [[lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0] getNet]
    }
    error "scan: synchronizer stage [$flop getName] reaches no flop"
}

# scan_out is tied low in the RTL: its driver goes, and test_mode gates the chain's last flop.
proc gate_scan_output {block chain last test_mode} {
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate ne "NULL"} {
        set input [$gate findITerm B]
        $input disconnect
        $input connect $last
        return
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { error "scan: scan_out\[$chain\] also feeds [[$iterm getInst] getName]" }
        set driver [$iterm getInst]
        $iterm disconnect
        set dangling 1
        foreach pin [$driver getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set dangling 0 }
        }
        if {$dangling} {
            set input [lindex [lmap pin [$driver getITerms] { if {[$pin isInputSignal]} { set pin } else continue }] 0]
            set input_net [expr {$input eq "" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $driver
            if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
                set tie [[lindex [$input_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input_net
            }
        }
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] "scan_out_gate_$chain"]
    set flop [[lindex [lmap pin [$last getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0] getInst]
    $gate setLocation {*}[$flop getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $last
    [$gate findITerm Y] connect $net
}

# One row per flop in shift order, and one per chain with its group and ports.
proc write_scan_definitions {chains folder} {
    file mkdir $folder
    set flops [open $folder/chains.csv w]
    puts $flops "chain,position,instance"
    set groups [open $folder/groups.csv w]
    puts $groups "chain,group,scan_clock,length,scan_in,scan_out"
    foreach entry $chains {
        lassign $entry chain group members
        set position 0
        foreach flop $members {
            puts $flops "$chain,$position,[string map {\\ {}} [$flop getName]]"
            incr position
        }
        puts $groups "$chain,$group,scan_clk$group,[llength $members],scan_in\[$chain\],scan_out\[$chain\]"
    }
    close $flops
    close $groups
}
