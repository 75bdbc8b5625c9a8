# RXFE

RXFE is the upstream receive front end of a multi-line ADSL2+ central-office
chip. It takes the decimated samples of 32 lines from the AFE interface block,
filters each line with a time-domain equalizer (TEQ), finds each line's symbol
boundary by cyclic-prefix correlation and then tracks it with a pilot-tone loop,
and sends the 64 tones of every line symbol from a 128-point real FFT to the FEQ
neighbor. It is one flat block, `rxfe`, in sky130hd (sky130A,
sky130_fd_sc_hd, sky130_sram_macros) at 79.488 MHz with ten SRAMs. The chip
carries two of them.

![Routed layout of rxfe, run 028: ten SRAMs in three columns, logic in the channels](runs/pictures/028-layout.png)

*GDS of run 028 (RTL of commit 6619f1f, variant `gI`), as KLayout draws it with fill
(`flow/gds_picture.py`): the ring, taps and state SRAMs in the west column, the four symbol SRAMs in
the middle one, the two FFT banks in the east one, and the logic in channel A, channel B and the
stack channels. Its routing demand is in `runs/pictures/028-routing-demand.png`; the cells-only
picture of run 027 is `runs/pictures/027-layout.png`.*

The specification is `doc/specification.rst`, the ports, registers and windows
are in `doc/interface.rst`, and the plan review with the test that covers each
finding is `doc/design_review.rst`.

## Targets and measured results

Figures come from the runs recorded in `runs/` (table `runs/runs.csv`) and from the sign-off
command. Run 028 is the latest full pass: the RTL of commit 6619f1f to GDS (variant `gI`), whose
stages up to detailed routing are run 026's with the flow of commit 070707c and whose ECO sessions
are those of commit 21f7066, and `signoff run signoff/rxfe.toml -D variant=gI --record` on that
layout with the sign-off configuration of commit 21f7066. That run was cut off in its DRC check when
the machine was replaced, so it wrote no record: `runs/signoff.csv` still holds run 027's, and the
run 028 figures below are those read from its check reports before the cut. Rows that name run
027 or 026 come from their sign-off runs (runs/027-eco-on-the-routed-block.rst,
runs/026-routed-and-signed.rst). SRAM timing rests on the kit's typical-only views with a 10% derate,
so every slack that involves an SRAM is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| throughput, FFT cycles per line symbol (backlogged) | at most 286 | 231 | sign-off `bench` (`workload`), run 028 |
| line symbols missing in the 32-line workload | 0 | 0 | sign-off `bench` (`workload`), run 028 |
| bench runs | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, run 028 (commit 21f7066) |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (90 and 106 argued equivalent) | sign-off `mutants`, run 028 |
| line and branch coverage | 90% each | PASS; its figures were lost with the machine before the report was read (run 027: 99.1% lines, 98.5% branches) | sign-off `coverage`, run 028 |
| netlist simulation (synthesized and final) | all runs pass | synthesized 12 of 12; final 0 of 12 from seed 1, on a first `afe_clk` low phase of 12.58 ns inside the first reset (FAIL; run 027: `deadline_take` failed on both, now passes) | sign-off `gatesim`, run 028 |
| cells (planned size) | 37,000 | 50,643 (50,633 by sign-off's count) with tone 0 saturation | synthesis, commit 6619f1f and run 026 |
| starting utilization, aspect | 48%, 1.4:1 | 47.93%, 1.4000 (die 3,080.62 x 2,200.48 um) | own utilization check and sign-off `goals`, run 026 |
| setup slack at ss, `func`, placed | at least -0.63 ns at placement | +0.930 ns, TNS 0 | global placement, run 026 |
| setup slack, `func`, after routing | 0 | -0.388 ns at ss, 8 endpoints, TNS -2.716 ns (FAIL; run 027: -0.279 ns) | sign-off `slack`, run 028 |
| hold slack, `func`, after routing | 0 | met at ss, tt and ff (run 027: -0.042 ns at ff) | sign-off `slack`, run 028 |
| setup and hold, `shift`, after routing | 0 | met at ss, tt and ff (run 027: removal -0.993 ns at ss at the AHB ports) | sign-off `slack`, run 028 |
| insertion delay at ss | 3.5 ns `clk_core`, 4.0 ns divided and forwarded | `clk_core` 4.46, `clk_h` 4.50, `clk_q` 4.30, `tone_clk` 4.19 ns; `afe_clk` 3.92 ns passes (FAIL) | own clock-tree check, run 028 |
| skew within each domain at ss | 0.6 ns | `clk_core` 0.94 (FAIL), `clk_h` 0.34, `clk_q` 0.21, `hclk` 0.17 ns | own clock-tree check, run 028 |
| crossing arrivals, `clk_core` to `clk_h` and `clk_q` | within 0.5 ns | 0.586 ns at ss (8 paths over), 0.171 ns at ff (FAIL; run 027: 0.535 ns at ss) | own crossing report, run 028 |
| clock-pin slew at tt | 150 ps | 275.0 ps, 703 of 7,460 pins over (FAIL) | sign-off `clocks`, run 028 |
| clock trees built to every register | sign-off's rule | PASS: the divider flops have their own buffer (run 027: on the `clk_core` port) | sign-off `clocks`, run 028 |
| port skew, both modes | sign-off's bound | PASS | sign-off `clocks`, runs 026 to 028 |
| scan shift through all 8 chains | PASS | PASS, 7,456 scan flops, 932 to 936 a chain | own scan check, run 028 |
| four-state reset | no unknown control output | PASS | own check, run 028 |
| utilization at the floorplan | 48% +- 0.5 | 47.93% | own check, run 028 |
| local density, densest 50 um bin after every repair | 60% (own bar) | 71.4% (FAIL; run 027: 69.8%; 50.6% at placement) | own check, run 028 |
| global routing overflow | 0 | 158 (met4 83, met2 48) (FAIL) | run 026 (variant `gC`), the route under runs 027 and 028 |
| detailed routing violations | 0 | 0 after every ECO session; sign-off finds one short, VDD to a net at a probe cell that `repair_design` put in (FAIL) | ECO logs and sign-off `routing`, run 028 |
| LVS | clean | one open and two shorts, all at that probe cell (FAIL; run 027: clean) | sign-off `lvs`, run 028 |
| DRC | clean | not known: the machine was replaced while sign-off ran DRC (run 027: clean) | sign-off `drc`, run 028 |
| antennas | clean | clean (run 027: 13 nets into SRAM inputs) | sign-off `antenna`, run 028 |
| static IR drop | 3% per rail | not measured: the probe cell's supply pins leave VDD and VSS in two pieces (run 027: 1.15% VDD, 1.08% VSS, estimates) | sign-off `ir`, run 028 |
| power at the workload | reported, no limit | not known: the machine was replaced before the report was read (run 027: 166.6 mW at ss, estimate) | sign-off `power`, run 028 |
| electrical (slew, capacitance) | within limits | 310 pins over the slew limit and 28 over the capacitance limit at ss, on `repair_design`'s long-wire repeaters (FAIL; run 027: 256 slew, 0 capacitance) | sign-off `electrical`, run 028 |

## Status

The block is **not signed off**. Run 026 took the RTL of commit 6619f1f through placement, our own
clock trees, global and detailed routing, fill and GDS, and runs 027 and 028 put ECOs on that route.
Run 028 (`runs/028-eco-sessions.rst`) is the ECO that `make signoff` now runs: sessions on the
routed database, each on parasitics extracted with the kit's rules, for the clock tree, the
padding of early leaves, electrical and setup repair, hold at ff, and hold and removal in `shift`,
then antenna repair. Its whole `signoff run` gave SIGNOFF FAIL. Hold in both modes, the tree at the
divider flops, the antennas and `deadline_take` now pass, and every miss stands in
`signoff/pending` with its figure. Open, in the order we will take them:

- A probe cell (`sky130_fd_sc_hd__probec_p_8`) that `repair_design` chose in the ECO has supply pins
  that the grid does not reach. It causes the one routing short, the LVS open and shorts, the grid
  check's cut-off pins and the missing IR figure. The ECO sessions now keep the platform's dont-use
  cells (commit 4ea5ed3), which no layout has been built with yet.
- Electrical: `repair_design`'s long-wire repeaters over the SRAMs, moved beside them, kept cells
  sized for a shorter wire (a buf_1 drives 950 um), which gives 28 capacitance and most of the 310
  slew misses at ss. Long-wire repair near the SRAMs must be left out or sized for the moved cell.
- Setup: -0.388 ns at ss on 8 scheduler endpoints. The ECO's setup repair read +0.124 ns before its
  route, and the hold sessions and the long-wire repeaters came after it.
- Netlist simulation: the final netlist fails every run from seed 1 on an `afe_clk` low phase of
  one core period inside the first reset. The stop synchronizer of the dividers has no reset, and
  one of its start values runs the dividers for a cycle between two stops (*RXFE design review*,
  section Forwarded clocks in the first reset). Each netlist draws its start values anew, so runs
  026 and 028 failed and run 027 passed. The fix wants an RTL change, which this layout does not
  have. The synthesized netlist passes every run.
- Clock trees: clock-pin slew at tt is 275 ps against 150 ps on the leaf nets of clock gates;
  splitting the slow gates in the ECO detoured their rerouted nets (trial of run 028), so the
  leaves want sizing at the trees' own build. Insertion misses its bars at ss by 0.2 to 1.0 ns
  (pending after three attempts), the divider flops' buffer added 0.2 ns to the divided clocks, and
  `clk_core` skew is 0.94 ns. The crossing window at ss is 0.586 ns.
- Local density reaches 71.4% in the densest 50 um bin after every repair (60% is our bar), at the
  tone bus corner of channel B.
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
- `make signoff` has not been run from a clean checkout with this flow. A clean checkout of commit
  9e2f655 rebuilt synthesis, placement and the clock trees byte for byte as run 026 at 8 threads;
  its detailed route was stopped to free the machine for run 028.
- The hand-off views have not been made from a signed-off layout, and there is no release.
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

The layout of run 028 has the settings that `make signoff` uses for the variant `base`. It was
built stage by stage under the variant names `gC` (to detailed routing) and `gI` (the ECO sessions
on), with 8 threads through the clock trees, 7 for routing and 14 for the ECO, so a rebuild at
another thread count gives the same configuration but not the same wires. Its picture comes from
`make picture-gds` (`flow/gds_picture.py` on the final GDS), because OpenROAD's picture of the
cells (`make picture-final`) drew only the SRAM outlines in that session, for a reason not found.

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
