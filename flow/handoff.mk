# Hand-off views of the block, included by the top Makefile after flow/flow.mk. They are built from the
# final database of a variant as it stands. No target here depends on a flow stage, whose stamps could
# start the flow again, so a missing final file stops the hand-off.
HANDOFF_RESULTS ?= $(FLOW_BUILD)/results/sky130hd/rxfe/$(FLOW_VARIANT)
HANDOFF_SCAN_REPORT ?= $(FLOW_BUILD)/reports/sky130hd/rxfe/$(FLOW_VARIANT)/scan_chains.txt
HANDOFF_OUT = $(FLOW_ROOT)/build/handoff
HANDOFF_VIEWS = $(HANDOFF_OUT)/views
HANDOFF_RELEASE = $(HANDOFF_OUT)/release
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_CHECKS = $(HANDOFF_OUT)/checks
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_STAMP = $(HANDOFF_WORK)/final.sha

# interface figures of the views against the flat block, in ns
HANDOFF_MARGIN = 0.050

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/rxfe_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RELEASE)/parasitics/$(corner).spef)
HANDOFF_CROSSINGS = $(HANDOFF_VIEWS)/rxfe_crossing_arrivals_ss_100C_1v60.txt \
  $(HANDOFF_VIEWS)/rxfe_crossing_arrivals_ff_n40C_1v95.txt
HANDOFF_SMALL = $(HANDOFF_VIEWS)/rxfe.lef $(HANDOFF_LIBERTY) $(HANDOFF_VIEWS)/rxfe_func.sdc \
  $(HANDOFF_VIEWS)/rxfe_shift.sdc $(HANDOFF_VIEWS)/rxfe_scan.txt $(HANDOFF_VIEWS)/rxfe_scan_chains.csv \
  $(HANDOFF_CROSSINGS)
HANDOFF_LARGE = $(HANDOFF_RELEASE)/rxfe.gds $(HANDOFF_RELEASE)/rxfe.v $(HANDOFF_RELEASE)/rxfe.pg.v $(HANDOFF_SPEF)

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_PYTHON = openroad -python -no_splash -exit

.PRECIOUS: $(HANDOFF_WORK)/%/flat.tsv $(HANDOFF_RELEASE)/parasitics/%.spef

.PHONY: handoff handoff-views handoff-record handoff-check handoff-check-lef handoff-check-models
.PHONY: handoff-check-scan handoff-check-bad handoff-force handoff-match handoff-update handoff-timings
.PHONY: handoff-shift handoff-shift-ss handoff-shift-ff handoff-shift-bad

handoff:
	$(MAKE) handoff-views
	$(MAKE) handoff-record
	$(MAKE) -k handoff-check handoff-match handoff-timings handoff-shift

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

# timing views, one corner to a session, from the corner's own parasitics: the two models and the flat
# figures each in a session of their own, the flat figures last, since make takes them for all three
$(HANDOFF_WORK)/%/flat.tsv: $(HANDOFF_RELEASE)/parasitics/%.spef $(HANDOFF_WORK)/rxfe_func_view.sdc \
  $(FLOW_ROOT)/flow/handoff_model.tcl $(FLOW_ROOT)/scripts/handoff_figures.tcl
	mkdir -p $(dir $@)
	rm -f $(dir $@)flat.tsv $(dir $@)port_clocks.lib $(dir $@)divided.lib
	for part in port_clocks divided flat; do \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_WORK)/rxfe_func_view.sdc \
	    HANDOFF_WORK=$(dir $@) HANDOFF_PART=$$part $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/handoff_model.tcl \
	    > $(dir $@)model_$$part.log 2>&1 || { rm -f $@; tail -n 5 $(dir $@)model_$$part.log; exit 1; }; \
	done

$(HANDOFF_VIEWS)/rxfe_%.lib: $(HANDOFF_WORK)/%/flat.tsv $(FLOW_ROOT)/flow/handoff_liberty.py $(FLOW_ROOT)/scripts/handoff_figures.py
	python3 $(FLOW_ROOT)/flow/handoff_liberty.py $(HANDOFF_WORK)/$* $* $@ > $(HANDOFF_WORK)/$*/liberty.log

