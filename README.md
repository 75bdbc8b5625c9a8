# RXFE

RXFE is the upstream receive front end of a multi-line ADSL2+ central-office
chip. It takes the decimated samples of 32 lines from the AFE interface block,
filters each line with a time-domain equalizer (TEQ), finds each line's symbol
boundary by cyclic-prefix correlation and then tracks it with a pilot-tone loop,
and sends the 64 tones of every line symbol from a 128-point real FFT to the FEQ
neighbor. It is one flat block, `rxfe`, in sky130hd (sky130A,
sky130_fd_sc_hd, sky130_sram_macros) at 79.488 MHz with ten SRAMs. The chip
carries two of them.

![Routed layout of rxfe, run 045: ten SRAMs in three columns, logic in the channels](runs/pictures/045-layout.png)

*GDS of run 045, the layout of release 1.3 (RTL of commit b8f0135; stages up to the detailed route
from run 043, ECO sessions up to the last slew session from run 044 with the flow of commit 2489f10,
the port session, fill and GDS with the flow of commit 353cec0), as KLayout draws it with fill
(`flow/gds_picture.py` on the final GDS): the ring, taps and state SRAMs in the west column, the
four symbol SRAMs in the middle one, the two FFT banks in the east one, and the logic in channel A,
channel B and the stack channels. No routing-demand picture was made of this layout; release 1.2's
is `runs/pictures/040-routing-demand.png`.*

The specification is `doc/specification.rst`, the ports, registers and windows
are in `doc/interface.rst`, and the plan review with the test that covers each
finding is `doc/design_review.rst`.

## Targets and measured results

