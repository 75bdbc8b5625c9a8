# FFT engine unit test, included by the top Makefile
FFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
FFT_BUILD = $(FFT_ROOT)/build/fft
FFT_UNIT = $(FFT_ROOT)/tests/unit/fft
FFT_RTL = $(FFT_ROOT)/rtl/rxfe_fft.sv $(sort $(wildcard $(FFT_ROOT)/rtl/rxfe_fft_*.sv)) \
  $(FFT_ROOT)/rtl/rxfe_ram256x32.sv $(FFT_ROOT)/rtl/rxfe_ram512x32.sv
FFT_MODELS = $(FFT_ROOT)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
  $(FFT_ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
FFT_SIM = $(FFT_BUILD)/obj/Vfft_tb

# each run: name and plusargs
FFT_RUNS = \
  backlog:+seed=1+pilot=16+preload=1+bound=1+read_block=12+write_block=12+pilot_block=20 \
  direct:+seed=6+pilot=47+preload=1+bound=1 \
  stalls:+seed=2+pilot=0+read_block=40+write_block=30+pilot_block=60+load_gap=20 \
  sparse:+seed=3+pilot=32+write_block=12+load_gap=85 \
  loader:+seed=4+pilot=63+read_block=10+write_block=10 \
  reset:+seed=5+pilot=1+preload=1+reset_at=3000+write_block=10

.PHONY: fft-unit fft-lint

fft-lint:
	verilator --lint-only -Wall --top-module rxfe_fft $(FFT_ROOT)/rtl/rxfe_fft.sv \
	  $(sort $(wildcard $(FFT_ROOT)/rtl/rxfe_fft_*.sv))

$(FFT_BUILD)/vectors/count.hex: $(FFT_UNIT)/fft_vectors.py $(FFT_ROOT)/model/rxfe_model.py
	python3 $(FFT_UNIT)/fft_vectors.py --out $(FFT_BUILD)/vectors --seed 7 --count 240

$(FFT_SIM): $(FFT_RTL) $(FFT_MODELS) $(FFT_UNIT)/fft_tb.sv
	mkdir -p $(FFT_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fft_tb \
	  -Mdir $(FFT_BUILD)/obj $(FFT_MODELS) $(FFT_RTL) $(FFT_UNIT)/fft_tb.sv > $(FFT_BUILD)/build.log 2>&1 \
	  || { tail -30 $(FFT_BUILD)/build.log; exit 1; }

# The twiddle tables are regenerated and must match the committed ones, then every run must pass.
fft-unit: fft-lint $(FFT_SIM) $(FFT_BUILD)/vectors/count.hex
	mkdir -p $(FFT_BUILD)/twiddle
	python3 $(FFT_UNIT)/fft_vectors.py --twiddle $(FFT_BUILD)/twiddle
	diff -q $(FFT_BUILD)/twiddle/rxfe_fft_stage_twiddle.sv $(FFT_ROOT)/rtl/rxfe_fft_stage_twiddle.sv
	diff -q $(FFT_BUILD)/twiddle/rxfe_fft_post_twiddle.sv $(FFT_ROOT)/rtl/rxfe_fft_post_twiddle.sv
	@status=0; \
	for run in $(FFT_RUNS); do \
	  name=$${run%%:*}; arguments=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  (cd $(FFT_ROOT) && $(FFT_SIM) +vectors=$(FFT_BUILD)/vectors $$arguments) > $(FFT_BUILD)/$$name.log 2>&1; \
	  if grep -q '^FFT UNIT PASS$$' $(FFT_BUILD)/$$name.log && ! grep -q 'FAIL' $(FFT_BUILD)/$$name.log; then \
	    echo "fft-unit $$name: pass, $$(grep -h 'cycles per symbol' $(FFT_BUILD)/$$name.log)"; \
	  else \
	    echo "fft-unit $$name: FAIL"; grep -h 'FAIL' $(FFT_BUILD)/$$name.log | head -5; status=1; \
	  fi; \
	done; exit $$status
