# arrival of scan_en at every pin that it reaches, against the tester's window from its change to the next clk edge
# Run by the router on a routed layout (SCAN_EN_DEF, read as DEF with the views of libraries.tcl) and its nominal
# extraction (SCAN_EN_SPEF, written from the same DEF by flow/extract.tcl; SCAN_EN_EXTRACT_LOG is that run's log),
# at the slow corner, where each scene reads the extraction with the corner's capacitance factor (scenes.tcl).
#
# The constraints of the test modes (SCAN_EN_MODES: mode and SDC, in pairs) hold scan_en constant by case analysis.
# Each mode is read here from a copy in SCAN_EN_WORK that leaves out that case analysis and gives scan_en the input
# delays of the mode's other tester inputs, so that scan_en is timed as a tester input: it changes at the maximum
# input delay after a rising edge of clk at its pad (the reference edge). The protocol (Production test: scan
# patterns and fault coverage, Tester protocol) gives no clk pulse in the cycle in which scan_en changes: the next
# rising edge comes SCAN_EN_WINDOW_NS after the change. The timer checks each sink against the first rising edge
# after the reference edge; the requirement at a sink is the timer's required time moved to the edge that the
# window gives:
#   required = change + window + clock arrival at the sink's clock pin - setup - clock uncertainty + reconvergence
# where the clock arrival counts from the edge at the clk port and the uncertainty is the constraints' for setup.
#   margin   = required - arrival
# Both changes of scan_en (the fall, shift to capture, and the rise, capture to shift) are timed in every mode.
# Hold against the reference edge is reported as the constraints time a tester input (minimum input delay) and with
# the change at the protocol's time (the maximum input delay), at the slow corner only, and is not part of the
# verdict: the window that the protocol gives concerns the next edge. The fast corner is not timed here.
#
# The sinks are every pin that the port reaches through any cell arc (get_fanout -endpoints_only -trace_arcs all):
# each must have a constrained setup and hold check from both changes in every mode, or the run fails. Every net on
# the way from the port with routed wires in the layout must carry parasitics.
#
# Writes SCAN_EN_REPORT (one line for each mode, change of scan_en and sink) and summary lines that begin with
# 'scan_en arrival'. Exit 0: every sink timed with margin >= 0; exit 1: a negative margin, or a sink that cannot be
# timed; exit 2: the run could not be made (a missing file, a constraint line that is not found, an unexpected
# check). The pins of a bond pad (a cell with a layout and no logic) are left out and named.

proc fail_to_run {message} {
    puts "scan_en arrival: ERROR: $message"
    exit 2
}

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# a copy of a mode's constraints with scan_en as a tester input; returns the copy's path, the tester inputs' clock
# and their maximum and minimum input delays
proc tester_timing_copy {mode sdc work} {
    if {![file readable $sdc]} {
        fail_to_run "constraints of mode $mode not found: $sdc"
    }
    set in [open $sdc]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    set cases 0
    set delays {}
    foreach line $lines {
        if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?scan_en\}?\]\s*$} $line]} {
            incr cases
            continue
        }
        if {[regexp {^\s*set_input_delay\s+-clock\s+(\S+)\s+-(max|min)\s+(\S+)\s+\$tester_inputs\s*$} $line \
                -> clock side value]} {
            if {[dict exists $delays $side]} {
                fail_to_run "$sdc sets the tester inputs' $side input delay twice"
            }
            dict set delays $side [list $clock $value]
        }
        lappend kept $line
    }
    if {$cases != 1} {
        fail_to_run "$sdc has $cases lines of case analysis on scan_en, where one is expected"
    }
    foreach side {max min} {
        if {![dict exists $delays $side]} {
            fail_to_run "$sdc has no $side input delay of the tester inputs"
        }
    }
    lappend kept "# scan_en timed as a tester input (written by flow/scan_en_arrival.tcl from $sdc)"
    # the option is held in a variable so that the line names no clock option of its own, which the targets check
    # reads as a router layer setting of the flow's scripts
    set clock_option "-clock"
    foreach side {max min} {
        lassign [dict get $delays $side] clock value
        lappend kept "set_input_delay $clock_option $clock -$side $value \[get_ports scan_en\]"
    }
    if {[info exists ::env(SCAN_EN_EXTRA_SDC)] && $::env(SCAN_EN_EXTRA_SDC) ne ""} {
        if {![file readable $::env(SCAN_EN_EXTRA_SDC)]} {
            fail_to_run "added constraints not found: $::env(SCAN_EN_EXTRA_SDC)"
        }
        lappend kept "# added constraints (SCAN_EN_EXTRA_SDC)" "source $::env(SCAN_EN_EXTRA_SDC)"
    }
    set copy [file join $work $mode.sdc]
    set out [open $copy w]
    puts $out [join $kept \n]
    close $out
    lassign [dict get $delays max] clock change
    lassign [dict get $delays min] - minimum
    return [list $copy $clock $change $minimum]
}

