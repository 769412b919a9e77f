source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] layout_queries.tcl]
read_db $::env(FLOW_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4

# clock tree of a clock pin
# Walking back from the pin through buffers, inverters and clock gates, the first multiplexer met names the tree: the
# test clock muxes start the link and spi trees. A pin that reaches a pad without one is on the core tree, root gates
# included.
proc clock_tree_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2* $master] || [string match sg13g2_IOPad* $master]} {
            return [$inst getName]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            error "clock net [$net getName] is driven by [$inst getName] ($master), which passes no clock"
        }
        set net [$input getNet]
    }
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock source"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# scan flops
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]

# synchronizers
# The stages of a synchronizer stay together in one chain, in their own order, so that each stage but the last feeds
# only the next stage, scan input included, and no chain ends on a first stage.
set stages [dict create]
set single {}
foreach inst $flops {
    if {[regexp {^(.*)\.stage_q\[([0-9]+)\]} [$inst getName] -> prefix index]} {
        dict set stages $prefix $index $inst
    } else {
        lappend single $inst
    }
}
set units {}
foreach inst $single {
    lappend units [list $inst]
}
dict for {prefix by_index} $stages {
    set unit {}
    foreach index [lsort -integer [dict keys $by_index]] {
        set inst [dict get $by_index $index]
        if {[llength $unit] && [[$inst findITerm D] getNet] ne [[[lindex $unit end] findITerm Q] getNet]} {
            error "synchronizer stage [$inst getName] does not take the output of the stage before it"
        }
        lappend unit $inst
    }
    lappend units $unit
}

# each unit with its place and tree
set unit_data {}
set tree_flops [dict create]
foreach unit $units {
    set tree [clock_tree_of [[lindex $unit 0] findITerm CLK]]
    foreach inst $unit {
        if {[clock_tree_of [$inst findITerm CLK]] ne $tree} {
            error "the stages of [[lindex $unit 0] getName] are on different clock trees"
        }
    }
    lassign [centre [lindex $unit 0]] x y
    lappend unit_data [dict create flops $unit x $x y $y tree $tree]
    dict incr tree_flops $tree [llength $unit]
}
set trees [lsort -command {apply {{a b} {
    expr {[dict get $::tree_flops $b] - [dict get $::tree_flops $a]}
}}} [dict keys $tree_flops]]
set main_tree [lindex $trees 0]

# scan ports
# Chains are numbered by their scan_in port and laid out from west to east in the order of those pads.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_pad [pad_of_port "scan_in\[$chain\]"]
    set out_pad [pad_of_port "scan_out\[$chain\]"]
    lappend chains [dict create index $chain in_pad $in_pad out_pad $out_pad x [lindex [centre $in_pad] 0]]
}
set chains [lsort -command {apply {{a b} {
    expr {[dict get $a x] < [dict get $b x] ? -1 : [dict get $a x] > [dict get $b x] ? 1 : 0}
}}} $chains]

# lengths
# Every chain holds the same number of flops, give or take one.
set length_of {}
for {set position 0} {$position < $chain_count} {incr position} {
    lappend length_of [expr {$flop_count / $chain_count + ($position < $flop_count % $chain_count ? 1 : 0)}]
}

# strips by location
# The units are split into four strips of equal flop count from west to east. A smaller clock tree goes whole into
# the strip that holds its median unit, so each chain passes between trees as seldom as possible; the core tree fills
# the rest of each strip.
proc by_x {a b} {
    set difference [expr {[dict get $a x] - [dict get $b x]}]
    if {$difference == 0} {
        set difference [expr {[dict get $a y] - [dict get $b y]}]
    }
    return [expr {$difference < 0 ? -1 : $difference > 0 ? 1 : 0}]
}
set sorted [lsort -command by_x $unit_data]
set boundaries {}
set count 0
set position 0
foreach unit $sorted {
    incr count [llength [dict get $unit flops]]
    if {$position < $chain_count - 1 && $count >= [tcl::mathop::+ {*}[lrange $length_of 0 $position]]} {
        lappend boundaries [dict get $unit x]
        incr position
    }
}
proc strip_of {x} {
    set position 0
    foreach boundary $::boundaries {
        if {$x <= $boundary} {
            return $position
        }
        incr position
    }
    return $position
}

