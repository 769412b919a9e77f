source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl


# signals on Metal1 to Metal5
set_routing_layers -signal Metal2-Metal5

# Cells spread to at most 60% locally, which keeps each lane's logic inside its band between the two context macros
# (about 56% full) and leaves room for the clock tree and repair.
global_placement -timing_driven -density 0.6

write_db $::env(FLOW_OUT)/4_global_place.odb
write_verilog -remove_cells $physical_only $::env(FLOW_OUT)/4_global_place.v