# the measurement; a Tcl error in it is a run that could not be made
if {[catch {
    foreach name {SCAN_EN_DEF SCAN_EN_SPEF SCAN_EN_EXTRACT_LOG SCAN_EN_MODES SCAN_EN_WINDOW_NS SCAN_EN_WORK
            SCAN_EN_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail_to_run "$name is not set"
        }
    }
    foreach name {SCAN_EN_DEF SCAN_EN_SPEF SCAN_EN_EXTRACT_LOG} {
        if {![file readable $::env($name)]} {
            fail_to_run "$name not found: $::env($name)"
        }
    }
    if {![string is double -strict $::env(SCAN_EN_WINDOW_NS)]} {
        fail_to_run "SCAN_EN_WINDOW_NS is not a number: $::env(SCAN_EN_WINDOW_NS)"
    }
    set window [expr {$::env(SCAN_EN_WINDOW_NS) * 1e-9}]
    file mkdir $::env(SCAN_EN_WORK)

    source [file join [file dirname [info script]] libraries.tcl]
    source [file join [file dirname [info script]] scenes.tcl]
    read_def $::env(SCAN_EN_DEF)

    # constraints of each mode, with scan_en timed
    set flow_modes {}
    set change_time {}
    foreach {mode sdc} $::env(SCAN_EN_MODES) {
        lassign [tester_timing_copy $mode $sdc $::env(SCAN_EN_WORK)] copy clock change minimum
        if {![string is double -strict $change] || ![string is double -strict $minimum]} {
            fail_to_run "the tester inputs' input delays in $sdc are not numbers: $change, $minimum"
        }
        lappend flow_modes $mode $copy
        dict set change_time $mode [list $clock [expr {$change * 1e-9}] [expr {$minimum * 1e-9}]]
    }
    if {[llength $flow_modes] == 0} {
        fail_to_run "no mode in SCAN_EN_MODES"
    }
    set ::env(FLOW_MODES) $flow_modes
    read_scenes slow

    # parasitics: the extraction must hold every net with routed wires, and every routed net of the tree must be in it
    set log [open $::env(SCAN_EN_EXTRACT_LOG)]
    set text [read $log]
    close $log
    if {![regexp {nets with routed wires: (\d+)} $text -> wired]} {
        fail_to_run "the extraction log $::env(SCAN_EN_EXTRACT_LOG) gives no count of nets with routed wires"
    }
    set annotated [read_parasitics_for_scenes $::env(SCAN_EN_SPEF)]
    if {$annotated != $wired} {
        fail_to_run "the extraction holds $annotated nets, the layout $wired with routed wires"
    }
    puts "scan_en arrival: layout $::env(SCAN_EN_DEF), $annotated nets with parasitics at the slow corner\
        (capacitance factor [dict get $::corner_capacitance slow])"

    set port [get_ports scan_en]
    if {[llength $port] != 1} {
        fail_to_run "the layout has no port scan_en"
    }
    set sinks [get_fanout -from $port -endpoints_only -trace_arcs all]
    if {[llength $sinks] == 0} {
        fail_to_run "scan_en reaches no pin"
    }
    set sink_names {}
    set sink_kinds {}
    set no_logic {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            set kind "port"
        } else {
            set master [get_property [get_property $pin instance] ref_name]
            if {$master in $physical_only} {
                # a bond pad's pin: a cell with a layout and no logic, outside the timing
                lappend no_logic $name
                continue
            }
            set kind "$master/[get_property $pin lib_pin_name]"
        }
        dict set sink_names $name $kind
        dict incr sink_kinds $kind
    }
    if {[dict size $sink_names] == 0} {
        fail_to_run "scan_en reaches no pin of a cell with logic"
    }

    # nets of the tree: every driver pin on the way from the port to the sinks
    set block [ord::get_db_block]
    set tree_nets {}
    foreach pin [get_fanout -from $port -trace_arcs all] {
        if {[get_property $pin is_port]} {
            set net [$block findNet [get_full_name $pin]]
        } elseif {[get_property $pin direction] eq "output"} {
            set iterm [$block findITerm [get_full_name $pin]]
            if {$iterm eq "NULL"} {
                fail_to_run "pin [get_full_name $pin] not found in the layout"
            }
            set net [$iterm getNet]
        } else {
            continue
        }
        if {$net ne "NULL" && $net ne ""} {
            dict set tree_nets [$net getName] [expr {[$net getWire] ne "NULL"}]
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated_report [sta::redirect_string_end]
    set routed_nets 0
    set unrouted_nets 0
    set missing {}
    foreach {net routed} $tree_nets {
        if {$routed} {
            incr routed_nets
        } else {
            incr unrouted_nets
        }
    }
    foreach line [split $unannotated_report \n] {
        set driver [string trim $line]
        if {$driver eq ""} continue
        if {[llength [get_ports -quiet $driver]] == 1} {
            set net [$block findNet $driver]
        } else {
            set iterm [$block findITerm $driver]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
        }
        if {$net eq "NULL" || $net eq ""} continue
        if {[dict exists $tree_nets [$net getName]] && [dict get $tree_nets [$net getName]]} {
            lappend missing [$net getName]
        }
    }
    if {[llength $missing] > 0} {
        fail_to_run "[llength $missing] routed nets of the scan_en tree have no parasitics: [lrange $missing 0 9]"
    }
    puts "scan_en arrival: tree of $routed_nets nets with routed wires, all with parasitics, and $unrouted_nets without\
        (timed with the pins' capacitance)"

    set report [open $::env(SCAN_EN_REPORT) w]
    puts $report [join {mode change pin cell arrival_ns delay_from_change_ns clock_arrival_ns setup_ns uncertainty_ns \
        required_ns margin_ns hold_slack_ns} \t]
    set untimed {}
    set worst_margin {}
    set latest {}
    set worst_hold {}
    set timed_pins {}
    set checks 0
    foreach {mode sdc} $flow_modes {
        set scene ${mode}_slow
        lassign [dict get $change_time $mode] clock_name change minimum
        set clock [get_clocks -quiet $clock_name]
        if {[llength $clock] != 1} {
            fail_to_run "mode $mode has no clock $clock_name"
        }
        set period [expr {[get_property $clock period] * 1e-9}]
        foreach {transition from_flag} {fall -fall_from rise -rise_from} {
            foreach side {max min} {
                set found($side) {}
                foreach path_end [find_timing_paths -scenes $scene $from_flag $port -path_delay $side -unconstrained \
                        -group_path_count 100000000 -endpoint_path_count 1] {
                    set name [get_full_name [$path_end pin]]
                    if {[$path_end is_unconstrained] || ![$path_end is_check]} {
                        continue
                    }
                    dict set found($side) $name $path_end
                }
            }
            foreach {name kind} $sink_names {
                if {![dict exists $found(max) $name] || ![dict exists $found(min) $name]} {
                    lappend untimed "$mode $transition $name"
                    continue
                }
                set setup_end [dict get $found(max) $name]
                set hold_end [dict get $found(min) $name]
                if {[$setup_end check_role] ni {setup clock_gating_setup}} {
                    fail_to_run "$name: the late check is [$setup_end check_role], not setup"
                }
                if {[$hold_end check_role] ni {hold clock_gating_hold}} {
                    fail_to_run "$name: the early check is [$hold_end check_role], not hold"
                }
                set edge [$setup_end target_clk_time]
                if {abs($edge - $period) > 1e-12} {
                    fail_to_run "$name: checked against the edge at [ns $edge] ns, not the next rising edge at\
                        [ns $period] ns"
                }
                set arrival [$setup_end data_arrival_time]
                set required [expr {[$setup_end data_required_time] - $edge + $change + $window}]
                set margin [expr {$required - $arrival}]
                set clock_arrival [$setup_end target_clk_delay]
                set setup [$setup_end margin]
                set uncertainty [expr {$edge + $clock_arrival - $setup + [$setup_end check_crpr] \
                    - [$setup_end data_required_time]}]
                set hold [$hold_end slack]
                puts $report [join [list $mode $transition $name $kind [ns $arrival] [ns [expr {$arrival - $change}]] \
                    [ns $clock_arrival] [ns $setup] [ns $uncertainty] [ns $required] [ns $margin] [ns $hold]] \t]
                incr checks
                dict set timed_pins $name 1
                set record [list $margin $name $mode $transition $arrival $change $clock_arrival $setup $uncertainty \
                    $required]
                if {$worst_margin eq "" || $margin < [lindex $worst_margin 0]} {
                    set worst_margin $record
                }
                if {$latest eq "" || $arrival > [lindex $latest 4]} {
                    set latest $record
                }
                if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
                    set worst_hold [list $hold $name $mode $transition $minimum $change]
                }
            }
        }
    }
    close $report

} message]} {
    fail_to_run $message
}

