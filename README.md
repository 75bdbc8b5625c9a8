# RXFE

RXFE is the upstream receive front end of a multi-line ADSL2+ central-office
chip. It takes the decimated samples of 32 lines from the AFE interface block,
filters each line with a time-domain equalizer (TEQ), finds each line's symbol
boundary by cyclic-prefix correlation and then tracks it with a pilot-tone loop,
and sends the 64 tones of every line symbol from a 128-point real FFT to the FEQ
neighbor. It is one flat block, `rxfe`, in sky130hd (sky130A,
sky130_fd_sc_hd, sky130_sram_macros) at 79.488 MHz with ten SRAMs. The chip
carries two of them.

![Routed layout of rxfe, run 027: ten SRAMs in three columns, logic in the channels](runs/pictures/027-layout.png)

*Routed layout of run 027 (RTL of commit 6619f1f, variant `gH`): the ring, taps and state SRAMs in
the west column, the four symbol SRAMs in the middle one, the two FFT banks in the east one, and
the logic in channel A, channel B and the stack channels. Its routing demand is in
`runs/pictures/027-routing-demand.png`.*

The specification is `doc/specification.rst`, the ports, registers and windows
are in `doc/interface.rst`, and the plan review with the test that covers each
finding is `doc/design_review.rst`.

## Targets and measured results

