source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db $::env(FLOW_IN)
read_scenes
read_spef $::env(FLOW_SPEF)
report_scenes "routed"

# repair rounds on the extracted wires
# Each round repairs the limits, setup and hold on the parasitics of the last route, places the new and resized
# cells, routes the nets that changed and extracts again. A round that leaves nothing to repair ends the stage.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::env(FLOW_OUT)/reports/eco_drc_$round.rpt -verbose 1
    extract_for_scenes $::env(FLOW_OUT)/7_3_eco.spef
    report_scenes "eco round $round"
}

set violations [check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antenna.rpt]
puts "antenna check after the rounds: $violations nets"

write_db $::env(FLOW_OUT)/7_3_eco.odb
