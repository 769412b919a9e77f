# Clock tree report of the routed, extracted layout: one mode at one corner
# One corner a session: with several corners loaded, a generated clock's latency mixes them. The session reads the
# routed database, the corner's cell, pad and SRAM views alone (the flow's views, as flow/libraries.tcl chooses them),
# the mode's constraints with every clock propagated, and the corner's extracted SPEF. It finds each clock's network
# from the clock's source forward, through every cell at whose output the same clock arrives, and writes the raw
# figures as one TSV: per clock and branch the sinks' arrivals, the largest slew on the network that serves them and
# the cells by type. The table script (flow/clock_tree_table.py) reads the TSVs of every mode and corner.
#
# Settings, from the environment:
#   CLOCK_DB          routed database
#   CLOCK_LIBERTY     Liberty files of the corner
#   CLOCK_SPEF        extracted SPEF of the corner
#   CLOCK_MODE        mode name, CLOCK_SDC its constraints
#   CLOCK_CORNER      corner name
#   CLOCK_ROOT_GATES  name pattern of the unit root gates (the clock control unit's gates, as flow/cts.tcl names them)
#   CLOCK_TSV         output
#   THREADS           threads of the timer
#
# Terms:
#   sink     an input pin whose Liberty port is a register clock (flop and latch clock pins, SRAM clock pins)
#   tree     the part of a clock's network behind its source, or behind a logic cell on the clock path (the test
#            clock muxes); a tree is named by that cell, '-' for the source
#   branch   the sinks of a tree taken by the clock gates on their path within that tree:
#            all             every sink of the tree ('*' as tree: every sink of the clock)
#            always_on       no clock gate on the path
#            always_on_gated a first gate that is not a unit root gate (the register-level gates of the always-on group);
#                            always_on_gated:GATE the same behind GATE alone
#            root:GATE       behind the unit root gate GATE, register-level gates below it included
#            gated           behind any unit root gate
#            register_level  behind a unit root gate and at least one more gate
#   arrival  of the rising transition at the sink pin, with the mode's derates, late (max) and early (min); the
#            insertion delay is the arrival less the time of the clock edge at the source
#   slew     the largest slew (max of rise and fall, late) at the pins on the paths from the chip side of the pad to
#            the branch's sinks, sink pins included; the board net between port and pad is given apart
#   cells    the cells that serve only the branch's sinks, by kind (pad, buffer, inverter, gate, logic) and type

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock tree report: setting $name is not given"
    }
    return $::env($name)
}

set db [need CLOCK_DB]
set spef [need CLOCK_SPEF]
set mode [need CLOCK_MODE]
set sdc [need CLOCK_SDC]
set corner [need CLOCK_CORNER]
set root_gates [need CLOCK_ROOT_GATES]
set tsv [need CLOCK_TSV]
set liberty [need CLOCK_LIBERTY]
foreach file [concat [list $db $spef $sdc] $liberty] {
    if {![file readable $file]} {
        error "clock tree report: cannot read $file"
    }
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

read_db $db
foreach file $liberty {
    read_liberty $file
}
# inputs of a gate that carry one signal are timed one by one, as the flow and sign-off time them
set_joint_inputs 0
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

# records of the TSV, written only once every check has passed
set records {}
proc record {args} {
    lappend ::records [join $args "\t"]
}
proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}
proc fail {message} {
    puts "clock tree report $::mode $::corner: FAIL $message"
    exit 1
}

record meta mode $mode
record meta corner $corner
record meta database $db
record meta spef $spef
record meta constraints $sdc
foreach file $liberty {
    record meta liberty $file
}
record meta root_gates $root_gates

