source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db $::env(FLOW_IN)
read_scenes
estimate_parasitics -placement
report_scenes "after the tree"

# electrical limits, then setup and hold
# Hold is repaired at the fast corner of every mode, shift included, to 0.1 ns: the SRAM inputs need that margin at
# sign-off, and the placement estimate reads hold a little better than the extracted wires do.
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "after repair"

write_db $::env(FLOW_OUT)/6_3_cts_repair.odb
