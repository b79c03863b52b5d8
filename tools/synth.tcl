# gatesyn tools/synth.tcl FILE_LIST OUT_DIR THREADS
lassign $argv file_list out_dir threads
set top [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dtu_tx"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# slow corner libraries, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# scan flops come in layout, delay cells belong to hold repair, and latches,
# three-state drivers and the gate without a test enable stay out
set_dont_use {sg13g2_sdf* sg13g2_dly* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1
              sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# registers keep their names, values and polarity, so that layout and sign-off
# can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# local clock gates with a test enable
set_clock_gating -cells sg13g2_slgcp_1

# the line regions stay a level of their own, so that every cell inside one
# is named u_lineN. in the flat netlist and placement regions can find it
set_flatten_separator .
set_keep_hierarchy line_region

set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list
read_rtl -top $top {*}$sources

set sdc_mode func
read_sdc -read_dir /opt/signoff constraints/dtu_tx.sdc

file mkdir $out_dir
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
