# fast corner beside the slow one, for hold
foreach lib [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib] {
  read_liberty $lib
}
define_scene slow -liberty {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C
                            RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
define_scene fast -liberty {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C
                            RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