# nets that the SPEF does not annotate, in full or in part
# The extraction leaves the pad nets, which have no routed wire, to the pins' capacitance. Any other net of a clock
# network must have all its parasitics from the file.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
set partial [dict create]
set counts [dict create]
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> number part]} {
        set section [expr {$part eq "" ? "unannotated" : "partial"}]
        dict set counts $section $number
        continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} continue
    # the report escapes bus brackets in instance names
    dict set $section [string map {\\[ [ \\] ]} $name] 1
}
foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
        fail "the parasitic annotation report gives no count of $section drivers"
    }
    if {[dict size [set $section]] != [dict get $counts $section]} {
        fail "the parasitic annotation report lists [dict size [set $section]] $section drivers, not\
            [dict get $counts $section]"
    }
}

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_full_name $clock}]
}

# the net of a pin, or "" for a pin that no net connects
proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return ""
    }
    return $net
}

# a net with routed wires in the database
proc net_is_wired {net} {
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if {$db_net eq "NULL"} {
        return 0
    }
    return [expr {[$db_net getWire] ne "NULL" || [llength [$db_net getSWires]] > 0}]
}

# cells of the networks, by number: name, type, kind, parent cell (-1 at the source), input and output pin, clock;
# sinks (clock, parent cell, pin, SRAM pin or not); loads where a clock ends; the pins on the board nets; clock nets
# whose parasitics are missing, and those without routed wires
set cells [dict create]
set cell_count 0
set sinks {}
set stops {}
set board_pins {}
set wired_unannotated {}
set unwired_nets {}

# slew in ns, as the timer gives pin properties in the user's units
proc pin_slew {pin} {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
        fail "no slew at [get_full_name $pin]"
    }
    return $slew
}

# check of one driver's net: its parasitics
proc check_net {driver net} {
    if {[dict exists $::partial [get_full_name $driver]]} {
        lappend ::wired_unannotated [get_full_name $net]
        return
    }
    if {![dict exists $::unannotated [get_full_name $driver]]} {
        return
    }
    if {[net_is_wired $net]} {
        lappend ::wired_unannotated [get_full_name $net]
    } else {
        lappend ::unwired_nets [get_full_name $net]
    }
}

# the loads of the net of a driver, taken for one clock; parent is the cell of the driver
proc visit {clock driver parent} {
    set net [net_of $driver]
    if {$net eq ""} {
        return
    }
    check_net $driver $net
    set on_board [expr {$parent < 0 && [get_property $driver is_port]}]
    foreach port [get_ports -quiet -of_objects $net] {
        if {$port ne $driver && [get_property $port direction] in {output bidirect}} {
            lappend ::stops [list $clock $parent [get_full_name $port] port output_port]
        }
    }
    foreach load [get_pins -quiet -of_objects $net] {
        if {$load eq $driver || [$load is_top_level_port]
            || [get_property $load direction] ni {input bidirect}} continue
        set inst [get_cells -of_objects $load]
        set lib_cell [$inst liberty_cell]
        if {$lib_cell in {"" NULL}} {
            # a cell with no timing view passes no clock only if it has no output: the bond pads, cover cells on the
            # pad nets
            set master [[sta::sta_to_db_inst $inst] getMaster]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] ne "INPUT"} {
                    fail "[get_full_name $inst] ([$master getName]) on the network of [get_full_name $clock] has\
                        outputs and no Liberty cell"
                }
            }
            lappend ::stops [list $clock $parent [get_full_name $load] [$master getName] no_timing_view]
            continue
        }
        set lib_port [$load liberty_port]
        if {$lib_port ni {"" NULL} && [get_property $lib_port is_register_clock]} {
            set is_macro [expr {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]}]
            lappend ::sinks [list $clock $parent $load $is_macro]
            continue
        }
        if {$on_board} {
            lappend ::board_pins $load
        }
        set outputs {}
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] in {output bidirect} && $pin ne $load
                && [get_full_name $clock] in [clock_names $pin]} {
                lappend outputs $pin
            }
        }
        if {![llength $outputs]} {
            # the clock ends here: at a clock pin that has no register check, at a gate that the mode shuts, or at
            # an input that passes it no further (a mux input deselected by the mode, a data input)
            if {[get_property $lib_cell is_clock_gate]} {
                set reason gate_shut
            } elseif {$lib_port ni {"" NULL} && [get_property $lib_port is_clock]} {
                set reason clock_pin_without_check
            } else {
                set reason not_passed
            }
            lappend ::stops [list $clock $parent [get_full_name $load] [get_property $inst ref_name] $reason]
            continue
        }
        set name [get_full_name $inst]
        if {[dict exists $::visited $name]} {
            lappend ::reconvergent $name
            continue
        }
        dict set ::visited $name 1
        if {[get_property $lib_cell is_clock_gate]} {
            set kind gate
        } elseif {$on_board} {
            set kind pad
        } elseif {[get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $lib_cell is_inverter]} {
            set kind inverter
        } else {
            set kind logic
        }
        foreach output $outputs {
            set id $::cell_count
            incr ::cell_count
            dict set ::cells $id [dict create name $name type [get_property $inst ref_name] kind $kind \
                parent $parent input $load output $output clock [get_full_name $clock]]
            visit $clock $output $id
        }
    }
}

