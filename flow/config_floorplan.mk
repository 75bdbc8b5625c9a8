# floorplan
export PRE_FLOORPLAN_TCL = $(RXFE_ROOT)/flow/outline.tcl
export FLOORPLAN_UTILIZATION = 0.48
export FLOORPLAN_ASPECT = 1.4
export FLOORPLAN_MARGIN = 20

# Fixed at RTL freeze: the die that 48% utilization at 1.4:1 gave the frozen RTL
export FLOORPLAN_DIE = 3080.62 2200.48
export POST_FLOORPLAN_TCL = $(RXFE_ROOT)/flow/floorplan_post.tcl
export IO_CONSTRAINTS = $(RXFE_ROOT)/flow/pins.tcl

export MACRO_PLACEMENT_TCL = $(RXFE_ROOT)/flow/macros.tcl
export MACRO_TOP_CHANNEL = 60

# Stacked SRAMs 120 um apart, not the plan's 100: at 100 global routing overflowed at the mouths of the
# stack channels in channel A (run 024), at 120 it routed without overflow (run 025). The bottom
# channel keeps what the stacks leave, 59.3 um, which carries one SRAM edge of pins as the top does.
export MACRO_STACK_CHANNEL = 120
export MACRO_BOTTOM_CHANNEL = 55
export MACRO_KEEPOUT = 10
export MACRO_ROUTING_HALO = 1.0
export MACRO_SOUTH_BAND_FREE = 0

export TAPCELL_TCL = $(RXFE_ROOT)/flow/tapcell.tcl
export TAP_DISTANCE = 14

export PDN_TCL = $(RXFE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(RXFE_ROOT)/flow/pdn_post.tcl

# The divider flops and their bypass muxes sit in a box under the clk_core pin, at the north end of
# channel A, so that the divider branch of the clock stays short (flow/clock_branch.tcl).
export CLOCK_BRANCH_WIDTH = 40
export CLOCK_BRANCH_HEIGHT = 20
export CLOCK_BRANCH_OFFSET = 30
