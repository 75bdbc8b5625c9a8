# RXFE

RXFE is the upstream receive front end of a multi-line ADSL2+ central-office
chip. It takes the decimated samples of 32 lines from the AFE interface block,
filters each line with a time-domain equalizer (TEQ), finds each line's symbol
boundary by cyclic-prefix correlation and then tracks it with a pilot-tone loop,
and sends the 64 tones of every line symbol from a 128-point real FFT to the FEQ
neighbor. It is one flat block, `rxfe`, in sky130hd (sky130A,
sky130_fd_sc_hd, sky130_sram_macros) at 79.488 MHz with ten SRAMs. The chip
carries two of them.

![Final layout of rxfe, run 022: ten SRAMs in three columns, logic in the channels](runs/pictures/022-layout.png)

*Cells of the final layout, run 022 (RTL of commit ab11e20, before RTL freeze): the ring, taps and
state SRAMs in the west column, the four symbol SRAMs in the middle one, the two FFT banks in the east
one, and the logic in channel A, channel B and the south band. Its routing demand is in
`runs/pictures/022-routing-demand.png`.*

The specification is `doc/specification.rst`, the ports, registers and windows
are in `doc/interface.rst`, and the plan review with the test that covers each
finding is `doc/design_review.rst`.

## Targets and measured results

Figures come from the runs recorded in `runs/` (table `runs/runs.csv`) and from the sign-off
command. Run 022 is the first full pass to GDS, on the RTL of commit ab11e20 just before RTL freeze,
with the flow of commit 9fa9a7e and the net names of commit 7bee3ee; its sign-off run is
`signoff run signoff/rxfe.toml` on that layout. Function figures of the frozen RTL are from commit
b8d5d1c. SRAM timing rests on the kit's typical-only views with a 10% derate, so every slack that
involves an SRAM is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| throughput, FFT cycles per line symbol (backlogged) | at most 286 | 231 | bench `workload`, commit b8d5d1c and run 022 |
| line symbols missing in the 32-line workload | 0 | 0 | bench `workload`, commit b8d5d1c and run 022 |
| bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench`, commit 77b049f (RTL of 6619f1f) |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff run --only mutants`, commit 77b049f (RTL of 6619f1f) |
| line and branch coverage | 90% each | 99.0% lines, 98.4% branches | `signoff run --only coverage`, commit 431d58e (RTL of 6619f1f) |
| netlist simulation (synthesized and final) | all runs pass | 16 of 16 | sign-off `gatesim`, run 022 |
| cells (planned size) | 37,000 | 50,353 at RTL freeze, 50,643 with tone 0 saturation | synthesis, run 023 and commit 6619f1f |
| starting utilization, aspect | 48%, 1.4:1 | 47.92%, 1.4000 (die 3,080.62 x 2,200.48 um) | floorplan, run 023 |
| setup slack at ss, `func`, placed | at least -0.63 ns at placement | +0.648 ns, TNS 0 | global placement, run 023 |
| setup slack, `func`, after routing | 0 | -2.13 ns at ss, 72 endpoints, TNS -32.1 ns | sign-off, run 022 |
| hold slack, `func`, after routing | 0 | -0.112 ns at ff, 13 endpoints | sign-off, run 022 |
| setup and hold, `shift`, after routing | 0 | setup met; hold -12.4 ns and removal -12.5 ns at ss at the ports | sign-off, run 022 |
| insertion delay at ss | 3.5 ns `clk_core`, 4.0 ns divided and forwarded | `clk_core` 8.40, `clk_h` 9.44, `clk_q` 7.06, `afe_clk` 6.57, `tone_clk` 6.20 ns (FAIL) | own clock-tree check, run 022 |
| skew within each domain at ss | 0.6 ns | `clk_core` 2.00, `clk_h` 2.08, `clk_q` 0.36, `hclk` 0.78 ns (FAIL) | own clock-tree check, run 022 |
| crossing arrivals, `clk_core` to `clk_h` and `clk_q` | within 0.5 ns | 2.094 ns at ss, 0.669 ns at ff (FAIL) | own crossing report, run 022 |
| scan shift through all 8 chains | PASS | PASS, 914 to 915 flops a chain | own scan check, run 022 |
| four-state reset | no unknown control output | PASS | own check, commit b8d5d1c and run 022 |
| utilization at the floorplan | 48% +- 0.5 | 47.85% | own check, run 022 |
| global routing overflow | 0 | 1,776 | run 022 |
| detailed routing violations | 0 | 14,936 after four rounds; 13,769 in sign-off's router check | run 022 |
| LVS | clean | 527 shorts, 2,096 wires touching SRAM met1 at their edges; opens, ports and devices pass | sign-off, run 022 |
| DRC | clean | 18 of 21 rules fail (m1.2 1,871, m2.2 875, m3.2 173 and others) | sign-off, run 022 |
| antennas | clean | 807 nets (repair left for an ECO) | sign-off, run 022 |
| static IR drop | 3% per rail | 1.20% VDD, 1.15% VSS at ss (estimate: SRAMs at 8 mW each) | sign-off, run 022 |
| electrical (slew, capacitance) | within limits | 1,858 pins over the slew limit and 34 over capacitance at ss | sign-off, run 022 |

