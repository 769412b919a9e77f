source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] layout_queries.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design avs_chip
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# outline
# Each level's die and core are fixed at its RTL freeze (Floorplan, Die and core): the core side is the whole number
# of 30.24 um grid steps nearest 52% utilization of the level's netlist (cells after scan with 15% for the clock tree
# and repair, and the macros, over the core less the 300 um keep-out), and the core starts at (362.88, 362.88). One
# lane: a core 1,753.92 um square in a die 2,479.68 um square. Two lanes: a core 1,935.36 um square (64 steps, 51.5%;
# 63 steps would give 53.2%) in a die 2,661.12 um square. A later netlist shows as a change of utilization, which this
# script reports, not as a new die. The lane count is the number of lane 1 context macros plus one.
set utilization_target 0.52
set repair_allowance 0.15
set keepout_side 300.0
set core_low 362.88
set lanes 1
foreach inst [$block getInsts] {
    if {[string match "u_core.*u_lane1.*u_ctx_a.*" [$inst getName]] && [[$inst getMaster] isBlock]} {
        set lanes 2
    }
}
set core_size [dict get {1 1753.92 2 1935.36} $lanes]
puts "lanes     $lanes"
set cells [expr {[cell_area_after_scan *] * (1.0 + $repair_allowance)}]
set macros 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macros [expr {$macros + [master_area [$inst getMaster]]}]
    }
}
set expected_utilization [expr {($cells + $macros) / ($core_size * $core_size - $keepout_side * $keepout_side)}]

# pad order by side
# Supply pads are named by kind, signal pads by their port. West and south start with their supply pads beside the
# keep-out; the link_clk pad stands in the middle of its data, the clk pad in front of the gap between lane 1 and
# the capture buffers, the spi, reset, sync and irq pads in front of the gap between lane 0 and the power buffers.
set supplies [list VDD VSS IOVDD IOVSS]
set west {}
for {set bit 0} {$bit < 8} {incr bit} { lappend west "ilink_data\[$bit\]" }
lappend west ilink_frame link_clk
for {set bit 8} {$bit < 16} {incr bit} { lappend west "ilink_data\[$bit\]" }
set south {}
for {set bit 0} {$bit < 4} {incr bit} { lappend south "scan_in\[$bit\]" }
lappend south test_mode scan_en clk
for {set bit 0} {$bit < 4} {incr bit} { lappend south "scan_out\[$bit\]" }
set east [list IOVDD IOVSS VDD VSS]
for {set bit 0} {$bit < 16} {incr bit} { lappend east "olink_data\[$bit\]" }
lappend east olink_frame
set north [list VDD VSS IOVDD rst_n sync spi_sclk spi_csn spi_mosi spi_miso irq IOVSS VDD VSS]

# die and core
# Pads stand 140 um inside the die edge, which leaves 70 um for the bond pads and 70 um for the seal ring; 42.88 um
# between the pads and the core hold the core ring. A supply pad beside the keep-out takes 90 um (a 10 um filler
# keeps two supply pads apart, as the kit's supply pads break its rules where they abut), any other pad 80 um and
# 2 um of filler. The core side is a whole number of 30.24 um, the shortest length that holds whole sites (0.48 um)
# and whole rows (3.78 um), and its corner lies on the same grid, so rows and routing tracks agree.
set pad_offset 140.0
set pad_height 180.0
set pad_width 80.0
set supply_pitch [expr {$pad_width + 10.0}]
set grid 30.24
set row_needed 0.0
foreach {side supply_group} [list $west 1 $south 1 $east 0 $north 0] {
    set length [expr {$supply_group * 4 * $supply_pitch + [llength $side] * ($pad_width + 2.0)}]
    set row_needed [expr {max($row_needed, $length)}]
}
set core_for_pads [expr {$row_needed + 2 * ($pad_offset + $pad_height) - 2 * $core_low}]
set core_steps [expr {$core_size / $grid}]
if {abs($core_steps - round($core_steps)) > 1e-6 || $core_size < $core_for_pads} {
    error "core side $core_size um is not a whole number of $grid um steps or is shorter than the pads need ($core_for_pads um)"
}
set core_high [expr {$core_low + $core_size}]
set die [expr {$core_high + $core_low}]
initialize_floorplan -die_area [list 0 0 $die $die] -core_area [list $core_low $core_low $core_high $core_high] \
    -site CoreSite
