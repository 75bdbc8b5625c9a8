# Start-value test of the clock generator, included by the top Makefile. It runs the RTL of rxfe_clkgen
# from each of the 32 start values of its flops without a reset, and must fail on the RTL without the
# stop hold (tests/own/stop_hold_removed.patch), on the short afe_clk phase that the hold removes, and on
# the RTL whose gate enables are one core cycle late (tests/own/gate_enable_late.patch), and with the clk_q
# reset synchronizer's output forced released (STUCK_RESET_Q).
CLKGEN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
CLKGEN_BUILD = $(CLKGEN_ROOT)/build/clkgen
CLKGEN_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CLKGEN_RTL = rxfe_clkgen.sv rxfe_cdc_sync.sv rxfe_reset_sync.sv rxfe_clock_mux.sv rxfe_clock_gate.sv

define clkgen_sim
iverilog -g2012 -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY= $(3) -s clkgen_start_tb -o $(2)/clkgen.vvp \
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
	grep "start 10010: FAIL: afe_clk low phase of 1 core cycles" $(CLKGEN_BUILD)/bad/clkgen.log
	rm -rf $(CLKGEN_BUILD)/late
	mkdir -p $(CLKGEN_BUILD)/late
	cp -r $(CLKGEN_ROOT)/rtl $(CLKGEN_BUILD)/late/rtl
	patch -p1 -d $(CLKGEN_BUILD)/late < $(CLKGEN_ROOT)/tests/own/gate_enable_late.patch
	$(call clkgen_sim,$(CLKGEN_BUILD)/late/rtl,$(CLKGEN_BUILD)/late)
	! grep -q "PASS" $(CLKGEN_BUILD)/late/clkgen.log
	grep -q "FAIL: clk_h pulse in core cycle [0-9]* without a tone_clk rising edge" $(CLKGEN_BUILD)/late/clkgen.log
	rm -rf $(CLKGEN_BUILD)/reset
	mkdir -p $(CLKGEN_BUILD)/reset
	$(call clkgen_sim,$(CLKGEN_ROOT)/rtl,$(CLKGEN_BUILD)/reset,-DSTUCK_RESET_Q)
	! grep -q "PASS" $(CLKGEN_BUILD)/reset/clkgen.log
	grep -q "FAIL: rst_q_n 1 in core cycle 0," $(CLKGEN_BUILD)/reset/clkgen.log
