# ============================================================================
# global_place.tcl : global placement around the fixed SRAMs
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
load_stage 3_grid

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

global_placement \
  -density $PLACE_DENSITY \
  -random_seed $PLACE_SEED \
  -routability_driven \
  -timing_driven

save_stage 4_global
