# Start-value test of the clock generator, included by the top Makefile. It runs the RTL of rxfe_clkgen
# from each of the 32 start values of its flops without a reset, and must fail on the RTL without the
# stop hold (tests/own/stop_hold_removed.patch), on the short clk_q phase that the hold removes.
CLKGEN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
CLKGEN_BUILD = $(CLKGEN_ROOT)/build/clkgen
CLKGEN_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CLKGEN_RTL = rxfe_clkgen.sv rxfe_cdc_sync.sv rxfe_reset_sync.sv rxfe_clock_mux.sv

define clkgen_sim
iverilog -g2012 -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY= -s clkgen_start_tb -o $(2)/clkgen.vvp \
  $(CLKGEN_CELLS)/primitives.v $(CLKGEN_CELLS)/sky130_fd_sc_hd.v $(addprefix $(1)/,$(CLKGEN_RTL)) \
  $(CLKGEN_ROOT)/tests/unit/clkgen/clkgen_start_tb.sv
vvp -n $(2)/clkgen.vvp > $(2)/clkgen.log
endef

.PHONY: clkgen-unit clkgen-unit-bad

clkgen-unit:
	mkdir -p $(CLKGEN_BUILD)
	$(call clkgen_sim,$(CLKGEN_ROOT)/rtl,$(CLKGEN_BUILD))
	grep -h "FAIL" $(CLKGEN_BUILD)/clkgen.log | head -10; grep "^clkgen start values: 32 starts: PASS$$" $(CLKGEN_BUILD)/clkgen.log

clkgen-unit-bad:
	rm -rf $(CLKGEN_BUILD)/bad
	mkdir -p $(CLKGEN_BUILD)/bad
	cp -r $(CLKGEN_ROOT)/rtl $(CLKGEN_BUILD)/bad/rtl
	patch -p1 -d $(CLKGEN_BUILD)/bad < $(CLKGEN_ROOT)/tests/own/stop_hold_removed.patch
	$(call clkgen_sim,$(CLKGEN_BUILD)/bad/rtl,$(CLKGEN_BUILD)/bad)
	! grep -q "PASS" $(CLKGEN_BUILD)/bad/clkgen.log
	grep "start 10010: FAIL: clk_q low phase of 1 core cycles" $(CLKGEN_BUILD)/bad/clkgen.log
