source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] layout_queries.tcl]
read_db $::env(FLOW_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable: the core side of the scan_en pad
set scan_enable [[[pad_of_port scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
    error "the scan_en pad drives no net"
}

# flops and their scan twins
# Each flop becomes the kit's scan flop of the same drive, with its scan enable on scan_en. Until the chains are
# stitched, the scan input takes the flop's own output, so shifting holds every flop and the function is unchanged.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set region [$inst getRegion]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    if {$region ne "NULL"} {
        $region addInst $scan
    }
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    set output [dict get $connections Q]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_q"]
        [$scan findITerm Q] connect $output
    }
    [$scan findITerm SCD] connect $output
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# register-level clock gates
# Synthesis ties the test enable of the gates it infers low, through buffers that share one tie cell; in shift mode
# every gate must pass the clock.
proc constant_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return $master
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Synthesis may also drive a gate's test enable from scan_en through buffers and pairs of inverters, which is scan_en
# itself; such a gate keeps its connection.
proc is_scan_enable_copy {net} {
    set inverted 0
    while {$net ne "NULL" && $net ne $::scan_enable} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$net ne "NULL" && !$inverted}]
}

set gates 0
set copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {[is_scan_enable_copy $net]} {
        incr copies
        continue
    }
    if {[constant_source $net] ne "sg13g2_tielo"} {
        error "clock gate [$inst getName] has its test enable on [$net getName], which is neither scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}

# buffers and tie cells left without a load
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} continue
        set output [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] ? $iterm : [continue]}
        }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}

# flops left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} {
        puts "no scan twin: [$inst getName] ($master)"
        incr plain
    }
}
puts "scan flops $swapped, clock gates on scan_en $gates, on a buffered copy of scan_en $copies, idle tie cells and buffers removed $removed, sequential cells without scan $plain"

write_db $::env(FLOW_OUT)/2_scan.odb
