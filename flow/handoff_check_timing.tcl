# read-back of the timing views at one corner, in OpenSTA
# HANDOFF_CHECK=flat links the hand-off netlist with the corner's cell views, reads the corner's SPEF and the hand-off
# SDC of the mode that the Liberty model is of (HANDOFF_SDC, board driver included, as sign-off reads the project's
# constraints), records each port's worst setup and hold slack, and compares the slack at each port of
# HANDOFF_SIGNOFF_PORTS with the slack that the sign-off run reported for the same mode and corner (its timing report
# HANDOFF_SIGNOFF_REPORT, the per-end lines 'slack SIDE CHECK IS_PORT SLACK END START').
# Before it compares, the flat check confirms that the sign-off run is of the same layout: its report
# (HANDOFF_SIGNOFF_RUN, the run's report.json) must record the sum of the final DEF (HANDOFF_DEF) that the hand-off
# views come from (flow/handoff_check_run.py). At the asynchronous inputs HANDOFF_ASYNC_INPUTS the flat check finds
# the worst late path to be the constraints' bound (set_max_delay) and requires it met.
# HANDOFF_CHECK=model links a board netlist of one instance of the chip's Liberty model, times it with the same
# port constraints, board driver included, and compares each port's worst slack with the flat one. At an
# asynchronous input it requires instead that the model has no clock check (no timing group at the pin in the
# Liberty text, and no timed path from the port on the board) and that the flat netlist met the port's bound.
# Every finding is printed as a line that starts with "handoff check"; the script ends with an error if any fails.
set corner $::env(HANDOFF_CORNER)
set check $::env(HANDOFF_CHECK)
set tolerance_ns $::env(HANDOFF_TOLERANCE_NS)
set async_inputs $::env(HANDOFF_ASYNC_INPUTS)
set failures 0

proc finding {ok text} {
    puts "handoff check [expr {$ok ? {pass} : {FAIL}}] $::corner: $text"
    if {!$ok} {
        incr ::failures
    }
}

# ports of the netlist, from its module header: name, direction and width, in order
proc netlist_ports {netlist} {
    set ports {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> dir range msb lsb name]} {
            if {$range eq ""} {
                lappend ports [list $name $dir ""]
            } else {
                lappend ports [list $name $dir "\[$msb:$lsb\]"]
            }
        }
        if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    }
    close $file
    return $ports
}

# port-level constraints: the commands of an SDC that name no pin, cell or net of the chip's inside
proc port_constraints {source target} {
    set in [open $source]
    set out [open $target w]
    set command ""
    set kept 0
    set dropped 0
    while {[gets $in line] >= 0} {
        append command $line "\n"
        if {[string index $line end] eq "\\"} continue
        if {[regexp {get_pins|get_cells|get_nets|current_design} $command]} {
            incr dropped
        } elseif {[string trim $command] ne ""} {
            puts -nonewline $out $command
            incr kept
        }
        set command ""
    }
    close $in
    close $out
    return [list $kept $dropped]
}

# worst setup and hold slack of the paths from each input and to each output that is not a clock source
proc port_slacks {} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set slacks [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_sources} continue
        set direction [get_property $port direction]
        foreach delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay -unconstrained]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -unconstrained]
            }
            set worst ""
            foreach path_end $paths {
                if {[$path_end is_unconstrained]} continue
                set slack [expr {[$path_end slack] * 1e9}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne ""} {
                dict set slacks "$name $delay" $worst
            }
        }
    }
    return $slacks
}

# the text of the group pin("NAME") { ... } of a Liberty file, or "" where there is none
proc liberty_pin_group {text name} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
        return ""
    }
    set open [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        set character [string index $text $index]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return [string range $text $start $index]
            }
        }
    }
    error "the group pin(\"$name\") does not close"
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# slack at output ports from a sign-off timing report: {"PORT max" SLACK "PORT min" SLACK}, or the word unreadable
# with a failed finding where the report is missing or cut off
# The report is tab-separated and ends with the line 'end'. An output port's late and early checks are the lines
# 'slack max output setup 1 SLACK PORT START' and 'slack min output hold 1 SLACK PORT START'; a port with more than one
# line on a side, or a line at a named port that does not parse, stops the check.
proc signoff_port_slacks {report ports} {
    if {![file isfile $report]} {
        finding 0 "sign-off report $report: missing"
        return unreadable
    }
    set lines [split [string trimright [read_text $report] "\n"] "\n"]
    if {[lindex $lines end] ne "end"} {
        finding 0 "sign-off report $report: cut off, it ends without its end line"
        return unreadable
    }
    set found [dict create]
    set number 0
    foreach line $lines {
        incr number
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 5] ni $ports} continue
        lassign $fields kind delay check is_port slack port start
        set expected {max {output setup} min {output hold}}
        if {[llength $fields] != 7 || $delay ni {max min} || $check ne [dict get $expected $delay] || $is_port ne "1"
            || ![string is double -strict $slack]} {
            error "sign-off report $report line $number does not parse as the $delay slack at port $port: $line"
        }
        if {[dict exists $found "$port $delay"]} {
            error "sign-off report $report line $number: a second $delay slack line at port $port"
        }
        dict set found "$port $delay" $slack
    }
    set expected_lines [expr {2 * [llength $ports]}]
    finding [expr {[dict size $found] == $expected_lines}] \
        "sign-off report $report: [dict size $found] of $expected_lines slack lines at [join $ports {, }]"
    return $found
}

