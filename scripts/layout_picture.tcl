# =============================================================================
# layout_picture.tcl  Layout picture of the routed block
# =============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
} {
    set lef $platform/lef/$macro.lef
    if {![file exists $lef]} {
        set lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply grid hides the cells and signal wiring at this scale.
save_image -width 480 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_PICTURE)