set clocks [all_clocks]
if {![llength $clocks]} {
    fail "the constraints define no clock"
}
foreach clock $clocks {
    set ::visited [dict create]
    set ::reconvergent {}
    set sources [get_property $clock sources]
    if {![llength $sources]} {
        fail "clock [get_full_name $clock] has no source"
    }
    set first_sink [llength $sinks]
    foreach source $sources {
        visit $clock $source -1
    }
    set count [expr {[llength $sinks] - $first_sink}]
    if {$count == 0} {
        fail "clock [get_full_name $clock] reaches no sink"
    }
    record clock [get_full_name $clock] period [format %.4f [get_property $clock period]] \
        sources [join [lmap source $sources {get_full_name $source}] ,] sinks $count
    foreach name $::reconvergent {
        record reconvergent [get_full_name $clock] $name
    }
}

# every register clock pin of the layout must be reached by a clock of the mode
# A clock net cut, a clock lost to a constant or a clock missing from the constraints leaves sinks without a clock,
# which would drop them from the figures without a sign.
set reached [dict create]
foreach sink $sinks {
    dict set reached [get_full_name [lindex $sink 2]] 1
}
set unreached {}
set register_clock_pins 0
foreach inst [get_cells *] {
    set lib_cell [$inst liberty_cell]
    if {$lib_cell in {"" NULL}} continue
    foreach pin [get_pins -of_objects $inst] {
        set lib_port [$pin liberty_port]
        if {$lib_port in {"" NULL} || ![get_property $lib_port is_register_clock]} continue
        incr register_clock_pins
        if {![dict exists $reached [get_full_name $pin]]} {
            lappend unreached [get_full_name $pin]
        }
    }
}
record check register_clock_pins $register_clock_pins
record check unreached_register_clock_pins [llength $unreached]
if {[llength $unreached]} {
    fail "[llength $unreached] of $register_clock_pins register clock pins are reached by no clock of mode $mode,\
        first [lrange [lsort $unreached] 0 4]"
}
if {[dict size $reached] != [llength $sinks]} {
    fail "[expr {[llength $sinks] - [dict size $reached]}] sinks are reached by more than one clock or path"
}
record check wired_clock_nets_without_parasitics [llength $wired_unannotated]
if {[llength $wired_unannotated]} {
    fail "[llength $wired_unannotated] clock nets with routed wires have no parasitics or only a part of them in the\
        SPEF, first\
        [lrange [lsort $wired_unannotated] 0 4]"
}
record check unwired_clock_nets [llength [lsort -unique $unwired_nets]]
foreach net [lsort -unique $unwired_nets] {
    record unwired_net $net
}

