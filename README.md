# RXFE

RXFE is the upstream receive front end of a multi-line ADSL2+ central-office
chip. It takes the decimated samples of 32 lines from the AFE interface block,
filters each line with a time-domain equalizer (TEQ), finds each line's symbol
boundary by cyclic-prefix correlation and then tracks it with a pilot-tone loop,
and sends the 64 tones of every line symbol from a 128-point real FFT to the FEQ
neighbor. It is one flat block, `rxfe`, in sky130hd (sky130A,
sky130_fd_sc_hd, sky130_sram_macros) at 79.488 MHz with ten SRAMs. The chip
carries two of them.

![Routed layout of rxfe, run 030: ten SRAMs in three columns, logic in the channels](runs/pictures/030-layout.png)

*GDS of run 030 (RTL of commit 6921dcb), as KLayout draws it with fill (`make picture-gds`): the
ring, taps and state SRAMs in the west column, the four symbol SRAMs in the middle one, the two FFT
banks in the east one, and the logic in channel A, channel B and the stack channels. Its routing
demand, from `make picture-final`, is in `runs/pictures/030-routing-demand.png`.*

The specification is `doc/specification.rst`, the ports, registers and windows
are in `doc/interface.rst`, and the plan review with the test that covers each
finding is `doc/design_review.rst`.

## Targets and measured results

Figures come from the runs recorded in `runs/` (table `runs/runs.csv`) and from the sign-off
command. Run 030 is the latest full pass (`runs/030-clock-slew-repairs-and-stop-hold.rst`): the RTL
of commit 6921dcb through the flow of commit e72b965, and `signoff run signoff/rxfe.toml --record`
on that layout with the sign-off configuration of the commit that records the run
(`runs/signoff.csv`, `runs/excerpts/030-signoff.txt`). Function figures come from that sign-off run
too. Trial 031 (`runs/031-wider-channel-a-trial.rst`) widened channel A
and grouped `tone_clk` with the tone bus, and was judged at global route only (overflow 113 against
314, setup +0.013 ns at ss after repair); that floorplan is in the flow from the commit that records
it, so the flow at the head no longer rebuilds run 030's layout, and no routed layout of it exists yet. SRAM timing rests on the kit's
typical-only views with a 10% derate, so every slack that involves an SRAM is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| throughput, FFT cycles per line symbol (backlogged) | at most 286 | 231 | sign-off `bench` (`workload`), run 030 |
| line symbols missing in the 32-line workload | 0 | 0 | sign-off `bench` (`workload`), run 030 |
| bench runs | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, run 030 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (90 and 106 argued equivalent) | sign-off `mutants`, run 030 |
| line and branch coverage | 90% each | 99.15% lines, 98.5% branches | sign-off `coverage`, run 030 |
| clock generator from every start value | no short phase, restart on the fourth edge | 32 of 32 starts pass; fails at start 10010 without the stop hold | `make clkgen-unit`, commit 6921dcb |
| netlist simulation (synthesized and final) | all runs pass | PASS, 24 of 24 items | sign-off `gatesim`, run 030 |
| cells (planned size) | 37,000 | 50,697 by sign-off's count (50,707 in synthesis) | sign-off `size`, run 030 |
| starting utilization, aspect | 48%, 1.4:1 | 47.93%, 1.4000 (die 3,080.62 x 2,200.48 um) | own utilization check and sign-off `goals`, run 030 |
| setup slack at ss, `func`, placed | at least -0.63 ns at placement | +0.610 ns, TNS 0 | global placement, run 030 |
| setup slack, `func`, after routing | 0 | +0.168 ns at ss | sign-off `slack`, run 030 |
| hold slack, `func`, after routing | 0 | +0.064 ns at ff, +0.124 ns at tt, +0.258 ns at ss | sign-off `slack`, run 030 |
| setup, hold and removal, `shift`, after routing | 0 | met at every corner; worst hold +0.057 ns at ff | sign-off `slack`, run 030 |
| insertion delay at ss | 3.5 ns `clk_core`, 4.0 ns divided and forwarded | `clk_core` 4.91, `clk_h` 4.94, `clk_q` 4.68, `afe_clk` 4.35, `tone_clk` 4.33 ns (FAIL) | own clock-tree check, run 030 |
| skew within each domain at ss | 0.6 ns | `clk_core` 0.74 (FAIL), `clk_h` 0.37, `clk_q` 0.34, `hclk` 0.24 ns | own clock-tree check, run 030 |
| crossing arrivals, `clk_core` to `clk_h` and `clk_q` | within 0.5 ns | 0.702 ns at ss (27 paths over, at the tone bus handshake, the intake and `u_symsync.in_d`), 0.222 ns at ff (FAIL) | own crossing report, run 030 |
| clock-pin slew at tt | 150 ps | 124.5 ps | sign-off `clocks`, run 030 |
| clock trees built to every register | sign-off's rule | PASS | sign-off `clocks`, run 030 |
| port skew, both modes | sign-off's bound | PASS (0.478 ns) | sign-off `clocks`, run 030 |
| scan shift through all 8 chains | PASS | PASS, 7,457 scan flops, 932 or 933 a chain | own scan check and `make handoff`, run 030 |
| four-state reset | no unknown control output | PASS | own check, run 030 |
| utilization at the floorplan | 48% +- 0.5 | 47.93% | own check, run 030 |
| local density, densest 50 um bin after every repair | 60% (own bar) | 81.0%, 52 bins over 60% (FAIL) | own check, run 030 |
| global routing overflow | 0 | 314 (met4 197, met2 92) (FAIL) | global route, run 030 |
| detailed routing violations | 0 | 0 after the clock ECO (92 after the first route, on two nets across `u_state`) | ECO logs and sign-off `routing`, run 030 |
| LVS | clean | clean; the SRAMs are the kit's black boxes | sign-off `lvs`, run 030 |
| DRC | clean | clean (density not checked by sign-off) | sign-off `drc`, run 030 |
| antennas | clean | clean | sign-off `antenna`, run 030 |
| static IR drop | 3% per rail | 1.16% VDD, 1.09% VSS (estimate: SRAMs at 8 mW each) | sign-off `ir`, run 030 |
| power at the workload | reported, no limit | 168.1 mW at ss (estimate: SRAMs as their views and 8 mW state) | sign-off `power`, run 030 |
| electrical (slew, capacitance) | within limits | 45 pins over the 0.5 ns slew limit at ss, 6 at tt, 2 at ff, worst on a detoured short net in `u_sched` (1.73 ns, and 74.6 fF, the one capacitance miss); clock trunks up to 0.54 ns (OPEN) | sign-off `electrical`, run 030 |

