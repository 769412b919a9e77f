# timing views by corner
# libraries.tcl has read the slow corner; the others come on top, and each scene names its own views.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# capacitance of the extracted wires at each corner, as a factor on the nominal extraction
# The extraction rules that the flow and sign-off take (the kit's OpenRCX rules) are nominal. The slow corner reads
# the extracted capacitance 12% higher (maximum RC) and the fast corner 12% lower (minimum RC), as sign-off reads its
# own extraction: its SPEF of each corner gives C_UNIT 1.12 PF, 1 PF and 0.88 PF (run signoff-6).
set corner_capacitance {slow 1.12 typical 1.0 fast 0.88}

# folder of the stage scripts, for the extraction script
set flow_scripts [file dirname [file normalize [info script]]]

proc corner_libraries {corner} {
    lassign [dict get $::corner_views $corner] cells pads macros
    set files [list [liberty_view cells $cells] [liberty_view pads $pads]]
    foreach master $::sram_masters {
        lappend files [liberty_view macros ${master}_$macros]
    }
    return $files
}

# one scene for each mode and corner
# FLOW_MODES pairs each mode with its constraints. They are read once the tree stands, so port budgets that count
# from the clock arrival follow the tree, and every clock is propagated.
proc read_scenes {{corners {slow fast}}} {
    foreach corner $corners {
        if {$corner eq "slow"} continue
        foreach file [corner_libraries $corner] {
            read_liberty $file
        }
    }
    set ::clock_tree_built 1
    set ::scenes {}
    foreach {mode sdc} $::env(FLOW_MODES) {
        read_sdc -mode $mode $sdc
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
            lappend ::scenes ${mode}_$corner
            dict set ::scene_corner ${mode}_$corner $corner
        }
    }
    foreach {mode sdc} $::env(FLOW_MODES) {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
}

# worst setup and hold slack and total negative slack of each scene
# Setup is also given for the worst path that does not end on a scan input: in the functional mode a scan input is
# not selected, but the timer still checks the one behind each lockup latch, where a chain passes between
# asynchronous clocks.
proc worst_setup_off_scan {scene} {
    foreach path_end [find_timing_paths -scenes $scene -path_delay max -group_path_count 20 -sort_by_slack] {
        if {![string match */SCD [get_full_name [$path_end pin]]]} {
            return [expr {[$path_end slack] * 1e9}]
        }
    }
    return [sta::worst_slack -max -scene $scene]
}

proc report_scenes {label} {
    foreach scene $::scenes {
        puts [format "timing %-22s %-14s setup %7.3f ns (%7.3f off scan inputs)  tns %9.3f ns  hold %7.3f ns  tns %8.3f ns" \
            $label $scene [sta::worst_slack -max -scene $scene] [worst_setup_off_scan $scene] \
            [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene] \
            [sta::total_negative_slack -min -scene $scene]]
    }
}

# extracted parasitics
# Sign-off extracts the routed layout afresh with OpenROAD's extractor, from the DEF, the platform's LEF and the
# kit's rules, with the technology LEF's via resistances (20 ohms a cut on Via1 to Via4, 22 on Cont). The flow
# extracts the same way, so that its repairs work on the parasitics that sign-off will read. Three things in the
# router's own extraction had put its figures apart from sign-off's on the layout of run backend-9:
# - it gave every pad net the metal of the pad's and the bond pad's pins, 1.62 pF, where sign-off extracts only
#   nets with routed wires and times a pad net by the pins' capacitance alone; on the clk pad's net that made the
#   board's driver 0.92 ns slower, which the launch of every path to an output port pays and a register's capture
#   does not win back there, and irq's pad drove 11.6 pF in place of 10 (0.26 ns);
# - it took the via resistances from the database, where the platform's wire estimates had set them ten times
#   lower (2 ohms a cut);
# - its engine reads about 2% more capacitance than OpenROAD's on the same wires, some 0.1 ns on the longest paths,
#   and its older versions (set_extraction_version) still about 1%.
# Without the corners' factors the flow read the slow corner 12% light on wire capacitance as well.
# The nominal extraction is written as SPEF, and each scene reads a copy whose capacitance unit carries its
# corner's factor, as sign-off reads each corner.
proc extract_for_scenes {spef} {
    set stem [file rootname $spef]
    write_def $stem.def
    set ::env(EXTRACT_DEF) $stem.def
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec {*}$::env(FLOW_EXTRACT) [file join $::flow_scripts extract.tcl] > $stem.extract.log 2>@1} message]} {
        error "extraction failed ($message); see $stem.extract.log"
    }
    set log [open $stem.extract.log]
    set text [read $log]
    close $log
    if {![regexp {nets with routed wires: (\d+)} $text -> wired]} {
        error "extraction gave no result; see $stem.extract.log"
    }
    file delete $stem.def
    set annotated [read_parasitics_for_scenes $spef]
    if {$annotated != $wired} {
        error "the extraction holds $annotated nets of $wired with routed wires; see $stem.extract.log"
    }
    puts "extraction: $annotated nets, every one with routed wires, in $spef"
}

# each scene reads the nominal extraction with its corner's capacitance factor; returns the number of nets in it
# A net that the file lacks (a pad net, which has no routed wire) keeps the pins' capacitance alone.
proc read_parasitics_for_scenes {spef} {
    set stem [file rootname $spef]
    set written {}
    foreach scene $::scenes {
        set corner [dict get $::scene_corner $scene]
        set copy ${stem}_$corner.spef
        if {$corner ni $written} {
            set nets [scale_capacitance $spef $copy [dict get $::corner_capacitance $corner]]
            lappend written $corner
        }
        read_spef -corner $scene $copy
    }
    return $nets
}

# a copy of a SPEF file whose capacitance unit is the file's times a factor; returns the number of nets in it
proc scale_capacitance {from to factor} {
    set in [open $from r]
    set out [open $to w]
    set scaled 0
    set nets 0
    while {[gets $in line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [format %.6g [expr {$value * $factor}]] $unit"
            set scaled 1
        } elseif {[string match {\*D_NET *} $line]} {
            incr nets
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
        error "$from has no *C_UNIT line"
    }
    return $nets
}
