set top_layer M5
# after the tree, port budgets count from the registers' mean clock arrival (see the constraints)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/global_route.tcl
