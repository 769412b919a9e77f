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

# repeaters pushed out of a band
# Legalization keeps every cell that is not a member of a lane band's region out of the band, so a repeater that
# global placement put among a band's cells can land beyond a context macro from its loads. A repeater that drives
# cells of one band alone and lies on a failing path joins that band, and the cells are legalized again.
estimate_parasitics -placement
set block [ord::get_db_block]
set joined 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || ![regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        if {[get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max] >= 0.0} continue
        set regions {}
        foreach load [$net getITerms] {
            if {$load ne $output} {
                lappend regions [[$load getInst] getRegion]
            }
        }
        set regions [lsort -unique $regions]
        if {[llength $regions] == 1 && $regions ne "NULL"} {
            $regions addInst $inst
            incr joined
            set again 1
        }
    }
}
puts "repeaters joined to a band on failing paths: $joined"
if {$joined} {
    detailed_placement
}
check_placement -verbose

write_db $::env(FLOW_OUT)/5_place.odb
write_def $::env(FLOW_OUT)/5_place.def
write_verilog -remove_cells $physical_only $::env(FLOW_OUT)/5_place.v
