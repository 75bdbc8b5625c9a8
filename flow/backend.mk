# Back end on OpenROAD-flow-scripts, from global placement to GDS, included by the top Makefile after
# flow/flow.mk. Stages rerun as in flow/flow.mk, when the digest of their inputs changes.
BACKEND_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,config.mk config_backend.mk tie_padding.tcl)
BACKEND_LAYERS = $(FLOW_BUILD)/views/rxfe.lyt

.PHONY: place-repair cts grt route gds signoff picture-final picture-gds

# Layer file for streaming: fill shapes go to the kit's fill layers (datatype 28), where the
# stock file leaves them on layers of their own
$(BACKEND_LAYERS): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(dir $@)
	sed "0,/layer_map('/s//layer_map('met1.FILL : 36\/28';'met2.FILL : 41\/28';'met3.FILL : 34\/28';'met4.FILL : 51\/28';'met5.FILL : 59\/28';'/" $< > $@

# placement repair, with the scan chains stitched first
$(FLOW_STAMPS)/place_repair.sha: flow-force | $(FLOW_PLACED)
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/place.sha $(BACKEND_SCRIPTS) $(FLOW_ROOT)/flow/scan_stitch.tcl

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place_repair.sha
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place-repair: $(FLOW_RESULTS)/3_place.odb

# clock trees, balancing and repair
$(FLOW_STAMPS)/cts.sha: flow-force | $(FLOW_RESULTS)/3_place.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/place_repair.sha $(FLOW_ROOT)/constraints/rxfe_func.sdc \
	  $(addprefix $(FLOW_ROOT)/flow/,cts_pre.tcl cts_trunk.tcl cts_post.tcl cts_common.tcl hold_repair.tcl)

# hold repair in a session with the fast corner alone, after the trees are built and balanced
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(FLOW_ORFS) do-4_1_cts
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=4_2_hold CORNERS=fast
	cp $(FLOW_RESULTS)/4_2_hold.odb $@

cts: $(FLOW_RESULTS)/4_cts.odb

# global routing, the stage at which a run is judged
$(FLOW_STAMPS)/grt.sha: flow-force | $(FLOW_RESULTS)/4_cts.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/cts.sha $(addprefix $(FLOW_ROOT)/flow/,route_pre.tcl route_post.tcl)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha
	$(FLOW_ORFS) do-5_1_grt

grt: $(FLOW_RESULTS)/5_1_grt.odb

# detailed routing, then the ECO sessions on the routed database, each on parasitics extracted in a session
# of its own, and filler cells. Each session saves its database and reruns when its scripts change.
$(FLOW_RESULTS)/5_2_drt.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ROUTE_ORFS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

ECO_COMMON = $(addprefix $(FLOW_ROOT)/flow/,eco_common.tcl cts_common.tcl eco_extract.tcl eco_antenna.tcl eco_reroute.tcl)
ECO_EXTRACT = $(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl CORNERS=slow ECO_RC=max

# clock tree: the divider flops' buffer, split gates, nets across SRAMs moved aside
$(FLOW_STAMPS)/eco_clock.sha: flow-force | $(FLOW_RESULTS)/5_2_drt.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/grt.sha $(FLOW_ROOT)/flow/eco_clock.tcl $(ECO_COMMON)

$(FLOW_RESULTS)/5_2_eco_clock.odb: $(FLOW_STAMPS)/eco_clock.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_drt.odb RUN_LOG_NAME_STEM=5_2_eco_clock_extract
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_2_eco_clock CORNERS=slow

# delay cells ahead of early leaves and of gates that take enables across the core clocks
$(FLOW_STAMPS)/eco.sha: flow-force | $(FLOW_RESULTS)/5_2_eco_clock.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco_clock.sha $(FLOW_ROOT)/flow/eco.tcl

$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_STAMPS)/eco.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_clock.odb RUN_LOG_NAME_STEM=5_2_eco_extract
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco CORNERS=slow

# buffers at SRAM inputs, slew and setup repair at the slow corner
$(FLOW_STAMPS)/eco_repair.sha: flow-force | $(FLOW_RESULTS)/5_2_eco.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco.sha $(FLOW_ROOT)/flow/eco_repair.tcl

$(FLOW_RESULTS)/5_2_eco_repair.odb: $(FLOW_STAMPS)/eco_repair.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_eco.odb RUN_LOG_NAME_STEM=5_2_eco_repair_extract
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_repair CORNERS=slow

# functional hold at the fast corner
$(FLOW_STAMPS)/eco_hold.sha: flow-force | $(FLOW_RESULTS)/5_2_eco_repair.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco_repair.sha $(FLOW_ROOT)/flow/eco_hold.tcl

$(FLOW_RESULTS)/5_2_eco_hold.odb: $(FLOW_STAMPS)/eco_hold.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_repair.odb RUN_LOG_NAME_STEM=5_2_eco_hold_extract ECO_RC=min
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_hold.tcl ECO_ODB=5_2_eco_repair.odb RUN_LOG_NAME_STEM=5_2_eco_hold CORNERS=fast