## Status

The block is **not signed off**. The first full pass (run 022) reached GDS and a whole `signoff run`
in both modes at ss, tt and ff (SIGNOFF FAIL: 19 checks pass, 11 fail), and every miss stands in
`signoff/pending` with its figure. The RTL is
frozen (commit b8d5d1c) after the fixes of the second review's cases (S1 to S7 in
`doc/design_review.rst`), and the frozen RTL has been through global placement (run 023) but not yet
through the back end. The freeze was lifted once since, at commit 6619f1f, so that tone 0 saturates
like every other tone, and that RTL has been through synthesis only. Open, in the order we will take them:

- Clock trees: the tree builder delays the divided trees to `clk_core`'s latency, so every tree sits
  near 8 ns at ss against 3.5 and 4.0 ns, with 2 ns of spread, and the crossing window and the port
  skew fail. The divided trees need building apart from `clk_core`, and `clk_core` its own trunk.
- Routing: global routing keeps 1,776 overflow at the SRAM edges of channel A, and detailed routing was
  stopped after four rounds with 14,936 violations, mostly met1 shorts in channel A. The antenna check
  fails, and antenna repair is left for an ECO.
- Timing after routing: setup at ss -2.13 ns on clock-gate enables and SRAM reads, hold at ff
  -0.112 ns on 13 endpoints, and shift-mode budgets broken by the clock insertion.
- Sign-off configuration: the crossing entries are written but not yet checked on a layout, the
  functional bound on the scan hops between `clk_h` and `hclk` is missing, and the limits give
  `scan_out` no functional budget.
- Surviving mutants: 90 (a condition that the pick already ensures) and 106 (needs `hready` high
  in the first cycle of an ERROR response, which AHB-Lite forbids) are argued equivalent. The
  arguments are in *RXFE design review*, section Mutant survivors. Mutant 2 (bit 15 of tone 0's
  saturated value 0x7fff inverted) is now caught by the `slip` run, whose case has a line
  alternating between 32767 and -32768, so that the FFT sees a full-scale Nyquist input. Mutants
  13, 23 and 102 are caught by steps in `tap_update` and `reset_core`. Mutant 29 (a sample of the
  picked line in the last cycles of a pick) is caught by the `deadline_take` run, in which a held
  block's take is still being checked when the block's deadline sample arrives, so the block must
  be dropped. With the mutant the takes run a scan ahead, and the block is taken before its
  deadline.
- The eleven bench runs take 43 to 52 s with the machine loaded (47 s at commit 431d58e), against
  the 40 s that the sign-off command asks for, and the twelfth, `deadline_take`, adds about 1.5 s.
  Nothing more can be cut without cutting checked stimulus.
- A prefetch that ignored the write-back of the previous block (review case S5) is caught only by the
  assertion in `rxfe_sched`, not by a bench run, because the scheduler's own scan is slower than the
  write-back. The bench step for case S7 and the `deadline_take` run depend on the scheduler's
  timing, and their waits and frames must be measured again when that changes.
- CI takes about an hour against the 20 minutes aimed at, because global placement alone takes about
  50 minutes.

## RTL freeze

The RTL is frozen at commit b8d5d1c, with `LANES` = 3. Its synthesis gives 50,353 cells and
376,087 um2 of cells (2,657,733 um2 of SRAMs), and the outline that 48% utilization at 1.4:1 gives it
is fixed in `flow/config_floorplan.mk` from now on: die 3,080.62 x 2,200.48 um (6,778,843 um2), core
3,040.14 x 2,156.96 um, 47.95% utilization with scan flops and taps (run 023). The figures are also in
*RXFE specification*, RTL freeze. Run 022, the first full pass, is of the RTL just before the freeze
(commit ab11e20), which lacks the fixes of review cases S2 to S4, S6 and S7.

The freeze was lifted once, at commit 6619f1f, so that tone 0 saturates like every other tone
instead of wrapping a full-scale Nyquist input to 0x8000. Its synthesis gives 50,643 cells and
376,865 um2 of cells, with the same 7,456 flip-flops and the same SRAMs. The die and core stay as
above, and the floorplan has not yet been run on this netlist.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, the FFT unit test against the model, `signoff run
--only lock,design,bench`, the mutant and coverage checks, the four-state reset
simulation with its bad input, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and utilization checks with
their bad inputs. `make signoff` rebuilds the design from a clean checkout to
GDS (placement repair with scan stitching, clock trees, hold repair with the
fast corner alone, routing, fill) and runs the whole `signoff run` and the
project's own checks (`make own-checks`: crossing arrivals, clock trees,
utilization, scan shift, four-state reset). Other targets: `make bench`,
`make place`, `make early`, `make check-floorplan`, `make picture-final`,
`make cases` (regenerates `tests/cases/` from `model/gen_cases.py`), and `make handoff`, which
builds the views for the chip from a final database (`HANDOFF_RESULTS`, by default the variant's
results folder) and checks them; the integration notes are `doc/integration.rst`.

Tools the project needs, all found on `PATH`: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`, for the hand-off's model
check), Yosys with `read_slang`, Verilator,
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
