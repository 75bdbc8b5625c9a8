# synthesis
export SYNTH_SCRIPT = $(RXFE_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 12580

# The stock adder map gives ripple chains, so the adders go through the carry-lookahead map instead.
export ADDER_MAP_FILE :=

export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_2
export CLOCK_GATE_MIN_REGISTERS = 8

# The RTL carries concurrent assertions, which only the slang frontend reads (and then ignores).
export SYNTH_HDL_FRONTEND = slang