# shift-mode hold at both corners
$(FLOW_STAMPS)/eco_shift.sha: flow-force | $(FLOW_RESULTS)/5_2_eco_hold.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco_hold.sha $(FLOW_ROOT)/flow/eco_shift.tcl $(FLOW_ROOT)/constraints/rxfe_shift.sdc

$(FLOW_RESULTS)/5_2_eco_shift.odb: $(FLOW_STAMPS)/eco_shift.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_hold.odb RUN_LOG_NAME_STEM=5_2_eco_shift_extract ECO_RC="max min"
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_shift.tcl ECO_ODB=5_2_eco_hold.odb RUN_LOG_NAME_STEM=5_2_eco_shift CORNERS="slow fast"

# setup at the slow corner again, after the hold sessions
$(FLOW_STAMPS)/eco_setup.sha: flow-force | $(FLOW_RESULTS)/5_2_eco_shift.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco_shift.sha $(FLOW_ROOT)/flow/eco_setup.tcl

$(FLOW_RESULTS)/5_2_eco_setup.odb: $(FLOW_STAMPS)/eco_setup.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_shift.odb RUN_LOG_NAME_STEM=5_2_eco_setup_extract
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=5_2_eco_setup CORNERS=slow

# antenna repair, slew and setup repair on the repaired database's extracted wires, antenna repair again
$(FLOW_STAMPS)/eco_slew.sha: flow-force | $(FLOW_RESULTS)/5_2_eco_setup.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco_setup.sha $(addprefix $(FLOW_ROOT)/flow/,eco_antenna.tcl eco_slew.tcl)

$(FLOW_RESULTS)/5_2_eco_slew_antenna.odb: $(FLOW_STAMPS)/eco_slew.sha
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_antenna.tcl ECO_ODB=5_2_eco_setup.odb RUN_LOG_NAME_STEM=5_2_eco_antenna CORNERS=slow
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_antenna.odb RUN_LOG_NAME_STEM=5_2_eco_slew_extract
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_2_eco_slew CORNERS=slow
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_antenna.tcl ECO_ODB=5_2_eco_slew.odb RUN_LOG_NAME_STEM=5_2_eco_slew_antenna CORNERS=slow

# last edits (SRAM inputs that antenna repair could not mend, long clock repeater wires), antenna repair again
$(FLOW_STAMPS)/eco_final.sha: flow-force | $(FLOW_RESULTS)/5_2_eco_slew_antenna.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco_slew.sha $(FLOW_ROOT)/flow/eco_final.tcl

$(FLOW_RESULTS)/5_2_eco_final_antenna.odb: $(FLOW_STAMPS)/eco_final.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_slew_antenna.odb RUN_LOG_NAME_STEM=5_2_eco_final_extract
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_2_eco_final CORNERS=slow
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_antenna.tcl ECO_ODB=5_2_eco_final.odb RUN_LOG_NAME_STEM=5_2_eco_final_antenna CORNERS=slow

# clock skew and crossing window: launches, delay cells, gate-only buffers and gate delays (flow/eco_skew.tcl),
# antenna repair again
$(FLOW_STAMPS)/eco_skew.sha: flow-force | $(FLOW_RESULTS)/5_2_eco_final_antenna.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco_final.sha $(FLOW_ROOT)/flow/eco_skew.tcl

$(FLOW_RESULTS)/5_2_eco_skew_antenna.odb: $(FLOW_STAMPS)/eco_skew.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_final_antenna.odb RUN_LOG_NAME_STEM=5_2_eco_skew_extract
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_skew.tcl RUN_LOG_NAME_STEM=5_2_eco_skew CORNERS=slow
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_antenna.tcl ECO_ODB=5_2_eco_skew.odb RUN_LOG_NAME_STEM=5_2_eco_skew_antenna CORNERS=slow

# hold after the skew ECO, which moves clock pins later: functional hold at the fast corner alone, shift-mode
# hold at both corners (the scripts of the hold sessions above), antenna repair again. Run 036, without
# these sessions, ended at +0.017 ns of hold at ff behind the clk_h gate that the skew ECO delayed. The
# functional hold session runs a second time on the extraction of the first one's routed result, so that
# its margin is judged on extracted wires and not only on the placement estimates of the nets it adds
# (run 041: +0.121 ns on the session's own view of the worst path, +0.066 ns extracted).
$(FLOW_STAMPS)/eco_skew_hold.sha: flow-force | $(FLOW_RESULTS)/5_2_eco_skew_antenna.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco_skew.sha $(addprefix $(FLOW_ROOT)/flow/,eco_hold.tcl eco_shift.tcl) \
	  $(FLOW_ROOT)/constraints/rxfe_shift.sdc

