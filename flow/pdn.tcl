source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and top straps, fed by the five VDD and five VSS pads
# TopMetal2 lines wider than 5 um keep 5 um from a neighbour that runs beside them for over 50 um (TM2.bR), so every
# pair on TopMetal2 is spaced 5 um apart.
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} -core_offsets {5.0} \
    -connect_to_pads
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 5.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 100.0 -offset 40.0 -extend_to_core_ring

# metal5 straps across the core
# Each strap runs along the middle of a cell row, so it clears the Metal5 landings of the rail vias on the row edges;
# a strap nearer a rail cuts that rail off from TopMetal1. One pair every 11 rows (41.58 um) crosses each upright
# supply pin of a flat macro at least three times and takes under a tenth of the Metal5 tracks, which signals share.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -spacing 2.18 -pitch 41.58 -offset 1.89 -extend_to_core_ring

# metal1 rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# flat macros: supply pins upright on Metal4, crossed by the Metal5 straps
define_pdn_grid -name macro_flat -macro -orient {R0 MX MY R180} -cells {RM_IHPSG13_.*} -grid_over_boundary \
    -voltage_domains CORE
add_pdn_connect -grid macro_flat -layers {Metal4 Metal5}

# upright macros: supply pins turned level on Metal4, crossed by the TopMetal1 straps
define_pdn_grid -name macro_turned -macro -orient {R90 R270 MXR90 MYR90} -cells {RM_IHPSG13_.*} \
    -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}

pdngen

write_db $::env(FLOW_OUT)/3_pdn.odb
write_def $::env(FLOW_OUT)/3_pdn.def