puts [format "sizing    cells after scan and repair %.0f um2, macros %.0f um2: %.1f%% of the fixed core less keep-out (target %.0f%%), core for the pads %.2f um" \
    $cells $macros [expr {100.0 * $expected_utilization}] [expr {100.0 * $utilization_target}] $core_for_pads]

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
# The platform's pad LEF defines no site for the corner cell, so one is made at the corner's size.
make_fake_io_site -name corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site corner_site \
    -offset $pad_offset
set row_start [expr {$pad_offset + $pad_height}]
set row_end [expr {$die - $pad_offset - $pad_height}]
set supply_end [expr {$row_start + 4 * $supply_pitch}]
place_pads_evenly IO_WEST $row_start $supply_end $supply_pitch $supplies
place_pads_evenly IO_WEST $supply_end $row_end 0 $west
place_pads_evenly IO_SOUTH $row_start $supply_end $supply_pitch $supplies
place_pads_evenly IO_SOUTH $supply_end $row_end 0 $south
place_pads_evenly IO_EAST $row_start $row_end 0 $east
place_pads_evenly IO_NORTH $row_start $row_end 0 $north

check_pads_placed
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
        sg13g2_Filler400 sg13g2_Filler200
}

# pad supplies
# The supply pins of the pads join the chip's nets before abutment does, so the core ring can reach the VDD and VSS
# pads and the pad ring carries IOVDD and IOVSS.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads
remove_io_rows

# signal ports on the bond pads' Metal5
# Each bond pad abuts its pad cell's pad pin on Metal2 to TopMetal2, so they join by shape and need no wire. The bond
# pad placer puts each port on the bond pad's TopMetal2; a signal port moves to the same outline on the bond pad's
# Metal5, the same metal stack, since the specification keeps signals on Metal1 to Metal5. Supply ports stay on
# TopMetal2, where the grid is fed.
set port_layer [$tech findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set outlines {}
        foreach box [$bpin getBoxes] {
            lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach outline $outlines {
            odb::dbBox_create $bpin $port_layer {*}$outline
        }
        $bpin setPlacementStatus FIRM
        incr moved
    }
}
puts "ports     $moved signal ports on the bond pads' Metal5"

# keep-out for the process monitor
# No cell, row or wire of Metal1 to Metal5 may enter the 300 um square at the southwest core corner. The top metals
# of the grid may cross it.
set keepout_high [dbu [expr {$core_low + 300.0}]]
set keepout [odb::Rect [dbu $core_low] [dbu $core_low] $keepout_high $keepout_high]
odb::dbBlockage_create $block [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$keepout xMin] [$keepout yMin] [$keepout xMax] \
        [$keepout yMax]
}

# macros from the data flow
# Macro pins lie on the bottom edge in R0. Each macro is turned so that its pins face the logic that uses them; the
# x and y below are the lower left corners of the turned outlines, relative to the core.
set edge $core_size
set channel 40.0
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] wide_length wide_height
lassign [master_size RM_IHPSG13_1P_512x32_c2_bm_bist] buffer_length buffer_height

# band and datapath widths
# A lane's band and the fft datapath between its banks are as deep as their cells need at 60% density along a
# macro's length, counted after scan and repair, on whole 10 um and no less than 200 um.
set band_density 0.6
proc depth_for {pattern length} {
    set area [expr {[cell_area_after_scan $pattern] * (1.0 + $::repair_allowance)}]
    return [expr {max(200.0, ceil($area / ($::band_density * $length) / 10.0) * 10.0)}]
}
set band [depth_for u_core.*u_lane0.* $wide_length]
set fft_datapath [depth_for u_core.*u_fft.* $wide_length]
puts [format "sizing    lane band %.0f um, fft datapath %.0f um" $band $fft_datapath]

# lane 0: context A at the north edge with pins down, its datapath band below, context B flipped under the band
set lane0_x 0.0
set lane0_a_y [expr {$edge - $wide_height}]
set lane0_b_y [expr {$lane0_a_y - $band - $wide_height}]
place_macro_at RM_IHPSG13_2P_256x32_c2_bm_bist *u_lane0.*u_ctx_a.* $lane0_x $lane0_a_y R0 south
place_macro_at RM_IHPSG13_2P_256x32_c2_bm_bist *u_lane0.*u_ctx_b.* $lane0_x $lane0_b_y MX north