set members [lrepeat $chain_count {}]
set member_flops [lrepeat $chain_count 0]
foreach tree [lrange $trees 1 end] {
    set tree_units [lsort -command by_x [lmap unit $unit_data {
        expr {[dict get $unit tree] eq $tree ? $unit : [continue]}
    }]]
    set median [lindex $tree_units [expr {[llength $tree_units] / 2}]]
    set position [strip_of [dict get $median x]]
    lset members $position [concat [lindex $members $position] $tree_units]
    lset member_flops $position [expr {[lindex $member_flops $position] + [dict get $tree_flops $tree]}]
}
set position 0
foreach unit $sorted {
    if {[dict get $unit tree] ne $main_tree} continue
    while {$position < $chain_count - 1 && [lindex $member_flops $position] >= [lindex $length_of $position]} {
        incr position
    }
    lset members $position [concat [lindex $members $position] [list $unit]]
    lset member_flops $position [expr {[lindex $member_flops $position] + [llength [dict get $unit flops]]}]
}

# order within a chain
# A chain runs up and down columns of about 60 um across its strip, an even number of them, so it starts and ends at
# the south edge where the scan pads are. The units of another tree keep the same order among themselves and go in as
# one run where the core tree's order reaches their first unit, but never first or last: the scan pads are timed
# against clk, so every chain starts and ends on the core tree.
set column_width 60.0
proc serpentine_key {unit left columns width} {
    set column [expr {int(floor(([dict get $unit x] - $left) / $width))}]
    set column [expr {max(0, min($columns - 1, $column))}]
    set y [dict get $unit y]
    return [list $column [expr {$column % 2 ? -$y : $y}]]
}
proc key_less {a b} {
    lassign $a column_a y_a
    lassign $b column_b y_b
    return [expr {$column_a < $column_b || ($column_a == $column_b && $y_a < $y_b)}]
}
proc key_compare {a b} {
    if {[key_less $a $b]} {
        return -1
    }
    return [expr {[key_less $b $a] ? 1 : 0}]
}

# A synchronizer's first stage feeds only flops of its own clock. The stages of a synchronizer form one unit where the
# netlist's names match the pattern above; where a first stage stands alone and the chain would pass to another tree
# right after it, the lockup latch would take its output, so the stage moves to just before the next unit of its own
# tree in the chain, or, with none after it, to just after the unit before it.
proc is_first_stage {inst} {
    return [regexp {\.stage_q\\?\[0\\?\]} [$inst getName]]
}

proc keep_first_stages_on_tree {order} {
    for {set round 0} {$round < 100} {incr round} {
        set moved 0
        for {set at 0} {$at < [llength $order] - 1} {incr at} {
            set unit [lindex $order $at]
            if {![is_first_stage [lindex [dict get $unit flops] end]]} continue
            if {[dict get [lindex $order [expr {$at + 1}]] tree] eq [dict get $unit tree]} continue
            set rest [lreplace $order $at $at]
            set target -1
            for {set next $at} {$next < [llength $rest]} {incr next} {
                if {[dict get [lindex $rest $next] tree] eq [dict get $unit tree]} {
                    set target $next
                    break
                }
            }
            if {$target < 0} {
                set target [expr {$at - 1}]
            }
            if {$target < 0} {
                error "synchronizer stage [[lindex [dict get $unit flops] end] getName] cannot be kept on its tree"
            }
            set order [linsert $rest $target $unit]
            puts "scan order: [[lindex [dict get $unit flops] end] getName] moved so that no lockup latch takes its output"
            set moved 1
            break
        }
        if {!$moved} {
            return $order
        }
    }
    error "synchronizer first stages still stand before a change of clock tree after 100 moves"
}

