source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] layout_queries.tcl]
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
report_outline

# filler cells
# Plain fill cells close every gap in the rows, so the wells and rails run through. The kit's decap cells break the
# Metal1 spacing rule next to some routed wires, so none are used.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_masters
global_connect
check_placement

set fillers 0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_masters} {
        incr fillers
        set fill_area [expr {$fill_area + [master_area $master]}]
    }
}
puts [format "fill cells %d, %.0f um2" $fillers $fill_area]

write_db $::env(FLOW_OUT)/8_fill.odb
write_def $::env(FLOW_FINAL)/avs_chip.def
write_verilog -remove_cells [concat $physical_only $fill_masters] $::env(FLOW_FINAL)/avs_chip.v