# the largest slew from the source to each cell, the board net left out
proc cell_path_slew {id} {
    if {[dict exists $::path_slew $id]} {
        return [dict get $::path_slew $id]
    }
    set cell [dict get $::cells $id]
    set best [list 0.0 ""]
    set parent [dict get $cell parent]
    if {$parent >= 0} {
        set best [cell_path_slew $parent]
    }
    foreach pin [list [dict get $cell input] [dict get $cell output]] {
        if {$pin in $::board_pins} continue
        set slew [pin_slew $pin]
        if {$slew > [lindex $best 0]} {
            set best [list $slew [get_full_name $pin]]
        }
    }
    dict set ::path_slew $id $best
    return $best
}
set path_slew [dict create]

# the sink's arrival and the part of the tree it belongs to
proc latency {vertex minmax} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $minmax]
    if {$path eq "" || $path eq "NULL"} {
        return ""
    }
    set start [$path start_path]
    if {$start eq "" || $start eq "NULL"} {
        return ""
    }
    set edge [$start edge]
    return [list [expr {[$path arrival] - [$start arrival]}] [string match *v* $edge]]
}

set rows [dict create]
set unit_gate_pattern $root_gates
foreach sink $sinks {
    lassign $sink clock parent pin is_macro
    set clock_name [get_full_name $clock]
    set pin_name [get_full_name $pin]
    set pin_clocks [clock_names $pin]
    if {$pin_clocks ne [list $clock_name]} {
        fail "sink $pin_name of $clock_name has the clocks {$pin_clocks}; its arrival cannot be given to one clock"
    }
    set vertex [lindex [$pin vertices] 0]
    set late [latency $vertex max]
    set early [latency $vertex min]
    if {$late eq "" || $early eq ""} {
        fail "sink $pin_name of $clock_name has no arrival"
    }
    # gates from the sink up to the tree's root
    set gates {}
    set tree -
    set id $parent
    while {$id >= 0} {
        set cell [dict get $cells $id]
        set kind [dict get $cell kind]
        if {$kind eq "logic"} {
            set tree [dict get $cell name]
            break
        }
        if {$kind eq "gate"} {
            set gates [linsert $gates 0 [dict get $cell name]]
        }
        set id [dict get $cell parent]
    }
    set parts [list [list * all] [list $tree all]]
    if {![llength $gates]} {
        lappend parts [list $tree always_on]
    } elseif {[string match $unit_gate_pattern [lindex $gates 0]]} {
        lappend parts [list $tree root:[lindex $gates 0]] [list $tree gated]
        if {[llength $gates] > 1} {
            lappend parts [list $tree register_level]
        }
    } else {
        lappend parts [list $tree always_on_gated] [list $tree always_on_gated:[lindex $gates 0]]
    }
    set slew [pin_slew $pin]
    set best [list $slew $pin_name]
    if {$parent >= 0} {
        set upstream [cell_path_slew $parent]
        if {[lindex $upstream 0] > $slew} {
            set best $upstream
        }
    }
    foreach part $parts {
        dict lappend rows [list $clock_name {*}$part] [list $pin_name $parent [lindex $late 0] [lindex $early 0] \
            [lindex $late 1] $best $slew $is_macro]
    }
}

# sinks below each cell, for the cells that serve one branch alone
set below [dict create]
proc count_up {counts parent} {
    upvar $counts table
    set id $parent
    while {$id >= 0} {
        dict incr table $id
        set id [dict get $::cells $id parent]
    }
}
set all_below [dict create]
foreach sink $sinks {
    count_up all_below [lindex $sink 1]
}

