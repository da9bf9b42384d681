set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(FC_VIEW_DEF)

# Cells and pins only: the supply straps would hide the placement.
save_image -resolution 3.5 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/Metal1 false} \
    $::env(FC_IMAGE)
