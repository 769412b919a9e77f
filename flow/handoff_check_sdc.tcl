# read-back of one mode's hand-off SDC, in the layout tool on the final database with the slow corner's SPEF
# The session reads the hand-off SDC as one mode and the project's constraints as the flow's scenes read them (tree
# built, clocks propagated) as another, each timed in a scene of the same views: the worst setup and hold slack of
# the two must be equal. A mode that the hand-off SDC lost or changed shows as a difference.
set mode $::env(HANDOFF_MODE)
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
foreach file $::env(HANDOFF_LIBERTY) {
    read_liberty $file
}
read_sdc -mode handoff $::env(HANDOFF_SDC)
set ::clock_tree_built 1
read_sdc -mode project $::env(HANDOFF_MODE_SDC)
set_mode project
set_propagated_clock [all_clocks]
define_scene handoff -mode handoff -liberty $::env(HANDOFF_LIBERTY)
define_scene project -mode project -liberty $::env(HANDOFF_LIBERTY)
read_spef $::env(HANDOFF_SPEF)

set failures 0
foreach {label delay} {setup max hold min} {
    set handoff [sta::worst_slack -$delay -scene handoff]
    set project [sta::worst_slack -$delay -scene project]
    set ok [expr {abs($handoff - $project) < 1e-6}]
    if {!$ok} {
        incr failures
    }
    puts [format "handoff check %s %s: worst %s %.3f ns with the hand-off SDC, %.3f ns with the project's constraints" \
        [expr {$ok ? {pass} : {FAIL}}] $mode $label $handoff $project]
}
if {$failures > 0} {
    error "the hand-off SDC of mode $mode times differently from the project's constraints"
}
