# Metal5 in the channels between macros, from global route
# A channel is the space between two macros, or between a macro and the keep-out or a core edge, where they face each
# other over at most 100 um. Each net's global route guides on Metal5 are laid over every channel: the track length
# that they take (guide area over the gcell size) against the channel's Metal5 tracks (its area over the 0.42 um track
# pitch), and the share of the channel that the grid's Metal5 straps cover. Reads the global route database (FLOW_IN).
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] layout_queries.tcl]
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set widest 100.0
set track_pitch 0.42

# obstacles: macros, the keep-out, and the core outline from the rows
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [lindex [split [$inst getName] .] end-1] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list keep-out [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    core_left core_bottom core_right core_top
lappend boxes [list "west edge" [expr {$core_left - 1.0}] $core_bottom $core_left $core_top]
lappend boxes [list "east edge" $core_right $core_bottom [expr {$core_right + 1.0}] $core_top]
lappend boxes [list "south edge" $core_left [expr {$core_bottom - 1.0}] $core_right $core_bottom]
lappend boxes [list "north edge" $core_left $core_top $core_right [expr {$core_top + 1.0}]]

# channels between facing sides
set channels {}
foreach a $boxes {
    foreach b $boxes {
        lassign $a a_name a_left a_bottom a_right a_top
        lassign $b b_name b_left b_bottom b_right b_top
        if {$a eq $b || [string match "*edge" $a_name]} continue
        set low [expr {max($a_bottom, $b_bottom)}]
        set high [expr {min($a_top, $b_top)}]
        set gap [expr {$b_left - $a_right}]
        if {$high - $low > 1.0 && $gap > 1.0 && $gap <= $widest} {
            lappend channels [list "$a_name to $b_name (east)" $a_right $low $b_left $high]
        }
        set left [expr {max($a_left, $b_left)}]
        set right [expr {min($a_right, $b_right)}]
        set gap [expr {$b_bottom - $a_top}]
        if {$right - $left > 1.0 && $gap > 1.0 && $gap <= $widest} {
            lappend channels [list "$a_name to $b_name (north)" $left $a_top $right $b_bottom]
        }
    }
}
# a channel that faces a core edge from the west or south side of a macro
foreach a $boxes {
    lassign $a a_name a_left a_bottom a_right a_top
    if {[string match "*edge" $a_name]} continue
    if {$a_left - $core_left > 1.0 && $a_left - $core_left <= $widest} {
        lappend channels [list "west edge to $a_name" $core_left $a_bottom $a_left $a_top]
    }
    if {$a_bottom - $core_bottom > 1.0 && $a_bottom - $core_bottom <= $widest} {
        lappend channels [list "south edge to $a_name" $a_left $core_bottom $a_right $a_bottom]
    }
}

proc overlap {box left bottom right top} {
    set width [expr {min([microns [$box xMax]], $right) - max([microns [$box xMin]], $left)}]
    set height [expr {min([microns [$box yMax]], $top) - max([microns [$box yMin]], $bottom)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# guides and straps on Metal5
set gcell ""
set guides {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $metal5} continue
        set box [$guide getBox]
        lappend guides $box
        set size [microns [expr {min([$box dx], [$box dy])}]]
        if {$gcell eq "" || $size < $gcell} {
            set gcell $size
        }
    }
}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $metal5} {
                lappend straps [$wire getBox]
            }
        }
    }
}
if {![llength $guides] || ![llength $channels]} {
    error "no Metal5 guides ([llength $guides]) or no channels ([llength $channels]): run on a global route database"
}

set out [open $::env(CHANNEL_REPORT) w]
puts $out [join {channel left bottom right top width_um tracks used_track_um signal_use_pct strap_cover_pct} \t]
foreach channel $channels {
    lassign $channel name left bottom right top
    set area [expr {($right - $left) * ($top - $bottom)}]
    set used 0.0
    foreach box $guides {
        set used [expr {$used + [overlap $box $left $bottom $right $top] / $gcell}]
    }
    set covered 0.0
    foreach box $straps {
        set covered [expr {$covered + [overlap $box $left $bottom $right $top]}]
    }
    set capacity [expr {$area / $track_pitch}]
    puts $out [join [list $name [format %.2f $left] [format %.2f $bottom] [format %.2f $right] [format %.2f $top] \
        [format %.1f [expr {min($right - $left, $top - $bottom)}]] [format %.0f [expr {($top - $bottom) / $track_pitch}]] \
        [format %.0f $used] [format %.1f [expr {100.0 * $used / $capacity}]] \
        [format %.1f [expr {100.0 * $covered / $area}]]] \t]
}
close $out
puts "channel metal5: [llength $channels] channels, [llength $guides] Metal5 guides (gcell $gcell um), [llength $straps] straps"
