# RXFE on OpenROAD-flow-scripts, sky130hd
export RXFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RXFE_VIEWS = $(RXFE_ROOT)/build/flow/views
KIT = $(PDK_ROOT)/sky130A/libs.ref

export DESIGN_NAME = rxfe
export DESIGN_NICKNAME = rxfe
export PLATFORM = sky130hd

export VERILOG_FILES ?= $(sort $(wildcard $(RXFE_ROOT)/rtl/*.sv))
export SDC_FILE = $(RXFE_ROOT)/constraints/rxfe_func.sdc

# SRAMs, from run-time copies of the kit's views (see flow/flow.mk)
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(RXFE_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(RXFE_VIEWS)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(macro).gds)

# timing corners of sign-off; the SRAMs' typical view serves both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# routing and supply layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export SUPPLY_LAYER = met5

export SKIP_REPORT_METRICS = 1

include $(RXFE_ROOT)/flow/config_synth.mk
include $(RXFE_ROOT)/flow/config_floorplan.mk
include $(RXFE_ROOT)/flow/config_place.mk
include $(RXFE_ROOT)/flow/config_backend.mk
