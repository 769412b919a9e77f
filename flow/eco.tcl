source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db $::env(FLOW_IN)
read_scenes
read_parasitics_for_scenes $::env(FLOW_SPEF)
report_scenes "routed"

# cells by master, to see whether a round changed any
proc cell_census {} {
    set census [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr census [[$inst getMaster] getName]
    }
    return [lsort -stride 2 [dict get $census]]
}

# worst slacks of every scene, to see whether a round gained anything
proc slack_figures {} {
    set figures {}
    foreach scene $::scenes {
        lappend figures [format %.3f [worst_setup_off_scan $scene]] [format %.3f [sta::worst_slack -min -scene $scene]]
    }
    return $figures
}

# repair rounds on the extracted wires
# Each round repairs the limits, setup and hold on the parasitics of the last route, places the new and resized
# cells, routes the nets that changed and extracts again. A round whose repairs change no cell, or after which no
# scene's worst slack has moved, ends the stage.
set rounds 3
set routed 0
set last [slack_figures]
for {set round 1} {$round <= $rounds} {incr round} {
    set before [cell_census]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05
    if {[cell_census] eq $before} {
        global_route -end_incremental
        puts "eco round $round: the repairs changed no cell"
        break
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::env(FLOW_OUT)/reports/eco_drc_$round.rpt -verbose 1
    extract_for_scenes $::env(FLOW_OUT)/7_3_eco.spef
    report_scenes "eco round $round"
    incr routed
    set figures [slack_figures]
    if {$figures eq $last} {
        puts "eco round $round: no worst slack moved"
        break
    }
    set last $figures
}
if {$routed == 0} {
    extract_for_scenes $::env(FLOW_OUT)/7_3_eco.spef
}

set violations [check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antenna.rpt]
puts "antenna check after the rounds: $violations nets"

write_db $::env(FLOW_OUT)/7_3_eco.odb
