# extraction of a routed layout, as sign-off extracts it
# Run by OpenROAD (FLOW_EXTRACT), not by the router, from the stages that time extracted wires (scenes.tcl,
# extract_for_scenes): EXTRACT_DEF is the layout, EXTRACT_SPEF the nominal parasitics written. The layout is read
# from its DEF with the LEF views of libraries.tcl, so the via resistances are the technology LEF's; the wire
# estimates' set_layer_rc is not sourced. Only nets with routed wires are extracted.
if {[catch {
    set layout_views_only 1
    source [file join [file dirname [info script]] libraries.tcl]
    set_thread_count $::env(THREADS)
    read_def $::env(EXTRACT_DEF)
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            puts [format "via resistance %-8s %6.2f ohm a cut" [$layer getName] [$layer getResistance]]
        }
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $::env(EXTRACT_SPEF)
    set wired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    puts "nets with routed wires: $wired"
} message]} {
    puts "extraction: $message"
    exit 1
}
