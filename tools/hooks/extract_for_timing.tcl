# Extraction of the routed wires for laypnr's timer, sourced by flow/eco_route.tcl
# laypnr's extract_parasitics hands its result to the timer only with
# -for_timing; without it the result goes to write_spef alone, and the timer
# keeps what it had (no wire at all on a freshly read routed database).
# Max rules, as the stage's slew steps judge ss.
extract_parasitics -for_timing -ext_model_file $::rc_rules_dir/rules.openrcx.sky130A.max.calibre
