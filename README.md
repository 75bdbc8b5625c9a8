# RXFE

RXFE is the upstream receive front end of a multi-line ADSL2+ central-office
chip. It takes the decimated samples of 32 lines from the AFE interface block,
filters each line with a time-domain equalizer (TEQ), finds each line's symbol
boundary by cyclic-prefix correlation and then tracks it with a pilot-tone loop,
and sends the 64 tones of every line symbol from a 128-point real FFT to the FEQ
neighbor. It is one flat block, `rxfe`, in sky130hd (sky130A,
sky130_fd_sc_hd, sky130_sram_macros) at 79.488 MHz with ten SRAMs. The chip
carries two of them.

![Routed layout of rxfe, run 040: ten SRAMs in three columns, logic in the channels](runs/pictures/040-layout.png)

*GDS of run 040, the layout of release 1.2, which run 041 rebuilt from a clean checkout (RTL of
commit 6921dcb, flow of commit 13ce3cb), as KLayout draws it with fill
(`make picture-gds`): the ring, taps and state SRAMs in the west column, the four symbol SRAMs in
the middle one, the two FFT banks in the east one, and the logic in channel A (590 um wide),
channel B and the stack channels. The routing demand of the same database (`make picture-final`,
RUDY, in which the SRAMs and the supply grid read as full) is `runs/pictures/040-routing-demand.png`.*

The specification is `doc/specification.rst`, the ports, registers and windows
are in `doc/interface.rst`, and the plan review with the test that covers each
finding is `doc/design_review.rst`.

## Targets and measured results

