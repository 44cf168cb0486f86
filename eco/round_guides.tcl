# Global routes of a routed ECO round
# The route step of an ECO round leaves guides only on the nets that its
# last session routed. The next round's repair rebuilds nets along the
# global router's routes, and a net whose guides reached 2 of its 10 pins
# stopped it (RSZ-0074). A whole global route gives every net its guides
# again; no wire changes.

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
load_stage 7_route.odb
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

# Route globally with the flow's layer settings
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_UPPER)
set_routing_layers -signal M2-M7 -clock M4-M7
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
global_route -congestion_iterations 50
save_stage 7_route.odb
