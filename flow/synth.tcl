# Map to LVT alone. SLVT stays available to the resizer for the few paths
# that need it, which keeps its share of the cells small.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

source $::env(SCRIPTS_DIR)/synth.tcl