Figures come from the runs recorded in `runs/` (table `runs/runs.csv`) and from the sign-off
command. The layout is run 045's (`runs/045-port-drivers-at-pins.rst`), the layout of **release
1.3** (`doc/release-1.3.rst`), which the sign-off command passes: the RTL of commit b8f0135, laid
out through detailed routing by run 043 (`runs/043-defect-repairs.rst`, `make gds` in a clean clone
of b8f0135), through the ECO sessions up to the last slew session by run 044
(`runs/044-eco-routes-finished-apart.rst`, the same clone pulled to commit 2489f10), and through the
port session, fill and GDS by run 045 (the same clone pulled to commit 353cec0). Sign-off and the
own checks ran in the workspace on run 045's files. Function figures come from the same sign-off
run, and the hand-off figures (views, fixed timings, crossing hold, shift with the layout's delays)
from `make handoff` on run 045's files. SRAM timing rests on the kit's typical-only views with a 10%
derate, so every slack that involves an SRAM is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| throughput, FFT cycles per line symbol (backlogged) | at most 286 | 231 | sign-off `bench` (`workload`), run 045 |
| line symbols missing in the 32-line workload | 0 | 0 | sign-off `bench` (`workload`), run 045 |
| bench runs | all pass | 16 of 16 items | sign-off `bench`, run 045 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 in control (survivors 23, 30, 90, 98, 100, 107) | sign-off `mutants`, run 045 |
| line and branch coverage | 90% each | PASS, 3 of 3 items (on the same RTL and bench in the workspace: 99.05% lines, 98.21% branches) | sign-off `coverage`, run 045 |
| clock generator from every start value | no short phase, restart on the fourth edge | 32 of 32 starts pass; fails at start 10010 without the stop hold | `make clkgen-unit`, commit 6921dcb (commit e0540d8: also every phase-gate edge on a forwarded rising edge and the divided resets; fails on enables one cycle late and on a stuck `clk_q` reset) |
| netlist simulation (synthesized and final) | all runs pass | PASS, 24 of 24 items | sign-off `gatesim`, run 045 |
| cells (planned size) | 37,000 | 50,501 by sign-off's count | sign-off `size`, run 045 |
| starting utilization, aspect | 48%, 1.4:1 | 47.97%, 1.4000 (die 3,080.62 x 2,200.48 um) | own utilization check, run 045, and sign-off `goals`, run 045 |
| setup slack at ss, `func`, placed | at least -0.63 ns at placement | +0.830 ns, TNS 0 | global placement, run 032 (shared by runs 033 and 034); not read for runs 043 to 045 |
| setup slack, `func`, after routing | 0 | +0.156 ns at ss (release 1.2: +0.148) | sign-off `slack`, run 045 |
| hold slack, `func`, after routing | 0 | +0.074 ns at ff (`u_tone.read1_index[3]` into `u_tone.read2_index[3]`), +0.149 ns at tt, +0.365 ns at ss (release 1.2: +0.066 ns at ff; run 044: +0.081 ns) | sign-off `slack`, run 045 |
| setup, hold and removal, `shift`, after routing | 0 | met at every corner; worst hold +0.074 ns at ff, worst removal +0.098 ns at ff (`rst_n` into `u_clkgen.u_reset_core.release_n`) | sign-off `slack`, run 045 |
| insertion delay at ss | 3.5 ns `clk_core`, 4.0 ns divided and forwarded | `clk_core` 3.355, `clk_h` 3.441, `clk_q` 3.239, `afe_clk` 2.926, `tone_clk` 3.404 ns (release 1.2: `clk_core` 4.75, `clk_h` 4.96, `tone_clk` 4.22; run 044: `tone_clk` 4.469) | own clock-tree check, run 045 |
| skew within each domain at ss | 0.6 ns | `clk_core` 0.379, `clk_h` 0.361, `clk_q` 0.147, `hclk` 0.205 ns | own clock-tree check, run 045 |
| crossing arrivals, `clk_core` to `clk_h` and `clk_q` | within 0.5 ns | 0.447 ns at ss, 0.189 ns at ff (hand-off reports: 0.460 and 0.182 ns) | own crossing report and `make handoff`, run 045 |
| clock-pin slew at tt | 150 ps | PASS (the figure was not read out for run 045) | sign-off `clocks`, run 045 |
| clock trees built to every register | sign-off's rule | PASS | sign-off `clocks`, run 045 |
| port skew, both modes | sign-off's bound | PASS (the figure was not read out for run 045) | sign-off `clocks`, run 045 |
| scan shift through all 8 chains | PASS | PASS, 7,536 scan flops, 937 to 947 a chain | own scan check, run 045 |
| four-state reset | no unknown control output | PASS | own check, run 045 |
| utilization at the floorplan | 48% +- 0.5 | 47.97% | own check, run 045 |
| local density, densest 50 um bin after every repair | 60% (own bar) | 76.7%, 48 bins over 60% (FAIL, pending; release 1.2: 71.4%) | own check, run 045 |
| global routing overflow | 0 | 0 | global route, run 043 |
| detailed routing violations | 0 | 0 after the first pass (run 043); 0 after every ECO session, two of them after a route in a session of its own (run 044), and after the port session and its antenna session (run 045) | route and ECO logs, runs 043 to 045, and sign-off `routing`, run 045 |
| LVS | clean | clean; the SRAMs are the kit's black boxes | sign-off `lvs`, run 045 |
| DRC | clean | clean (density not checked by sign-off) | sign-off `drc`, run 045 |
| antennas | clean | clean | sign-off `antenna`, run 045 |
| static IR drop | 3% per rail | 1.17% VDD, 1.09% VSS (estimate: SRAMs at 8 mW each) | sign-off `ir`, run 045 |
| power at the workload | reported, no limit | 167.5 mW at ss (estimate: SRAMs as their views and 8 mW state) | sign-off `power`, run 045 |
| electrical (slew, capacitance) | within limits | PASS in both modes at every corner (run 044 failed on `tone_clk`, 1.605 ns at ss, and `u_ring1.u_sram/dout1[13]`, 29.13 fF) | sign-off `electrical`, run 045 |
| TEQ accumulator adds the lane sum in one core cycle | one core cycle at ss | met: +2.386 ns setup slack on the 40 paths into the accumulator | `make handoff-timings`, run 045 |
| sample from its `clk_q` capture edge to the ring | at most 4 core cycles | 2 core cycles (307 samples); hops +9.785 and +8.531 ns at ss | `make intake-unit`, commit of release 1.0; `make handoff-timings`, run 045 |
| hold on the `clk_core` and divided-clock crossings at ff | 0 | +0.095 ns (`clk_core` to `clk_h`, into `u_symsync.pilot_imag[11]`), +0.121 (`clk_q` to `clk_core`), +0.120 (`clk_h` to `clk_core`) | `make handoff-timings`, run 045 |
| timing views against the flat block | within 50 ps (own bar) | 684 of 684 figures at ss, tt and ff | `make handoff-check-models`, run 045 |
| scan shift with the layout's delays (written SDF) | all 8 chains at ss and ff | PASS at ss and ff, 128 bits through each chain; the bad input breaks one chain and only that one | `make handoff-shift`, run 045 |

## Status

The sign-off command passes the layout of **release 1.3** (`doc/release-1.3.rst`), run 045's:
**SIGNOFF PASS** (`signoff run signoff/rxfe.toml --record` in the workspace on run 045's files,
29 checks passing with `lock`; it wrote `runs/signoff.csv`; excerpts in
`runs/excerpts/045-signoff.txt`), and `signoff run signoff/rxfe.toml --release` on the same files at
commit ded6094 gives SIGNOFF PASS with 30 checks, `record` among them. Its views, with the crossing-arrival reports at ss and ff, are in
`handoff/`, and it replaces release 1.2 (commit 1b28c76, RTL without the four mends below). The
block is **not yet signed off against the specification**, which counts it as signed off only when
the sign-off run and the project's own checks pass: the local-density bar fails (76.7%, 60% is our
bar), a pending row in `signoff/pending`. Every other own check passes. The clock-tree check now
passes at ss and ff: insertion is within the specification's bars in every domain and at both
forwarded clock pins (`tone_clk` 3.404 ns, 4.0 allowed), which no earlier release reached.

