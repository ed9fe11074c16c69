# Census of the setup endpoints short of a slack bar in func at the slow corner, for one
# stage's database: one line an endpoint with its slack, start point and the cells on its
# worst path. scripts/path_census.py groups the lines by register.
#   FLOW_BUILD=build/flow FLOW_STAGE=2_place CENSUS_BAR=10 CENSUS_OUT=file $(PNR_RUN) scripts/path_census.tcl
set stage $::env(FLOW_STAGE)
set design_input $::env(FLOW_BUILD)/$stage.odb
if {![string match {[12]_*} $stage]} { set tree_built 1 }
set ::env(FLOW_MODE) func
source flow/setup.tcl

if {[[ord::get_db_block] designIsRouted]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

set bar $::env(CENSUS_BAR)
set scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
set paths [find_timing_paths -path_delay max -corner $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $bar]
set channel [open $::env(CENSUS_OUT) w]
puts $channel "# census of $stage, func at $scene, setup endpoints with slack below $bar ps: [llength $paths]"
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[lindex $cells end] ne $ref} { lappend cells $ref }
    }
    puts $channel [format "%.1f %s %s %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] [join $cells ,]]
}
close $channel
puts "census: [llength $paths] endpoints below $bar ps in $scene"
