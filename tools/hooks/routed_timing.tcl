# setup repair on the routed database: rounds of repair on extracted wires
# with the given rules, each round routed and extracted again and undone if it
# gains nothing; hold is left to the caller
proc repair_routed_setup {margin rules route_options} {
  repair_routed_timing -setup_margin $margin -skip_hold \
    -extract_args [list -ext_model_file $rules] -route_args $route_options
}
