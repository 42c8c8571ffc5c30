# ============================================================================
# supplies.tcl : supply pins of cells added after the power grid
# ============================================================================

# Port, placement and repair buffers come after the grid, so their supply
# pins join the nets by the grid's global connections.
global_connect
