# laypnr repairs a routed layout on extracted wires, routing and extracting again after each round, and takes back
# rounds that lose
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)]
