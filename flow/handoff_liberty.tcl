# Liberty model of the chip's ports at one corner
# One corner a session: with several corners loaded, a model takes the slow corner's clock arrivals into the fast
# one. The session reads only this corner's cell, pad and SRAM views, the routed database, this corner's SPEF, and the
# mode's constraints without set_driving_cell: the model counts a port's driver into every arc of that port, and the
# board's driver is the user's to give. Clocks are propagated, as in the timing of the final layout.
# Two more settings make the model time as sign-off and the flat netlist do:
# - the inputs of a gate that carry one signal are timed one by one (set_joint_inputs 0, as in flow/libraries.tcl).
#   Timed as switching together, the gates of the SPI reset on the spi_csn path were 38 ps faster at the slow corner
#   on the release 1.1 layout, and the model's spi_csn hold check 35 ps short of the flat netlist's;
# - the asynchronous inputs HANDOFF_ASYNC_INPUTS get no clock check: the constraints bound their wire to the
#   synchronizer's first stage with set_max_delay -ignore_clock_latency, which a model can only carry as a setup arc
#   against the clock, and the chip makes no such check; their requirements at the board (pulse width, spacing) are
#   in the integration notes.
set corner $::env(HANDOFF_CORNER)
set async_inputs $::env(HANDOFF_ASYNC_INPUTS)
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
foreach file $::env(HANDOFF_LIBERTY) {
    read_liberty $file
}
set_joint_inputs 0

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

# the asynchronous inputs: no path from them is timed in the model
set async_ports [get_ports $async_inputs]
if {[llength $async_ports] != [llength $async_inputs]} {
    error "HANDOFF_ASYNC_INPUTS names [llength $async_inputs] ports, the design has [llength $async_ports] of them"
}
set_false_path -from $async_ports
puts "handoff liberty $corner: no clock check from the asynchronous inputs [join $async_inputs {, }]"

write_timing_model -library_name avs_chip_$corner -cell_name avs_chip $::env(HANDOFF_MODEL)
puts "handoff liberty $corner: wrote $::env(HANDOFF_MODEL)"