set orders {}
for {set position 0} {$position < $chain_count} {incr position} {
    set chain_units [lindex $members $position]
    set main_units [lmap unit $chain_units {expr {[dict get $unit tree] eq $main_tree ? $unit : [continue]}}]
    set xs [lmap unit $main_units {dict get $unit x}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set columns [expr {2 * max(1, int(round(($right - $left) / (2.0 * $column_width))))}]
    set width [expr {($right - $left) / $columns + 1e-6}]
    set keyed {}
    foreach unit $chain_units {
        dict set unit key [serpentine_key $unit $left $columns $width]
        lappend keyed $unit
    }
    set by_key {apply {{a b} {key_compare [dict get $a key] [dict get $b key]}}}
    set order [lsort -command $by_key [lmap unit $keyed {expr {[dict get $unit tree] eq $::main_tree ? $unit : [continue]}}]]
    foreach tree [lrange $trees 1 end] {
        set run [lsort -command $by_key [lmap unit $keyed {expr {[dict get $unit tree] eq $tree ? $unit : [continue]}}]]
        if {![llength $run]} continue
        set first [dict get [lindex $run 0] key]
        set at 1
        while {$at < [llength $order] - 1 && [key_less [dict get [lindex $order $at] key] $first]} {
            incr at
        }
        set order [concat [lrange $order 0 [expr {$at - 1}]] $run [lrange $order $at end]]
    }
    lappend orders [keep_first_stages_on_tree $order]
}

# lockup latch
# Where a chain passes from one clock tree to another, a latch that is open while the launching clock is low holds the
# bit through the next rising edge, so skew between the trees cannot cost the shift its hold time. RESET_B is tied
# high.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
proc add_lockup {name data_net clock_net x y} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block $::latch_master $name]
    set tie [odb::dbInst_create $block $::tie_master ${name}_tie]
    set reset_net [odb::dbNet_create $block ${name}_reset_b]
    set output_net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm RESET_B] connect $reset_net
    [$latch findITerm Q] connect $output_net
    [$tie findITerm L_HI] connect $reset_net
    foreach inst [list $latch $tie] {
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
    }
    return $output_net
}

proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "scan flop [$inst getName] drives no net"
    }
    return $net
}

# scan output holds
# Each scan_out pad passes its chain only while test_mode is high and is held low otherwise (the RTL's scan output
# assignment in avs_core, which synthesis leaves tied low while the chain ends are low): a gate of the kit,
# sg13g2_and2_1, takes the chain's last flop and the test_mode pad's net and drives the scan_out pad. It is placed at
# the point of the core nearest to the pad, and legalized with the lockup latches.
set hold_master [$db findMaster sg13g2_and2_1]
set test_mode_net [[[pad_of_port test_mode] findITerm p2c] getNet]
if {$test_mode_net eq "NULL"} {
    error "the test_mode pad drives no net"
}
proc add_hold {index chain_net out_pad} {
    set block [ord::get_db_block]
    set hold [odb::dbInst_create $block $::hold_master "scan_out_hold_$index"]
    set output_net [odb::dbNet_create $block "scan_out_hold_${index}_x"]
    [$hold findITerm A] connect $chain_net
    [$hold findITerm B] connect $::test_mode_net
    [$hold findITerm X] connect $output_net
    set core [$block getCoreArea]
    lassign [centre $out_pad] x y
    set x [expr {min(max([dbu $x], [$core xMin]), [$core xMax] - [$::hold_master getWidth])}]
    set y [expr {min(max([dbu $y], [$core yMin]), [$core yMax] - [$::hold_master getHeight])}]
    $hold setLocation $x $y
    $hold setPlacementStatus PLACED
    return $output_net
}

# drivers left without a load
# The tie that held scan_out low, and the buffers and inverters behind it, go once the hold gates drive the pads.
proc remove_idle_drivers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(tie|buf_|inv_)} $master]} {
            return
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::removed
        set net $next
    }
}

