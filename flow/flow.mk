# Physical flow on OpenROAD-flow-scripts, included by the top Makefile.
# Each stage reruns only when the content of its inputs changes: a stage's stamp holds the digest of its
# inputs and is rewritten only when that digest changes.
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
# Thread counts are pinned, since the placer and the router repeat a result exactly only at a fixed count:
# 8 up to global routing, 12 for detailed routing, the ECO sessions and the final stages
FLOW_CORES ?= 8
ROUTE_CORES ?= 12
FLOW_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_RESULTS = $(FLOW_BUILD)/results/sky130hd/rxfe/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)
FLOW_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_STAMP = $(FLOW_ROOT)/flow/stamp.sh
FLOW_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_VIEWS = $(foreach macro,$(FLOW_SRAMS),$(FLOW_BUILD)/views/$(macro).lib $(FLOW_BUILD)/views/$(macro).lef)

FLOW_ORFS_AT = OMP_NUM_THREADS=$(1) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(1) VERILOG_FILES="$(FLOW_RTL)"
FLOW_ORFS = $(call FLOW_ORFS_AT,$(FLOW_CORES))
ROUTE_ORFS = $(call FLOW_ORFS_AT,$(ROUTE_CORES))

.PHONY: synth floorplan place early check-floorplan check-floorplan-bad congestion picture flow-force

# SRAM views: the Liberty copy drops the 0.04 ns slew limit that no cell meets (the SDC sets its own),
# and the LEF copy gives each input pin a gate area, so that antenna repair protects it.
$(FLOW_BUILD)/views/%.lib: $(FLOW_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(FLOW_BUILD)/views/%.lef: $(FLOW_KIT)/lef/%.lef
	mkdir -p $(dir $@)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# synthesis
$(FLOW_STAMPS)/rtl.sha: flow-force
	@$(FLOW_STAMP) $@ $(FLOW_RTL)

$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil: $(FLOW_STAMPS)/rtl.sha $(FLOW_VIEWS)
	$(FLOW_ORFS) do-yosys-canonicalize

$(FLOW_STAMPS)/synth.sha: flow-force | $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil
	@$(FLOW_STAMP) $@ $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  $(addprefix $(FLOW_ROOT)/flow/,config.mk config_synth.mk synth.tcl)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(FLOW_ORFS) do-yosys do-1_synth

synth: $(FLOW_RESULTS)/1_synth.odb

# floorplan: constraints of both modes checked on the netlist, then outline, scan flops, SRAMs, taps and grid
$(FLOW_STAMPS)/floorplan.sha: flow-force | $(FLOW_RESULTS)/1_synth.odb
	@$(FLOW_STAMP) $@ $(FLOW_RESULTS)/1_2_yosys.v $(wildcard $(FLOW_ROOT)/constraints/*.sdc) \
	  $(addprefix $(FLOW_ROOT)/flow/,config.mk config_floorplan.mk check_constraints.tcl checks.tcl outline.tcl \
	  floorplan_post.tcl scan.tcl plan.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl pdn_post.tcl)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	cp $(FLOW_ROOT)/constraints/rxfe_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_constraints.tcl CONSTRAINT_MODE=func RUN_LOG_NAME_STEM=1_4_constraints_func
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_constraints.tcl CONSTRAINT_MODE=shift RUN_LOG_NAME_STEM=1_4_constraints_shift
	$(FLOW_ORFS) do-1_synth do-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# placement, through global placement
$(FLOW_STAMPS)/place.sha: flow-force | $(FLOW_RESULTS)/2_floorplan.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/floorplan.sha \
	  $(addprefix $(FLOW_ROOT)/flow/,config.mk config_place.mk checks.tcl place_post.tcl clock_branch.tcl plan.tcl)

$(FLOW_PLACED): $(FLOW_STAMPS)/place.sha
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(FLOW_PLACED)

# sign-off's early checks and the floorplan targets on the placed design
early: $(FLOW_PLACED)
	signoff run signoff/rxfe.toml --early $(FLOW_PLACED)

FLOW_CHECK = openroad -python -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.py --config $(FLOW_ROOT)/flow/config.mk

check-floorplan: $(FLOW_PLACED)
	$(FLOW_CHECK) $(FLOW_PLACED)

# The checker must fail on a placed design with a rotated SRAM and a pin on the wrong edge.
check-floorplan-bad: $(FLOW_PLACED)
	openroad -python -no_splash -exit $(FLOW_ROOT)/flow/spoil_floorplan.py $(FLOW_PLACED) $(FLOW_RESULTS)/spoiled.odb
	! $(FLOW_CHECK) $(FLOW_RESULTS)/spoiled.odb > $(FLOW_RESULTS)/spoiled.log 2>&1
	grep "^FAIL" $(FLOW_RESULTS)/spoiled.log
	grep -q "^FAIL  orientation *u_taps" $(FLOW_RESULTS)/spoiled.log
	grep -q "^FAIL  pin edge .*hsel" $(FLOW_RESULTS)/spoiled.log

# diagnostics of the placed design: global routing demand of a legalized copy, and the layout pictures
congestion: $(FLOW_PLACED)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/congestion.tcl CONGESTION_ODB=3_3_place_gp.odb \
	  CONGESTION_ITERATIONS=0 RUN_LOG_NAME_STEM=3_congestion

picture: $(FLOW_PLACED)
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/picture.tcl PICTURE_ODB=3_3_place_gp.odb \
	  RUN_LOG_NAME_STEM=3_picture OPENROAD_CMD="openroad -gui -exit -no_init -threads $(FLOW_CORES)"

flow-force:
