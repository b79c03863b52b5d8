# sign-off names the mode; the flow sets sdc_mode to "layout", which is func
# with scan_en left free so that shift paths get hold repair
if {[info exists sdc_mode]} {
  set mode $sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set shift [expr {$mode eq "shift"}]

# clk_sym
set sym_period [expr {$shift ? 40.0 : 9.435}]
create_clock -name clk_sym -period $sym_period [get_ports clk_sym]
set_clock_uncertainty -setup [expr {$shift ? 1.2 : 0.283}] [get_clocks clk_sym]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sym]

# clk_pkt
set pkt_period [expr {$shift ? 40.0 : 8.0}]
create_clock -name clk_pkt -period $pkt_period [get_ports clk_pkt]
set_clock_uncertainty -setup [expr {$shift ? 1.2 : 0.24}] [get_clocks clk_pkt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pkt]

# clk_mem
set mem_period [expr {$shift ? 40.0 : 7.5}]
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
set_clock_uncertainty -setup [expr {$shift ? 1.2 : 0.225}] [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]

# clk_apb
set apb_period [expr {$shift ? 40.0 : 20.0}]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup [expr {$shift ? 1.2 : 0.6}] [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_apb]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set clock_ports [get_ports {clk_sym clk_pkt clk_mem clk_apb}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# test mode holds every clock gate open through its test enable and bypasses
# the reset synchronizers; scan_en selects the shift path
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "layout"} {
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

# west: ingress on clk_pkt
set outside [at_mean_arrival clk_pkt]
set west_in [get_ports pkt_* -filter "direction == input"]
set_input_delay {*}$outside -max 4.0 $west_in
set_input_delay {*}$outside -min 0.0 $west_in
set_output_delay {*}$outside -max 4.0 [get_ports pkt_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pkt_ready]

# south: ack words, allocation words and symbol timing on clk_sym
set outside [at_mean_arrival clk_sym]
set south_in [get_ports rx_*]
set_input_delay {*}$outside -max 3.8 $south_in
set_input_delay {*}$outside -min 0.0 $south_in

# east: symbol lanes on clk_sym
set east_out [get_ports sym_*]
set_output_delay {*}$outside -max 4.2 $east_out
set_output_delay {*}$outside -min 0.0 $east_out

# test pins on clk_sym, 30% of its period
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.3 * $sym_period}] $test_in
set_input_delay {*}$outside -min 0.0 $test_in

# north: AXI4 master on clk_mem
set outside [at_mean_arrival clk_mem]
set axi_in [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 3.4 $axi_in
set_input_delay {*}$outside -min 0.0 $axi_in
set_output_delay {*}$outside -max 3.4 $axi_out
set_output_delay {*}$outside -min 0.0 $axi_out

# north: APB on clk_apb
set outside [at_mean_arrival clk_apb]
set apb_in [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$outside -max 10.0 $apb_in
set_input_delay {*}$outside -min 0.0 $apb_in
set_output_delay {*}$outside -max 10.0 $apb_out
set_output_delay {*}$outside -min 0.0 $apb_out

# resets
# each reset input is asynchronous and bounded to one period of its domain.
# in func it reaches only its reset synchronizer, and in shift the test
# bypass takes it to every reset pin of its domain. no input delay is given,
# so these ports have no hold check to except
# rst_sym_n, which in shift also reaches its clk_mem synchronizer
set_max_delay $sym_period -from [get_ports rst_sym_n]
# rst_pkt_n bounded to one clk_pkt period
set_max_delay $pkt_period -from [get_ports rst_pkt_n]
# rst_mem_n bounded to one clk_mem period
set_max_delay $mem_period -from [get_ports rst_mem_n]
# rst_apb_n bounded to one clk_apb period
set_max_delay $apb_period -from [get_ports rst_apb_n]

# clock crossings
# the four clocks are asynchronous, and every crossing goes through a
# synchronizer, a Gray-coded FIFO pointer or data held by a handshake, or is
# the reset of an alive flag that another domain's reset clears at once; each
# crossing is bounded to the shortest period of the mode so that the bits of a
# pointer or a held word arrive within one capture clock
set crossing [expr {min($sym_period, $pkt_period, $mem_period, $apb_period)}]
# clk_sym launches into synchronizers of the other three domains, and its
# synchronized reset clears their alive flags
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks {clk_pkt clk_mem clk_apb}]
# clk_pkt launches Gray pointers and FIFO words read in clk_sym, and its
# synchronized reset clears the alive flags there
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks {clk_sym clk_mem clk_apb}]
# clk_mem launches pointers, responses and readback words read in clk_sym,
# and its synchronized reset clears the alive flags there
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks {clk_sym clk_pkt clk_apb}]
# clk_apb launches configuration held by a handshake, and its synchronized
# reset clears the alive flag in clk_sym
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks {clk_sym clk_pkt clk_mem}]
# no hold check across asynchronous clocks out of clk_sym, the alive flags'
# resets included
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks {clk_pkt clk_mem clk_apb}]
# no hold check across asynchronous clocks out of clk_pkt, the alive flags'
# resets included
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks {clk_sym clk_mem clk_apb}]
# no hold check across asynchronous clocks out of clk_mem, the alive flags'
# resets included
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks {clk_sym clk_pkt clk_apb}]
# no hold check across asynchronous clocks out of clk_apb, the alive flags'
# resets included
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_sym clk_pkt clk_mem}]