The RTL of release 1.3 mends four defects found at the block's ports (commits b8f0135 to 59a827c): a
held block could overrun after a long `tone_ready` stall, `SYMBOLS_CUT` and `IRQ_STATUS` bit 2
counted a take that dropped no tone, a core write that the `hresetn` rule carries out was lost to
the next core access, and the ERROR-length assertion fired on an `hresetn` pulse between two edges
(*RXFE specification*, Scheduler and context; *RXFE interface*, Tone bus and Where requests meet).
Each has a bench step that fails on the RTL of commit f74ebe9 and passes on b8f0135: stall plans in
`backpressure` and `held_blocks`, `deadline_take` with no overrun, unseen `hresetn` pulses in
`reset_ahb` and `ahb_reset`. It also carries the clock structure that replaced release 1.2's to bring
insertion delay within the specification: `clk_h` and `clk_q` are `clk_core` through phase gates,
the dividers drive only the forwarded clocks, and the 1.2 ns delay chain at the `clk_core` root is
gone (commits e0540d8 to 5de39c7; *RXFE specification*, Clocks and resets; *RXFE design review*,
Review of the clock change for insertion delay). Insertion at ss to the latest `clk_core` register
is 3.355 ns in release 1.3 against 4.75 ns in release 1.2.

How the layout was reached (runs 042 to 045):

- Run 042 (`runs/042-phase-gate-clocks.rst`) took the new clock structure through detailed routing
  and was stopped in its repair session. Run 043 laid out the RTL of b8f0135 from a clean clone
  through detailed routing (no overflow, 0 violations) and into the ECO sessions, where its repair
  session's repeater chain on `scan_mode` never ended; the chain builder now splits the far loads
  by quadrant (commit 1f0a90c).
- Run 043's delay-cell session had ended its route at 10 violations after 40 rounds, and its repair
  session's route stood at 72. Further routes in the same session, with the wires at the violations
  taken up and the new cells beside them moved, kept the same violations at the same points, while
  a session that read the written database cleared them. An ECO route that leaves violations after
  10 rounds now writes its database and goes on in a session of its own (`flow/eco_reroute.tcl`),
  which stops the flow on any violation left after three routes; changed cells keep a free site on
  each side in the legalization (commits 50f753e to ba267b6). In run 044 the delay-cell and repair
  sessions' routes ended at 10 and 27 violations and the sessions of their own at 0; every other
  ECO route ended clean in its own session.
