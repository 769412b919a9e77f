source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] layout_queries.tcl]
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# placement regions
# The lane band regions held each lane's logic between its macros during placement. The router legalizes cells that
# are not members outside such a region, so clock and repair buffers could not stand beside the lane's registers;
# the placed cells keep their places once the regions are gone.
foreach region [$block getRegions] {
    puts "region [$region getName] removed, [llength [$region getRegionInsts]] cells stay where they are"
    odb::dbRegion_destroy $region
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the cell that feeds a pin, buffers and inverters passed over
proc clock_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc is_pad {inst} {
    return [string match sg13g2_IOPad* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

# clock structure from the netlist
# A root gate takes its clock from a pad or from a test clock mux, which takes the functional clock from a pad on its
# A0 input. Each mux stands beside its functional clock pad, and each root gate beside the pad that its clock enters
# by, with the cells of its enable back to the enable flops of the same unit, and with the registers that the same
# pad clocks without a gate.
set sources [dict create]
set muxes [dict create]
set free_sinks [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set source [clock_driver $clock_pin]
    if {$source eq "" || [is_clock_gate $source]} continue
    if {[string match sg13g2_mux2* [[$source getMaster] getName]]} {
        set pad [clock_driver [$source findITerm A0]]
        if {$pad eq "" || ![is_pad $pad]} {
            error "clock mux [$source getName] takes no pad on its functional input"
        }
        dict set muxes [$source getName] $pad
        dict lappend sources [$pad getName]
        set source $pad
    } elseif {![is_pad $source]} {
        error "[$inst getName] takes its clock from [$source getName], neither a pad, a clock gate nor a clock mux"
    }
    if {[is_clock_gate $inst]} {
        dict lappend sources [$source getName] $inst
    } else {
        dict lappend free_sinks [$source getName] $inst
    }
}

# the enable cone of a root gate, within the gate's own unit, up to its flops
proc enable_cone {gate} {
    set unit [join [lrange [split [$gate getName] .] 0 end-2] .]
    set cone {}
    set frontier [list [$gate findITerm GATE]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {![string match "$unit.*" [$inst getName]] || $inst in $cone} continue
            lappend cone $inst
            if {[$inst findITerm CLK] ne "NULL"} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
    return $cone
}

# the row point nearest a pad
proc nearest_row_point {pad} {
    lassign [centre $pad] x y
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {max([$box xMin], min([$box xMax] - [dbu 20.0], $x))}]
        set py [expr {max([$box yMin], min([$box yMax], $y))}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$row getBBox] $px [$box yMin]]
        }
    }
    return [lrange $best 2 3]
}

# the sinks that a clock net reaches through clock buffers and inverters
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set sinks [concat $sinks [clock_sinks [$output getNet]]]
                }
            }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

# cluster by pad
# The cells of a cluster start on one point in front of the pad; legalization then spreads them over the nearest free
# sites, so the trunk from the pad to the gates stays within a few tens of microns.
set moved 0
set cluster_report {}
set held_cells {}
dict for {pad_name gates} $sources {
    set pad [[ord::get_db_block] findInst $pad_name]
    lassign [nearest_row_point $pad] x y
    set cluster {}
    dict for {mux mux_pad} $muxes {
        if {[$mux_pad getName] eq $pad_name} {
            lappend cluster [[ord::get_db_block] findInst $mux]
        }
    }
    foreach gate $gates {
        lappend cluster $gate
        foreach inst [enable_cone $gate] {
            if {$inst ni $cluster} {
                lappend cluster $inst
            }
        }
    }
    # the always-on group: registers on the free-running clock of a pad that has root gates (synchronizers, event
    # detectors, the sequencer's wake-up logic) stand beside the gates, so the free-running tree stays short
    set always_on 0
    if {[llength $gates] && [dict exists $free_sinks $pad_name]} {
        foreach inst [dict get $free_sinks $pad_name] {
            if {$inst ni $cluster} {
                lappend cluster $inst
                incr always_on
            }
        }
    }
    # the synchronizers behind a gate of their own on the free clock (the link-domain synchronizers, sync_2ff's
    # stage_q flops) stand with the group too, as they did on the free clock, so that their branch stays short
    foreach gate $gates {
        if {[string match u_core.u_clocks.*u_gate_* [$gate getName]]} continue
        set behind [clock_sinks [[$gate findITerm GCLK] getNet]]
        if {![llength $behind]} continue
        set all_stages 1
        foreach inst $behind {
            if {![string match *stage_q* [$inst getName]]} {
                set all_stages 0
                break
            }
        }
        if {!$all_stages} continue
        foreach inst $behind {
            if {$inst ni $cluster} {
                lappend cluster $inst
                incr always_on
            }
        }
    }
    foreach inst $cluster {
        lappend held_cells $inst
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    lappend cluster_report [format "cluster at %-24s %2d root gates, %3d always-on registers, %3d cells, near (%.1f %.1f)" \
        $pad_name [llength $gates] $always_on [llength $cluster] [microns $x] [microns $y]]
}

# register-level gates
# A gate that synthesis inferred for a few registers goes to the middle of its registers, so that it drives them over
# short wires; the tree then reaches the gate as one sink.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    if {![is_clock_gate [clock_driver [$inst findITerm CLK]]]} continue
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [centre $sink] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
    incr gates_moved
}
detailed_placement
check_placement
# the root gates and the always-on group keep their places beside the pads while the trees are built
set held {}
foreach inst $held_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
foreach line $cluster_report {
    puts $line
}
puts "register-level gates placed among their registers: $gates_moved"

