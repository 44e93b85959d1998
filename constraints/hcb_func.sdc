# SCAN OFF
# Functional operation holds scan_en and test_mode low, which closes the scan muxes and keeps the reset synchronisers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode] ;# reset bypass off

# The functional clocks, budgets and reset bounds are those the flow closes
source [file join [file dirname [info script]] hcb_flow.sdc]
