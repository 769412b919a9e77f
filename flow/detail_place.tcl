source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5

# electrical repair
# scan_en is held by case analysis in the functional constraints, so its net is buffered only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports

# legal places
detailed_placement
check_placement -verbose

write_db $::env(FLOW_OUT)/5_place.odb
write_def $::env(FLOW_OUT)/5_place.def
write_verilog -remove_cells $physical_only $::env(FLOW_OUT)/5_place.v
