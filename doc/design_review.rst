RXFE design review
==================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it with the plan's numbers and the kit's SRAM and cell views, and
reported only faults that they could show. Every fix below is in the plan and
in *RXFE specification*. The last column names the bench run (``+test=NAME``
of the top-level testbench) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 32 lines on one boundary in tracking. The last first blocks are
       prefetched about 3,840 cycles after they are full, but the ring
       overwrites the prefix 24 to 25 periods after the block is full, so
       lines 30 and 31 load wrong samples into the delay line on every symbol
       and no overrun is counted.
     - serious
     - A prefix copy moves the delay-line samples from the ring into
       ``u_state`` as soon as the prefix is complete and the fourth block is
       written back, within 24 periods. The first block then reads only its
       own samples.
     - ``workload`` (32 aligned lines in tracking, every tone against the
       model) and ``slip`` (prefixes of 7 and 9, odd symbol starts)
   * - R2
     - The divider takes about 0.8 ns and the bypass mux 0.4 ns at ss. Hung at
       the end of a 3.0 ns ``clk_core`` tree, ``clk_h`` sinks land near 5.8 ns,
       1.8 ns over the insertion cap and 2.3 ns outside the crossing window.
     - serious
     - The divider flops hang on a short branch next to the ``clk_core`` pin,
       outside the balanced tree and the skew figure. Phase enables come from
       a counter in the balanced tree. Targets are about 3.2 ns for
       ``clk_core`` and 3.4 ns for the divided trees.
     - crossing-arrival, insertion and skew reports at ss and ff after the
       first clock tree
   * - R3
     - (a) A synchronizer on ``hresetn`` holds the slave in reset at the edge
       where the first transfer's address phase is sampled. (b) A core write
       waits when ``rst_n`` falls for 10 us, ``hreadyout`` stays low for 500
       cycles, and the old request is carried out after the release with OKAY.
     - serious
     - The slave is reset by ``hresetn`` directly. ``rst_n`` enters ``hclk``
       through a synchronizer that asserts at once and ends a waiting request
       with ERROR.
     - ``reset_core`` and ``reset_ahb`` (each reset alone in mid-traffic, an
       access in the first cycle after each reset ends)
   * - R4
     - All 32 lines are held at once and each is taken only at its own ring
       deadline. Line ``k`` then starts ``124k`` cycles after its deadline, so
       30 lines overrun and their next blocks overrun too.
     - serious
     - A held block is taken once its slack falls to 128 cycles times two
       more than the number of full, unstarted blocks due no later than it,
       and the sweep also takes a block whose region was freed after the line
       scan passed it. No pattern of ``tone_ready`` then causes an overrun,
       and the rule never triggers with ``tone_ready`` high.
     - ``backpressure`` (``tone_ready`` low for several symbol periods with 32
       aligned lines: no overrun, drops counted, delivered tones match,
       traffic recovers, then stalls of 158 and 155 periods with no overrun
       and the counters equal to the whole and cut symbols on the bus),
       ``deadline_take`` (every held block of the aligned lines taken before
       its deadline and its symbol cut) and ``held_blocks`` (``tone_ready``
       rises while the last held blocks are taken, and a take after a
       region's last tone is not counted as a cut)
   * - R5
     - Line A's block X is taken at its deadline just as A's next block Y is
       full, and Y is picked next. Y's prefetch reads ``u_state`` before X is
       written back, so Y's first 15 outputs use the old delay line and X's
       loop update is lost.
     - serious
     - When the next block is the running line's, its delay line and sync
       state come from the live registers.
     - ``backpressure`` and ``back_to_back`` (one line whose blocks run back to
       back)
   * - R6
     - In shift the second flop of a reset synchronizer carries pattern bits,
       and each 0 clears its whole domain, chain flops included.
     - serious
     - In ``scan_mode`` a mux after each synchronizer takes the reset from the
       pin, and the tester holds the pins inactive.
     - shift simulation through every chain on the scan netlist
   * - R7
     - Bit reversal keeps parity, so for 10 of the 32 post-pass pairs
       ``Z[k]`` and ``Z[64-k]`` sit in one bank (``Z[2]`` at address 16 and
       ``Z[62]`` at 31) and the post-pass takes 42 cycles or more.
     - moderate
     - The post-pass reads one word from each bank every cycle and holds words
       until their partners arrive.
     - FFT unit test against the model, and ``fft_symbol_cycles`` from
       ``workload``
   * - R8
     - Four 416.54 um SRAMs with five 100 um channels take 2,166 um of a 2,160
       to 2,168 um core, leaving no room for the south band.
     - moderate
     - The channels above the top SRAM and below the bottom one are about 60
       um, since each carries one edge's pins. The AHB logic sits at the south
       end of channel A.
     - floorplan check on the placed design, and the layout picture

The reviewers also recomputed and found sound the rate table, the two-cycle
ring write, the training ring deadline (worst wait 28.4 of 32 periods), the
symbol-region hold time with ``tone_ready`` high, the prefetch and write-back
port load at 4 and 5 lanes, the butterfly banks in every stage, memory
capacity for taps and state at 3 to 5 lanes, the accumulator headroom, the
address and index widths, the pins per edge (20 north, 19 west, 48 east, 90
south), the port budgets, the one-cycle 40-bit accumulate, and static IR drop
in an edge-fed model grid (0.3 to 0.8%).

Second review
-------------

A second reading of the plan and the requirements gave further cases, worked by
hand. Each was then checked on the design, and the table keeps those that held
for the plan, with the assertion or run that now covers each. The design
already avoided S1 and S5, so only the specification changed. S7 came from a
reading of the scheduler RTL, and there the design was at fault.

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - All 32 lines share a boundary and ``tone_ready`` stays low, so every
       next first block is held. By the plan's rule line 31, with the latest
       deadline and a count of 32, is due first, at about cycle 6,400, while
       its symbol waits for the FFT until about 8,300. Taking it lets the TEQ
       overwrite samples that stage 1 has not read, the FFT transforms a mix
       of two symbols and writes a false pilot, and its post-pass overwrites
       the new symbol.
     - serious
     - A held region is taken only after ``fft_done`` (tones and pilot
       written). Ages are tested from the oldest down, lowest line first. A
       scheduler variant that drops the FFT condition and takes the latest
       deadline first cut line 31 while it was queued, and failed
       ``backpressure`` on line 28's tones.
     - ``backpressure`` (46 forced takes, none of a region queued for or inside
       the FFT), the forced-take assertion in ``rxfe_sched``, and the model's
       ``test_forced_take_waits_for_the_fft``
   * - S2
     - A core write is in its data phase and ``hresetn`` falls close to the
       ``hclk`` edge at which the slave raises the request. The request
       registers themselves were kept through ``hresetn``, but their load
       enable came from the bus state, which ``hresetn`` clears at once. The
       level could toggle while part of the address or data kept its old
       value, and the core would write a wrong value to a wrong register or
       tap word.
     - serious
     - A request unit that ``hresetn`` does not reach takes the access from
       the bus inputs and raises it only after ``hresetn`` has been seen high,
       through two plain flops, at the two edges after the address phase. A
       raised request always completes, and a new access waits until every
       earlier one has been answered. An access that arrives while an earlier
       one still waits to be raised, after an ``hresetn`` pulse that no edge
       sees, goes to a second slot under the same rule.
     - assertions in ``rxfe_ahb`` (a raised request stays stable until
       answered) and ``rxfe_ahb_regs`` (the core takes only a request that has
       not changed for two core cycles), ``reset_ahb`` (also a short
       ``hresetn`` pulse inside a write's first data cycle, followed by a core
       read, in eight placements)
   * - S3
     - A core read waits when ``rst_n`` falls just before an ``hclk`` edge. The
       bus state machine used the ``hclk`` copy of ``rst_n``, which changes at
       once, as data, and the acknowledge synchronizer was cleared by the pin.
       The state, ``hresp`` and ``hreadyout`` flops could take the change at
       different edges, giving OKAY with cleared data, a one-cycle ERROR or a
       bus that never becomes ready. RTL simulation cannot show it, and timing
       analysis has no ``hclk`` launch edge for the path.
     - serious
     - The state machines see the ``hclk`` copy of ``rst_n`` only through two
       plain flops, the acknowledge passes three, and the core's read data is
       not reset. The core serves no request after its reset until it has
       seen the ``hclk`` side go through the same reset.
     - assertions in ``rxfe_ahb`` (state and bus outputs agree, every ERROR
       takes two cycles), ``reset_core``
   * - S4
     - ``tone_clk`` has just risen and ``rst_n`` falls 0.3 ns later. The core
       reset cleared the divider flops at once, so ``tone_clk`` and
       ``afe_clk`` carried a pulse of a fraction of a nanosecond to the
       neighbours, whose flops need not be in reset. Pulse-width checks see
       only the regular waveform, and zero-delay simulation shows a normal
       edge.
     - serious
     - The dividers have no asynchronous clear. The core reset reaches them
       through two ``clk_core`` flops, and each divider then finishes its high
       phase and holds low. The phase counter is held and released with them.
     - the phase-width checks on ``afe_clk`` and ``tone_clk`` in every run, and
       ``reset_core``, which asserts ``rst_n`` at nine offsets from their edges
   * - S5
     - Line A's block is forced at its deadline (about cycle 4,480) and line
       B's block, full at 4,500, is picked next. A's next block is full at
       4,608 as its first one ends. The plan prefetches it at once while A's
       delay line and loop state are still being written back, and the
       live-register rule does not apply because B is running, so A's block
       starts from the state that its previous block replaced.
     - serious
     - A prefetch starts only once the last block's write-back is complete,
       about 24 cycles after its last sample. The prefetch takes about 15
       cycles, so A's block still starts as B's ends.
     - the prefetch assertion in ``rxfe_sched`` (no ``u_state`` prefetch of a
       line whose write-back is pending), ``back_to_back``, and the model's
       ``test_line_after_one_other_block_waits_for_its_write_back``
   * - S6
     - Line 5's taps are prefetched while the previous block runs. A full set
       takes seven AHB writes of about eight ``hclk`` cycles each, written
       straight into the words that the prefetch reads. A prefetch that falls
       between them filters a block with part of the old set and part of the
       new one, and a write after the prefetch misses the block that should
       use it.
     - serious
     - The taps window reaches a staged set in spare ``u_taps`` words. A
       commit (``TAPS_COMMIT``, or enabling the line) copies it into the live
       words in 22 core cycles, never while that line's context is in the
       shadow registers, and the prefetch waits while the line is copied.
     - assertions in ``rxfe_tap_commit`` (no live word written while the
       line's context is prefetched) and ``rxfe_ahb_regs`` (the window never
       writes a live word), ``workload`` and the other traffic runs, which
       load their taps through the commit on ``LINE_ENABLE``, and
       ``tap_update``, in which one line's copy waits for its prefetched block
   * - S7
     - Line 25 of the ``restart`` case is in tracking with the TEQ idle. Its
       fourth block is picked about 27 cycles after its last sample, and
       ``LINE_ENABLE`` clears and sets bit 25 before the TEQ takes the block
       18 cycles later. The stop drops the block, but its region was marked
       held at the pick and no transform follows to free it. After the
       restart the line gets no block. Its blocks overrun (30 by the end of
       the case), ``LOCKED`` bit 25 stays clear and none of its 3 symbols
       appear.
     - serious
     - A region is held from the TEQ's take of its symbol's last block, not
       from the pick, so a dropped block claims nothing. A block already
       taken runs to its end and its symbol is delivered.
     - the assertion in ``rxfe_sched`` that a queued block dropped by a stop
       or restart leaves its region free, and the model's
       ``test_stop_drops_a_picked_last_block_and_frees_its_region``, and
       ``reset_core``, which stops and restarts four lines of the ``restart``
       case between the pick and the take

Tap writes and the context prefetch
-----------------------------------

Before tap staging, an AHB write to a line's taps went straight into the live
``u_taps`` word over port 0, while the scheduler's prefetch read the same
words of that line over port 1. A write could then land in the cycle in which
the prefetch read that word, or between two of its reads. Tap staging (case
S6) closes this. The window reaches only the staged words (6 to 11 and 14 of
each line) and the prefetch reads only the live words (0 to 5 and 15), so a
window access and a prefetch never address the same word. The assertion in
``rxfe_ahb_regs`` that the window never writes a live word holds in all
eleven bench runs, and every traffic run writes its taps through the window.

The live words are written only by the tap commit, and never while that
line's context is prefetched or held in the shadow registers, which the
assertion in ``rxfe_tap_commit`` checks. At first no run made a commit meet
the same line's prefetch, and a scratch copy with both interlocks of the
commit engine removed (the prefetched line not masked from the candidates, and
no give-way in the claim cycle) passed all eleven runs. ``tap_update``
therefore writes ``TAPS_COMMIT`` one frame after the three lines' first blocks
fill, while line 20's block is prefetched and waits for the TEQ, so line 20's
copy must wait until that block has started. With the interlocks removed the
run fails on the assertion in ``rxfe_tap_commit``. A copy and a prefetch that
start on the same edge, where the claim cycle gives way, are still reached by
no run, so that interlock rests on the assertion and on reading the RTL.

Mutant survivors
----------------

The mutant check of the sign-off command left six survivors on the frozen RTL,
and one more (number 2) once tone 0 saturated. The table gives each by its
number in that draw and its change as the command words it, with what became
of it. A new draw may number them differently. Five are now caught by bench
steps written from *RXFE specification* and *RXFE interface*, and two are
equivalent for every input that the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 6 28 12 54

   * - no.
     - change
     - outcome
     - test or reason
   * - 2
     - ``rxfe_fft_post``, bit 15 of the constant inverted in ``dc_imag_high ?
       16'h7fff : dc_imag[16:1]``
     - caught
     - The ``slip`` case has a line whose input alternates between 32767 and
       -32768, through a TEQ gain of two that saturates both signs. Its lag-128
       correlation peaks on the -32768 samples, so every symbol starts on a
       32767 sample and ``Z[0]`` is (32767, -32768). Tone 0 of each of its four
       symbols must then be 0x00007fff, where a wrap would give 0x00008000.
   * - 13
     - ``rxfe_tone_queue``, ``cut_request`` inverted in the update of
       ``waiting`` (line 20's bit)
     - caught
     - ``tap_update`` ends with a stall order. The last block that the TEQ
       takes before line 20's symbol is transformed is line 20's own, so the
       symbol is queued with no other block in between. It is then cut whole
       behind line 12's region, which cannot drain with ``tone_ready`` low, and
       ``TONES_DROPPED`` must read 64.
   * - 23
     - ``rxfe_reset_sync``, the ``clk_q`` synchronizer stuck released
     - caught
     - ``reset_core`` enables the restart case's lines while the AFE bus sends
       valid slots without ``afe_frame``. Each line's delay-line words after
       its first block must hold the case's samples 20 to 31, so a slot count
       that ran on through ``rst_n`` shows as a shift by one sample.
   * - 102
     - ``rxfe_sched``, ``copy_pending`` without reset (line 26's bit)
     - caught
     - ``reset_core`` reads the delay lines of lines 24 to 31 while their
       prefix copies are pending and checks after the release that ``rst_n``
       left them unchanged.
   * - 90
     - ``rxfe_sched``, ``fetch_copy && chosen_tracking && chosen_index ==
       2'd0`` stuck at 0 in ``chosen_ok``
     - equivalent
     - The pick already excludes a first tracking block whose prefix copy is
       pending (``candidate_eligible`` for a free block, ``held_ready`` for a
       forced one), and ``chosen_ok`` requires the same start, index and
       tracking flag one cycle after the decision. ``copy_pending`` rises only
       at the end of a prefix, when the line's stage is the prefix. A line
       holding a valid first tracking block is in stage 1, because the push
       of that block moves the stage from 0 to 1 and the block leaves at the
       latest at the next stage boundary. Between the scan and the fetch
       (under 144 cycles) the line can see one sample at most, which cannot
       drop one first block and push another. So the term is always false
       where the other terms are true. A monitor on a scratch copy found it
       true in no cycle of the eleven runs.
   * - 106
     - ``rxfe_ahb``, the match of ``Error`` stuck at 0 in the logic of
       ``hrdata``
     - equivalent under AHB-Lite
     - In the ``Error`` state ``hrdata`` is already 0, because the state is
       entered from ``Ready``, which clears it, or from ``Busy``, which keeps
       the 0 of its address phase. The mutant then takes the ``Ready`` branch,
       which also gives 0 unless an ID read has its address phase in that
       cycle. That needs ``hready`` high in the first cycle of an ERROR
       response, where this slave drives ``hreadyout`` low and AHB-Lite makes
       ``hready`` follow it.
   * - 29
     - ``rxfe_sched``, ``event_line == chosen_line`` stuck at 0 in
       ``chosen_hit``
     - survives
     - The mutant commits a take whose line takes an ordinary sample while
       the take is checked. Such a sample neither completes nor drops a block,
       so the take is still the line's block, and the only effect is a pick
       made one scan sooner. With the held-block rule of finding R4 no bench
       run shows that as a different output. ``deadline_take`` caught it
       while it expected one overrun at a single scheduler cycle, which the
       specification does not fix.

The current draw, on the RTL with the held-block rule of finding R4 and the
second AHB request slot, numbers these survivors 23, 30, 90, 98, 100 and 107,
and the bench catches 28 of 30 in all and 16 of 20 in control:

- 23 is the ``clk_q`` reset synchronizer stuck released. ``make clkgen-unit``
  catches it (the ``-DSTUCK_RESET_Q`` input), and no bench run does.
- 30 is mutant 29 above, and 90 and 107 are mutants 90 and 106 above.
- 98 stops ``scanned_held`` from following ``held``, which turns off the
  sweep's offer of a region freed after the line scan passed it. That race
  needs the drain to free a region in the few cycles between the scan and
  the sweep while the block is near its deadline, and no bench stall plan
  hits it. The freed block is then offered as a free block one pick later.
- 100 inverts ``finish_valid`` in ``rxfe_sched``. Its effect on the bench's
  runs has not been analysed.

Forwarded clocks in the first reset
-----------------------------------

Sign-off's netlist simulation failed every bench run of the final netlists of runs 026 and 028 on an
``afe_clk`` low phase of 12.58 ns (one core period, ending at 18.87 ns), inside the first reset. Run
027 and the synthesized netlists passed. In run 029 the netlist of the second ECO pass passed every
seed, and that of the third pass failed every run of seed 3. Sign-off gives each flop a random start
value drawn from the seed and the flop's position in the netlist, so every new netlist draws anew.
It also folds buffers into the nets they drive, so the divider flops' own clock buffer plays no
part.

The cause is the stop synchronizer of the dividers (``u_stop_sync`` in ``rxfe_clkgen``), which has
no reset. If it starts with its output at 1 and its first stage at 0 while ``rst_n`` is already low,
``stop`` reads 1, 0 and then 1 on the first three core edges, and the dividers run for one cycle
between two stops. With ``divide_q`` at 1 and ``divide_h`` at 0 at the start, ``clk_q`` then falls
at the first edge and rises at the second. A scratch simulation of ``rxfe_clkgen`` alone (Icarus and
Verilator with sign-off's start-value options, not part of the repository) ran all 16 start values
of the four flops: only that one gives a short phase, and it gives exactly the failure above.
``tone_clk`` cannot show a short phase this way. From a running state the same happens only after an
``rst_n`` pulse that covers no ``clk_core`` rising edge. The clocks are still low from the fourth
edge and their last pulse is full, as the specification says, but the bench's rule that every phase
is nominal from the first fall of ``rst_n`` is broken, and so is the intent that the dividers finish
their high phase and then hold.

The RTL now has a stop hold flop on ``clk_core`` (commit 6921dcb): it keeps every 1 that the
synchronizer has read while the core reset is low, and drops one edge after the synchronizer once the
reset has released. The stop is the OR of the two, so during a reset it can only rise, whatever the
start values of the synchronizer, the hold and the dividers. The dividers and the phase counter now
restart on the fourth core edge after the core reset releases instead of the third (*RXFE
specification*, Clocks and resets). The start-value unit test (``make clkgen-unit``) runs
``rxfe_clkgen`` from all 32 start values of its five unreset flops with ``rst_n`` low, checks every
phase of ``clk_h`` and ``clk_q``, the stop from the fourth edge, the restart edge and the phase
counter, and passes. On the RTL without the hold (``tests/own/stop_hold_removed.patch``) it fails at
starts 10010 and 10110 with a one-cycle low phase of ``clk_q``, the failure of run 029's netlist. The
bench passed 16 of 16 items on the new RTL. Run 030 is the first layout with it.

Review of the first layouts
---------------------------

Runs 022 and 023 were read back from their records, pictures and configuration, and the misses
were traced to six causes. Each is answered below with the run that shows where it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - id
     - finding
     - what changed
     - shown by
   * - L1
     - The tree builder took the bypass muxes for branches of ``clk_core`` and
       delayed every tree to the latest of them: ``clk_core`` 8.40 ns, ``clk_h``
       9.44 ns at ss, 2 ns of skew, 2.094 ns between crossing arrivals.
     - Trees built by location (``flow/cts_trunk.tcl``) with the bypass inputs
       and divider flops taken off ``clk_core`` first, cloned clock gates,
       padding of early leaves and balancing of ``clk_core`` against the
       divided trees; forwarded clocks on repeater chains.
     - Run 026, routed and extracted: ``clk_core`` 4.44, ``clk_h`` 4.20,
       ``clk_q`` 4.06 ns at ss, ``afe_clk`` 3.71 ns within its bar. The routed
       ``clk_core`` tree has two groups of leaves 0.5 ns apart (skew 1.05 ns,
       crossing window 0.93 ns at ss, 0.33 ns at ff); the ECO of run 027
       brought them to 0.93 and 0.535 ns. Run 034 (signed off): insertion
       4.17 to 5.02 ns at ss, crossing window 0.542 ns at ss (9 paths at two
       clock gates) and 0.228 ns at ff, ``clk_core`` skew 0.85 ns at ss. Read
       on run 034's database: the earliest ``clk_core`` sinks are SRAM clock
       pins (4.17 to 4.27 ns), which the repair session steps forward for
       their reads, and the latest 71 gated registers of ``u_fft.u_post``
       (4.98 to 5.02 ns), whose gates hang on a leaf buffer at 4.37 ns behind
       a two-stage run of about 750 um from channel A, while other gates sit
       behind padding at 4.0 to 4.1 ns; the other registers arrive at 4.28 to
       4.86 ns. Run 036 added the skew ECO (``flow/eco_skew.tcl``): that
       leaf buffer taken out, padding and delay cells stepped down on late
       branches, the tone-bus enable launch on a padding cell of its own and
       a ``clkbuf_1`` ahead of the ``clk_h`` gate ``_85352_``. Skew 0.57 ns
       in ``clk_core`` and 0.45 ns in ``clk_h`` at ss, crossing window 0.450
       ns at ss and 0.197 ns at ff (own checks, run 036), SIGNOFF PASS with
       hold down to +0.017 ns at ff behind ``_85352_``. Skew and the crossing
       window are closed; insertion (4.17 to 4.74 ns for ``clk_core``, 4.93
       ns for ``clk_h``) stays open (pending row ``clock-trees``). Run 040,
       with hold sessions after the skew ECO: skew 0.57 ns in ``clk_core``
       and 0.49 ns in ``clk_h``, crossing window 0.470 ns at ss and 0.201 ns
       at ff, insertion 4.18 to 4.75 ns for ``clk_core`` and up to 4.96 ns
       for ``clk_h``, worst hold +0.066 ns at ff (SIGNOFF PASS). Release 1.3
       (run 045), with the clock change reviewed below and the port session
       (``flow/eco_ports.tcl``) that puts each output port's driver beside its
       pin: insertion at ss 2.976 to 3.355 ns for ``clk_core``, up to 3.441 ns
       for ``clk_h``, 2.926 ns at ``afe_clk`` and 3.404 ns at ``tone_clk``
       (4.469 ns in run 044, whose port buffer stood 1,881 um from the pin),
       skew 0.379 ns in ``clk_core``, crossing window 0.447 ns at ss; the
       pending row ``clock-trees`` is closed.
   * - L2
     - Channel A was packed to the SRAM edges at ``PLACE_DENSITY`` 0.50 while
       the east strip stood empty (91.7% in the densest 50 um bin after the
       tree).
     - Channels A and B widened to 520 and 450 um from the east strip;
       placement at 0.42 in variant ``d42``; a local-density check of our own.
     - Run 026: 50.6% at placement, 69.8% after every repair (bar 60%,
       open). Run 030: 81.0% after its clock slew repairs, 314 overflow in
       channel A. Trial 031 widened channel A to 590 from the west strip and
       channel B (110 and 430): 113 overflow at global route. Runs 032 to 034
       routed it: 121 and 131 overflow at global route, 0 violations after the
       clock session, 73.5% and 71.4% in the densest bin (still open), and
       run 030's detoured nets in ``u_sched`` (1.1 to 1.7 ns) gone.
   * - L3
     - The router's met1 reached the SRAMs' own metal in the 0.62 um strip
       that their obstructions leave open (2,096 wires, 527 shorts).
     - A routing halo on met1 and met2 over each SRAM and 1 um round it.
     - Run 026: LVS found no wire at an SRAM's inner met1 but along one net
       that global routing took across ``u_sym0`` itself (317 touches, one
       short). Run 027, after the ECO moved that net's buffers beside the
       SRAM: LVS and DRC clean.
   * - L4
     - The false path on every ``SCD`` pin also took the bounds off the scan
       hops between ``clk_h`` and ``hclk``.
     - The false path is gone; the hclk bounds name all three core clocks.
     - Run 026: constrained and exceptions pass on the layout, and every
       crossing is listed.
   * - L5
     - Chain 7 ended on a divider flop, so ``scan_out[7]`` came from the short
       divider branch (port skew 7.29 ns).
     - The divider flops sit inside chain 0 behind lockup latches, and every
       chain ends in ``clk_core``. An ``hclk`` flop at ``scan_out[7]`` had
       also failed sign-off's crossing check on the first tree database.
     - Run 026: port skew passes in both modes. Run 032: ordered by location,
       the ``clk_q`` reset synchronizer's first stage ended the ``clk_q`` part
       of chain 0 and fed the lockup latch ahead of the divider flops
       (sign-off ``crossings`` failed); the stitching now keeps a first stage
       off a tree's last place, and ``crossings`` passes on runs 033 and 034.
   * - L6
     - Detailed routing started over 1,776 global-route overflow and did not
       converge.
     - Global routing is judged first. ``d42`` still kept 677 overflow, most of
       it over ``u_state`` from logic placed in the band under column 1, and
       its detailed route was stopped after one round (58,379 violations).
       Stack channels of 120 um instead of 100 removed the overflow, but the
       router then met far more met1 than global routing had counted (run
       025), so global routing now keeps 35% of met1 and 30% of met2.
     - Run 026: 158 overflow at global route, and a detailed route that
       ends at 134 violations, all on the net across ``u_sym0``. Run 027: no
       violation after the ECO. Runs 033 to 037 kept 131 overflow; most of it
       lay over SRAMs, on two-pin nets between repeaters on both sides of an
       SRAM, whose detour the global router did not reach in 5 rounds. Run
       038 (30 rounds): no overflow at the end of global routing, and the
       first detailed-route pass at 0 violations after 9 rounds (run 037:
       161 after 40).

Review of the clock change for insertion delay
----------------------------------------------

After release 1.2 the ``clk_h`` and ``clk_q`` registers were moved from the
divider flops onto ``clk_core`` through phase gates, so that the 1.2 ns delay
chain at the root of ``clk_core`` could go (*RXFE specification*, Clocks and
resets). The proposal was read against the requirements and the design as
built by a reviewer with no part in it (C1 to C4), and the change as written,
RTL, constraints, tree scripts and start-value test, was read again the same
way by another reviewer with no part in it, who also simulated the clock
generator and timed the synthesized netlist (D1 to D5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Gates on the existing divider-phase enables (intake take on phase 0,
       tone slot on phase 0 or 2) pulse one core cycle after ``afe_clk`` and
       ``tone_clk`` rise: the intake samples the AFE bus 12.58 ns late and the
       first tone after an idle spell goes out twice. A decode of the divider
       flops races the gates' clock, and either decode runs the gated domains
       while the forwarded clocks are stopped.
     - serious
     - The enables decode the phase counter in the balanced tree (phases 1 and
       3 for ``clk_h``, 3 for ``clk_q``) and take the core reset and the
       divider stop.
     - ``make clkgen-unit``: from all 32 start values every gated edge falls
       on a forwarded rising edge, none while stopped, and every forwarded
       rising edge after the restart is gated. It fails on the enables one
       cycle late (``tests/own/gate_enable_late.patch``).
   * - C2
     - A gate enable that holds ``tone_ready`` merged into a ``clk_core`` gate
       needs 12.56 ns of a 12.58 ns cycle.
     - serious
     - No enable is merged. Registers with an enable keep their own gate on
       ``clk_h`` or ``clk_q`` behind the phase gate.
     - Setup at ss in sign-off (``tone_ready`` timed at 25.16 ns on the
       synthesized netlist); bench ``backpressure``, 16 of 16 items.
   * - C3
     - A merged gate turns a divided-domain enable into a crossing captured a
       level above its registers (up to 0.94 ns apart in run 040).
     - serious
     - As C2.
     - Own crossing report at ss and ff on the final layout.
   * - C4
     - Without the root chain ``clk_core`` still lands near 3.55 ns at ss.
     - moderate
     - One root buffer at the pin with a root per branch, trunk levels of 8,
       gate copies of 6 flops within 80 um, phase gate copies of 4 leaves.
     - Tree trials on the placed database (latest register 4.45 ns at ss with
       the old parameters, 3.51 ns with these, placement wires); own clock
       report on the final layout.
   * - D1
     - With the divided trees gone, the scan order put the divider flops first,
       so chain 0 started on a divider flop and the stitch stopped.
     - serious
     - Chain 0 starts on 16 ``clk_core`` flops, and the divider and ``hclk``
       flops follow behind lockup latches.
     - The stitch on the new placement: 8 chains, 3 lockup latches; own scan
       shift check on the final layout.
   * - D2
     - The hand-off scripts assumed divided trees behind the bypass muxes:
       the SDC writer stopped on a clock without ``-divide_by``, and the
       timing model had no path to the forwarded clock ports.
     - moderate
     - The hand-off scripts follow the new structure.
     - ``make handoff`` with its bad inputs on the final layout.
   * - D3
     - A phase gate copy with 7 loads took 0.75 ns, against 0.34 ns for the
       buffer it replaces, and set the latest register of the tree.
     - moderate
     - Copies drive 4 leaves each.
     - Tree trials, as C4.
   * - D4
     - The clock tree stage starts from the floorplan's SDC, which names only
       the original phase gates, so until the SDC was read again the
       registers behind the copies counted as ``clk_core``, and the forwarded
       clocks were padded to a partial mean.
     - minor
     - The tree script reads the SDC again once the copies exist.
     - Tree report of the flow's tree stage: 363 ``clk_h`` and 25 ``clk_q``
       registers.
   * - D5
     - Two second-level gates take enables launched on ``clk_core`` (the tone
       bus's, from the tone stage, and the sync unit's, from the
       configuration registers), so they are crossings captured at a gate, and
       the interface notes still called the forwarded clocks ``clk_q`` and
       ``clk_h``.
     - minor
     - The specification says so, and the interface table describes the
       forwarded clocks as divided ``clk_core``.
     - Own crossing report at ss and ff on the final layout.

The second reviewer found no fault in the alignment of the gated and forwarded
clocks over 1,728 structured and 20,000 random reset cases (a reset falling in
every phase and at several offsets, 0.2 to 200 ns long, and a second fall up to
7 cycles after the release), in scan shift and capture (the phase gates pass
every core edge when ``scan_mode`` is high), in the waveforms of the generated
clocks and the periods of the crossing paths (no multicycle path is needed), or
in the port budgets with ideal clocks. Hold at ff on the crossings and ports
was not measured in that review, since no routed layout existed.
