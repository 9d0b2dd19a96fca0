# Base database of the ECO
# openroad -python takes -threads without using it, so the count is set here
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]

# Routing set-up as the flow's
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_step_tcl PRE GLOBAL_ROUTE

remove_fillers
global_route -start_incremental
