# Liberty model of the chip's ports at one corner
# One corner a session: with several corners loaded, a model takes the slow corner's clock arrivals into the fast
# one. The session reads only this corner's cell, pad and SRAM views, the routed database, this corner's SPEF, and the
# mode's constraints without set_driving_cell: the model counts a port's driver into every arc of that port, and the
# board's driver is the user's to give. Clocks are propagated, as in the timing of the final layout.
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
foreach file $::env(HANDOFF_LIBERTY) {
    read_liberty $file
}

# the mode's constraints less the board driver, joined across continued lines
proc constraints_without_driver {source target} {
    set in [open $source]
    set out [open $target w]
    set command ""
    set dropped 0
    while {[gets $in line] >= 0} {
        append command $line "\n"
        if {[string index $line end] eq "\\"} continue
        if {[lindex [split [string trim $command]] 0] eq "set_driving_cell"} {
            incr dropped
        } else {
            puts -nonewline $out $command
        }
        set command ""
    }
    puts -nonewline $out $command
    close $in
    close $out
    return $dropped
}
file mkdir $::env(HANDOFF_WORK)
set model_sdc $::env(HANDOFF_WORK)/model_$corner.sdc
set dropped [constraints_without_driver $::env(HANDOFF_MODE_SDC) $model_sdc]
puts "handoff liberty $corner: constraints [file tail $::env(HANDOFF_MODE_SDC)] less $dropped set_driving_cell\
    command(s)"

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
puts [format "handoff liberty %s: worst setup %.3f ns, worst hold %.3f ns on the SPEF, without board drivers" \
    $corner [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name avs_chip_$corner -cell_name avs_chip $::env(HANDOFF_MODEL)
puts "handoff liberty $corner: wrote $::env(HANDOFF_MODEL)"
