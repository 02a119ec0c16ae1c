# ============================================================================
# setup.tcl
# Tile flow settings with the router reaching M7
# ============================================================================

set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