# scan description
$(HANDOFF_VIEWS)/rxfe_scan.txt $(HANDOFF_VIEWS)/rxfe_scan_chains.csv $(HANDOFF_WORK)/scan_chains.json &: \
  $(HANDOFF_STAMP) $(FLOW_ROOT)/flow/handoff_scan.py
	mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/flow/handoff_scan.py $(HANDOFF_ODB) $(HANDOFF_VIEWS)/rxfe_scan.txt \
	  $(HANDOFF_VIEWS)/rxfe_scan_chains.csv $(HANDOFF_WORK)/scan_chains.json > $(HANDOFF_WORK)/scan.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/scan.log; exit 1; }

# crossing-arrival report for the chip top, at ss and ff, one corner to a session with that corner's
# parasitics. The report is written whatever its verdict on the 0.5 ns window, which the own crossing check
# judges, but a session that stops before its summary line leaves no view. The parasitics file is named
# without its folder, so that the view is the same in every checkout.
$(HANDOFF_VIEWS)/rxfe_crossing_arrivals_%.txt: $(HANDOFF_RELEASE)/parasitics/%.spef $(HANDOFF_STAMP) \
  $(FLOW_ROOT)/scripts/crossing_arrivals.tcl $(FLOW_ROOT)/scripts/clock_session.tcl $(FLOW_ROOT)/constraints/rxfe_func.sdc
	mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_WORK)
	rm -f $@ $(HANDOFF_WORK)/crossing_arrivals_$*.txt
	CHECK_CORNER=$(firstword $(subst _, ,$*)) CHECK_ODB=$(HANDOFF_ODB) CHECK_SPEF=$< \
	  CHECK_OUT=$(HANDOFF_WORK)/crossing_arrivals_$*.txt openroad -no_splash -threads 1 -exit \
	  $(FLOW_ROOT)/scripts/crossing_arrivals.tcl > $(HANDOFF_WORK)/crossing_arrivals_$*.log 2>&1; \
	  tail -n 1 $(HANDOFF_WORK)/crossing_arrivals_$*.txt \
	  | grep "^$(firstword $(subst _, ,$*)): [1-9][0-9]* paths, .*: \(PASS\|FAIL\)$$" \
	  || { echo "handoff: the $* crossing session stopped, see $(HANDOFF_WORK)/crossing_arrivals_$*.log"; exit 1; }
	{ echo "# Generated by 'make handoff' (scripts/crossing_arrivals.tcl) from the final database; do not edit."; \
	  sed "s|$(dir $<)||" $(HANDOFF_WORK)/crossing_arrivals_$*.txt; } > $@

# The small views are committed in handoff/ with the release. handoff-match holds them to the ones just
# built, byte for byte; handoff-update copies the built ones over them.
HANDOFF_COMMITTED = $(FLOW_ROOT)/handoff
HANDOFF_SMALL_NAMES = $(notdir $(HANDOFF_SMALL))

handoff-match: $(HANDOFF_SMALL)
	@status=0; for view in $(HANDOFF_SMALL_NAMES); do \
	  if cmp -s $(HANDOFF_COMMITTED)/$$view $(HANDOFF_VIEWS)/$$view; then echo "PASS  $$view matches the committed view"; \
	  else echo "FAIL  $$view differs from the committed view (or either is missing)"; status=1; fi; \
	done; exit $$status

handoff-update: $(HANDOFF_SMALL)
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_SMALL) $(HANDOFF_COMMITTED)/

# The architecture's two fixed timings at ss on the final database (TEQ accumulator in one core cycle;
# intake capture to ring write), and hold on the crossings between clk_core and the divided clocks at ff,
# reports for the integration notes
handoff-timings: $(HANDOFF_RELEASE)/parasitics/ss_100C_1v60.spef $(HANDOFF_RELEASE)/parasitics/ff_n40C_1v95.spef
	mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	CHECK_CORNER=ss CHECK_ODB=$(HANDOFF_ODB) CHECK_SPEF=$(word 1,$^) CHECK_OUT=$(HANDOFF_CHECKS)/fixed_timings_ss.txt \
	  openroad -no_splash -threads 1 -exit $(FLOW_ROOT)/scripts/fixed_timings.tcl > $(HANDOFF_WORK)/fixed_timings_ss.log 2>&1 \
	  || status=1; \
	CHECK_CORNER=ff CHECK_ODB=$(HANDOFF_ODB) CHECK_SPEF=$(word 2,$^) CHECK_OUT=$(HANDOFF_CHECKS)/crossing_hold_ff.txt \
	  openroad -no_splash -threads 1 -exit $(FLOW_ROOT)/scripts/crossing_hold.tcl > $(HANDOFF_WORK)/crossing_hold_ff.log 2>&1 \
	  || status=1; \
	cat $(HANDOFF_CHECKS)/fixed_timings_ss.txt $(HANDOFF_CHECKS)/crossing_hold_ff.txt; exit $$status

