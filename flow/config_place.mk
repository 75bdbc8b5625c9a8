# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(RXFE_ROOT)/flow/place_post.tcl

# The routability mode inflated cells by up to 170%, spread them over the SRAMs, missed its own target,
# and left global routing with as much overflow as without it, for half an hour more of placement.
export GPL_ROUTABILITY_DRIVEN = 0
