# the enables of the unit root gates on the routed layout
# For each root gate of the clock control unit: the flop that drives its enable, and the worst setup path into that
# flop's data pin at the slow corner of the functional mode, with the distance from the path's start to the flop and
# from the flop to the gate. Reads the final database (FLOW_IN) and its extraction (FLOW_SPEF), as the slack dump does.
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db $::env(FLOW_IN)
read_scenes
read_parasitics_for_scenes $::env(FLOW_SPEF)
set block [ord::get_db_block]
set mode [lindex $::env(FLOW_MODES) 0]
set ::mode $mode

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the cell behind a pin, buffers and inverters passed over
proc driver_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return ""
        }
        set inst [$output getInst]
        if {![regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# the worst setup path into a pin: its slack, its start and the distance from the start's cell to a cell
proc worst_into {pin_name near} {
    set path_end [lindex [find_timing_paths -scenes ${::mode}_slow -path_delay max -to [get_pins $pin_name]] 0]
    if {$path_end eq ""} {
        return [list - - -]
    }
    set start_pin [get_property $path_end startpoint]
    set start_inst [$::block findInst [get_full_name [get_cells -quiet -of_objects $start_pin]]]
    set start_um [expr {$start_inst eq "NULL" ? "-" : [format %.1f [distance $start_inst $near]]}]
    return [list [get_full_name $start_pin] $start_um [format %.3f [expr {[$path_end slack] * 1e9}]]]
}

# The enable of a unit root gate comes from a flop beside it; that flop's data comes from the unit or the sequencer.
# A gate whose enable comes from logic alone (the link gate, woken by ilink_frame) shows only the gating check.
set out [open $::env(ROOT_GATE_REPORT) w]
puts $out [join {gate gate_start gate_start_um gate_slack_ns enable_flop flop_to_gate_um flop_start flop_start_um \
    flop_slack_ns} \t]
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    if {![string match u_core.u_clocks.*u_gate_* [$inst getName]]} continue
    set row [list [$inst getName] {*}[worst_into [$inst getName]/GATE $inst]]
    set flop [driver_of [$inst findITerm GATE]]
    if {$flop ne "" && [$flop findITerm CLK] ne "NULL"} {
        lappend row [$flop getName] [format %.1f [distance $flop $inst]] {*}[worst_into [$flop getName]/D $flop]
    } else {
        lappend row - - - - -
    }
    puts $out [join $row \t]
    incr gates
}
close $out
puts "root gate enables: $gates gates in $::env(ROOT_GATE_REPORT)"
if {$gates == 0} {
    error "no root gate found"
}
