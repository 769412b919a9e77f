set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# layouts
# The layout is made with the views that sign-off reads: the flow platform's technology, cell, pad and bond pad LEF,
# and its macro LEF where it has one, else the kit's.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
    if {[file exists $platform/lef/$master.lef]} {
        read_lef $platform/lef/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}

# cells with a layout and no logic, left out of the netlists that the flow writes
set physical_only {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000
    sg13g2_Filler4000 sg13g2_Filler10000}

# A script that needs the layout views alone (the extraction, which OpenROAD runs) stops here.
if {[info exists ::layout_views_only]} {
    return
}

# timing views
# Timing uses the views that sign-off reads: the flow platform's Liberty of the cells and macros where it has one,
# else the kit's, and the kit's Liberty of the pads, which the sign-off configuration names corner by corner. The
# platform's cell views (revision 0.1.3) and the kit's (0.1.4) differ in pin capacitance ranges and delays: on the
# same parasitics (sign-off's extraction of the layout of run backend-9) the kit's read the ten worst
# register-to-register paths 0.30 to 0.40 ns slower than sign-off did, the platform's within 1 ps.
proc liberty_view {kind name} {
    if {$kind ne "pads" && [file exists $::platform/lib/$name.lib]} {
        return $::platform/lib/$name.lib
    }
    return $::kit/[dict get {cells sg13g2_stdcell pads sg13g2_io macros sg13g2_sram} $kind]/lib/$name.lib
}

# slow corner
read_liberty [liberty_view cells sg13g2_stdcell_slow_1p08V_125C]
read_liberty [liberty_view pads sg13g2_io_slow_1p08V_3p0V_125C]
foreach master $sram_masters {
    read_liberty [liberty_view macros ${master}_slow_1p08V_125C]
}

# inputs of a gate that carry one signal are timed one by one, as sign-off times them
# The router's timer by default takes them as switching together. On the layout of run timing-3 that read the hold
# slack of the squares in the power unit, whose gates take one bit on both inputs, up to 56 ps lower than sign-off
# did at the fast corner; timed one by one they agree within 1 ps.
set_joint_inputs 0

# cells that repair may not add: pads, gates without test enable and the flops that synthesis leaves out too
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

set_thread_count $::env(THREADS)
