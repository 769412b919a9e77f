# timing views by corner
# libraries.tcl has read the slow corner; the others come on top, and each scene names its own views.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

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
# The extraction's own hand-over to the timer mixes the corners' views once several scenes are defined, so the
# result is written as SPEF and read back, which each scene then times with its own views.
proc extract_for_scenes {spef} {
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