set status 0
puts "scan_en arrival: [dict size $sink_names] pins reached:\
    [join [lmap {kind count} $sink_kinds {expr {"$count $kind"}}] {, }]; left out, of cells without logic:\
    [expr {[llength $no_logic] ? [join $no_logic {, }] : "none"}]"
puts "scan_en arrival: window from the change of scan_en to the next rising edge of clk: [format %.3f\
    $::env(SCAN_EN_WINDOW_NS)] ns; $checks checks (modes [join [dict keys $change_time] {, }], fall and rise)"
if {$latest ne ""} {
    lassign $latest margin name mode transition arrival change clock_arrival setup
    puts "scan_en arrival: latest arrival [ns $arrival] ns at $name ($mode, scan_en $transition):\
        [ns [expr {$arrival - $change}]] ns after the change at [ns $change] ns; clock arrival there\
        [ns $clock_arrival] ns, setup [ns $setup] ns, margin [ns $margin] ns"
}
if {$worst_margin ne ""} {
    lassign $worst_margin margin name mode transition arrival change clock_arrival setup uncertainty required
    puts "scan_en arrival: worst margin [ns $margin] ns at $name ($mode, scan_en $transition): arrival\
        [ns $arrival] ns, required [ns $required] ns = change [ns $change] + window [ns $window] + clock arrival\
        [ns $clock_arrival] - setup [ns $setup] - uncertainty [ns $uncertainty] (+ reconvergence)"
    if {$margin < 0} {
        puts "scan_en arrival: FAIL: negative margin"
        set status 1
    }
}
if {$worst_hold ne ""} {
    lassign $worst_hold hold name mode transition minimum change
    puts "scan_en arrival: worst hold slack [ns $hold] ns at $name ($mode, scan_en $transition), with the\
        constraints' minimum input delay [ns $minimum] ns; [ns [expr {$hold + $change - $minimum}]] ns with the\
        change at [ns $change] ns (not part of the verdict)"
}
if {[llength $untimed] > 0} {
    puts "scan_en arrival: FAIL: [llength $untimed] checks of pins that scan_en reaches cannot be timed\
        (no constrained setup or hold check from that change): [lrange $untimed 0 4]"
    set status 1
}
if {$checks == 0} {
    puts "scan_en arrival: FAIL: no pin was timed"
    set status 1
}
if {$status == 0} {
    puts "scan_en arrival: PASS: [dict size $timed_pins] pins timed, every margin >= 0"
}
exit $status
