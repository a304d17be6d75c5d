set top_layer M5
source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl
