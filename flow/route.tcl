source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

source [file dirname [info script]]/corners.tcl

set sdc_mode layout
set ::clock_tree_built 1
read_sdc constraints/dtu_tx.sdc
read_sdc constraints/dtu_tx_scan.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
              sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# signals and clocks on Metal2 to Metal5; TopMetal1 carries only the grid
set_routing_layers -signal $signal_layers -clock Metal2-Metal5

# capacity kept free for pin access and vias, most on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route; overflow stops the flow here
set reports [file dirname $::env(OUT_DB)]
global_route -congestion_report_file $reports/congestion.rpt -verbose

# timing on the global routes, then repair of both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# antennas on the global routes, then detailed route
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
