source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] layout_queries.tcl]
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, clocks ideal before the tree
puts "worst setup slack (func, slow): [format %.3f [sta::worst_slack -max]] ns"
puts "total negative slack (func, slow): [format %.3f [sta::total_negative_slack -max]] ns"
set worst [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9]
puts "the [llength $worst] worst setup paths:"
foreach path_end $worst {
    puts [format "  %8.3f ns  %s" [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]]]
}
sta::report_path_ends $worst

# outline, utilization and lane bands
report_outline
report_bands

# always-on clock load
# A clock pin counts as always on when the clock reaches it from its pad without passing a clock gate, so it is
# clocked in idle whatever the gates' enables. Muxes pass only the input that the functional case analysis selects.
proc clock_reaches {pin clock} {
    foreach reached [get_property $pin clocks] {
        if {[get_name $reached] eq $clock} {
            return 1
        }
    }
    return 0
}

proc always_on_sinks {clock} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set seen {}
    set counts [dict create flops 0 gates 0 macros 0 other 0 units {}]
    set pad [get_cells -of_objects [get_nets -of_objects $source]]
    set frontier [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == output"]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                if {![clock_reaches $pin $clock]} continue
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[string match sg13g2_*lgcp* $master]} {
                    dict incr counts gates
                } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                    dict incr counts macros
                } elseif {[get_property $pin is_register_clock]} {
                    dict incr counts flops
                    dict update counts units units {
                        dict incr units [unit_of [get_full_name $cell]]
                    }
                } else {
                    set outputs [get_pins -of_objects $cell -filter "direction == output"]
                    set passed 0
                    foreach output $outputs {
                        if {[clock_reaches $output $clock]} {
                            lappend next [get_nets -of_objects $output]
                            set passed 1
                        }
                    }
                    if {!$passed} {
                        dict incr counts other
                    }
                }
            }
        }
        set frontier $next
    }
    return $counts
}

set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
        incr registers
    }
}
set total_free 0
foreach clock {clk link_clk spi_sclk} {
    set counts [always_on_sinks $clock]
    set pins [expr {[dict get $counts flops] + [dict get $counts gates] + [dict get $counts macros]}]
    set total_free [expr {$total_free + [dict get $counts flops]}]
    puts [format "always on %-8s free-running flops %d, clock gates %d, macro clock pins %d: %d clock pins in idle" \
        $clock [dict get $counts flops] [dict get $counts gates] [dict get $counts macros] $pins]
    dict for {unit flops} [dict get $counts units] {
        puts [format "    %-14s %4d free-running flops" $unit $flops]
    }
}
puts [format "flops behind a clock gate: %d of %d (%.1f %%)" [expr {$registers - $total_free}] $registers \
    [expr {$registers ? 100.0 * ($registers - $total_free) / $registers : 0.0}]]
