# the flow's slack at every end of the functional mode, in the form of sign-off's per-end lines
# Reads a routed database (FLOW_IN) and its nominal extraction (FLOW_SPEF) as the ECO stage reads them, and writes to
# SLACK_DUMP one line for each end and check: 'slack SIDE ROLE IS_PORT SLACK_NS END START', late checks from the slow
# scene and early checks from the fast scene. flow/timing_agreement.py pairs them with sign-off's.
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db $::env(FLOW_IN)
read_scenes
if {[info commands read_parasitics_for_scenes] ne ""} {
    read_parasitics_for_scenes $::env(FLOW_SPEF)
} else {
    # stage scripts from before the corners read their own parasitics: one file for every scene
    read_spef $::env(FLOW_SPEF)
}
report_scenes "slack dump"

set mode [lindex $::env(FLOW_MODES) 0]
set out [open $::env(SLACK_DUMP) w]
set lines 0
foreach {side scene} [list max ${mode}_slow min ${mode}_fast] {
    foreach path_end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000000] {
        set pin [$path_end pin]
        puts $out [join [list slack $side [$path_end check_role] [$pin is_top_level_port] \
            [format %.6f [expr {[$path_end slack] * 1e9}]] [get_full_name $pin] \
            [get_full_name [get_property $path_end startpoint]]] \t]
        incr lines
    }
}
close $out
puts "slack dump: $lines ends of mode $mode in $::env(SLACK_DUMP)"
