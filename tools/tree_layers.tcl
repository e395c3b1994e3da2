# ============================================================================
# tree_layers.tcl : layer range of single nets for the trees stage
# ============================================================================

# laypnr keeps a net to a range of layers through every later route and
# repair, which OpenROAD has no command for.
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
