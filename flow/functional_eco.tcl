# A functional ECO on a released routed database
# ECO_NAME names the ECO (eco1, eco2): its new cells and nets, its labels in the log and its output files carry the
# name. FLOW_IN is the released database with its filler cells (8_fill.odb), FLOW_SPEF its extraction, ECO_EDITS the
# edits that flow/functional_eco_cones.py wrote from the patched RTL's synthesis. Every released cell keeps its place:
# the new cells go into the gaps that the filler cells held, beside the register or clock gate whose cone they
# belong to, and only they (and the buffers that repair adds) are placed. The nets whose pins changed lose their
# wires and are routed again with the new ones; every other wire stays. The result is routed, not yet filled.
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] layout_queries.tcl]
read_db $::env(FLOW_IN)
read_scenes
read_parasitics_for_scenes $::env(FLOW_SPEF)
report_scenes "released"
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(FLOW_OUT)
set eco $::env(ECO_NAME)
file mkdir $out/reports

# the filler cells give their sites back
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "$eco: $fillers filler cells taken out"

# the released cells and their places, and the pins of every net, to find afterwards what moved or changed
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set released_places {}
foreach inst [$block getInsts] {
    dict set released_places [$inst getName] [$inst getLocation]
}

# the edits
# eco_cell NAME MASTER NEAR SOURCE: a new cell, started at the place of the released cell NEAR
# eco_connect CELL PIN REFERENCE: a pin of a new cell onto a net
# eco_reconnect INST PIN REFERENCE: a pin of a released cell moved onto another net
# A reference is {new NAME} (a net of the edits), {pin INST PIN} (the net on a released cell's pin: a macro's pin,
# after the hold delay cells) or {tree INST PIN} (the net on a released driver's output or on any buffer below it,
# whichever buffer's output lies nearest the cell that is connected).
set new_cells {}
set new_nets {}
set moved_pins {}
proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::new_nets $name
    }
    return $net
}
proc iterm_of {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "$::eco: no cell $inst_name in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$::eco: cell $inst_name has no pin $pin"
    }
    return $iterm
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc reference_net {reference near} {
    lassign $reference kind a b
    switch $kind {
        new {
            return [new_net $a]
        }
        pin {
            set net [[iterm_of $a $b] getNet]
            if {$net eq "NULL"} {
                error "$::eco: pin $a/$b has no net"
            }
            return $net
        }
        tree {
            set root [[iterm_of $a $b] getNet]
            set best $root
            set best_distance [distance [$::block findInst $a] $near]
            set stack [list $root]
            while {[llength $stack]} {
                set net [lindex $stack end]
                set stack [lrange $stack 0 end-1]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                        set below [[$inst findITerm X] getNet]
                        if {$below ne "NULL"} {
                            lappend stack $below
                            set d [distance $inst $near]
                            if {$d < $best_distance} {
                                set best $below
                                set best_distance $d
                            }
                        }
                    }
                }
            }
            return $best
        }
    }
    error "$::eco: unknown reference $reference"
}
proc eco_cell {name master near source} {
    set m [$::db findMaster $master]
    if {$m eq "NULL"} {
        error "$::eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $m $name]
    set anchor [$::block findInst $near]
    if {$anchor eq "NULL"} {
        error "$::eco: no cell $near to place $name beside"
    }
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    dict set ::new_cells $name $near
}
proc eco_connect {inst_name pin args} {
    set inst [$::block findInst $inst_name]
    set net [reference_net $args $inst]
    [iterm_of $inst_name $pin] connect $net
}
proc eco_reconnect {inst_name pin args} {
    set inst [$::block findInst $inst_name]
    set iterm [iterm_of $inst_name $pin]
    set old [$iterm getNet]
    set net [reference_net $args $inst]
    $iterm disconnect
    $iterm connect $net
    lappend ::moved_pins [list $inst_name $pin [$old getName]]
}

global_route -start_incremental
source $::env(ECO_EDITS)
puts "$eco: [dict size $new_cells] cells and [llength $new_nets] nets added, [llength $moved_pins] released pins moved"

# dead logic: a released net that the edits left without a load loses its driver, back along the cone
set swept {}
set queue [lmap moved $moved_pins {lindex $moved 2}]
while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads || $driver eq "" || ![is_standard_cell $driver]} continue
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_dfr* $master] || [string match sg13g2_slgcp* $master]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
        }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
}
puts "$eco: [llength $swept] released cells without a load removed"
global_connect

# places: the released cells are locked, and the new ones are legalized into the free sites nearest them
proc lock_released {status} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus $status
        }
    }
}
proc place_new {} {
    lock_released LOCKED
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::released $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $::released $name] 0]
        }
    }
    check_placement
}
place_new

# wires: every net whose pins changed, or whose cells moved, since SNAPSHOT loses its wires and is routed again
proc snapshot {} {
    set pins {}
    set places {}
    foreach net [$::block getNets] {
        dict set pins [$net getName] [net_pins $net]
    }
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    return [list $pins $places]
}
proc route_changes {before label} {
    lassign $before pins places
    set rerouted 0
    foreach net [$::block getNets] {
        set name [$net getName]
        set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inst_name [$inst getName]
                if {![dict exists $places $inst_name] || [dict get $places $inst_name] ne [$inst getLocation]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getSigType] eq "SIGNAL"} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    puts "$::eco $label: $rerouted nets to route"
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::out/reports/${::eco}_route_drc.rpt -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $::out/reports/${::eco}_antenna.rpt]
        puts "antenna check $label $round: $violations nets"
        if {$violations == 0} break
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -ratio_margin 10
        place_new
        global_route -end_incremental
        detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
            -output_drc $::out/reports/${::eco}_route_drc.rpt -verbose 1
    }
    extract_for_scenes $::out/7_$::eco.spef
    report_scenes "$::eco $label"
    return $rerouted
}

# The released cells are held as they are through the repairs: no resize, removal or move. Repair may only add
# buffers and size the new cells.
proc hold_released {value} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::released [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
}
hold_released 1

# limits of the new nets (the test-mode select reaches every read-data register), then the first route
repair_design
place_new
set rerouted [route_changes [list $pins_before $released_places] "edits"]

# a repair round on the extracted wires, as the release's repair stage does, with the released cells held in place
set before [snapshot]
set census_before [lsort [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
if {[lsort [lmap inst [$block getInsts] {[$inst getMaster] getName}]] eq $census_before} {
    global_route -end_incremental
    puts "$eco repair: the repairs changed no cell"
} else {
    place_new
    incr rerouted [route_changes $before "repair"]
}

hold_released 0

# what changed, by kind
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        incr added
        continue
    }
    lassign [dict get $released $name] status x y master
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} { incr moved }
}
set removed 0
dict for {name entry} $released {
    if {[$block findInst $name] eq "NULL" && [lindex $entry 3] ni $fill_masters} { incr removed }
}
set report [open $out/reports/${eco}_changes.txt w]
puts $report "cells added $added"
puts $report "released cells removed $removed (filler cells aside): $swept"
puts $report "released cells resized $resized"
puts $report "released cells moved $moved"
puts $report "nets routed again $rerouted"
close $report
puts "$eco: cells added $added, removed $removed, resized $resized, moved $moved; nets routed again $rerouted"

write_db $out/7_$eco.odb