# sizes and checksums of the large views for the release record
handoff-record: $(HANDOFF_LARGE)
	python3 $(FLOW_ROOT)/scripts/handoff_record.py $(HANDOFF_LARGE) | tee $(HANDOFF_OUT)/release.txt

# The views against the layout: the abstract against the floorplan, the Liberty views against the flat
# block at every corner, and the scan description against the stitching report
handoff-check: handoff-check-lef handoff-check-models handoff-check-scan

handoff-check-lef: $(HANDOFF_VIEWS)/rxfe.lef
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/handoff_lef.py --config $(FLOW_ROOT)/flow/config.mk $< \
	  $(HANDOFF_CHECKS)/pin_map.txt > $(HANDOFF_CHECKS)/lef.txt 2>&1; \
	  status=$$?; grep -v "^PASS\|ORD-0039" $(HANDOFF_CHECKS)/lef.txt; exit $$status

handoff-check-models: $(HANDOFF_LIBERTY)
	mkdir -p $(HANDOFF_CHECKS)
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  python3 $(FLOW_ROOT)/scripts/handoff_models.py $(HANDOFF_VIEWS)/rxfe_$$corner.lib $(HANDOFF_WORK)/$$corner/flat.tsv \
	    $(HANDOFF_WORK)/rxfe_func_view.sdc $(HANDOFF_CHECKS) --margin $(HANDOFF_MARGIN) || status=1; \
	done; exit $$status

handoff-check-scan: $(HANDOFF_WORK)/scan_chains.json
	mkdir -p $(HANDOFF_CHECKS)
	python3 $(FLOW_ROOT)/scripts/handoff_scan_check.py $< $(HANDOFF_SCAN_REPORT) > $(HANDOFF_CHECKS)/scan.txt; \
	  status=$$?; tail -n 1 $(HANDOFF_CHECKS)/scan.txt; exit $$status

# Each check must fail on a spoiled input: the slow view with one arc 20% slower, the abstract with a
# south pin moved to met3 and no obstruction on met4, and stitching reports with two flops swapped or with
# the lockup latch after the divider flops on the tree that it feeds
HANDOFF_BAD = $(HANDOFF_CHECKS)/bad

