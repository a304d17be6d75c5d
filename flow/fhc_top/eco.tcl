set top_layer M7
source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl
