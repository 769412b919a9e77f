# final netlist, without and with supply pins
# Cells with a layout and no logic stay out of both, as in the flow's own final netlist: the bond pads (cover cells),
# the pad ring's corners and fillers, and the rows' fill cells. They are found by the kind of their master.
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

set physical_kinds {COVER COVER_BUMP PAD_SPACER CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
set physical_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_kinds} {
        incr physical_cells
        if {[$master getName] ni $physical_masters} {
            lappend physical_masters [$master getName]
        }
    }
}
set physical_masters [lsort $physical_masters]
puts "handoff netlist: [llength [$block getInsts]] cells, $physical_cells without logic left out:\
    [join $physical_masters {, }]"

write_verilog -remove_cells $physical_masters $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical_masters $::env(HANDOFF_NETLIST_PG)
puts "handoff netlist: wrote $::env(HANDOFF_NETLIST) and $::env(HANDOFF_NETLIST_PG)"