- The skew session's step that brings late branches within the insertion bound had never run
  before (runs 042 and 043 stopped earlier) and stopped three times on faults of its own script: an
  array read as a scalar, and two walks along the tree that called a method on a missing pin at a
  clock mux and at a register (commits a257bc8 to 2489f10). A trial of its plan then ran to its end,
  and the session made 66 clock edits, after which the hold sessions restored hold at ff.
- Run 044's layout failed sign-off on `electrical` (`runs/044-eco-routes-finished-apart.rst`):
  `tone_clk` at 1.605 ns of slew at ss, and `u_ring1.u_sram/dout1[13]` at 29.13 fF (27.56 allowed);
  the own clock-tree check read the `tone_clk` pin at 4.469 ns. Its port buffer stood where global
  placement had put it, 1,881 um from the pin, since the tree stage builds a forwarded clock's chain
  from its mux to the buffer's place (`flow/cts_trunk.tcl`), and the mux's divided input hung at the
  end of four repair buffers (1.1 ns at ss) that ran 700 um down the die and back from the divider
  flop 12 um away.
- Run 045 (`runs/045-port-drivers-at-pins.rst`) adds one ECO session after the last slew session,
  `flow/eco_ports.tcl` (commits 8eedc50 and 353cec0). It takes a forwarded clock's mux inputs from
  their sources' nets past repair buffers, moves every output port's driver that stands over 300 um
  from its pin beside the pin with repeaters of the largest size on the line to it, and buffers
  every SRAM output loaded beyond 90% of its view's limit. On run 044's database it moved the
  drivers of `tone_clk` and the eight `scan_out` ports (1,111 to 1,881 um from their pins), took the
  `tone_clk` mux input from the divider flop past four buffers, and buffered four SRAM outputs. A
  first pass with `buf_8` repeaters on signals failed `electrical` on one `scan_out[7]` repeater
  (0.551 ns at ss after a 708 um span round an SRAM); the second, with `buf_16`, is the layout of
  record. Its route and its antenna session ended clean.
- While run 044's sign-off run was under way, `make picture-gds` started in the workspace on the
  clone's build folder found the flow's stamps stale (they name the clone's paths) and ran
  synthesis, floorplan and the first placement steps again in that folder before it was stopped.
  The database of every later stage was not touched, and the new synthesis gives the same 50,511
  cells and 378,811 um2 as run 043's. Run 045's sign-off run reads that rewritten synthesized
  netlist, from the same RTL. For the same reason run 045's stages ran as the commands that
  `flow/backend.mk` lists, one by one, and not through `make`. A flow target is never to be started
  in the workspace on a clone's build folder.

Against release 1.2 (run 040):

- Own checks at ss: every clock-tree figure passes (`clk_core` 2.976 to 3.355 ns, 3.5 allowed;
  `clk_h` up to 3.441, `clk_q` up to 3.239, `afe_clk` 2.926 and `tone_clk` 3.404 ns, 4.0 allowed;
  skew within 0.6 ns in every domain, `clk_core` 0.379 ns); release 1.2 missed insertion on every
  domain (`clk_core` 4.75, `clk_h` 4.96 ns). The crossing window is within 0.5 ns (0.447 ns at ss).
  At ff everything passes.
- Local density reaches 76.7% in the densest 50 um bin after every repair (60% is our bar), 48 bins
  over, in channel B and at the west edge of channel A (release 1.2: 71.4%).
- Hold at ff after the skew ECO of run 044: the hold sessions brought it from +0.020 to +0.081 ns on
  the repair's estimate of the wires (sign-off's figure is in the table).
- Surviving mutants on the RTL of commit b8f0135 with the bench of commit 59a827c (28 of 30, 16 of
  20 in control): 23 (the `clk_q` reset synchronizer stuck released, caught by `make clkgen-unit`
  only), 30 (a take checked without its line's ordinary samples, which `deadline_take` caught only
  while it expected an overrun at one scheduler cycle), 90 and 107 (argued equivalent), 98 (the
  sweep's offer of a region freed after the line scan, a race that no bench stall plan hits) and 100
  (`finish_valid` inverted in `rxfe_sched`, not analysed); *RXFE design review*, section Mutant
  survivors.
- A prefetch that ignored the write-back of the previous block (review case S5) is caught only by the
  assertion in `rxfe_sched`, not by a bench run, because the scheduler's own scan is slower than the
  write-back.
- `tone_clk` leaves the east edge inside the tone bus, as one ordered pin group with it.
- The port session comes after the last slew session, so no flow step repairs a slew or a load
  that its own edits leave; sign-off is what checks them (its first pass in run 045 missed on one
  repeater). Its repeaters are placed on the straight line to the pin and pushed to an SRAM's edge
  where the line crosses one, so a chain can run round an SRAM with a span longer than the rule's.
- Every antenna session repeats its route after a repair round that found nothing
  (`repair_antennas` returns true with 0 violations): in run 045 its route ran twice more, about ten
  minutes, without a change.
- The hand-off views are of the functional mode only; no shift-mode views are written. Each timing
  view and the flat figures that its check holds it to are taken in sessions of their own (commit
  c0f1eb9). Release 1.2's views were built before that change, and their 50 ps figure was not
  measured again.
- The shift simulation with the layout's delays (`make handoff-shift`, `scripts/scan_shift_sdf.sh`)
  annotates OpenSTA's SDF of the final database at ss and at ff in Icarus Verilog 13 on the kit's
  timing models and shifts 128 bits through each of the 8 chains at 20 MHz, about 25 minutes a
  corner. Every cell's delays are annotated, but of the wire delays only those into the clock
  network, the scan path and the scan-enable and scan-mode nets: Icarus took about 16 ms an entry
  once 80,000 were loaded, and the functional wires, which the scan muxes deselect in shift, do not
  reach a shifted bit. The SRAMs' cells are left out (their simulation models have no timing
  paths, and they are on no chain). Its bad input (`make handoff-shift-bad`) gives one scan flop
  60 ns from clock to output; on release 1.3's layout it broke chain 5 alone (flop `_84850_`), and the other seven passed.
- Release 1.3 is not a rebuild from an empty clone of one commit: its stages up to the detailed
  route ran at b8f0135 (their inputs have the same content at 353cec0), the ECO sessions up to the
  last slew session at 2489f10 (run 044), and the port session, fill and GDS at 353cec0 (run 045),
  all in the same clone after `git pull`. A rebuild of the release commit from an empty clone has
  not been run.
- The GDS and the SPEF files carry the date of their build (GDS header records, the SPEF's `*DATE`),
  so their checksums in the release record are of that build.
- CI takes about 30 to 55 minutes (3,358 s for the last landed run, with other runs on the machine)
  and runs the flow only through global placement.

Releases 1.2 (`doc/release-1.2.rst`, commit 1b28c76, run 040's layout, which run 041 rebuilt from a
clean checkout of commit 9a95ef8 byte for byte with SIGNOFF PASS), 1.1 (`doc/release-1.1.rst`,
commit ffd64ab, run 036's layout with the skew ECO) and 1.0 (`doc/release-1.0.rst`, commit 655174c,
run 035's layout) are superseded. Release 1.2 builds from its own commit; its own checks failed on
insertion (`clk_core` 4.75 ns, `clk_h` 4.96 ns at ss) and on local density (71.4%).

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
notes are `doc/integration.rst` and the release records `doc/release-1.0.rst` to
`doc/release-1.3.rst`.

The layout of release 1.3 (runs 043 to 045) has the settings of the flow of commit 353cec0, that
of release 1.2 (runs 040 and 041) those of commit 13ce3cb, and that of release 1.1 (run 036) those
of commit e791e02. Runs 032 to 045 were built with 8 threads through global routing and 12 from
detailed routing on, the counts that the makefiles pin (`FLOW_CORES`, `ROUTE_CORES`); a rebuild at
other counts gives the same configuration but not the same wires. Its picture comes from
`flow/gds_picture.py` on the final GDS (`make picture-gds` in a checkout whose own build folder
holds the flow's results). Every ECO script in `flow/` runs in the flow of release 1.3. The one
script of an earlier ECO that the flow no longer runs is `flow/net_names.tcl`, which renamed 13
nets on run 022's routed database (names only) and runs with the flow of commit 7bee3ee.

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
| `handoff/` | the small hand-off views of release 1.3 (LEF, Liberty, SDC, scan description, crossing-arrival reports at ss and ff), generated by `make handoff` |
