set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# flops and the scan flops that replace them
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc pad_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "the netlist has no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "port $port reaches no pad cell"
}

# Supply pads have no port: each side takes the next unplaced one of its kind whose name holds the side.
proc next_supply_pad {kind row} {
    set master [dict get $::supply_masters $kind]
    set side [string tolower [string range $row 3 end]]
    foreach inst [instances_of_master $master] {
        if {![$inst isPlaced] && [string match "*_$side*" [$inst getName]]} {
            return $inst
        }
    }
    error "no $master named for the $side side is left for a $kind slot"
}

# Pads go in the order given, each centred in a slot of the pitch (or of the span shared out evenly), on whole
# microns so that the fillers close every gap.
proc place_pads_evenly {row from to pitch entries} {
    if {$pitch == 0} {
        set pitch [expr {($to - $from) / [llength $entries]}]
    }
    set slot $from
    foreach entry $entries {
        if {[dict exists $::supply_masters $entry]} {
            set inst [next_supply_pad $entry $row]
        } else {
            set inst [pad_of_port $entry]
        }
        set location [expr {floor($slot + ($pitch - 80.0) / 2.0)}]
        place_pad -row $row -location $location [$inst getName]
        $inst setPlacementStatus FIRM
        lappend ::pad_order($row) $entry
        set slot [expr {$slot + $pitch}]
    }
}

proc check_pads_placed {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master] && ![$inst isPlaced]} {
            error "pad [$inst getName] ($master) has no slot in the pad order"
        }
    }
}

# The unit of an instance: the first level below the core named u_*, generate blocks passed over.
proc unit_of {name} {
    set parts [split $name .]
    if {[lindex $parts 0] ne "u_core"} {
        return "(chip level)"
    }
    foreach part [lrange $parts 1 end-1] {
        if {[string match u_* $part]} {
            return $part
        }
    }
    return "(core level)"
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc find_macro {master pattern} {
    set found {}
    foreach inst [instances_of_master $master] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# The side of the outline nearest the middle of the signal pins.
proc pin_side {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set outline [$inst getBBox]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set gaps [list south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}] \
        west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}]]
    set side south
    foreach {name gap} $gaps {
        if {$gap < [dict get $gaps $side]} {
            set side $name
        }
    }
    return $side
}

# Moves a placed macro so that the centre line of its row of pins lies on a Metal2 track that runs along the row:
# an x track for pins on a west or east edge, a y track for pins on a south or north edge. The macro's pins are
# 0.26 um deep and its layout carries each pin's metal on into the macro, which its LEF does not show; a Metal2
# wire of 0.20 um on a track through the pins then stays inside their depth, where a wire on a track up to 0.24 um
# off the centre line ends beside the pin's inner edge and leaves a notch that the router cannot see (the kit's
# rule M2.b). A macro that stands on a core edge moves away from it; any other moves to the nearest track.
proc align_pin_line {inst} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
    set side [pin_side $inst]
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {$side in {west east}} {
            set pin_low [$box xMin]
            set pin_high [$box xMax]
        } else {
            set pin_low [$box yMin]
            set pin_high [$box yMax]
        }
        if {$low eq "" || $pin_low < $low} { set low $pin_low }
        if {$high eq "" || $pin_high > $high} { set high $pin_high }
    }
    set centre [expr {($low + $high) / 2.0}]
    set outline [$inst getBBox]
    set core [$block getCoreArea]
    if {$side in {west east}} {
        lassign [$grid getGridPatternX 0] origin count step
        set at_low [expr {[$outline xMin] == [$core xMin]}]
        set at_high [expr {[$outline xMax] == [$core xMax]}]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set at_low [expr {[$outline yMin] == [$core yMin]}]
        set at_high [expr {[$outline yMax] == [$core yMax]}]
    }
    set position [expr {($centre - $origin) / double($step)}]
    if {$at_high} {
        set track [expr {floor($position)}]
    } elseif {$at_low} {
        set track [expr {ceil($position)}]
    } else {
        set track [expr {round($position)}]
    }
    set shift [expr {round($origin + $track * $step - $centre)}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    if {$side in {west east}} {
        $inst setLocation [expr {$x + $shift}] $y
    } else {
        $inst setLocation $x [expr {$y + $shift}]
    }
    puts [format "macro     %s: pins on the %s edge, moved %.3f um to put their centre line on a Metal2 track" \
        [$inst getName] $side [microns $shift]]
}

