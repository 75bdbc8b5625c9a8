# RXFE

RXFE is the upstream receive front end of a multi-line ADSL2+ central-office
chip. It takes the decimated samples of 32 lines from the AFE interface block,
filters each line with a time-domain equalizer (TEQ), finds each line's symbol
boundary by cyclic-prefix correlation and then tracks it with a pilot-tone loop,
and sends the 64 tones of every line symbol from a 128-point real FFT to the FEQ
neighbor. It is one flat block, `rxfe`, in sky130hd (sky130A,
sky130_fd_sc_hd, sky130_sram_macros) at 79.488 MHz with ten SRAMs. The chip
carries two of them.

![Global placement of rxfe: ten SRAMs in three columns, logic in the channels](runs/pictures/007-placement.png)

*Global placement, run 007 (RTL at commit daa0f34): the ring, taps and state SRAMs in the west column,
the four symbol SRAMs in the middle one, the two FFT banks in the east one, and the logic in channel A,
channel B and the south band.*

The specification is `doc/specification.rst`, the ports, registers and windows
are in `doc/interface.rst`, and the plan review with the test that covers each
finding is `doc/design_review.rst`.

## Targets and measured results

Figures come from the runs recorded in `runs/` (table `runs/runs.csv`) and from the sign-off
command's bench runs. SRAM timing rests on the kit's typical-only views with a 10% derate, so every
slack that involves an SRAM is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| throughput, FFT cycles per line symbol (backlogged) | at most 286 | 231 | bench `workload`, commit 03c1a03 |
| line symbols missing in the 32-line workload | 0 | 0 | bench `workload`, commit 03c1a03 |
| bench runs | all pass | 8 of 8 | `signoff run --only lock,design,bench`, commit daa0f34 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run --only mutants`, commit 03c1a03 |
| cells (planned size) | 37,000 | 50,285 at 3 lanes (66,535 at 4) | synthesis, run 007 (run 003 for 4 lanes) |
| starting utilization, aspect | 48%, 1.4:1 | 47.85%, 1.4000 (die 3,080.62 x 2,200.48 um) | floorplan, run 007 |
| setup slack at ss, `func`, placed | at least -0.63 ns at placement, 0 at sign-off | +0.81 ns, TNS 0 | global placement, run 007, commit daa0f34 |
| hold slack | 0 | +0.060 ns, ideal clocks | global placement, run 007 |
| floorplan check (utilization, channels, orientation, pins, layers, clock branch) | PASS, and FAIL on the spoiled copy | PASS; the spoiled copy fails orientation and pin edge | run 007 |
| early sign-off (lock, sdc, constrained, exceptions, taps) | PASS | PARTIAL with all five groups passed | `signoff run --early`, run 007 |
| insertion delay, skew, crossing arrivals | 3.5 / 4.0 ns, 0.6 ns, 0.5 ns | first tree on an older netlist: `clk_core` 8.73 ns, skew 2.61 ns, crossings 1.89 ns apart at ss (FAIL) | own checks on run 021 |
| global routing overflow | 0 | 10,101 on an older netlist, in the south band | run 021 |
| setup and hold, both modes, after routing | 0 | not yet run on this RTL | |
| static IR drop | 3% per rail | not yet run | |
| DRC, LVS, antennas | clean | not yet run on this RTL | |

## Status

The block is **not signed off**. The RTL, the reference model and the testbench are complete, every
bench run passes and the mutant bars are met. The flow reaches global placement at the real clock on
the plan's floorplan, and a first pass of scan stitching, clock trees and routing has been made on an
older netlist (run 021). Open, in order:

- Setup at ss is met at global placement (+0.81 ns, run 007). The divided-clock crossings and the
  SRAM read paths are not yet timed with a real clock tree.
- The clock trees miss the insertion, skew and crossing targets; the balancing script and the hold
  repair in a fast-corner session are the next step (run 021).
- No full `signoff run` has been made on the current RTL, so timing after routing, power, IR drop,
  DRC and LVS are not measured. RTL freeze is not declared.
- An AHB tap write can meet a context prefetch read of the same `u_taps` word in one cycle, which the
  SRAM leaves undefined. No test covers it, and the design does not yet hold the write back.
- Tone 0 is formed without saturation, so a full-scale Nyquist input wraps its imaginary half to
  0x8000 in both the model and the RTL. The specification does not yet say whether it should saturate.
- The eight bench runs take 27 s on an idle machine, but took up to 48 s with placement running beside
  them, against 40 s allowed.
- CI takes longer than the 20 minutes aimed at, because global placement of the full design alone takes
  about an hour.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, the FFT unit test against the model, `signoff run
--only lock,design,bench` and the mutant check, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan
check with its bad-input case. Other targets: `make bench`, `make place`,
`make early`, `make check-floorplan`, `make cases` (regenerates
`tests/cases/` from `model/gen_cases.py`).

Tools the project needs, all found on `PATH`: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and Python 3 with numpy and pytest. The kit is read
from `$PDK_ROOT` (sky130A) and nothing of it is copied into the repository.

`build/` holds every result and is never committed. A checkout rebuilds
everything from its own files and the installed tools.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rxfe` |
| `tb/` | self-checking top-level testbench and the SRAM simulation models |
| `model/` | bit-exact Python model, case generator and its tests |
| `tests/cases/` | bench inputs and expected tones, generated by `model/gen_cases.py` |
| `tests/unit/fft/` | FFT engine unit test against the model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