Figures come from the runs recorded in `runs/` (table `runs/runs.csv`) and from the sign-off
command. Run 027 is the latest full pass: the RTL of commit 6619f1f to GDS (variant `gH`), whose
stages up to detailed routing are run 026's with the flow of commit 070707c and whose ECO stage is
`flow/eco.tcl` of commit 57d275f, and `signoff run signoff/rxfe.toml -D variant=gH --record` on that
layout with the sign-off configuration of commit 57d275f (`runs/signoff.csv`). Rows that name run
026 come from its sign-off run before the ECO. SRAM timing rests on the kit's typical-only views
with a 10% derate, so every slack that involves an SRAM is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| throughput, FFT cycles per line symbol (backlogged) | at most 286 | 231 | sign-off `bench` (`workload`), run 027 |
| line symbols missing in the 32-line workload | 0 | 0 | sign-off `bench` (`workload`), run 027 |
| bench runs | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, run 027 (commit 57d275f) |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (90 and 106 argued equivalent) | sign-off `mutants`, run 027 |
| line and branch coverage | 90% each | 99.1% lines, 98.5% branches | sign-off `coverage`, run 027 |
| netlist simulation (synthesized and final) | all runs pass | 22 of 24 items: `deadline_take` fails on both netlists (FAIL) | sign-off `gatesim`, run 027 |
| cells (planned size) | 37,000 | 50,643 (50,633 by sign-off's count) with tone 0 saturation | synthesis, commit 6619f1f and run 026 |
| starting utilization, aspect | 48%, 1.4:1 | 47.93%, 1.4000 (die 3,080.62 x 2,200.48 um) | own utilization check and sign-off `goals`, run 026 |
| setup slack at ss, `func`, placed | at least -0.63 ns at placement | +0.930 ns, TNS 0 | global placement, run 026 |
| setup slack, `func`, after routing | 0 | -0.279 ns at ss, 2 endpoints, TNS -0.456 ns (FAIL) | sign-off `slack`, run 027 |
| hold slack, `func`, after routing | 0 | -0.042 ns at ff, 4 endpoints on `afe_data[8]` (FAIL; run 026: -1.05 ns) | sign-off `slack`, run 027 |
| setup and hold, `shift`, after routing | 0 | setup met; removal -0.993 ns and hold -0.284 ns at ss at the AHB ports, hold -0.135 ns at ff (FAIL) | sign-off `slack`, run 027 |
| insertion delay at ss | 3.5 ns `clk_core`, 4.0 ns divided and forwarded | `clk_core` 4.44, `clk_h` 4.20, `clk_q` 4.06, `tone_clk` 4.00 ns; `afe_clk` 3.71 ns passes (FAIL) | own clock-tree check, run 027 |
| skew within each domain at ss | 0.6 ns | `clk_core` 0.93 (FAIL; run 026: 1.05), `clk_h` 0.34, `clk_q` 0.21, `hclk` 0.17 ns | own clock-tree check, run 027 |
| crossing arrivals, `clk_core` to `clk_h` and `clk_q` | within 0.5 ns | 0.535 ns at ss (16 paths over, at two `clk_h` gates), 0.298 ns at ff (FAIL; run 026: 0.932 ns) | own crossing report, run 027 |
| clock-pin slew at tt | 150 ps | 280.6 ps, 711 of 7,460 pins over (FAIL) | sign-off `clocks`, run 027 |
| port skew, both modes | sign-off's bound | PASS | sign-off `clocks`, runs 026 and 027 |
| scan shift through all 8 chains | PASS | PASS, 7,456 scan flops, 932 to 936 a chain | own scan check, run 027 |
| four-state reset | no unknown control output | PASS | own check, run 027 |
| utilization at the floorplan | 48% +- 0.5 | 47.93% | own check, run 027 |
| local density, densest 50 um bin after every repair | 60% (own bar) | 69.8%, 16 bins over 60% (50.6% at placement) (FAIL) | own check, run 027 |
| global routing overflow | 0 | 158 (met4 83, met2 48) (FAIL) | run 026 (variant `gC`), the route under run 027 |
| detailed routing violations | 0 | 0 after the ECO (run 026: 134, all on one net across `u_sym0`) | run 027 and sign-off `routing` |
| LVS | clean | clean; the SRAMs are the kit's black boxes | sign-off `lvs`, run 027 |
| DRC | clean | clean (density not checked by sign-off; run 026: 168 faults along one net across `u_sym0`) | sign-off `drc`, run 027 |
| antennas | clean | 13 nets on met4 into SRAM inputs (FAIL) | sign-off `antenna`, run 027 |
| static IR drop | 3% per rail | 1.15% VDD, 1.08% VSS (estimate: SRAMs at 8 mW each) | sign-off `ir`, run 027 |
| power at the workload | reported, no limit | 166.6 mW at ss (estimate: SRAMs as their views and 8 mW state) | sign-off `power`, run 027 |
| electrical (slew, capacitance) | within limits | 256 pins over the slew limit at ss, worst on the unbuffered `scan_mode` net (2.29 ns); capacitance and fanout pass (FAIL) | sign-off `electrical`, run 027 |

## Status

The block is **not signed off**. Run 026 took the RTL of commit 6619f1f through placement, our own
clock trees, global and detailed routing, fill and GDS, and run 027 put the ECO stage of
`flow/eco.tcl` on that route; a whole `signoff run` in both modes at ss, tt and ff on each
(`runs/026-routed-and-signed.rst`, `runs/027-eco-on-the-routed-block.rst`) gave SIGNOFF FAIL.
In run 027 routing, DRC and LVS are clean, and 21 checks pass. Every miss stands in
`signoff/pending` with its figure. Open, in the order we will take them:

- Antennas: 13 nets on met4 into SRAM inputs are over the ratio after three rounds of diodes.
  The SRAM inputs carry a gate area of 0.06 um2, so a long met4 wire into one breaks the rule
  however many diodes the net gets elsewhere.
- Clock trees: insertion misses its bars at ss by 0.2 to 0.9 ns (pending after three attempts,
  limited by the 2.1 mm from the `clk_h` mux to the tone bus), and the routed `clk_core` tree has
  two groups of leaves 0.5 ns apart. The ECO's delay cells ahead of early leaves and of gates that
  take enables across the core clocks brought skew from 1.05 to 0.93 ns and the crossing window at
  ss from 0.93 to 0.535 ns (run 027); the rest wants the padding at the trees' own build. Clock-pin
  slew at tt is 280 ps against 150 ps on the leaf nets, and the divider flops hang on the
  `clk_core` port with no tree between, which sign-off rejects.
- Netlist simulation: `deadline_take` fails on the synthesized and the final netlist with seeds 1
  and 2 and with all-ones start values, though RTL simulation passes it. In run 026 the final
  netlist also failed every run on a first `afe_clk` low phase of one core period; after the ECO,
  which added cells to the clock trees and moved two buffers, that failure is gone. Neither is
  explained yet.
- Timing after routing: setup -0.279 ns at ss on one scheduler path, hold -0.042 ns at ff on
  `afe_data[8]`, the shift-mode AHB ports (removal -0.993 ns at ss), and 256 pins over the slew
  limit on the unbuffered `scan_mode` net. None was repaired after detailed routing.
- The scan description of the hand-off disagrees with the stitching report on one lockup latch of
  chain 0 (clocked from the `clk_core` tree, where the report has the divider branch).
- Local density reaches 69.8% in the densest 50 um bin after every repair (60% is our bar), at the
  tone bus corner of channel B.
- Surviving mutants: 90 (a condition that the pick already ensures) and 106 (needs `hready` high
  in the first cycle of an ERROR response, which AHB-Lite forbids) are argued equivalent in
  *RXFE design review*, section Mutant survivors. Every other mutant is caught, 29 by the
  `deadline_take` run, which depends on the scheduler's timing.
- Two weaknesses seen in scratch variants of the `backpressure` stimulus are open (*RXFE design
  review*, section Mutant survivors): an overrun of the last held block without a race, and a
  `SYMBOLS_CUT` count one over the bench's.
- The bench takes 45 to 49 s in sign-off with the machine loaded, against the 40 s that the sign-off
  command asks for. Nothing more can be cut without cutting checked stimulus.
- A prefetch that ignored the write-back of the previous block (review case S5) is caught only by the
  assertion in `rxfe_sched`, not by a bench run, because the scheduler's own scan is slower than the
  write-back.
- CI takes about an hour against the 20 minutes aimed at, because global placement alone takes about
  25 minutes and the function checks run beside it.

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
above, and run 026 took this netlist to GDS.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, the FFT unit test against the model, `signoff run
--only lock,design,bench`, the mutant and coverage checks, the four-state reset
simulation with its bad input, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and utilization checks with
their bad inputs. `make signoff` rebuilds the design from a clean checkout to
GDS (placement repair with scan stitching, clock trees, hold repair with the
fast corner alone, routing, the ECO sessions on the routed database, fill) and runs the
whole `signoff run` and the project's own checks (`make own-checks`: crossing
arrivals, clock trees, utilization, local density, scan shift, four-state reset). Other targets: `make bench`,
`make place`, `make early`, `make check-floorplan`, `make picture-final`,
`make cases` (regenerates `tests/cases/` from `model/gen_cases.py`), and `make handoff`, which
builds the views for the chip from a final database (`HANDOFF_RESULTS`, by default the variant's
results folder) and checks them; the integration notes are `doc/integration.rst`.

The layout of run 027 has the settings that `make signoff` uses for the variant `base`. It was
built stage by stage under the variant names `gC` (to detailed routing) and `gH` (the ECO on), with
8 threads through the clock trees, 7 for routing and 12 for the ECO, so a rebuild at another thread
count gives the same configuration but not the same wires.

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
