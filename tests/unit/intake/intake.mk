# Intake latency test, included by the top Makefile: a sample reaches the input ring no later than four
# core cycles after its clk_q capture edge (RXFE specification, Intake). It must fail on the RTL with
# three more register stages ahead of the ring write (tests/own/intake_late.patch).
INTAKE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
INTAKE_BUILD = $(INTAKE_ROOT)/build/intake

define intake_sim
rm -rf $(2)/obj
mkdir -p $(2)
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module intake_tb \
  -Mdir $(2)/obj $(1)/rxfe_intake.sv $(INTAKE_ROOT)/tests/unit/intake/intake_tb.sv > $(2)/build.log 2>&1 \
  || { tail -30 $(2)/build.log; exit 1; }
$(2)/obj/Vintake_tb > $(2)/intake.log
endef

.PHONY: intake-unit intake-unit-bad

intake-unit:
	$(call intake_sim,$(INTAKE_ROOT)/rtl,$(INTAKE_BUILD))
	grep -h "FAIL" $(INTAKE_BUILD)/intake.log | head -10; grep "^intake ring latency: .*: PASS$$" $(INTAKE_BUILD)/intake.log

intake-unit-bad:
	rm -rf $(INTAKE_BUILD)/bad
	mkdir -p $(INTAKE_BUILD)/bad
	cp -r $(INTAKE_ROOT)/rtl $(INTAKE_BUILD)/bad/rtl
	patch -p1 -d $(INTAKE_BUILD)/bad < $(INTAKE_ROOT)/tests/own/intake_late.patch
	$(call intake_sim,$(INTAKE_BUILD)/bad/rtl,$(INTAKE_BUILD)/bad)
	! grep -q "PASS" $(INTAKE_BUILD)/bad/intake.log
	grep -q "written 5 core cycles later (limit 4)" $(INTAKE_BUILD)/bad/intake.log