Figures come from the runs recorded in `runs/` (table `runs/runs.csv`) and from the sign-off
command. The layout is run 040's (`runs/040-last-slew-session-signed.rst`), **release 1.2**
(`doc/release-1.2.rst`): run 041 (`runs/041-clean-checkout-rebuild.rst`) ran `make signoff` from a
clean checkout of commit 9a95ef8 and rebuilt run 040's final database byte for byte (its GDS differs
only in its header dates), with SIGNOFF PASS. Where a row names run 040, run 041's figure is the
same. Function figures come from the same sign-off runs, and the hand-off figures (views, fixed
timings, crossing hold, shift with the layout's delays) from `make handoff` on run 040's and run
041's files. SRAM timing rests on the kit's typical-only views with a 10% derate, so every slack
that involves an SRAM is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| throughput, FFT cycles per line symbol (backlogged) | at most 286 | 231 | sign-off `bench` (`workload`), run 040 |
| line symbols missing in the 32-line workload | 0 | 0 | sign-off `bench` (`workload`), run 040 |
| bench runs | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, run 040 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (90 and 106 argued equivalent) | sign-off `mutants`, run 040 |
| line and branch coverage | 90% each | 99.15% lines, 98.5% branches | sign-off `coverage`, run 040 |
| clock generator from every start value | no short phase, restart on the fourth edge | 32 of 32 starts pass; fails at start 10010 without the stop hold | `make clkgen-unit`, commit 6921dcb (commit e0540d8: also every phase-gate edge on a forwarded rising edge and the divided resets; fails on enables one cycle late and on a stuck `clk_q` reset) |
| netlist simulation (synthesized and final) | all runs pass | PASS, 24 of 24 items | sign-off `gatesim`, run 040 |
| cells (planned size) | 37,000 | 50,697 by sign-off's count | sign-off `size`, run 040 |
| starting utilization, aspect | 48%, 1.4:1 | 47.93%, 1.4000 (die 3,080.62 x 2,200.48 um) | own utilization check and sign-off `goals`, run 034 |
| setup slack at ss, `func`, placed | at least -0.63 ns at placement | +0.830 ns, TNS 0 | global placement, run 032 (shared by runs 033 and 034) |
| setup slack, `func`, after routing | 0 | +0.148 ns at ss (run 036: +0.168) | sign-off `slack`, run 040 |
| hold slack, `func`, after routing | 0 | +0.066 ns at ff (`u_teq.shadow_tap[0][29]` into `u_teq.tap[1][13]`), +0.137 ns at tt, +0.206 ns at ss (run 036: +0.017 ns at ff behind the `clk_h` gate that the skew ECO delays) | sign-off `slack`, run 040 |
| setup, hold and removal, `shift`, after routing | 0 | met at every corner; worst hold +0.066 ns at ff | sign-off `slack`, run 040 |
| insertion delay at ss | 3.5 ns `clk_core`, 4.0 ns divided and forwarded | `clk_core` 4.75, `clk_h` 4.96, `clk_q` 4.50, `afe_clk` 4.18, `tone_clk` 4.22 ns (FAIL, pending) | own clock-tree check, run 040 |
| skew within each domain at ss | 0.6 ns | `clk_core` 0.57, `clk_h` 0.49, `clk_q` 0.12, `hclk` 0.23 ns (run 034: `clk_core` 0.85) | own clock-tree check, run 040 |
| crossing arrivals, `clk_core` to `clk_h` and `clk_q` | within 0.5 ns | 0.470 ns at ss, 0.201 ns at ff (run 034: 0.542 ns at ss) | own crossing report, run 040 |
| clock-pin slew at tt | 150 ps | 128.0 ps | sign-off `clocks`, run 040 |
| clock trees built to every register | sign-off's rule | PASS | sign-off `clocks`, run 040 |
| port skew, both modes | sign-off's bound | PASS (0.678 ns, `shift` `clk_core`) | sign-off `clocks`, run 040 |
| scan shift through all 8 chains | PASS | PASS, 7,457 scan flops, 932 or 933 a chain | own scan check, run 040 |
| four-state reset | no unknown control output | PASS | own check, run 040 |
| utilization at the floorplan | 48% +- 0.5 | 47.93% | own check, run 040 |
| local density, densest 50 um bin after every repair | 60% (own bar) | 71.4%, 36 bins over 60% (FAIL, pending) | own check, run 040 |
| global routing overflow | 0 | 0 (runs 033 to 037: 131) | global route, runs 038 and 041 |
| detailed routing violations | 0 | 0 after round 9 of the first pass, 0 after every ECO session | route and ECO logs, runs 038 and 041, and sign-off `routing`, run 040 |
| LVS | clean | clean; the SRAMs are the kit's black boxes | sign-off `lvs`, run 040 |
| DRC | clean | clean (density not checked by sign-off) | sign-off `drc`, run 040 |
| antennas | clean | clean | sign-off `antenna`, run 040 |
| static IR drop | 3% per rail | 1.15% VDD, 1.07% VSS (estimate: SRAMs at 8 mW each) | sign-off `ir`, run 040 |
| power at the workload | reported, no limit | 164.5 mW at ss (estimate: SRAMs as their views and 8 mW state) | sign-off `power`, run 040 |
| electrical (slew, capacitance) | within limits | none over at any corner in either mode (run 038: 6 pins at 0.503 to 0.513 ns at ss) | sign-off `electrical`, run 040 |
| TEQ accumulator adds the lane sum in one core cycle | one core cycle at ss | met: +2.286 ns setup slack on the 40 paths into the accumulator | `make handoff-timings`, run 041 |
| sample from its `clk_q` capture edge to the ring | at most 4 core cycles | 2 core cycles (307 samples); hops +8.431 and +8.873 ns at ss | `make intake-unit`, commit of release 1.0; `make handoff-timings`, run 041 |
| hold on the `clk_core` and divided-clock crossings at ff | 0 | +0.077 ns (`clk_core` to `clk_h`, into `u_tone.u_bus.tone_first`; run 036: +0.021), +0.291 (`clk_q` to `clk_core`), +0.242 (`clk_h` to `clk_core`) | `make handoff-timings`, run 041 |
| timing views against the flat block | within 50 ps (own bar) | 684 of 684 figures at ss, tt and ff | `make handoff-check-models`, run 041 |
| scan shift with the layout's delays (written SDF) | all 8 chains at ss and ff | PASS at ss and ff, 128 bits through each chain | `make handoff-shift`, run 040 and run 041 |

## Status

The head of `main` also mends four defects found at the block's ports (commits b8f0135 to 59a827c):
a held block could overrun after a long `tone_ready` stall, `SYMBOLS_CUT` and `IRQ_STATUS` bit 2
counted a take that dropped no tone, a core write that the `hresetn` rule carries out was lost to
the next core access, and the ERROR-length assertion fired on an `hresetn` pulse between two edges
(*RXFE specification*, Scheduler and context; *RXFE interface*, Tone bus and Where requests meet).
Each has a bench step that fails on the RTL of commit f74ebe9 and passes on the head: stall plans in
`backpressure` and `held_blocks`, `deadline_take` with no overrun, unseen `hresetn` pulses in
`reset_ahb` and `ahb_reset`. On the head the bench passes 16 of 16 items, mutants 28 of 30 and 16 of
20 in control, coverage 99.05% of lines and 98.21% of branches, and the unit, model, four-state
reset and early sign-off checks pass. Run 043 (`runs/043-defect-repairs.rst`) took this RTL through
detailed routing with no violations (clock arrivals at ss on its extracted wires: `clk_core` 3.058 to
3.584 ns, `clk_h` up to 3.541 ns, `clk_q` up to 3.341 ns) and into the ECO sessions. Its repair
session never ended: the repeater chain on `scan_mode`, whose loads are now the test enables of
phase-gate copies all over the core, put each new repeater back at the same SRAM edge (the same
happened in run 042). The chain builder now splits the far loads by quadrant, carries the far antenna
diodes with them and ends a branch that gets no nearer. With it the repair session of run 043 got through
its edits (setup +0.097 ns at ss, 21 slew and 1 capacitance misses left for the later sessions, 285
cells changed), and its detailed route stood at 72 violations after seven rounds when the run was
stopped. So no layout of the current RTL
has a final database, a sign-off run or a hand-off, the table below is still release 1.2's, and the
crossing-arrival reports are not in `handoff/` (pending row `handoff-crossing-arrivals`).

After release 1.2 the clock structure changed to bring insertion delay within the specification:
`clk_h` and `clk_q` are now `clk_core` through phase gates, the dividers drive only the forwarded
clocks, and the 1.2 ns delay chain at the `clk_core` root is gone (commits e0540d8 to 5de39c7;
*RXFE specification*, Clocks and resets; *RXFE design review*, Review of the clock change for
insertion delay). The RTL, constraints and flow at the head of `main` are therefore not those of
release 1.2, which stays the hand-off and builds from its commit 1b28c76; the views in `handoff/`
are still release 1.2's. On the new RTL the bench passes 16 of 16 items, mutants 29 of 30 and 18 of
20 in control (mutant 23, the `clk_q` reset synchronizer stuck released, now survives the bench and
is caught by `make clkgen-unit`), coverage 99.15% of lines and 98.5% of branches, and the
start-value, four-state reset, intake and FFT tests pass. Run 042 (`runs/042-phase-gate-clocks.rst`)
took it through detailed routing: on the first pass's extracted wires, before the ECO sessions,
insertion at ss was `clk_core` 2.97 to 3.52 ns (3.5 allowed), `clk_h` up to 3.58 ns and the
forwarded pins 3.25 and 3.52 ns (4.0 allowed), against 4.75 and 4.96 ns in release 1.2. Its second
pass, after a change of the scan stitching, read `clk_core` 3.21 to 3.84 ns and `clk_h` up to 3.85 ns
at the same point, with skew 0.63 and 0.60 ns: the trunk slew repair of the tree stage does not
converge and sets the latest branches. The run was stopped in its repair session, so it has no final
database, nothing in the table below comes from it, and neither sign-off nor the own checks have
judged a layout of the new structure.

The sign-off command gives the layout of **release 1.2** (`doc/release-1.2.rst`), run 040's, SIGNOFF PASS,
and release 1.2 is the hand-off. The block is **not yet signed off against the specification**: the
project's own clock-tree check fails on insertion delay at ss, and its local-density bar fails too
(both pending rows, below), while the specification counts the block as signed off only when the
sign-off run and the project's own checks pass. The layout is that of run 040. Run 041 (`runs/041-clean-checkout-rebuild.rst`) ran `make signoff` from a clean checkout
of commit 9a95ef8 (the flow of commit 13ce3cb) with an empty build folder and an empty `HOME`, in
177 minutes: 39 of the 40 databases that the flow writes, `6_final.odb` among them, equal run 040's
byte for byte (the global-route database differs by 20 bytes with the same cells, nets and routing
guides), and its sign-off run gave SIGNOFF PASS (28 checks; `lock` and `record` not applicable in a
clone outside the workspace). In the workspace on run 041's files, `signoff run --record` gave SIGNOFF PASS (29 checks,
lock compared, commit 2b8c057; `runs/signoff.csv` unchanged) and `signoff run --release` SIGNOFF
PASS (30 checks under the release bars, commit b1b6c1c); excerpts are in
`runs/excerpts/041-signoff.txt`. `make handoff`
on run 041's files built views equal to the committed ones (commit 2b8c057, built from run 040's
database), and the hand-off's checks, reports and shift simulation pass (figures in the table).
Release 1.2 is commit 1b28c76, which adds `doc/release-1.2.rst`.