## Status

The block is **not signed off**. Run 030 gave **SIGNOFF OPEN**: 28 checks pass, among them the
netlist simulation, the clock checks (clock-pin slew 124.5 ps at tt), setup and hold in both modes
at ss, tt and ff, routing, antennas, DRC, LVS, grid and IR drop, and the one that does not
(`electrical`) stands in `signoff/pending` with its figures. Three of the project's own checks fail
at ss. Open, in the order we will take them:

- Electrical: 45 pins over the slew limit at ss and one capacitance miss. The worst are short nets
  that the router took round the congested `u_sched` part of channel A (a nand3_1 driving 74.6 fF
  into a cell 11 um away, 1.73 ns). The setup session saw them but could not size their drivers
  without overloading the nets into them; they need a repeater or a new route, in a slew session on
  the wires of the last route.
  Clock trunk nets still reach 0.51 to 0.54 ns, because sign-off's extraction reads them above the
  flow's placement estimate that the trunk repair at the trees uses.
- Clock trees: insertion misses its bars at ss by 0.3 to 1.4 ns (pending after three attempts, and
  run 030's slew repairs added about 0.4 ns), `clk_core` skew is 0.74 ns, and the crossing window at
  ss is 0.702 ns at the tone bus handshake, the intake and `u_symsync.in_d`.
- Local density reaches 81.0% in the densest 50 um bin after every repair (60% is our bar), and
  global routing keeps 314 overflow that the detailed router resolves. Both grew with run 030's
  clock cells. Trial 031's wider channel A took global-route overflow to 113 (met4 62,
  met3 33, met2 17), most of it over the SRAM columns; its local density was not measured.
- In run 030's layout `tone_clk` leaves the east edge about 660 um from the tone bus (*RXFE
  integration notes*, Outline and pins). The flow now places it in the middle of the bus as one
  ordered pin group (trial 031: 1,490.75 um, bus 1,459 to 1,523 um); no routed layout has it yet.
- Surviving mutants: 90 (a condition that the pick already ensures) and 106 (needs `hready` high
  in the first cycle of an ERROR response, which AHB-Lite forbids) are argued equivalent in
  *RXFE design review*, section Mutant survivors. Every other mutant is caught, 29 by the
  `deadline_take` run, whose expected overrun rests on a cycle of the scheduler that the
  specification does not fix.
- Two weaknesses seen in scratch variants of the `backpressure` stimulus are open (*RXFE design
  review*, section Mutant survivors): an overrun of the last held block without a race, and a
  `SYMBOLS_CUT` count one over the bench's.
- A prefetch that ignored the write-back of the previous block (review case S5) is caught only by the
  assertion in `rxfe_sched`, not by a bench run, because the scheduler's own scan is slower than the
  write-back.
- `make handoff` ran on run 030's layout and its checks passed (LEF abstract, Liberty views within
  50 ps of the flat block at ss, tt and ff, scan description 8 of 8 chains). The views are not
  committed and there is no release, since the layout is not signed off; the integration notes
  carry run 030's figures.
- `make signoff` itself was not run in one go: run 030 ran its stages as `make place`,
  `make place-repair`, `make grt`, `make gds`, `make own-checks` and `signoff run --record`, from one
  checkout. The thread counts are now pinned in the makefiles (8 through global routing, 12 after),
  so `make signoff` uses the counts that run 030 used.
- CI takes about an hour against the 20 minutes aimed at, because global placement alone takes about
  28 minutes and the function checks run beside it.

The stop synchronizer of the dividers, which had no reset and let one start value run the dividers
for a cycle between two stops (run 029's netlist simulation), now has a stop hold in the RTL
(*RXFE design review*, Forwarded clocks in the first reset), and the restart moved to the fourth
core edge after the release (*RXFE specification*, Clocks and resets).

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

It runs the model's tests, the FFT unit test against the model, the clock generator's start-value
test with its bad input, `signoff run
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

The layout of run 030 has the settings of commit e72b965's flow; the flow at the head differs from
it in the floorplan of trial 031 (`flow/plan.tcl`, `flow/pins.tcl`), so `make signoff` at the head
builds that floorplan. Run 030 was built with 8 threads through global routing and 12 from detailed routing on, the counts that the
makefiles now pin (`FLOW_CORES`, `ROUTE_CORES`); a rebuild at other counts gives the same
configuration but not the same wires. Its picture comes from `make picture-gds`
(`flow/gds_picture.py` on the final GDS).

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
| `tests/unit/clkgen/` | start-value test of the clock generator (`make clkgen-unit`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