# trees
# The kit's fanout limit of 8 holds on clock nets too, so each leaf buffer drives at most 8 sinks. Branches behind the
# root gates are balanced against each other; the root gates and the always-on group stay beside their pad.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# the free-running part at the clk pad
# Balanced as one tree, the free-running part would run about 2 ns of buffers on every edge: the always-on registers
# wait for the latency of the gated trees, and the root gates wait for each other in a chain of buffers. Both waits are
# taken out of it. The root gates hang on buffers at the pad, and each gate's former wait moves behind the gate,
# as buffers at the root of its gated tree, so the gated trees keep the latencies that the tree builder balanced.
# The always-on registers (and the register-level gates among them) take a short tree of their own at the pad,
# balanced among themselves alone; their paths into the gated units take their hold margin from the data path. The
# link clock, which reaches its registers through a test clock mux, keeps its balanced tree.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return 1
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc remove_idle_clock_buffers {block} {
    set removed_buffers 0
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf* [$inst getName]] || ![drives_nothing $inst]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    $iterm disconnect
                    if {[llength [$net getITerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
            }
            odb::dbInst_destroy $inst
            incr removed_buffers
            set removed 1
        }
    }
    return $removed_buffers
}

# the sinks that a net reaches through clock buffers: registers, gates, muxes
proc trunk_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set sinks [concat $sinks [trunk_sinks [$output getNet]]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc mean_latency_ns {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set vertex [lindex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
        set sum [expr {$sum + [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e9}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc new_clock_net {block name driver_master source_net x y} {
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] clkbuf_$name]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

set clk_pad [$block findInst u_pad_clk.u_pad]
set clk_root [[$clk_pad findITerm p2c] getNet]
lassign [nearest_row_point $clk_pad] pad_x pad_y
set unit_gates {}
set always_on_pins {}
foreach iterm [trunk_sinks $clk_root] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [string match u_core.u_clocks.*u_gate_* [$inst getName]]} {
        lappend unit_gates $inst
    } else {
        lappend always_on_pins $iterm
    }
}

# latency of each gated tree as the tree builder balanced it, by up to 16 of the sinks right behind the gate
estimate_parasitics -placement
set gate_sinks [dict create]
set balanced [dict create]
foreach gate $unit_gates {
    set sinks [lrange [trunk_sinks [[$gate findITerm GCLK] getNet]] 0 15]
    dict set gate_sinks [$gate getName] $sinks
    # a gate whose sinks have no arrival in this mode (the test clock gate, shut by test_mode) keeps no wait
    if {[llength $sinks] && ![catch {mean_latency_ns $sinks} latency]} {
        dict set balanced [$gate getName] $latency
    }
}

# the root gates on buffers of at most 8 gates each (the kit's fanout limit), the always-on pins on their own net
for {set first 0} {$first < [llength $unit_gates]} {incr first 8} {
    set gate_net [new_clock_net $block root_gates_[expr {$first / 8}] sg13g2_buf_4 $clk_root $pad_x $pad_y]
    foreach gate [lrange $unit_gates $first [expr {$first + 7}]] {
        set pin [$gate findITerm CLK]
        $pin disconnect
        $pin connect $gate_net
    }
}
set always_on_net [new_clock_net $block always_on sg13g2_buf_4 $clk_root $pad_x $pad_y]
foreach pin $always_on_pins {
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    $pin disconnect
    [$inst findITerm $name] connect $always_on_net
}
set removed_buffers [remove_idle_clock_buffers $block]

# each gate's former wait behind the gate: a strong buffer takes the gate's load, and small buffers between the gate
# and it make up the wait, about 0.1 ns each
estimate_parasitics -placement
set delay_buffers 0
dict for {gate_name latency} $balanced {
    set gate [$block findInst $gate_name]
    set sinks [dict get $gate_sinks $gate_name]
    set added 0
    while {($added == 0 || [mean_latency_ns $sinks] < $latency - 0.05) && $added < 40} {
        set gclk [[$gate findITerm GCLK] getNet]
        set cell [expr {$added == 0 ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
        insert_buffer -net [$gclk getName] -buffer_cell $cell -location [list [microns $pad_x] [microns $pad_y]] \
            -buffer_name clkbuf_wait_[string map {. _} $gate_name] -net_name clknet_wait_[string map {. _} $gate_name]
        incr added
        estimate_parasitics -placement
    }
    incr delay_buffers $added
    lappend cluster_report [format "root gate %-40s %2d buffers behind the gate, sinks at %.3f ns (balanced %.3f ns)" \
        $gate_name $added [mean_latency_ns $sinks] $latency]
}
lappend cluster_report [format "free-running part at the clk pad: %d root gates, %d always-on pins, %d trunk buffers removed, %d buffers behind the gates" \
    [llength $unit_gates] [llength $always_on_pins] $removed_buffers $delay_buffers]
# The group stands within about 150 um of the pad. Its tree is two levels written out here: the pins, taken in
# order of their place from west to east, are dealt into as few groups of at most 8 as the fanout limit allows, each
# behind one sg13g2_buf_2 at the middle of its pins, and the group's root buffer drives those. The tree builder's
# own tree of this group held 22 buffers for 61 pins.
proc registers_on {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_centre {iterm} {
    return [centre [$iterm getInst]]
}
set ordered [lsort -command {apply {{a b} {
    lassign [pin_centre $a] ax ay
    lassign [pin_centre $b] bx by
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : ($ay < $by ? -1 : ($ay > $by ? 1 : 0)))}
}}} [registers_on $always_on_net]]
set groups [expr {int(ceil([llength $ordered] / 8.0))}]
if {$groups > 8} {
    error "the always-on group has [llength $ordered] pins, more than two levels of 8 can serve"
}
set per_group [expr {int(ceil([llength $ordered] / double($groups)))}]
for {set group 0} {$group < $groups} {incr group} {
    set pins [lrange $ordered [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [pin_centre $pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    set leaf_net [new_clock_net $block always_on_leaf_$group sg13g2_buf_2 $always_on_net \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach pin $pins {
        set inst [$pin getInst]
        set name [[$pin getMTerm] getName]
        $pin disconnect
        [$inst findITerm $name] connect $leaf_net
    }
}
lappend cluster_report [format "always-on group: %d pins behind %d leaf buffers" [llength $ordered] $groups]

# Registers at ports are to be clocked near the mean arrival of their clock (sign-off's port skew: within 0.5 ns in
# the functional mode), and the always-on group holds such registers (irq, and in the test modes those that rst_n
# resets directly). A chain of delay cells at the root of the group's tree, one net that runs on every edge, brings
# the group to the mean of the gated registers.
proc registers_behind {net limit {through_gates 1}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[llength $pins] >= $limit} break
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output ""
        if {[string match clkbuf* [$inst getName]]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
        } elseif {[is_clock_gate $inst]} {
            if {!$through_gates} continue
            set output [$inst findITerm GCLK]
        }
        if {$output ne ""} {
            set pins [concat $pins [registers_behind [$output getNet] [expr {$limit - [llength $pins]}] $through_gates]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    return $pins
}
estimate_parasitics -placement
set gated_pins {}
foreach gate $unit_gates {
    if {[dict exists $balanced [$gate getName]]} {
        set gated_pins [concat $gated_pins [registers_behind [[$gate findITerm GCLK] getNet] 32]]
    }
}
set gated_mean [mean_latency_ns $gated_pins]
# The chain is sized on the group's own registers, those on its leaf buffers (irq among them), and not on the
# registers behind the group's register-level gates, whose branches come later by the gate and its tree: with the
# link-domain synchronizers behind a gate of their own (28 registers against 11 on the leaves), a mean over both
# left irq 0.63 ns before the gated registers' mean in the sign-off run on backend-13, over the port skew's 0.5 ns.
set group_pins [registers_behind $always_on_net 64 0]
# The group's registers go 0.25 ns before the gated registers' mean, half the port skew's 0.5 ns: the irq output and
# the reset release paths that the group launches lose setup as the group comes later (irq +0.199 ns at the mean
# itself in the sign-off check of backend-14).
set group_target [expr {$gated_mean - 0.25}]
set chain 0
while {[set gap [expr {$group_target - [mean_latency_ns $group_pins]}]] > 0.05 && $chain < 40} {
    # delay cells (about 0.8 ns each at the slow corner) while the gap allows, then buffers of about 0.1 ns
    set cell [expr {$gap > 0.9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_1"}]
    insert_buffer -net [$always_on_net getName] -buffer_cell $cell -location [list [microns $pad_x] [microns $pad_y]] \
        -buffer_name clkbuf_always_on_wait -net_name clknet_always_on_wait
    incr chain
    estimate_parasitics -placement
}
lappend cluster_report [format "always-on group: %d delay cells at its root, registers at %.3f ns, target %.3f ns, gated registers at %.3f ns" \
    $chain [mean_latency_ns $group_pins] $group_target $gated_mean]
puts [lindex $cluster_report end]
foreach line [lrange $cluster_report end-[llength $unit_gates] end] {
    puts $line
}
detailed_placement
check_placement

# latency by branch
# Each clock pin is counted under its tree and the root gate above it, with its latency at the slow corner in the
# functional mode. A macro's clock pin is set beside the registers that capture its read data.
estimate_parasitics -placement
proc latency_ns {inst pin} {
    set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    return [expr {[$path arrival] * 1e9}]
}

proc branch_of {iterm} {
    set net [$iterm getNet]
    set gate ""
    while {$net ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set gate [$inst getName]
        }
        if {[string match sg13g2_mux2* $master] || [string match sg13g2_IOPad* $master]} {
            return [list [$inst getName] [expr {$gate eq "" ? "(no gate)" : $gate}]]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    error "clock pin [[$iterm getInst] getName] reaches no source"
}

proc summary {values} {
    set sorted [lsort -real $values]
    return [format "%5d pins  %.3f to %.3f ns, mean %.3f ns" [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]]
}

set branches [dict create]
set macro_lines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match {[AB]_CLK} $pin] || [$iterm getNet] eq "NULL"} continue
            set port [string index $pin 0]
            set capture {}
            foreach output [$inst getITerms] {
                if {![string match "${port}_DOUT*" [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {[[$load getMTerm] getName] eq "D"} {
                        lappend capture [latency_ns [$load getInst] CLK]
                    }
                }
            }
            set line [format "macro %-36s %s %.3f ns" [$inst getName] $pin [latency_ns $inst $pin]]
            if {[llength $capture]} {
                append line [format ", read data capture flops %s" [summary $capture]]
            }
            lappend macro_lines $line
        }
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm GATE_N]
    }
    if {$clock_pin eq "NULL" || [string match sg13g2_slgcp* [$master getName]]} continue
    dict lappend branches [branch_of $clock_pin] [latency_ns $inst [[$clock_pin getMTerm] getName]]
}

file mkdir $::env(FLOW_OUT)/reports
set report [open $::env(FLOW_OUT)/reports/clock_tree.txt w]
puts $report "clock latency at the slow corner, functional mode, estimated wires"
foreach line $cluster_report {
    puts $report $line
}
puts $report "register-level gates placed among their registers: $gates_moved"
foreach branch [lsort [dict keys $branches]] {
    lassign $branch source gate
    puts $report [format "%-38s %-42s %s" $source $gate [summary [dict get $branches $branch]]]
}
foreach line $macro_lines {
    puts $report $line
}
set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
}
puts $report "clock buffers: $buffers"
close $report

write_db $::env(FLOW_OUT)/6_2_cts.odb
