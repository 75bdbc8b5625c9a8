# Hand-off views of the block, included by the top Makefile after flow/flow.mk. They are built from the
# final database of a variant as it stands. No target here depends on a flow stage, whose stamps could
# start the flow again, so a missing final file stops the hand-off.
HANDOFF_RESULTS ?= $(FLOW_BUILD)/results/sky130hd/rxfe/$(FLOW_VARIANT)
HANDOFF_OUT = $(FLOW_ROOT)/build/handoff
HANDOFF_VIEWS = $(HANDOFF_OUT)/views
HANDOFF_RELEASE = $(HANDOFF_OUT)/release
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_STAMP = $(HANDOFF_WORK)/final.sha

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/rxfe_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RELEASE)/parasitics/$(corner).spef)
HANDOFF_SMALL = $(HANDOFF_VIEWS)/rxfe.lef $(HANDOFF_LIBERTY) $(HANDOFF_VIEWS)/rxfe_func.sdc \
  $(HANDOFF_VIEWS)/rxfe_shift.sdc $(HANDOFF_VIEWS)/rxfe_scan.txt $(HANDOFF_VIEWS)/rxfe_scan_chains.csv
HANDOFF_LARGE = $(HANDOFF_RELEASE)/rxfe.gds $(HANDOFF_RELEASE)/rxfe.v $(HANDOFF_RELEASE)/rxfe.pg.v $(HANDOFF_SPEF)

HANDOFF_OPENROAD = openroad -no_splash -threads 1 -exit
HANDOFF_PYTHON = openroad -python -no_splash -exit

.PRECIOUS: $(HANDOFF_WORK)/%/flat.tsv $(HANDOFF_RELEASE)/parasitics/%.spef

.PHONY: handoff handoff-views handoff-record handoff-force

handoff:
	$(MAKE) handoff-views
	$(MAKE) handoff-record

handoff-views: $(HANDOFF_SMALL) $(HANDOFF_LARGE)

# final files, by content
$(HANDOFF_STAMP): handoff-force
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS); do \
	  test -f $$file || { echo "handoff: $$file is missing; the flow must reach its final database first"; exit 1; }; \
	done
	@$(FLOW_STAMP) $@ $(HANDOFF_ODB) $(HANDOFF_GDS)

handoff-force:

# GDS, LEF abstract and netlists
$(HANDOFF_RELEASE)/rxfe.gds: $(HANDOFF_STAMP)
	mkdir -p $(dir $@)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_VIEWS)/rxfe.lef $(HANDOFF_RELEASE)/rxfe.v $(HANDOFF_RELEASE)/rxfe.pg.v &: $(HANDOFF_STAMP) $(FLOW_ROOT)/flow/handoff_views.tcl
	mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_RELEASE) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_RELEASE=$(HANDOFF_RELEASE) \
	  $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1

# parasitics, one corner to a session
$(HANDOFF_RELEASE)/parasitics/%.spef: $(HANDOFF_STAMP) $(FLOW_ROOT)/flow/handoff_extract.tcl
	mkdir -p $(dir $@) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1

# SDC: the copy that the timing views are written from, and what the chip reads in each mode
$(HANDOFF_WORK)/rxfe_func_view.sdc $(HANDOFF_VIEWS)/rxfe_func.sdc $(HANDOFF_VIEWS)/rxfe_shift.sdc &: \
  $(FLOW_ROOT)/constraints/rxfe_func.sdc $(FLOW_ROOT)/constraints/rxfe_shift.sdc $(FLOW_ROOT)/flow/handoff_sdc.py
	mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_WORK)
	cd $(FLOW_ROOT) && python3 flow/handoff_sdc.py constraints/rxfe_func.sdc constraints/rxfe_shift.sdc \
	  $(HANDOFF_WORK)/rxfe_func_view.sdc $(HANDOFF_VIEWS)/rxfe_func.sdc $(HANDOFF_VIEWS)/rxfe_shift.sdc

# timing views, one corner to a session, from the corner's own parasitics
$(HANDOFF_WORK)/%/flat.tsv: $(HANDOFF_RELEASE)/parasitics/%.spef $(HANDOFF_WORK)/rxfe_func_view.sdc \
  $(FLOW_ROOT)/flow/handoff_model.tcl $(FLOW_ROOT)/scripts/handoff_figures.tcl
	mkdir -p $(dir $@)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_WORK)/rxfe_func_view.sdc \
	  HANDOFF_WORK=$(dir $@) $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/handoff_model.tcl > $(dir $@)model.log 2>&1

$(HANDOFF_VIEWS)/rxfe_%.lib: $(HANDOFF_WORK)/%/flat.tsv $(FLOW_ROOT)/flow/handoff_liberty.py $(FLOW_ROOT)/scripts/handoff_figures.py
	python3 $(FLOW_ROOT)/flow/handoff_liberty.py $(HANDOFF_WORK)/$* $* $@ > $(HANDOFF_WORK)/$*/liberty.log

# scan description
$(HANDOFF_VIEWS)/rxfe_scan.txt $(HANDOFF_VIEWS)/rxfe_scan_chains.csv $(HANDOFF_WORK)/scan_chains.json &: \
  $(HANDOFF_STAMP) $(FLOW_ROOT)/flow/handoff_scan.py
	mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/flow/handoff_scan.py $(HANDOFF_ODB) $(HANDOFF_VIEWS)/rxfe_scan.txt \
	  $(HANDOFF_VIEWS)/rxfe_scan_chains.csv $(HANDOFF_WORK)/scan_chains.json > $(HANDOFF_WORK)/scan.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/scan.log; exit 1; }

# sizes and checksums of the large views for the release record
handoff-record: $(HANDOFF_LARGE)
	python3 $(FLOW_ROOT)/scripts/handoff_record.py $(HANDOFF_LARGE) | tee $(HANDOFF_OUT)/release.txt
