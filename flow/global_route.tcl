source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db $::env(FLOW_IN)
read_scenes

# signals and clocks on Metal2 to Metal5
# Metal1 carries the rails and the cells' own pins; TopMetal1 and TopMetal2 carry the grid alone.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# capacity
# Metal2 is the layer on which most pins are reached, so global routing leaves 40% of its tracks to the detailed
# router's pin access, and 30% of Metal3. Metal4 and Metal5 keep almost all of theirs, less what the grid and the
# SRAMs take. With 0.65 and 0.5 on the lower two, the east corner of the lane band overflowed by 434 tracks on 201
# gcell edges; with these figures no edge overflows.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

file mkdir $::env(FLOW_OUT)/reports
global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_OUT)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "global route"

# antennas
# Diodes where a long wire ends on a gate, with 30% kept below the ratio, as later rounds reroute nets.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
check_placement

# timing on the routes
# The first repair rounds leave little; what remains is mended here on the routed estimate, hold at the fast corners
# of every mode again, since the routes lengthen the wires that the tree and the repair saw as estimates.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/reports/congestion_after_repair.rpt
estimate_parasitics -global_routing
report_scenes "global route repaired"

write_db $::env(FLOW_OUT)/7_1_global_route.odb
