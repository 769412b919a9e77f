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

set out [open $::env(ROOT_GATE_REPORT) w]
puts $out [join {gate enable_flop gate_um start start_um slack_ns} \t]
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    if {![string match u_core.u_clocks.*u_gate_* [$inst getName]]} continue
    set flop [driver_of [$inst findITerm GATE]]
    if {$flop eq "" || [$flop findITerm CLK] eq "NULL"} {
        error "root gate [$inst getName]: its enable comes from no flop"
    }
    set data [get_pins [$flop getName]/D]
    set path_end [lindex [find_timing_paths -scenes ${mode}_slow -path_delay max -to $data] 0]
    if {$path_end eq ""} {
        error "root gate [$inst getName]: no timed path into [$flop getName]/D"
    }
    set start_pin [get_property $path_end startpoint]
    set start_name [get_full_name $start_pin]
    set start_inst [$block findInst [get_full_name [get_cells -of_objects $start_pin]]]
    set start_um [expr {$start_inst eq "NULL" ? -1 : [distance $start_inst $flop]}]
    puts $out [join [list [$inst getName] [$flop getName] [format %.1f [distance $flop $inst]] $start_name \
        [format %.1f $start_um] [format %.3f [expr {[$path_end slack] * 1e9}]]] \t]
    incr gates
}
close $out
puts "root gate enables: $gates gates in $::env(ROOT_GATE_REPORT)"
if {$gates == 0} {
    error "no root gate found"
}
