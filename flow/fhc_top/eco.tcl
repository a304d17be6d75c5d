set top_layer M7
# see the constraints: the partitions' views read their scan inputs' hold easier than their netlists
set ::flow_scan_hold_extra 30
source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl
