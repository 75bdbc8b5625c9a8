# RXFE

RXFE is the upstream receive front end of a multi-line ADSL2+ central-office
chip. It takes the decimated samples of 32 lines from the AFE interface block,
filters each line with a time-domain equalizer (TEQ), finds each line's symbol
boundary by cyclic-prefix correlation and then tracks it with a pilot-tone loop,
and sends the 64 tones of every line symbol from a 128-point real FFT to the FEQ
neighbor. It is one flat block, `rxfe`, in sky130hd (sky130A,
sky130_fd_sc_hd, sky130_sram_macros) at 79.488 MHz with ten SRAMs. The chip
carries two of them.

![Routed layout of rxfe, run 029: ten SRAMs in three columns, logic in the channels](runs/pictures/029-layout.png)

*GDS of run 029 (RTL of commit 6619f1f), as KLayout draws it with fill (`make picture-gds`): the
ring, taps and state SRAMs in the west column, the four symbol SRAMs in the middle one, the two FFT
banks in the east one, and the logic in channel A, channel B and the stack channels. Its routing
demand, from the flow's final report, is in `runs/pictures/029-routing-demand.png`.*

The specification is `doc/specification.rst`, the ports, registers and windows
are in `doc/interface.rst`, and the plan review with the test that covers each
finding is `doc/design_review.rst`.

## Targets and measured results

