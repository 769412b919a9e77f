# SDC of one mode as the timing of the final layout reads it
# The flow's scenes read each mode's constraints once the clock tree stands and propagate every clock; the same is done
# here on the final database, and the result is written with every query resolved to the objects it found.
set mode $::env(HANDOFF_MODE)
read_db $::env(HANDOFF_DB)
foreach file $::env(HANDOFF_LIBERTY) {
    read_liberty $file
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
puts "handoff sdc $mode: [llength [all_clocks]] clocks, all propagated"
write_sdc $::env(HANDOFF_SDC)
puts "handoff sdc $mode: wrote $::env(HANDOFF_SDC)"