$(FLOW_RESULTS)/5_2_eco_skew_shift_antenna.odb: $(FLOW_STAMPS)/eco_skew_hold.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_skew_antenna.odb RUN_LOG_NAME_STEM=5_2_eco_skew_hold_extract ECO_RC=min
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_hold.tcl ECO_ODB=5_2_eco_skew_antenna.odb RUN_LOG_NAME_STEM=5_2_eco_skew_hold CORNERS=fast
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_skew_hold.odb RUN_LOG_NAME_STEM=5_2_eco_skew_hold_again_extract ECO_RC=min
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_hold.tcl ECO_ODB=5_2_eco_skew_hold.odb RUN_LOG_NAME_STEM=5_2_eco_skew_hold_again CORNERS=fast
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_skew_hold_again.odb RUN_LOG_NAME_STEM=5_2_eco_skew_shift_extract ECO_RC="max min"
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_shift.tcl ECO_ODB=5_2_eco_skew_hold_again.odb RUN_LOG_NAME_STEM=5_2_eco_skew_shift CORNERS="slow fast"
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_antenna.tcl ECO_ODB=5_2_eco_skew_shift.odb RUN_LOG_NAME_STEM=5_2_eco_skew_shift_antenna CORNERS=slow

# last slew touch-up: drivers of nets that the later antenna diodes put over the limit, antenna check again
$(FLOW_STAMPS)/eco_slew_last.sha: flow-force | $(FLOW_RESULTS)/5_2_eco_skew_shift_antenna.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco_skew_hold.sha $(FLOW_ROOT)/flow/eco_slew_last.tcl

$(FLOW_RESULTS)/5_2_eco_slew_last_antenna.odb: $(FLOW_STAMPS)/eco_slew_last.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_skew_shift_antenna.odb RUN_LOG_NAME_STEM=5_2_eco_slew_last_extract
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_slew_last.tcl ECO_ODB=5_2_eco_skew_shift_antenna.odb RUN_LOG_NAME_STEM=5_2_eco_slew_last CORNERS=slow
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_antenna.tcl ECO_ODB=5_2_eco_slew_last.odb RUN_LOG_NAME_STEM=5_2_eco_slew_last_antenna CORNERS=slow

# output ports' drivers beside their pins, forwarded clock muxes fed ahead of repair buffers, and SRAM
# outputs near their load limit buffered (flow/eco_ports.tcl), then antenna repair
$(FLOW_STAMPS)/eco_ports.sha: flow-force | $(FLOW_RESULTS)/5_2_eco_slew_last_antenna.odb
	@$(FLOW_STAMP) $@ $(FLOW_STAMPS)/eco_slew_last.sha $(FLOW_ROOT)/flow/eco_ports.tcl

$(FLOW_RESULTS)/5_2_eco_ports_antenna.odb: $(FLOW_STAMPS)/eco_ports.sha
	$(ECO_EXTRACT) ECO_ODB=5_2_eco_slew_last_antenna.odb RUN_LOG_NAME_STEM=5_2_eco_ports_extract
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_ports.tcl ECO_ODB=5_2_eco_slew_last_antenna.odb RUN_LOG_NAME_STEM=5_2_eco_ports CORNERS=slow
	$(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_antenna.tcl ECO_ODB=5_2_eco_ports.odb RUN_LOG_NAME_STEM=5_2_eco_ports_antenna CORNERS=slow

# filler cells on the last database
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_eco_ports_antenna.odb
	cp $(FLOW_RESULTS)/5_2_eco_ports_antenna.odb $(FLOW_RESULTS)/5_2_route.odb
	$(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(FLOW_RESULTS)/5_route.odb

# metal fill, final database and GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(BACKEND_LAYERS)
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

gds: $(FLOW_RESULTS)/6_final.gds

# pictures of the final layout, 4 um a pixel: cells and wires, and the routing demand
picture-final: $(FLOW_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/picture.tcl PICTURE_ODB=6_final.odb \
	  PICTURE_RESOLUTION=4.0 RUN_LOG_NAME_STEM=6_picture OPENROAD_CMD="openroad -gui -exit -no_init -threads $(FLOW_CORES)"

# the final GDS as KLayout draws it, fill included
picture-gds: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/gds_picture.py $< $(FLOW_BUILD)/reports/sky130hd/rxfe/$(FLOW_VARIANT)/6_final.gds.png

# The whole flow from a clean checkout to GDS, the project's own checks, and the sign-off run of record
# (both modes, every corner; its figures go to runs/signoff.csv). signoff/rxfe.toml names the files of
# the base variant. A failing own check does not hold back the sign-off run; either failing fails the
# target.
signoff: $(FLOW_RESULTS)/6_final.gds
	status=0; $(MAKE) -k own-checks || status=1; \
	  signoff run signoff/rxfe.toml --record --out build/signoff/full -j $(FLOW_CORES) || status=1; \
	  exit $$status