# stitching
set removed 0
set records {}
set order_lines {}
for {set position 0} {$position < $chain_count} {incr position} {
    set chain [lindex $chains $position]
    set index [dict get $chain index]
    set in_term [[dict get $chain in_pad] findITerm p2c]
    set data_net [$in_term getNet]
    if {$data_net eq "NULL"} {
        set data_net [odb::dbNet_create $block "scan_in_core\[$index\]"]
        $in_term connect $data_net
    }
    set lockups {}
    set previous ""
    set flops_in_chain 0
    set wire 0.0
    lassign [centre [dict get $chain in_pad]] last_x last_y
    foreach unit [lindex $orders $position] {
        set first [lindex [dict get $unit flops] 0]
        lassign [centre $first] x y
        if {$previous ne "" && [dict get $previous tree] ne [dict get $unit tree]} {
            set launcher [lindex [dict get $previous flops] end]
            set name "scan_lockup_${index}_[llength $lockups]"
            set data_net [add_lockup $name $data_net [[$launcher findITerm CLK] getNet] \
                [expr {($last_x + $x) / 2}] [expr {($last_y + $y) / 2}]]
            lappend lockups "[dict get $previous tree] to [dict get $unit tree]"
        }
        foreach inst [dict get $unit flops] {
            lassign [centre $inst] x y
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $data_net
            set data_net [output_net $inst]
            lappend order_lines "$index [$inst getName]"
            incr flops_in_chain
            lassign [list $x $y] last_x last_y
        }
        set previous $unit
    }
    set out_term [[dict get $chain out_pad] findITerm c2p]
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect [add_hold $index $data_net [dict get $chain out_pad]]
    if {$tie_net ne "NULL"} {
        remove_idle_drivers $tie_net
    }
    lassign [centre [dict get $chain out_pad]] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_flop [lindex [dict get $previous flops] end]
    if {[is_first_stage $last_flop]} {
        error "chain $index ends on the first stage of a synchronizer, [$last_flop getName]"
    }
    lappend records [dict create index $index flops $flops_in_chain lockups $lockups wire $wire \
        first [[lindex [dict get [lindex [lindex $orders $position] 0] flops] 0] getName] last [$last_flop getName]]
}
global_connect
detailed_placement
check_placement

# scan enable tree
# The net from the scan_en pad reaches every scan flop and clock gate through its own buffers and inverters.
proc scan_enable_tree {net depth} {
    set stages 0
    set deepest $depth
    set widest 0
    set sinks 0
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [llength $loads]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_|inv_)} $master]} {
            set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
            lassign [scan_enable_tree [$output getNet] [expr {$depth + 1}]] sub_stages sub_deepest sub_widest sub_sinks
            incr stages [expr {$sub_stages + 1}]
            set deepest [expr {max($deepest, $sub_deepest)}]
            set widest [expr {max($widest, $sub_widest)}]
            incr sinks $sub_sinks
        } else {
            incr sinks
        }
    }
    return [list $stages $deepest $widest $sinks]
}
set scan_enable [[[pad_of_port scan_en] findITerm p2c] getNet]
lassign [scan_enable_tree $scan_enable 0] tree_cells tree_depth tree_fanout tree_sinks

# record
file mkdir $::env(FLOW_OUT)/reports
set report [open $::env(FLOW_OUT)/reports/scan_chains.txt w]
puts $report "scan chains: $flop_count scan flops in $chain_count chains, stitched by location"
foreach tree $trees {
    puts $report [format "clock tree %-40s %5d flops" $tree [dict get $tree_flops $tree]]
}
foreach record $records {
    puts $report [format "chain %d  scan_in\[%d\] to scan_out\[%d\]  %4d flops  %d lockup latches  wire about %.0f um" \
        [dict get $record index] [dict get $record index] [dict get $record index] [dict get $record flops] \
        [llength [dict get $record lockups]] [dict get $record wire]]
    foreach lockup [dict get $record lockups] {
        puts $report "    lockup from $lockup"
    }
    puts $report "    first [dict get $record first]"
    puts $report "    last  [dict get $record last]"
}
puts $report "scan enable: $tree_cells buffers and inverters, $tree_depth levels, fanout at most $tree_fanout, $tree_sinks pins"
puts $report "scan output holds: [join [lmap record $records {expr {"scan_out_hold_[dict get $record index]"}}] {, }], enabled by the test_mode pad's net"
puts $report "tie cells, buffers and inverters that held scan_out low, removed: $removed"
close $report
set order_file [open $::env(FLOW_OUT)/reports/scan_chain_order.txt w]
puts $order_file "# chain and scan flop, from scan_in to scan_out; written by flow/scan_stitch.tcl"
puts $order_file [join $order_lines \n]
close $order_file

write_db $::env(FLOW_OUT)/6_1_scan.odb