foreach key [lsort [dict keys $rows]] {
    lassign $key clock_name tree part
    set members [dict get $rows $key]
    set late_min {}
    set late_max {}
    set sum 0.0
    set early_min ""
    set early_max ""
    set inverted 0
    set best [list 0.0 ""]
    set sink_best [list 0.0 ""]
    set macros 0
    set register_min ""
    set register_max ""
    set counts [dict create]
    foreach member $members {
        lassign $member pin_name parent late early falling slew sink_slew is_macro
        if {$is_macro} {
            incr macros
        } else {
            if {$register_min eq "" || $late < $register_min} {
                set register_min $late
            }
            if {$register_max eq "" || $late > $register_max} {
                set register_max $late
            }
        }
        if {$sink_slew > [lindex $sink_best 0]} {
            set sink_best [list $sink_slew $pin_name]
        }
        if {$late_min eq "" || $late < [lindex $late_min 0]} {
            set late_min [list $late $pin_name]
        }
        if {$late_max eq "" || $late > [lindex $late_max 0]} {
            set late_max [list $late $pin_name]
        }
        set sum [expr {$sum + $late}]
        if {$early_min eq "" || $early < $early_min} {
            set early_min $early
        }
        if {$early_max eq "" || $early > $early_max} {
            set early_max $early
        }
        incr inverted $falling
        if {[lindex $slew 0] > [lindex $best 0]} {
            set best $slew
        }
        count_up counts $parent
    }
    set count [llength $members]
    if {$register_min eq ""} {
        set register_min -
        set register_max -
    } else {
        set register_min [ns $register_min]
        set register_max [ns $register_max]
    }
    record branch $clock_name $tree $part $count [ns [lindex $late_min 0]] [ns [lindex $late_max 0]] \
        [ns [expr {$sum / $count}]] [ns $early_min] [ns $early_max] [format %.4f [lindex $best 0]] [lindex $best 1] \
        [format %.4f [lindex $sink_best 0]] [lindex $sink_best 1] [lindex $late_min 1] [lindex $late_max 1] \
        $inverted $macros $register_min $register_max
    # cells all of whose sinks belong to the branch; a clock's 'all' row takes every cell of its network, those that
    # serve only pins where the clock ends included
    set types [dict create]
    if {$tree eq "*"} {
        dict for {id cell} $cells {
            if {[dict get $cell clock] eq $clock_name} {
                dict incr types [list [dict get $cell kind] [dict get $cell type]]
            }
        }
    } else {
        dict for {id number} $counts {
            if {$number != [dict get $all_below $id]} continue
            set cell [dict get $cells $id]
            dict incr types [list [dict get $cell kind] [dict get $cell type]]
        }
    }
    foreach type [lsort [dict keys $types]] {
        record cells $clock_name $tree $part {*}$type [dict get $types $type]
    }
}

# the board net of each clock, and the loads at which a clock ends
foreach clock $clocks {
    foreach source [get_property $clock sources] {
        record board [get_full_name $clock] [get_full_name $source] [format %.4f [pin_slew $source]]
    }
}
set stops_below [dict create]
foreach stop $stops {
    lassign $stop clock parent pin type reason
    record stop [get_full_name $clock] $pin $type $reason
    count_up stops_below $parent
}

# cells of the networks that reach no sink: those that serve only pins where the clock ends, and those that serve
# nothing
set idle 0
set stop_only 0
dict for {id cell} $cells {
    if {[dict exists $all_below $id]} continue
    if {[dict exists $stops_below $id]} {
        incr stop_only
        record stop_only_cell [dict get $cell clock] [dict get $cell name] [dict get $cell type]
    } else {
        incr idle
        record idle_cell [dict get $cell clock] [dict get $cell name] [dict get $cell type]
    }
}
record check cells_serving_only_stops $stop_only
record check cells_without_loads $idle

file mkdir [file dirname $tsv]
set out [open $tsv.part w]
puts $out "# clock tree report of mode $mode at corner $corner, written by flow/clock_tree_report.tcl"
foreach line $records {
    puts $out $line
}
puts $out "end\t[llength $records]"
close $out
file rename -force $tsv.part $tsv
puts "clock tree report $mode $corner: [llength $clocks] clocks, [llength $sinks] sinks, $cell_count network cells,\
    [llength $records] records in $tsv"