proc place_macro_at {master pattern x y orientation facing} {
    set inst [find_macro $master $pattern]
    set core [[ord::get_db_block] getCoreArea]
    set left [expr {[microns [$core xMin]] + $x}]
    set bottom [expr {[microns [$core yMin]] + $y}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
    align_pin_line $inst
    $inst setPlacementStatus FIRM
    set side [pin_side $inst]
    if {$side ne $facing} {
        error "[$inst getName] in $orientation has its pins on the $side side, not the $facing side"
    }
    lappend ::macro_plan [list [$inst getName] $master $orientation $side]
}

proc check_macros_placed {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
            error "macro [$inst getName] has no place in the floorplan"
        }
    }
}

proc is_standard_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard-cell area of the instances whose names match, with each flop counted at the size of its scan twin.
proc cell_area_after_scan {pattern} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_standard_cell $inst] || ![string match $pattern [$inst getName]]} continue
        set master [$inst getMaster]
        if {[dict exists $::scan_twins [$master getName]]} {
            set master [$db findMaster [dict get $::scan_twins [$master getName]]]
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc area_um2 {box} {
    return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

proc keepout_area_um2 {} {
    set area 0.0
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} {
            set area [expr {$area + [area_um2 [$blockage getBBox]]}]
        }
    }
    return $area
}

# Utilization as the plan defines it: cells and macros over the core less the keep-out.
proc utilization_figures {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[is_standard_cell $inst]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [area_um2 [$block getCoreArea]]
    set free [expr {$core - [keepout_area_um2]}]
    return [list $cells $macros $core $free [expr {100.0 * ($cells + $macros) / $free}]]
}

# A lane's band: the rows between its two context macros, which face it from north and south.
proc lane_band {lane} {
    set boxes {}
    foreach context {a b} {
        set inst [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist "*u_$lane.*u_ctx_$context.*"]
        lappend boxes [$inst getBBox]
    }
    lassign $boxes first second
    set left [microns [expr {min([$first xMin], [$second xMin])}]]
    set right [microns [expr {max([$first xMax], [$second xMax])}]]
    set bottom [microns [expr {min([$first yMax], [$second yMax])}]]
    set top [microns [expr {max([$first yMin], [$second yMin])}]]
    return [list $left $bottom $right $top]
}

# A band's density: the lane's cell area over the band, and, once placed, the area of the cells standing in it.
proc band_figures {lane} {
    lassign [lane_band $lane] left bottom right top
    set band_area [expr {($right - $left) * ($top - $bottom)}]
    set lane_cells 0.0
    set placed_cells 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_standard_cell $inst]} continue
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match "u_core.*u_$lane.*" [$inst getName]]} {
            set lane_cells [expr {$lane_cells + $area}]
        }
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                set placed_cells [expr {$placed_cells + $area}]
            }
        }
    }
    return [list $left $bottom $right $top $band_area [expr {100.0 * $lane_cells / $band_area}] \
        [expr {100.0 * $placed_cells / $band_area}]]
}

proc report_outline {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    puts [format "die       %.2f x %.2f um, (%.2f %.2f) to (%.2f %.2f)" [microns [$die dx]] [microns [$die dy]] \
        [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    puts [format "core      %.2f x %.2f um, (%.2f %.2f) to (%.2f %.2f)" [microns [$core dx]] [microns [$core dy]] \
        [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    lassign [utilization_figures] cells macros core_area free utilization
    puts [format "keep-out  %.0f um2" [keepout_area_um2]]
    puts [format "cells     %.0f um2, macros %.0f um2, core less keep-out %.0f um2" $cells $macros $free]
    puts [format "utilization %.1f %%" $utilization]
}

proc report_bands {} {
    foreach lane {lane0 lane1} {
        if {[catch {band_figures $lane} figures]} {
            puts "band $lane: none ($figures)"
            continue
        }
        lassign $figures left bottom right top area planned placed
        puts [format "band %s  (%.2f %.2f) to (%.2f %.2f), %.0f um2: lane cells %.1f %%, placed cells %.1f %%" \
            $lane $left $bottom $right $top $area $planned $placed]
    }
}
