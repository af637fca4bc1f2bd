# laypnr's own commands and options for routing, extraction and the final checks

# laypnr hands extracted parasitics straight to the timer
set extract_options {-for_timing}

# 1 where laypnr's routability check finds that the placed design will route
proc routable {report} {
  check_routability -report_file $report
}

# laypnr repairs on extracted wires in rounds, each routed and extracted again
# and repairs slew and capacitance there with the margins given
proc repair_on_extracted_wires {setup_margin hold_margin rules slew_margin cap_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -exact] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# opens, dead ends and rings by metal, and the router's markers, of a routed database
proc wiring_faults {} {
  check_wiring
}
proc router_markers {report} {
  detailed_route -check_only -output_drc $report
  detailed_route_num_drvs
}

# laypnr evens out a routed clock tree in rounds, rerouting and extracting each, toward a slew at the
# register pins
proc even_routed_clock_tree {max_slew rules} {
  repair_clock_tree -max_slew $max_slew -extract_args [list -ext_model_file $rules]
}