Release 1.1 (`doc/release-1.1.rst`, commit ffd64ab, run 036's layout with the skew ECO) and release
1.0 (`doc/release-1.0.rst`, commit 655174c, run 035's layout) are superseded. Against release 1.1,
runs 038 to 041 (`runs/038-global-route-without-overflow.rst`, `runs/039-last-slew-session-trial.rst`,
`runs/040-last-slew-session-signed.rst`, `runs/041-clean-checkout-rebuild.rst`):

- Global routing with 30 rounds of rip-up and reroute instead of 5 leaves no overflow (131 in runs
  033 to 037, most of it over SRAMs on two-pin nets whose detour the router had not reached), and the
  first detailed-route pass ends at 0 violations after 9 rounds (38 minutes).
- The hold sessions run again after the skew ECO: worst hold +0.066 ns at ff in both modes (release
  1.1: +0.017 ns).
- `make signoff` from a clean checkout of commit 5c0bcf5 (run 038) failed sign-off on 6 slew pins on
  two nets at 0.503 to 0.513 ns at ss; a last slew session (commits 43b8dcf to 13ce3cb) mends them.
  Its first trial (run 039) left a diode across `u_sym1`, and the router detoured a `clk_core` trunk
  net to 0.6145 ns; with the slow nets' diodes taken off first, run 040 passes: `make signoff` in
  run 038's clone after `git pull` to 13ce3cb (28 checks, lock not applicable in the clone), and
  `signoff run --record` in the workspace on the same files, SIGNOFF PASS with 29 checks and the lock
  compared (`runs/excerpts/040-signoff.txt`; it wrote `runs/signoff.csv`).
- Run 041 rebuilt run 040's layout from a clean checkout, and `make handoff` ran on it (above).

The project's own checks still fail at ss on two items, each a pending row in `signoff/pending`:

- Clock trees: insertion misses its bars at ss by 0.2 to 1.2 ns (run 040: `clk_core` 4.75, `clk_h`
  4.96 ns; pending after three attempts; the slew repairs of the trees cost about 0.4 ns, and the
  skew ECO put 0.15 ns onto `clk_h` to close the crossing window). Skew is within 0.6 ns in every
  domain since the skew ECO of run 036 (`clk_core` 0.85 to 0.57 ns), and the crossing window within
  0.5 ns (runs 040 and 041: 0.470 ns at ss). At ff everything passes.
- Local density reaches 71.4% in the densest 50 um bin after every repair (60% is our bar), in
  channel B (runs 036 to 041).
- In release 1.1 (run 036) the skew ECO cost hold margin behind the `clk_h` gate `_85352_`: worst
  hold +0.017 ns at ff (the scan hop into `u_symsync.symbol_phase[0]`, sign-off's 50 ps of hold
  uncertainty included), and the `clk_core` to `clk_h` crossing +0.021 ns at ff. The hold
  sessions after the ECO give +0.066 ns at ff in release 1.2, and +0.077 ns on the crossings
  (`make handoff-timings`). They aim at 0.08 ns but judge it on wires that the repair estimates
  from the placement, on which the worst path (`u_teq.shadow_tap[0][29]` into `u_teq.tap[1][13]`)
  reads +0.121 ns; the extracted wires give it +0.066 ns, so the sessions leave it (run 041's
  record). A test in run 042 found that the parasitics source setting alone keeps the extracted
  wires of untouched nets, so the cause of the difference is not known (run 042's record); the flow
  now runs the last hold session twice, the second on the first one's extracted result.
- `tone_clk` leaves the east edge inside the tone bus, as one ordered pin group with it (run 034:
  1,490.75 um, bus pins 1,459.47 to 1,523.39 um, from the abstract's pin map).
- Surviving mutants on the RTL of commit b8f0135 with the bench of commit 59a827c (28 of 30, 16 of
  20 in control, sign-off `mutants` run in the workspace): 23 (the `clk_q` reset synchronizer stuck released,
  caught by `make clkgen-unit` only), 30 (a take checked without its line's ordinary samples, which
  `deadline_take` caught only while it expected an overrun at one scheduler cycle), 90 and 107
  (argued equivalent), 98 (the sweep's offer of a region freed after the line scan, a race that no
  bench stall plan hits) and 100 (`finish_valid` inverted in `rxfe_sched`, not analysed); *RXFE
  design review*, section Mutant survivors.
- A prefetch that ignored the write-back of the previous block (review case S5) is caught only by the
  assertion in `rxfe_sched`, not by a bench run, because the scheduler's own scan is slower than the
  write-back.
- The hand-off views are committed in `handoff/`, built by `make handoff` on run 040's layout and
  equal to those built on run 041's: LEF abstract PASS, Liberty views within 50 ps of the flat block
  on 684 of 684 figures at ss, tt and ff, scan description 8 of 8 chains, and every committed view
  equal to the built one. Against release 1.1's views the abstract and the constraint files are
  unchanged; Liberty figures moved by up to 0.33 ns at ss (`tone_data[12]`), and the scan
  description names other diodes and flop drive strengths. The views are of the
  functional mode only; no shift-mode views are written. A weakness found after the release: the
  hand-off of release 1.2 wrote a timing model and then took the flat figures that its check holds
  the views to in the same OpenSTA session, and on a trial database of the new structure flat figures
  taken that way read outputs up to 0.105 ns short at ss against a session of their own, and a model
  written after an earlier timing update counted the output loads twice. The hand-off now takes each
  in a session of its own (commit c0f1eb9). Release 1.2's views were not measured again, since no
  routed database of the old structure is on this machine, so their 50 ps figure is not confirmed.
- The shift simulation with the layout's delays (`make handoff-shift`, `scripts/scan_shift_sdf.sh`)
  annotates OpenSTA's SDF of the final database at ss and at ff in Icarus Verilog 13 on the kit's
  timing models and shifts 128 bits through each of the 8 chains at 20 MHz: PASS at both corners on
  run 040's layout and run 041's, about 25 minutes a corner. Every cell's delays are annotated, but of the wire
  delays only those into the clock network, the scan path and the scan-enable and scan-mode nets
  (19,268 at ss, 17,648 at ff on run 040): Icarus took about 16 ms an entry once 80,000 were loaded, and the
  functional wires, which the scan muxes deselect in shift, do not reach a shifted bit. The SRAMs'
  cells are left out (their simulation models have no timing paths, and they are on no chain). Its
  bad input (`make handoff-shift-bad`) gives one scan flop 60 ns from clock to output: on run 040's
  layout at ff that flop's chain (4) broke and the other seven passed (as on run 036's). Logs are in
  `runs/excerpts/041-signoff.txt`.
- The GDS and the SPEF files carry the date of their build (GDS header records, the SPEF's `*DATE`),
  so their checksums in the release record are of that build; run 035's GDS differs from run 034's
  only in those records.
- CI takes about 20 to 30 minutes (1,710 s for `.ci/run` in a clean clone of commit 4e9ff5e, with
  other runs on the machine) and runs the flow only through global placement.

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

It was lifted a second time at commit e0540d8 for the clock change of the design review's section
Review of the clock change for insertion delay: two phase gates, their enables and two output
wires in the clock generator. Synthesis gives 50,604 cells and 376,378 um2 of cells, 7,457
flip-flops and 158 clock gates (run 042); the die and core stay as above.

It was lifted a third time at commit b8f0135 for the held-block rule of the scheduler, the cut
count and the second AHB request slot. Synthesis gives 50,511 cells and 378,811 um2 of cells,
7,536 flip-flops and 160 clock gates (run 043); the die and core stay as above.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, the FFT unit test against the model, the clock generator's start-value
test with its bad input, the intake latency test with its bad input, `signoff run
--only lock,design,bench`, the mutant and coverage checks, the four-state reset
simulation with its bad input, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and utilization checks with
their bad inputs. `make signoff` rebuilds the design from a clean checkout to
GDS (placement repair with scan stitching, clock trees, hold repair with the
fast corner alone, routing, the ECO sessions on the routed database, fill), runs the
project's own checks (`make own-checks`: crossing arrivals, clock trees, utilization, local
density, scan shift, four-state reset) and then the sign-off run of record (`signoff run
signoff/rxfe.toml --record`, which writes `runs/signoff.csv`); a failing own check does not hold
back the sign-off run, and either failing fails the target. Other targets: `make bench`,
`make place`, `make early`, `make check-floorplan`, `make picture-final`,
`make cases` (regenerates `tests/cases/` from `model/gen_cases.py`), and `make handoff`, which
builds the views for the chip from a final database (`HANDOFF_RESULTS`, by default the variant's
results folder) with the crossing-arrival report for the chip top among them, checks them (abstract,
timing views against the flat block, scan description, each check with its bad input in
`make handoff-check-bad`), holds them to the committed ones in `handoff/` (`make handoff-match`;
`make handoff-update` copies them there), writes the reports of the fixed timings and of hold on the
crossings (`make handoff-timings`) and shifts the chains with the layout's delays at ss and ff
(`make handoff-shift`, about 25 minutes a corner; its bad input is `make handoff-shift-bad`). The
crossing-arrival report is the own crossing check (`scripts/crossing_arrivals.tcl`), run at ss and
at ff in a session of its own for each corner with that corner's extracted parasitics. It is written
whatever its verdict on the 0.5 ns window, and only a session that stops fails it.
`make handoff-check-bad` expects the committed views to equal the built ones, so after a layout
change it passes only once `make handoff-update` has run. The integration
notes are `doc/integration.rst` and the release records `doc/release-1.0.rst`,
`doc/release-1.1.rst` and `doc/release-1.2.rst`.

The layout of release 1.2 (runs 040 and 041) has the settings of the flow of commit 13ce3cb, and
that of release 1.1 (run 036) those of commit e791e02. Runs 032 to 041 were built
with 8 threads through global routing and 12 from detailed routing on, the counts that the makefiles
pin (`FLOW_CORES`, `ROUTE_CORES`); a rebuild at other counts gives the same configuration but not
the same wires. Its picture comes from `make picture-gds` (`flow/gds_picture.py` on the final GDS).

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
| `tests/unit/intake/` | intake latency test, capture to ring write (`make intake-unit`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `handoff/` | the small hand-off views of release 1.2 (LEF, Liberty, SDC, scan description), generated by `make handoff`; the crossing-arrival reports that `make handoff` now also writes are not there yet (pending row `handoff-crossing-arrivals`) |
