set top_layer M5
source $::env(PROJECT_ROOT)/flow/scripts/global_route.tcl
