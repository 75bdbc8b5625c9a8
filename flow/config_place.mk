# placement
# 0.42 rather than 0.50: at 0.50 the densest 50 um bin reached 84% after the trees (run 024)
export PLACE_DENSITY = 0.42
export POST_GLOBAL_PLACE_TCL = $(RXFE_ROOT)/flow/place_post.tcl

# The routability mode inflated cells by up to 170%, spread them over the SRAMs, missed its own target,
# and left global routing with as much overflow as without it, for half an hour more of placement.
export GPL_ROUTABILITY_DRIVEN = 0
