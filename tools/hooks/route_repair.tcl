# REPAIR ON EXTRACTED WIRES
# The router's own repair extracts the routed wires, repairs setup and hold against them and
# routes each round's changes. A round that does not route clean within the time limit is undone.
proc repair_on_extracted_wires {setup_margin hold_margin rules bottom top seconds} {
  set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
  if {$seconds ne ""} {
    lappend route_args -droute_time_limit $seconds
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}
