source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db $::env(FLOW_IN)
read_scenes
file mkdir $::env(FLOW_OUT)/reports

# wires on Metal2 to Metal5, on the guides of the global route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::env(FLOW_OUT)/reports/route_drc.rpt -verbose 1

# antennas
# A net that still breaks a ratio gets a diode and is routed again, at most three times.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $::env(FLOW_OUT)/reports/antenna_$round.rpt]
    puts "antenna check $round: $violations nets"
    if {$violations == 0} break
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    check_placement
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::env(FLOW_OUT)/reports/route_drc.rpt -verbose 1
}

# timing on extracted wires
extract_for_scenes $::env(FLOW_OUT)/7_2_detail_route.spef
report_scenes "detailed route"

write_db $::env(FLOW_OUT)/7_2_detail_route.odb
write_def $::env(FLOW_OUT)/7_2_detail_route.def
