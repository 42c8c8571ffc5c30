# ============================================================================
# grt_pre.tcl : lane routing capacity for global route
# ============================================================================

# The platform keeps 25% of every layer for detailed routing. In the lane the
# vertical flow past the register file's top corners came 3 tracks over that
# (GRT-0116), so global route keeps 20%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
