# Routed repair of laypnr, sourced by flow/eco_route.tcl
# Each round repairs slew, setup and hold on extracted parasitics, routes the
# change and keeps it only if it gains. The stage's settings are eco(...).
repair_routed_timing -rounds $::eco(rounds) -setup_margin $::eco(setup_margin) -hold_margin $::eco(hold_margin) \
  -extract_args [list -ext_model_file $::rc_rules_dir/rules.openrcx.sky130A.max.calibre] \
  -route_args [list -bottom_routing_layer met1 -top_routing_layer met4] \
  -design_args [list -slew_margin $::eco(slew_margin)]