if {[info commands sta::set_thread_count] ne ""} {
    sta::set_thread_count $::env(THREADS)
}
file mkdir $::env(HANDOFF_WORK)
set port_sdc $::env(HANDOFF_WORK)/ports_$corner.sdc
set port_file $::env(HANDOFF_WORK)/port_slacks_$corner.txt

if {$check eq "flat"} {
    foreach file $::env(HANDOFF_LIBERTY) {
        read_liberty $file
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design avs_chip
    finding 1 "netlist linked: [llength [get_cells *]] cells, [llength [get_ports *]] ports"

    # parasitics: every driver annotated but those of the port nets between a bond pad and its pad cell, which have
    # no wire (the two abut) and which sign-off, like the SPEF, leaves to their pins' capacitance: an input port, or
    # the pad pin of a pad cell
    read_spef $::env(HANDOFF_SPEF)
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "report_parasitic_annotation printed no count of unannotated drivers"
    }
    set port_nets 0
    set others {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
            incr port_nets
        } elseif {[string match "*/pad" $name]} {
            incr port_nets
        } else {
            lappend others $name
        }
    }
    finding [expr {$port_nets == $unannotated && $partial == 0 && [llength $others] == 0}] \
        "SPEF read: $unannotated unannotated drivers, $port_nets of them on port nets between bond pad and pad cell\
        ([llength [get_ports *]] ports), [llength $others] others [lrange $others 0 4]; $partial partly annotated"

    # the hand-off SDC of the model's mode, with the board driver on every input: the clock inputs' driver delay and
    # slew are part of each register's clock arrival, as in sign-off. The same less everything inside the chip, board
    # driver kept, times the board netlist of the model.
    set handoff_sdc $::env(HANDOFF_SDC)
    set drivers [llength [regexp -all -inline -line {^set_driving_cell } [read_text $handoff_sdc]]]
    finding [expr {$drivers > 0}] "hand-off SDC [file tail $handoff_sdc]: $drivers set_driving_cell commands"
    read_sdc $handoff_sdc
    puts [format "handoff check %s: flat netlist on the hand-off SDC: worst setup %.3f ns, worst hold %.3f ns" \
        $corner [sta::worst_slack -max] [sta::worst_slack -min]]
    lassign [port_constraints $handoff_sdc $port_sdc] kept dropped
    puts "handoff check $corner: port constraints: $kept commands kept, $dropped that name the chip's inside left out"

    set slacks [port_slacks]

    # the asynchronous inputs: the worst late path from each is the constraints' bound, and it is met
    foreach port $async_inputs {
        set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
        if {$path_end eq "" || [$path_end is_unconstrained]} {
            finding 0 "$port: asynchronous input without a timed path in the flat netlist"
            continue
        }
        set slack [expr {[$path_end slack] * 1e9}]
        finding [expr {[$path_end is_path_delay] && $slack >= 0}] [format \
            "%s: asynchronous input, worst late path %s with slack %.3f ns in the flat netlist" $port \
            [expr {[$path_end is_path_delay] ? "bound by set_max_delay" : "not bound by set_max_delay"}] $slack]
    }

    set file [open $port_file w]
    dict for {key slack} $slacks {
        puts $file "$key $slack"
    }
    close $file
    puts "handoff check $corner: [dict size $slacks] port slacks of the flat netlist written to $port_file"

    # the sign-off run is of the layout that the hand-off views come from
    set run_ok [expr {![catch {exec python3 flow/handoff_check_run.py --report $::env(HANDOFF_SIGNOFF_RUN) \
        --def-file $::env(HANDOFF_DEF) --def-key $::env(HANDOFF_DEF)} run_text]}]
    finding $run_ok "sign-off run [file dirname $::env(HANDOFF_SIGNOFF_RUN)]: [lindex [split $run_text "\n"] 0]"

    # the flat netlist against sign-off at the named ports: each port's setup and hold slack must be within the
    # tolerance of the slack in the sign-off run's report; a missing report, a report without its end line, or a
    # port without its one line on either side fails
    set report $::env(HANDOFF_SIGNOFF_REPORT)
    set signoff [signoff_port_slacks $report $::env(HANDOFF_SIGNOFF_PORTS)]
    set compared $::env(HANDOFF_SIGNOFF_PORTS)
    if {$signoff eq "unreadable"} {
        set compared {}
    }
    foreach port $compared {
        foreach {delay side} {max setup min hold} {
            set key "$port $delay"
            if {![dict exists $signoff $key]} {
                finding 0 "$port $side: the sign-off report $report has no line 'slack $delay output $side' at $port"
                continue
            }
            if {![dict exists $slacks $key]} {
                finding 0 "$port $side: the flat netlist has no path"
                continue
            }
            set flat [dict get $slacks $key]
            set reported [dict get $signoff $key]
            set difference [expr {$flat - $reported}]
            finding [expr {abs($difference) <= $tolerance_ns}] [format \
                "%s %s: flat netlist %.3f ns, sign-off %.3f ns, difference %+.3f ns (tolerance %.3f)" \
                $port $side $flat $reported $difference $tolerance_ns]
        }
    }
} elseif {$check eq "model"} {
    foreach file $::env(HANDOFF_LIBERTY) {
        read_liberty $file
    }
    read_liberty $::env(HANDOFF_MODEL)
    set model_cell [get_lib_cells -quiet avs_chip_$corner/avs_chip]
    finding [expr {[llength $model_cell] == 1}] "Liberty model read: library avs_chip_$corner, cell avs_chip"

    # board netlist: one chip, each port wired to a board port of the same name
    set ports [netlist_ports $::env(HANDOFF_NETLIST)]
    set board $::env(HANDOFF_WORK)/board_$corner.v
    set file [open $board w]
    puts $file "module board ([join [lmap port $ports {lindex $port 0}] {, }]);"
    foreach port $ports {
        lassign $port name dir range
        puts $file "  $dir $range $name;"
    }
    puts $file "  avs_chip u_chip ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $board
    link_design board
    set model_pins [llength [get_pins u_chip/*]]
    set netlist_bits 0
    foreach port $ports {
        lassign $port name dir range
        if {$range eq ""} {
            incr netlist_bits
        } else {
            regexp {\[(\d+):(\d+)\]} $range -> msb lsb
            incr netlist_bits [expr {abs($msb - $lsb) + 1}]
        }
    }
    finding [expr {$model_pins == $netlist_bits}] "board linked: the model has $model_pins pins, the netlist $netlist_bits port bits"

    read_sdc $port_sdc
    set model_slacks [port_slacks]

    set flat_slacks [dict create]
    set file [open $port_file]
    while {[gets $file line] >= 0} {
        dict set flat_slacks "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
    }
    close $file

    # the asynchronous inputs: no clock check in the model, and the bound met in the flat netlist
    set model_text [read_text $::env(HANDOFF_MODEL)]
    foreach port $async_inputs {
        set group [liberty_pin_group $model_text $port]
        set arcs [regexp -all {\mtiming\s*\(} $group]
        set board_paths [expr {[dict exists $model_slacks "$port max"] + [dict exists $model_slacks "$port min"]}]
        set bound [expr {[dict exists $flat_slacks "$port max"] ? [dict get $flat_slacks "$port max"] : ""}]
        finding [expr {$group ne "" && $arcs == 0 && $board_paths == 0 && $bound ne "" && $bound >= 0}] [format \
            "%s: asynchronous input: %s, %d timing group(s) at the pin in the model, %d timed path(s) on the board;\
            the flat netlist's bound %s" $port [expr {$group eq "" ? "no pin in the model" : "pin in the model"}] \
            $arcs $board_paths [expr {$bound eq "" ? "has no path" : [format "met by %.3f ns" $bound]}]]
    }

    set compared 0
    set worst_difference 0.0
    dict for {key flat} $flat_slacks {
        if {[lindex $key 0] in $async_inputs} continue
        if {![dict exists $model_slacks $key]} {
            finding 0 "$key: the flat netlist has a path, the model none"
            continue
        }
        set difference [expr {[dict get $model_slacks $key] - $flat}]
        if {abs($difference) > abs($worst_difference)} {
            set worst_difference $difference
        }
        incr compared
        if {abs($difference) > $tolerance_ns} {
            finding 0 [format "%s: model %.3f ns, flat %.3f ns" $key [dict get $model_slacks $key] $flat]
        }
    }
    dict for {key model} $model_slacks {
        if {[lindex $key 0] in $async_inputs} continue
        if {![dict exists $flat_slacks $key]} {
            finding 0 "$key: the model has a path, the flat netlist none"
        }
    }
    finding [expr {$compared > 0 && abs($worst_difference) <= $tolerance_ns}] [format \
        "%d port slacks compared, model against flat netlist, largest difference %+.3f ns (tolerance %.3f)" \
        $compared $worst_difference $tolerance_ns]
} else {
    error "HANDOFF_CHECK is $check: flat or model"
}

if {$failures > 0} {
    error "$failures finding(s) failed"
}
puts "handoff check $corner: $check passed"
