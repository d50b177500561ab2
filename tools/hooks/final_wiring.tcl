# Wiring check of laypnr on the final database, sourced by flow/finish.tcl
check_wiring
