set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# layouts only: the picture needs no timing
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    if {[file exists $platform/lef/$master.lef]} {
        read_lef $platform/lef/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}
read_def $::env(PICTURE_DEF)

# whole die, one pixel about 2.5 um, cells and macros without the power grid
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
