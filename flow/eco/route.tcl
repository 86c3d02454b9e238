# Detailed route of the ECO's changed nets

read_db $::env(ECO_DIR)/repaired.odb
set_thread_count $::env(ECO_THREADS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
write_db $::env(ECO_DIR)/routed.odb