handoff-check-bad: $(HANDOFF_VIEWS)/rxfe_ss_100C_1v60.lib $(HANDOFF_VIEWS)/rxfe.lef $(HANDOFF_WORK)/scan_chains.json
	mkdir -p $(HANDOFF_BAD)
	python3 $(FLOW_ROOT)/tests/own/spoil_liberty.py $(HANDOFF_VIEWS)/rxfe_ss_100C_1v60.lib \
	  $(HANDOFF_BAD)/rxfe_ss_100C_1v60.lib hrdata[5] cell_rise 1.2
	! python3 $(FLOW_ROOT)/scripts/handoff_models.py $(HANDOFF_BAD)/rxfe_ss_100C_1v60.lib \
	  $(HANDOFF_WORK)/ss_100C_1v60/flat.tsv $(HANDOFF_WORK)/rxfe_func_view.sdc $(HANDOFF_BAD) \
	  --margin $(HANDOFF_MARGIN) > $(HANDOFF_BAD)/models.txt
	grep "^FAIL  hrdata\[5\] .* rise" $(HANDOFF_BAD)/models.txt
	python3 $(FLOW_ROOT)/tests/own/spoil_lef.py $(HANDOFF_VIEWS)/rxfe.lef $(HANDOFF_BAD)/rxfe.lef hsel met4
	! $(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/handoff_lef.py --config $(FLOW_ROOT)/flow/config.mk \
	  $(HANDOFF_BAD)/rxfe.lef $(HANDOFF_BAD)/pin_map.txt > $(HANDOFF_BAD)/lef.txt 2>&1
	grep "^FAIL" $(HANDOFF_BAD)/lef.txt
	grep -q "^      hsel (met3" $(HANDOFF_BAD)/lef.txt
	grep -q "^FAIL  obstruction .*none on met4" $(HANDOFF_BAD)/lef.txt
	rm -rf $(HANDOFF_BAD)/committed && cp -r $(HANDOFF_COMMITTED) $(HANDOFF_BAD)/committed
	echo '# spoiled' >> $(HANDOFF_BAD)/committed/rxfe.lef
	! $(MAKE) --no-print-directory handoff-match HANDOFF_COMMITTED=$(HANDOFF_BAD)/committed > $(HANDOFF_BAD)/match.txt
	grep -q "^FAIL  rxfe.lef differs" $(HANDOFF_BAD)/match.txt
	test $$(grep -c "^FAIL" $(HANDOFF_BAD)/match.txt) = 1
	python3 $(FLOW_ROOT)/tests/own/spoil_scan_report.py $(HANDOFF_WORK)/scan_chains.json $(HANDOFF_BAD)/scan_chains.txt 3 flops
	! python3 $(FLOW_ROOT)/scripts/handoff_scan_check.py $(HANDOFF_WORK)/scan_chains.json \
	  $(HANDOFF_BAD)/scan_chains.txt > $(HANDOFF_BAD)/scan.txt
	grep "^chain 3: FAIL" $(HANDOFF_BAD)/scan.txt
	test $$(grep -c FAIL $(HANDOFF_BAD)/scan.txt) = 2
	python3 $(FLOW_ROOT)/tests/own/spoil_scan_report.py $(HANDOFF_WORK)/scan_chains.json $(HANDOFF_BAD)/scan_lockup.txt 0 lockup
	! python3 $(FLOW_ROOT)/scripts/handoff_scan_check.py $(HANDOFF_WORK)/scan_chains.json \
	  $(HANDOFF_BAD)/scan_lockup.txt > $(HANDOFF_BAD)/scan_lockup_check.txt
	grep "^chain 0: FAIL.*'lockup', 'clk_core') traced" $(HANDOFF_BAD)/scan_lockup_check.txt
	test $$(grep -c FAIL $(HANDOFF_BAD)/scan_lockup_check.txt) = 2

# Shift simulation of the final netlist through every chain with the layout's delays: the SDF that OpenSTA
# writes from the database and each corner's parasitics, annotated in Icarus (scripts/scan_shift_sdf.sh).
# About 16 minutes a corner, on one thread each. The bad input gives the first scan flop 60 ns from clock
# to output, more than the shift period: its chain, and only its chain, must break.
HANDOFF_SHIFT = $(HANDOFF_CHECKS)/shift

handoff-shift: handoff-shift-ss handoff-shift-ff

handoff-shift-ss: $(HANDOFF_RELEASE)/parasitics/ss_100C_1v60.spef $(HANDOFF_STAMP)
	$(FLOW_ROOT)/scripts/scan_shift_sdf.sh $(HANDOFF_ODB) $< ss $(HANDOFF_SHIFT)/ss

handoff-shift-ff: $(HANDOFF_RELEASE)/parasitics/ff_n40C_1v95.spef $(HANDOFF_STAMP)
	$(FLOW_ROOT)/scripts/scan_shift_sdf.sh $(HANDOFF_ODB) $< ff $(HANDOFF_SHIFT)/ff

handoff-shift-bad: $(HANDOFF_RELEASE)/parasitics/ff_n40C_1v95.spef $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_SHIFT)
	! $(FLOW_ROOT)/scripts/scan_shift_sdf.sh $(HANDOFF_ODB) $< ff $(HANDOFF_SHIFT)/bad \
	  $(FLOW_ROOT)/tests/own/slow_scan_hop.py > $(HANDOFF_SHIFT)/bad.log 2>&1
	grep "slow_scan_hop\|^chain" $(HANDOFF_SHIFT)/bad.log
	test $$(grep -c "^chain .*BROKEN" $(HANDOFF_SHIFT)/bad.log) = 1
	test $$(grep -c "^chain .*pass$$" $(HANDOFF_SHIFT)/bad.log) = 7