# lane 1 mirrors lane 0 at the south edge, east of the keep-out
if {$lanes == 2} {
    set lane1_x [expr {300.0 + $channel}]
    set lane1_b_y [expr {$wide_height + $band}]
    place_macro_at RM_IHPSG13_2P_256x32_c2_bm_bist *u_lane1.*u_ctx_a.* $lane1_x 0.0 MX north
    place_macro_at RM_IHPSG13_2P_256x32_c2_bm_bist *u_lane1.*u_ctx_b.* $lane1_x $lane1_b_y R0 south
}

# fft banks turned upright at the east edge, facing each other across the fft datapath
set fft_y [expr {$buffer_length + $channel}]
set bank0_x [expr {$edge - $wide_height}]
set bank1_x [expr {$bank0_x - $fft_datapath - $wide_height}]
place_macro_at RM_IHPSG13_2P_256x32_c2_bm_bist *u_fft.*u_bank0.* $bank0_x $fft_y R270 west
place_macro_at RM_IHPSG13_2P_256x32_c2_bm_bist *u_fft.*u_bank1.* $bank1_x $fft_y R90 east

# capture buffers upright below the banks, facing each other across the fft load path
set capture0_x [expr {$edge - $buffer_height}]
set capture1_x $bank1_x
place_macro_at RM_IHPSG13_1P_512x32_c2_bm_bist *u_capture.*u_buf0.* $capture0_x 0.0 R270 west
place_macro_at RM_IHPSG13_1P_512x32_c2_bm_bist *u_capture.*u_buf1.* $capture1_x 0.0 R90 east

# power buffers at the north edge east of the spi gap, pins down towards the fft output
# The east edge between the fft banks and the power buffers stays free of macros for the link transmitter and
# the output buffers in front of the olink pads.
set power_y [expr {$edge - $buffer_height}]
set power0_x [expr {$edge - $buffer_length}]
set power1_x [expr {$power0_x - $channel - $buffer_length}]
place_macro_at RM_IHPSG13_1P_512x32_c2_bm_bist *u_power.*u_buf0.* $power0_x $power_y R0 south
place_macro_at RM_IHPSG13_1P_512x32_c2_bm_bist *u_power.*u_buf1.* $power1_x $power_y R0 south

# track table upright on the west edge above the keep-out, pins east towards the track logic and the lanes
place_macro_at RM_IHPSG13_1P_256x48_c2_bm_bist *u_track.*u_table.* 0.0 [expr {300.0 + $channel}] R90 east

check_macros_placed

# lane logic in its band
# Each lane's cells are held to the rows between its two context macros, so the context read and the write-back stay
# short. Other cells may use the band too.
foreach lane {lane0 lane1} {
    if {[catch {lane_band $lane} box]} continue
    lassign $box left bottom right top
    set region [odb::dbRegion_create $block ${lane}_band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    foreach inst [$block getInsts] {
        if {[is_standard_cell $inst] && [string match "u_core.*u_$lane.*" [$inst getName]]} {
            $region addInst $inst
        }
    }
    puts "region ${lane}_band: [llength [$region getRegionInsts]] cells"
}

# rows
# Rows stop 5 um short of every macro, so no cell sits against macro pins, and leave the keep-out. A piece of row
# under 60 um long is dropped: it could miss the TopMetal1 strap pair (50 um pitch) and get no supply.
set shortest_row 60.0
cut_rows -halo_width_x 5.0 -halo_width_y 5.0 -row_min_width $shortest_row
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$keepout xMax] || [$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {[$box xMax] - [$keepout xMax] >= [dbu $shortest_row]} {
        set sites [expr {([$box xMax] - [$keepout xMax]) / $pitch}]
        odb::dbRow_create $block $name $site [$keepout xMax] [$box yMin] $orient HORIZONTAL $sites $pitch
    }
}

# reports
report_outline
foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
    puts "pads $row: $pad_order($row)"
}
foreach entry $macro_plan {
    puts "macro [join $entry {  }]"
}
report_bands
write_db $::env(FLOW_OUT)/1_floorplan.odb
write_def $::env(FLOW_OUT)/1_floorplan.def