Figures come from the runs recorded in `runs/` (table `runs/runs.csv`) and from the sign-off
command. Run 029 is the latest full pass (`runs/029-rebuild-with-estimated-repairs.rst`): the RTL of
commit 6619f1f rebuilt from an empty `build/` on a new machine with the flow of commit c40e029, and
`signoff run signoff/rxfe.toml --record` on that layout with the sign-off configuration of commit
619e86e (`runs/signoff.csv`, `runs/excerpts/029-signoff.txt`). SRAM timing rests on the kit's
typical-only views with a 10% derate, so every slack that involves an SRAM is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| throughput, FFT cycles per line symbol (backlogged) | at most 286 | 231 | sign-off `bench` (`workload`), run 029 |
| line symbols missing in the 32-line workload | 0 | 0 | sign-off `bench` (`workload`), run 029 |
| bench runs | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, run 029 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (90 and 106 argued equivalent) | sign-off `mutants`, run 029 |
| line and branch coverage | 90% each | 99.1% lines, 98.5% branches | sign-off `coverage`, run 029 |
| netlist simulation (synthesized and final) | all runs pass | synthesized 12 of 12; final fails every run of seed 3 on an `afe_clk` low phase of one core period in the first reset (OPEN) | sign-off `gatesim`, run 029 |
| cells (planned size) | 37,000 | 50,643 (50,633 by sign-off's count) with tone 0 saturation | synthesis, commit 6619f1f |
| starting utilization, aspect | 48%, 1.4:1 | 47.93%, 1.4000 (die 3,080.62 x 2,200.48 um) | own utilization check and sign-off `goals`, run 029 |
| setup slack at ss, `func`, placed | at least -0.63 ns at placement | +0.930 ns, TNS 0 | global placement, run 029 |
| setup slack, `func`, after routing | 0 | +0.173 ns at ss | sign-off `slack`, run 029 |
| hold slack, `func`, after routing | 0 | +0.064 ns at ff, +0.112 ns at tt, +0.217 ns at ss | sign-off `slack`, run 029 |
| setup, hold and removal, `shift`, after routing | 0 | met at every corner; worst hold +0.052 ns at tt, removal +0.064 ns at ss | sign-off `slack`, run 029 |
| insertion delay at ss | 3.5 ns `clk_core`, 4.0 ns divided and forwarded | `clk_core` 4.47, `clk_h` 4.50, `clk_q` 4.30, `tone_clk` 4.19 ns; `afe_clk` 3.92 ns passes (FAIL) | own clock-tree check, run 029 |
| skew within each domain at ss | 0.6 ns | `clk_core` 0.94 (FAIL), `clk_h` 0.34, `clk_q` 0.21, `hclk` 0.17 ns | own clock-tree check, run 029 |
| crossing arrivals, `clk_core` to `clk_h` and `clk_q` | within 0.5 ns | 0.584 ns at ss (7 paths over, at the tone bus handshake), 0.177 ns at ff (FAIL) | own crossing report, run 029 |
| clock-pin slew at tt | 150 ps | 274.9 ps, 695 of 7,460 pins over, on the leaf nets of clock gates (OPEN) | sign-off `clocks`, run 029 |
| clock trees built to every register | sign-off's rule | PASS | sign-off `clocks`, run 029 |
| port skew, both modes | sign-off's bound | PASS | sign-off `clocks`, run 029 |
| scan shift through all 8 chains | PASS | PASS, 7,456 scan flops, 932 to 936 a chain | own scan check, run 029 |
| four-state reset | no unknown control output | PASS | own check, run 029 |
| utilization at the floorplan | 48% +- 0.5 | 47.93% | own check, run 029 |
| local density, densest 50 um bin after every repair | 60% (own bar) | 70.8%, 19 bins over 60% (50.6% at placement) (FAIL) | own check, run 029 |
| global routing overflow | 0 | 158 (met4 83, met2 48) (FAIL) | global route, run 029 |
| detailed routing violations | 0 | 0 after the ECO (134 after the first route, all on one net across `u_sym0`) | ECO logs and sign-off `routing`, run 029 |
| LVS | clean | clean; the SRAMs are the kit's black boxes | sign-off `lvs`, run 029 |
| DRC | clean | clean (density not checked by sign-off) | sign-off `drc`, run 029 |
| antennas | clean | clean | sign-off `antenna`, run 029 |
| static IR drop | 3% per rail | 1.15% VDD, 1.08% VSS (estimate: SRAMs at 8 mW each) | sign-off `ir`, run 029 |
| power at the workload | reported, no limit | 166.7 mW at ss (estimate: SRAMs as their views and 8 mW state) | sign-off `power`, run 029 |
| electrical (slew, capacitance) | within limits | 65 pins over the 0.5 ns slew limit at ss, 9 at tt, 2 at ff, worst at the inputs of SRAM input buffers of `u_sym2` (1.08 ns) and on the clock trunks; capacitance and fanout pass (OPEN) | sign-off `electrical`, run 029 |

## Status

The block is **not signed off**. Run 029 rebuilt it from an empty `build/` with the committed flow
and gave **SIGNOFF OPEN**: 26 checks pass, among them setup and hold in both modes at ss, tt and ff,
routing, antennas, DRC, LVS, grid and IR drop, and the three that do not (`gatesim`, `clocks`,
`electrical`) stand in `signoff/pending` with their figures. Three of the project's own checks fail
at ss. Open, in the order we will take them:

- Netlist simulation: the final netlist fails every run of seed 3 on an `afe_clk` low phase of one
  core period inside the first reset. The stop synchronizer of the dividers has no reset, and one of
  its start values runs the dividers for a cycle between two stops (*RXFE design review*, section
  Forwarded clocks in the first reset). Sign-off draws each flop's start value from its position in
  the netlist, so each netlist passes or fails by its draw (the second ECO pass of run 029 passed,
  the third failed). The fix is an RTL change, with the specification's restart edge moved to match.
- Clock-pin slew at tt is 275 ps against 150 ps, on the leaf nets of clock gates: an sdlclkp_4 with
  eight flops gives 240 ps already with placement wires. Smaller gate groups at the trees' build
  (trial `gS` of run 029) cleared it but made `clk_core` 0.28 ns later. A buffer after each slow
  gate, with the padding ahead of it cut by the buffer's delay, is next.
- Electrical: 65 pins over the slew limit at ss, on the inputs of a few SRAM input buffers, on the
  clock trunks and on some long nets. Run 028 had 310 and 28 capacitance misses, which came from
  repair cells sized in the ECO without any wire (`runs/029-rebuild-with-estimated-repairs.rst`).
- Clock trees: insertion misses its bars at ss by 0.2 to 1.0 ns (pending after three attempts),
  `clk_core` skew is 0.94 ns, and the crossing window at ss is 0.584 ns at the tone bus handshake.
- Local density reaches 70.8% in the densest 50 um bin after every repair (60% is our bar), at the
  tone bus corner of channel B, and global routing keeps 158 overflow that the detailed router
  resolves.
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
- `make handoff` ran on run 029's layout and its checks passed (LEF abstract, Liberty views within
  50 ps of the flat block at ss, tt and ff, scan description 8 of 8 chains), and each check failed
  on its spoiled input. The views are not committed and there is no release, since the layout is
  not signed off.
- `make signoff` itself was not run in one go: run 029 ran its stages as `make grt`, `make gds`,
  `make own-checks` and `signoff run --record`, from the same checkout.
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

The layout of run 029 has the settings that `make signoff` uses for the variant `base`. It was
built with 8 threads through global routing and 12 from detailed routing on, so a rebuild at another
thread count gives the same configuration but not the same wires. Its picture comes from
`make picture-gds` (`flow/gds_picture.py` on the final GDS).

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
