# the platform's LEF views where it has them, as sign-off reads them: the
# kit's own technology LEF names its via rules differently, and a DEF written
# against it cannot be read back there
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
source [file dirname [info script]]/settings.tcl

# a derivative's settings hold only what differs from dtu_tx's
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dtu_tx"}]
if {[file exists [file dirname [info script]]/$design.tcl]} {
  source [file dirname [info script]]/$design.tcl
}
