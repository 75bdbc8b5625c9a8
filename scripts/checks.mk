# Own checks beside sign-off: crossing arrivals, clock trees, utilization, local density, scan shift and reset
CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD = $(CHECK_ROOT)/build/checks
CHECK_VARIANT ?= base
CHECK_RESULTS = $(CHECK_ROOT)/build/flow/results/sky130hd/rxfe/$(CHECK_VARIANT)

# The latest database of the variant with a clock tree, and its parasitics once it is routed. A missing
# database fails the check that needs it.
CHECK_TREE ?= $(or $(firstword $(wildcard $(addprefix $(CHECK_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb))),$(CHECK_RESULTS)/4_cts.odb)
CHECK_SPEF ?= $(if $(filter %/6_final.odb,$(CHECK_TREE)),$(wildcard $(CHECK_RESULTS)/6_final.spef))
CHECK_FLOORPLAN ?= $(CHECK_RESULTS)/2_floorplan.odb
CHECK_SCAN ?= $(CHECK_TREE)
CHECK_RTL ?= $(CHECK_ROOT)/rtl

CHECK_PYTHON = openroad -python -no_splash -exit
CHECK_CORNERS = python3 $(CHECK_ROOT)/scripts/corners.py

.PHONY: own-checks crossing-report clock-report utilization local-density scan-shift reset-4state
.PHONY: own-checks-bad crossing-report-bad clock-report-bad utilization-bad local-density-bad scan-shift-bad reset-4state-bad

own-checks: crossing-report clock-report utilization local-density scan-shift reset-4state

crossing-report:
	$(CHECK_CORNERS) "crossing arrivals" $(CHECK_ROOT)/scripts/crossing_arrivals.tcl $(CHECK_TREE) \
	  $(CHECK_BUILD)/crossing_arrivals.txt $(CHECK_SPEF)

clock-report:
	$(CHECK_CORNERS) "clock trees" $(CHECK_ROOT)/scripts/clock_tree.tcl $(CHECK_TREE) \
	  $(CHECK_BUILD)/clock_trees.txt $(CHECK_SPEF)

utilization:
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/utilization.py $(CHECK_FLOORPLAN)

# on the latest database with every repair and hold buffer in place
local-density:
	mkdir -p $(CHECK_BUILD)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/local_density.py $(CHECK_TREE) $(CHECK_BUILD)/local_density.txt; \
	  status=$$?; cat $(CHECK_BUILD)/local_density.txt; exit $$status

scan-shift:
	$(CHECK_ROOT)/scripts/scan_shift.sh $(CHECK_SCAN) $(CHECK_BUILD)/scan

reset-4state:
	$(CHECK_ROOT)/scripts/reset_4state.sh $(CHECK_RTL) $(CHECK_BUILD)/reset

# Each check must fail on a bad input from tests/own, and for the reason that input carries
own-checks-bad: crossing-report-bad clock-report-bad utilization-bad local-density-bad scan-shift-bad reset-4state-bad

CHECK_BAD = $(CHECK_BUILD)/bad

# one clk_h leaf of the tree behind six delay cells
$(CHECK_BAD)/clock_tree.odb: $(CHECK_TREE) $(CHECK_ROOT)/tests/own/spoil_clock_tree.tcl
	mkdir -p $(CHECK_BAD)
	CHECK_ODB=$< SPOILED_ODB=$@ SPOILED_LIST=$(CHECK_BAD)/delayed_sinks.txt \
	  openroad -no_splash -threads 2 -exit $(CHECK_ROOT)/tests/own/spoil_clock_tree.tcl

crossing-report-bad: $(CHECK_BAD)/clock_tree.odb
	! $(CHECK_CORNERS) "crossing arrivals" $(CHECK_ROOT)/scripts/crossing_arrivals.tcl $< \
	  $(CHECK_BAD)/crossing_arrivals.txt
	grep -F -f $(CHECK_BAD)/delayed_sinks.txt $(CHECK_BAD)/crossing_arrivals.txt | grep -q VIOLATION

clock-report-bad: $(CHECK_BAD)/clock_tree.odb
	! $(CHECK_CORNERS) "clock trees" $(CHECK_ROOT)/scripts/clock_tree.tcl $< $(CHECK_BAD)/clock_trees.txt
	grep -q "^clk_h .*skew over" $(CHECK_BAD)/clock_trees.txt

utilization-bad:
	mkdir -p $(CHECK_BAD)
	$(CHECK_PYTHON) $(CHECK_ROOT)/tests/own/spoil_utilization.py $(CHECK_FLOORPLAN) $(CHECK_BAD)/utilization.odb
	! $(CHECK_PYTHON) $(CHECK_ROOT)/scripts/utilization.py $(CHECK_BAD)/utilization.odb > $(CHECK_BAD)/utilization.log
	grep "^utilization .*: FAIL" $(CHECK_BAD)/utilization.log

# one bin packed with spare buffers
local-density-bad:
	mkdir -p $(CHECK_BAD)
	$(CHECK_PYTHON) $(CHECK_ROOT)/tests/own/spoil_density.py $(CHECK_TREE) $(CHECK_BAD)/density.odb
	! $(CHECK_PYTHON) $(CHECK_ROOT)/scripts/local_density.py $(CHECK_BAD)/density.odb $(CHECK_BAD)/local_density.txt
	grep "^local density .*: FAIL" $(CHECK_BAD)/local_density.txt

# the reset synchronizers without their scan bypass (design review finding R6)
scan-shift-bad:
	mkdir -p $(CHECK_BAD)
	$(CHECK_PYTHON) $(CHECK_ROOT)/tests/own/break_reset_bypass.py $(CHECK_SCAN) $(CHECK_BAD)/scan.odb
	! $(CHECK_ROOT)/scripts/scan_shift.sh $(CHECK_BAD)/scan.odb $(CHECK_BAD)/scan > $(CHECK_BAD)/scan.log
	grep "BROKEN" $(CHECK_BAD)/scan.log

# tone_first without its reset
reset-4state-bad:
	rm -rf $(CHECK_BAD)/rtl
	mkdir -p $(CHECK_BAD)
	cp -r $(CHECK_RTL) $(CHECK_BAD)/rtl
	patch -p1 -d $(CHECK_BAD) < $(CHECK_ROOT)/tests/own/tone_first_unreset.patch
	! $(CHECK_ROOT)/scripts/reset_4state.sh $(CHECK_BAD)/rtl $(CHECK_BAD)/reset > $(CHECK_BAD)/reset.log
	grep "tone_first is unknown" $(CHECK_BAD)/reset.log
