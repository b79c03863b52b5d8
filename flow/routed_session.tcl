# a session on the routed database DB: views, both corners, the scaled rules
# and the layout mode's constraints, with the clock trees built
source [file dirname [info script]]/views.tcl
read_db $db

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/rules.tcl

set sdc_mode layout
set ::clock_tree_built 1
read_sdc constraints/dtu_tx.sdc
read_sdc constraints/dtu_tx_scan.sdc
source $platform/setRC.tcl
