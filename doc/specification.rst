RXFE specification
==================

RXFE is the upstream receive front end of a multi-line ADSL2+ central-office
chip. It takes the decimated upstream samples of 32 lines from the AFE
interface block, filters them with a per-line time-domain equalizer (TEQ),
finds each line's symbol boundary, and hands 64 frequency-domain tones per
line symbol to the FEQ neighbor. The chip carries two RXFE blocks for its 64
ports. The block is one flat level, top module ``rxfe``, in sky130hd at
79.488 MHz with ten SRAMs.

This document is the design's specification. What is seen at the ports,
registers and memory windows is given in *RXFE interface*. The plan's review
findings and the tests that cover them are in *RXFE design review*.

Rates
-----

Every line is sampled at 552 kHz (G.992.5 Annex A and M upstream), which is
144 ``clk_core`` cycles, 72 ``clk_h`` cycles or 36 ``clk_q`` cycles. The AFE
bus carries one slot per ``clk_q`` cycle. Slots 0 to 31 carry lines 0 to 31
and slots 32 to 35 are idle. A line symbol is 128 samples plus an 8-sample
cyclic prefix, 136 samples in all, or 19,584 core cycles.

===================================  =============================  ======
resource                             load                           budget
===================================  =============================  ======
TEQ in training (every sample)       32 blocks x 128 per 4,608      89%
TEQ in tracking (no prefix samples)  32 x 4 x 128 per 19,584        84%
FFT, about 256 cycles a symbol       32 x 256 per 19,584            42%
tone bus, one tone per clk_h cycle   2,048 tones per 9,792 cycles   21%
===================================  =============================  ======

The TEQ has ``LANES`` multiply-accumulate lanes and ``4*LANES`` taps, so one
sample always takes four core cycles and a 32-sample block takes 128 whatever
the lane count. The plan allowed 3 to 5 lanes and asked for the count that
brings the block nearest its 37,000-cell estimate. The first synthesis gave
66,535 cells at 4 lanes, with a lane at about 3,400 cells against the planned
1,400 and the FFT engine near 18,800 against 10,000, so this design uses 3
lanes (12 taps). The block stays well above the estimate, and nothing was cut
or padded to move it. A block must be filtered within 32 sample
periods of becoming full, or the ring overwrites it.

Clocks and resets
-----------------

=========  ===========================================  ==========  ===========
clock      source                                       frequency   period (ns)
=========  ===========================================  ==========  ===========
clk_core   port, north edge                             79.488 MHz  12.5805
clk_h      ``clk_core`` through its phase gate          39.744 MHz  25.161
clk_q      ``clk_core`` through its phase gate          19.872 MHz  50.322
hclk       port, south edge, asynchronous to the rest   50 MHz      20.0
afe_clk    divide-by-4 flop, then scan bypass mux       19.872 MHz  50.322
tone_clk   divide-by-2 flop, then scan bypass mux       39.744 MHz  25.161
=========  ===========================================  ==========  ===========

The dividers are two flops on ``clk_core``. ``divide_h`` toggles on every
edge and ``divide_q`` toggles on the edges at which ``divide_h`` is low, so
every ``afe_clk`` rising edge is also a ``tone_clk`` rising edge and a
``clk_core`` rising edge. They drive only the forwarded clocks, with a 50%
duty cycle. A two-bit phase counter on ``clk_core`` tracks them: it reads 0
during exactly the core cycle that begins at an ``afe_clk`` rising edge, and
``tone_clk`` rises where it becomes 0 or 2. Logic that hands data between the
core and a divided clock uses this phase as its enable.

Inside the block ``clk_h`` and ``clk_q`` are ``clk_core`` through a clock
gate each, the phase gates. A latch-based gate passes the core edge that ends a
cycle in which its enable is high, so the ``clk_h`` gate is enabled in phases 1
and 3 and the ``clk_q`` gate in phase 3, and each passes exactly the core
edges on which ``tone_clk`` or ``afe_clk`` rises. A ``clk_h`` or ``clk_q``
high phase is one core high phase (6.29 ns). The enables also take the core
reset and the divider stop (below), so no gated edge runs while the forwarded
clocks are stopped. They decode the phase counter rather than the divider
flops, because the dividers switch about 2 ns before the gates' clock arrives
and would race it.

We chose the gates over clocking the divided registers from the dividers
because of insertion delay. Divided trees that start at a divider flop and a
bypass mux begin about 1.2 ns later than the ``clk_core`` tree, and the
``clk_core`` tree then had to be held back by the same amount to keep the
crossings within 0.5 ns, which put ``clk_core`` at 4.2 to 4.8 ns against the
3.5 ns allowed. With the gates, the ``clk_h`` and ``clk_q`` registers hang in
the ``clk_core`` tree. Each phase gate is copied next to its registers, in the
place of the first level of buffers above the leaves, so a ``clk_h`` register
passes as many cells from the pin as a ``clk_core`` register.

Registers of ``clk_h`` and ``clk_q`` with an enable keep a clock gate of their
own behind the phase gate, and no enable is merged into a phase gate. An enable
from the divided domain or a port so keeps the divided period. Merged, it would
sit on a one-core-cycle path (``tone_ready`` arrives 10 ns after ``tone_clk``)
and become a crossing captured a level above its registers. Two of these gates,
the tone bus's and the sync unit's, also take enables launched on ``clk_core``
(the tone stage and the configuration registers). Those are ``clk_core`` to
``clk_h`` crossings captured at the gate, as before the change, and the
crossing report covers them.

The divider flops hang on a short branch next to the ``clk_core`` pin and are
kept out of the balanced tree and its skew figure. The forwarded clocks leave
the bypass muxes on a chain of clock buffers of their own to their pins, and
a delay cell at the head of each chain brings the pin near the mean arrival
of the ``clk_h`` or ``clk_q`` registers, from which the AFE and tone port
budgets count.

``rst_n`` resets the ``clk_core``, ``clk_h`` and ``clk_q`` domains and
``hresetn`` resets the AHB interface. Both assert asynchronously.
``rst_n`` is released through a two-flop synchronizer in each of its domains.
In ``scan_mode`` a mux after each synchronizer takes the reset straight from
the pin, so shifted bits never reach a reset.

The dividers are not cleared at once, because ``rst_n`` can fall at any point
of a ``tone_clk`` or ``afe_clk`` high phase and the neighbours would then see a
runt pulse. The core reset is synchronized to ``clk_core`` by two more flops,
and each divider then finishes its high phase and holds low. Both forwarded
clocks are low from the fourth ``clk_core`` rising edge after ``rst_n`` falls,
and their last pulse has its full width. The two synchronizer flops have no
reset, so at power-up they can read 1, then 0, then 1 while ``rst_n`` is
already low. A hold flop on ``clk_core`` therefore keeps the stop once the
synchronizer has read it, for as long as the core reset is low, and for one
edge after the synchronizer lets go: the stop rises only once in a reset, and
the dividers never run between two stops, whatever their start values. The
phase counter is held at 3 by the same signal, and the dividers and the counter
restart together on the fourth core edge after the core reset releases, which
is the sixth ``clk_core`` rising edge after ``rst_n`` rises.

On ``hclk`` we keep a copy of ``rst_n`` from the same kind of synchronizer. It
resets nothing directly. The AHB logic reads it, and ``hresetn`` too, only
through two more plain ``hclk`` flops, because both can change at any point of
an ``hclk`` cycle and a state machine that sampled them directly could split
one change across its flops. The copy therefore reaches the AHB state machines
two to three edges after ``rst_n`` falls and four edges after it is released.
``hresetn`` clears only the bus state machine and its outputs. The request
unit, which holds the access passed to the core, follows the ``hclk`` view of
``rst_n`` alone, so ``hresetn`` can never change a request that the core may be
reading.

========================  ===========================================================
reset                     effect
========================  ===========================================================
``rst_n`` low             every core, ``clk_h`` and ``clk_q`` register returns to its
                          reset value. Lines are disabled, blocks and queues are
                          emptied, counters clear and the forwarded clocks stop.
                          Samples are ignored and ``tone_valid`` is low. The AHB slave
                          answers core registers and windows with ERROR. SRAM
                          contents are kept.
``hresetn`` low           only the AHB bus state machine is reset. Processing goes
                          on, every configuration register keeps its value, and an
                          access already passed to the core is completed there.
========================  ===========================================================

Modes
-----

``func`` runs the clocks above. ``shift`` runs ``clk_core`` at 50 ns (20 MHz)
with ``scan_mode`` and ``scan_en`` high. The phase gates, whose test enable is
``scan_mode``, then pass every core edge, the AHB mux puts the ``hclk``
registers on the ``clk_core`` pin, and the bypass muxes pass ``clk_core`` to
the forwarded clock pins. Every register is a scan flop on one of 8 chains of
about equal length, and a chain that moves from one clock tree to another (the
divider branch, ``hclk`` and ``clk_core``) does so through a lockup latch. The
other clock gates are ``sky130_fd_sc_hd__sdlclkp`` with the test enable on
``scan_en``.

Number formats
--------------

Samples, taps and TEQ outputs are 16-bit two's complement. A complex word
holds the real part in bits 31:16 and the imaginary part in bits 15:0, as the
tone bus does. ``sat16(v)`` clamps to -32768..32767, and ``>>>`` is an
arithmetic right shift of the exact integer.

TEQ
~~~

For line ``L`` with taps ``h[0..T-1]`` (``T = 4*LANES = 12``) and output shift
``s`` (0 to 31), the output for input sample ``n`` is::

    acc  = sum over i = 0..T-1 of h[i] * x[n-i]          (40-bit, exact)
    y[n] = sat16((acc + (s > 0 ? 2**(s-1) : 0)) >>> s)

``h[0]`` multiplies the newest sample. Samples before the first sample of a
freshly enabled line are zero. Because the delay line is carried from block to
block and, in tracking, rebuilt from the ring at each symbol start, ``y[n]`` is
exactly this FIR of the line's continuous input, whatever the blocks are.

Sync correlation (training)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sync unit sees each TEQ output ``y[n]`` with ``d[n]``, the output written
128 samples earlier (``d[n] = 0`` for ``n < 128``). It keeps, per line::

    p      = (y[n] * d[n]) >>> 6                       (26-bit)
    C      = C - (C >>> 3) + p                          (32-bit, starts at 0)
    if n >= 128 and C > P:  P = C;  pp = pos            (P starts at -2**31)
    pos    = pos + 1                                    (pos = n mod 136)
    if pos == 136:                                      (end of a window)
        if P > SYNC_THRESHOLD and pp == qq:  matches = min(matches + 1, 15)
        else:                                matches = 0
        qq = pp;  P = -2**31;  pos = 0
        if matches >= LOCK_SYMBOLS:  locked, phase = (qq + 9) mod 136

``C`` is a leaky sum of the lag-128 products over about the prefix length. On
the repeated training symbol that the far end sends, with its cyclic prefix, it
peaks at the last sample of a symbol, 127 samples after the symbol's first
sample, so the symbol starts at ``pp + 9`` modulo 136. On random data the peak
wanders, which is why lock needs the same position in ``LOCK_SYMBOLS``
windows in a row. ``qq`` and ``pp``
start at 255, so the first window never matches. ``SYNC_THRESHOLD`` and
``LOCK_SYMBOLS`` are registers (LOCK_SYMBOLS of 0 acts as 1). Once locked, the
line's correlation state is frozen, while ``pos`` keeps counting so that the
block end ``E`` below is known modulo 136.

Training blocks are ring aligned: block ``k`` holds samples ``32k`` to
``32k+31``. The line leaves training at the end ``E`` (the index of the next
sample) of the block in which it locked. Its first tracking symbol starts at
the smallest ``S >= E + 40`` with ``S mod 136 == phase``. Full training
blocks that have not started are then dropped.

Pilot-tone loop (tracking)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Tracking symbol ``j`` occupies samples ``S[j]`` to ``S[j]+127`` and is
followed by a prefix of ``P[j]`` samples, so ``S[j+1] = S[j] + 128 + P[j]``.
Its four blocks are ``S[j]+32b`` to ``S[j]+32b+31`` for ``b`` = 0 to 3. The
prefix samples enter only the delay line.

The FFT writes each symbol's pilot tone ``X[PILOT_TONE]`` into the line's
pilot word. When block 0 of symbol ``j >= 1`` starts, the loop reads the pilot
of symbol ``j-1`` and sets ``P[j]``::

    if hold:                       P[j] = 8;  hold = 0
    else:
        e     = (pilot.re >= 0) ? pilot.im : -pilot.im
        integ = integ + e                               (32-bit, starts at 0)
        if   integ >  SLIP_THRESHOLD:  P[j] = 7;  integ = 0;  hold = 1
        elif integ < -SLIP_THRESHOLD:  P[j] = 9;  integ = 0;  hold = 1
        else:                          P[j] = 8

``P[0] = 8`` and ``hold`` starts at 0. A window that starts late turns every
tone forward in phase, so a positive integrator shortens the next prefix and
moves the window earlier. ``P[j]`` first moves symbol ``j+1``, but the pilot of
symbol ``j`` was still measured before the slip, so the update that would use
it is skipped. Without the skip the loop slips twice for one sample of error and
then swings between 7 and 9.

The loop expects the far end to send the pilot on the real axis, as the
upstream training leaves it, and it pulls in about two samples of error at tone
16, where one sample turns the pilot by 45 degrees.

FFT
~~~

The 128-point real FFT of one symbol is computed as a 64-point complex FFT of
``z[m] = y[2m] + j*y[2m+1]`` followed by a split post-pass. The complex FFT is
radix-2 decimation in frequency, in place, with natural-order input and
bit-reversed output. The twiddle ``W(N, e) = exp(-2*pi*j*e/N)`` is stored as
``wr = sat16(round(32768*cos))`` and ``wi = sat16(round(-32768*sin))``, where
``round`` takes halves away from zero.

Stage ``s`` (1 to 6) has span ``h = 64 >> s``. Each butterfly takes ``A`` at
address ``a`` (bit ``log2(h)`` of ``a`` clear) and ``B`` at ``a + h``, with
twiddle exponent ``e = (a mod h) << (s-1)`` of ``W(64, e)``::

    A'.re = (A.re + B.re + 1) >>> 1              (and .im alike)
    D     = A - B                                (17-bit parts)
    V.re  = D.re*wr - D.im*wi;  V.im = D.re*wi + D.im*wr
    B'.re = sat16((V.re + 2**15) >>> 16)         (and .im alike)

Each stage halves, so ``Z[k]``, found at address ``bitreverse6(k)`` after stage
6, is the 64-point FFT of ``z`` divided by 64. The post-pass forms two tones
from each pair ``Z[k]``, ``Z[64-k]`` with ``W(128, k)`` and halves once more,
so that every tone is the 128-point transform divided by 128::

    F = Z[k] + conj(Z[64-k]);  G = Z[k] - conj(Z[64-k])        (17-bit parts)
    T.re = G.re*wr - G.im*wi;  T.im = G.re*wi + G.im*wr        (W(128, k))
    X[k].re    = sat16((F.re*2**15 + T.im + 2**16) >>> 17)
    X[k].im    = sat16((F.im*2**15 - T.re + 2**16) >>> 17)
    X[64-k].re = sat16((F.re*2**15 - T.im + 2**16) >>> 17)
    X[64-k].im = sat16((-F.im*2**15 - T.re + 2**16) >>> 17)

for ``k`` = 1 to 32 (``k = 32`` gives one tone). Tone 0 carries DC in its real
half and Nyquist in its imaginary half, and both halves are saturated to 16
bits like every other tone::

    X[0].re = sat16((Z[0].re + Z[0].im + 1) >>> 1)
    X[0].im = sat16((Z[0].re - Z[0].im + 1) >>> 1)

Only the Nyquist half can reach the limit. A full-scale input alternating
between 32767 and -32768 gives ``Z[0] = (32767, -32768)``, and ``X[0].im``
saturates to 32767 instead of wrapping to -32768. The DC half always fits.

Tone ``k`` leaves with ``tone_index = k``.

Memories
--------

==================  ======================================  ======================  ==========================
instance            contents                                port 0 (read/write)     port 1 (read)
==================  ======================================  ======================  ==========================
u_ring0, u_ring1    input ring, lines 0-15 and 16-31        intake writes           TEQ reads, prefix copy
u_taps              live and staged taps, 16 words a line   AHB window, tap commit  context prefetch
u_state             delay line, sync state, pilot           write-back, prefix      context prefetch
                                                            copy, pilot, AHB read
u_sym0 .. u_sym3    symbol regions                          TEQ output, post-pass   read-before-write, FFT
                                                            tones                   stage 1, tone drain
u_bank0, u_bank1    FFT working sets                        butterfly writes        butterfly reads
==================  ======================================  ======================  ==========================

The 512x32 SRAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` and the banks are
``sky130_sram_1kbyte_1rw1r_32x256_8``. Every SRAM takes its address on a
rising edge and gives read data about 0.5 ns after the following falling edge,
so read data has only the second half of the cycle. It goes straight into a
register, through at most a 2:1 mux. The SRAMs have typical views only, so
their timing figures are estimates.

Input ring
~~~~~~~~~~

Each line owns 32 ring words (64 samples). Line ``L`` uses ``u_ring0`` for
``L < 16`` and ``u_ring1`` otherwise, at address ``{L[3:0], w[4:0]}``. The
line's sample number ``c`` (counted from 0 since the line was enabled) sits at
ring position ``c mod 64``, in word ``(c mod 64) >> 1``, bits 15:0 for an even
position and 31:16 for an odd one. Intake writes one half-word with the byte
mask.

Taps and state
~~~~~~~~~~~~~~

Line ``L`` owns addresses ``16L`` to ``16L+15`` of ``u_taps`` and of
``u_state``. Each line keeps two tap sets. The live set is what the prefetch
reads, and only the tap commit writes it. The staged set is what the AHB taps
window reads and writes.

==========  ====================================================================
taps word   contents
==========  ====================================================================
0 .. 5      live: ``h[2w]`` in bits 15:0, ``h[2w+1]`` in bits 31:16
6 .. 11     staged: ``h[2(w-6)]`` in bits 15:0, ``h[2(w-6)+1]`` in bits 31:16
12, 13      unused
14          staged: output shift ``s`` in bits 4:0
15          live: output shift ``s`` in bits 4:0
==========  ====================================================================

The two sets fit only at 3 lanes (``T/2 = 6``), which this design uses.

===========  ===================================================================
state word   contents
===========  ===================================================================
0 .. T/2-1   delay line: ``x[n0-T+2w]`` in bits 15:0 and ``x[n0-T+2w+1]`` in
             bits 31:16, where ``n0`` is the first sample of the line's next block
10           training: ``C``. Tracking: ``integ``
11           training: ``P``
12           ``pos`` 7:0, ``pp`` 15:8, ``qq`` 23:16, ``matches`` 27:24, locked 28
13           ``filled`` 7:0 (training outputs seen, up to 128), ``phase`` 15:8,
             ``P[j]`` code 17:16 (0: 8, 1: 7, 2: 9), first tracking symbol 18,
             ``hold`` 19
15           pilot: ``X[PILOT_TONE]`` of the line's last transformed symbol
===========  ===================================================================

At 3 lanes words 6 to 9 and 14 are spare. Words 6 to 9 hold the rest of the
delay line at 4 or 5 lanes. The
scheduler writes words 0 to 13 back after every block, the prefix copy writes
the delay line, and only the FFT writes word 15. In tracking, words 11 and 12
keep the values written back after the line's last training block. That is the
block in which the line locked, or the line's next block if that one ran
straight after it.

Symbol regions
~~~~~~~~~~~~~~

Each line owns 64 words. Words 0 to 31 of line ``L`` lie in the even SRAM of a
pair and words 32 to 63 in the odd one, at address ``{L[3:0], w[4:0]}``: lines 0
to 15 use ``u_sym0`` and ``u_sym1``, lines 16 to 31 ``u_sym2`` and ``u_sym3``.
So the FFT reads ``z[m]`` and ``z[m+32]`` in one cycle.

In training a region is a 128-sample ring: output ``y[n]`` goes to position
``n mod 128``, word ``(n mod 128) >> 1``, with the even sample in bits 15:0.
The writer reads the old word before writing it, which gives ``d[n]``. In
tracking a region holds one symbol, sample ``i`` at word ``i >> 1``, so word
``m`` is ``z[m]`` with its real part in bits 15:0. The post-pass writes tone
``k`` into word ``k`` in the tone format. The region is held from the symbol's
last sample until its tones are drained, and the scheduler skips the line
meanwhile.

FFT banks
~~~~~~~~~

A point at FFT address ``a`` lies in bank ``parity(a)``, at bank address
``{slot, a[5:1]}``. Both operands of a butterfly differ in one address bit, so
they always sit in different banks. Each bank has two 32-word slots, so the
next symbol's stage 1 can overlap this symbol's post-pass.

Units
-----

==========================  ===============  ===================================================
unit                        clock            job
==========================  ===============  ===================================================
``rxfe_clkgen``             clk_core         dividers, bypass muxes, phase, reset synchronizers
``rxfe_intake``             clk_q, clk_core  captures slots, counts them, writes the ring
``rxfe_sched``              clk_core         block queue, context prefetch and write-back,
                                             prefix copy, state port arbitration
``rxfe_teq``                clk_core         MAC lanes, 40-bit accumulator, rounding
``rxfe_symwr``              clk_core         symbol region writes, read-before-write,
                                             symbol SRAM port arbitration
``rxfe_symsync``            clk_h            correlation and pilot-tone loop
``rxfe_fft``                clk_core         symbol queue, radix-2 stages, post-pass, pilot
``rxfe_tone``               clk_core, clk_h  region drain, 8-entry FIFO, tone bus
``rxfe_ahb``                hclk, clk_core   AHB-Lite slave, registers, windows, handshake,
                                             tap commit
==========================  ===============  ===================================================

Intake
~~~~~~

``afe_frame`` marks slot 0 and the slot count runs from there. A slot is
captured on ``clk_q``. When it is valid, below slot 32 and its line is enabled,
a core register takes the sample one core cycle after the ``clk_q`` edge
(phase 0 enable) and the next core edge writes it into the ring, two core
cycles after capture. The scheduler counts the written samples of each line.
Until the first ``afe_frame`` after reset no slot is taken, and the count stops
at 35 if ``afe_frame`` goes missing.

Scheduler and context
~~~~~~~~~~~~~~~~~~~~~

The scheduler counts each line's samples against the next block end. In
training a block is full every 32 samples. In tracking the count runs through
the four blocks of a symbol and then the prefix, whose end starts the prefix
copy. It keeps one full block per line, with its ring start and its age in
sample periods. A second block cannot wait behind it, because the first one
overruns at age 32 on the very sample that completes the next.

Every 128 cycles the TEQ starts the block picked during the previous one. The
scheduler picks the oldest full block whose line's region is free (lowest line
first among equals) and prefetches its taps, shift, delay line and sync state
into shadow registers over ports 1 of ``u_taps`` and ``u_state``. When the next
block belongs to the running line, the delay line and sync state come from the
live registers instead, because the prefetch would be stale (finding R5). The
first block of a tracking symbol is the exception for the delay line, which it
always loads from ``u_state`` because the prefix copy has rebuilt it there.
After a block's last sample the delay line and sync state are written back.

A prefetch starts only once the last block's write-back is complete. Take
line A, forced at its deadline at about cycle 4,480, then line B, whose block
filled at 4,500, and then A again, whose next block filled at 4,608 as its
first one ended. A's second block must see the delay line and loop state that
its first block left, and the live registers now hold B. So A's prefetch waits
for A's write-back, which ends about 24 cycles after the block's last sample.
The prefetch then takes about 15 cycles, and both fit behind B's 128 cycles,
so A's block still starts as B's ends. The write-back also reads the TEQ
shadow registers that the prefetch fills, so the rule applies whichever line
comes next.

The prefix copy runs as soon as a tracking line's prefix is complete and its
fourth block has been written back. It reads ring words holding ``x[S-T]`` to
``x[S-1]`` over ring port 1 in cycles that the TEQ leaves free, realigns them
for an odd ``S``, and writes the delay-line words of ``u_state``. It must finish
within 24 sample periods of the last prefix sample (finding R1); in practice it
takes under 40 cycles once started.

A held block (its region is still draining) is taken anyway once its slack to
the ring deadline falls to 128 cycles times the number of full, unstarted blocks
whose deadline is no later than its own, plus two blocks (finding R4). Slack is
counted in whole sample periods, and every held block is tested against the
count for its own age::

    (32 - age) * 144 <= 128 * (count + 2) + 144

Here ``count`` is the number of full, unstarted blocks of that age or older,
held or not. The two extra blocks are there because the test runs once a pick.
A block found not due in one sweep is tested again only in the next pick's
sweep, and a block chosen there starts after the block that runs now and the one
picked in this sweep, up to 256 cycles after the first sweep. A lone held block
is therefore taken at age 29 or 30 at the latest, with at least 50 cycles to
spare for a pick that a sample of its line makes the scheduler check again. Only a region whose symbol the FFT has finished, with its tones and
pilot written (``fft_done``), can be taken this way. A region that is queued for
the FFT or being transformed is never taken, because the TEQ would overwrite
samples that stage 1 has not read yet, and the post-pass would then write tones
over the new symbol. Such a block waits, and it is taken once its transform is
done if it is still due. The ages are tested from the oldest down, and at the
first age with a due, transformed held block the lowest such line is taken. That
block goes ahead of the oldest free block unless the free block is older, or of
the same age on a lower line.

The line scan reads each line's held flag as it passes. A region that the tone
drain frees after that is not among the free blocks of this pick, so the sweep
tests such a block with the held ones and takes it, if due, as an ordinary
block without a cut.

The held symbol's remaining tones are then dropped and counted, and the symbol
is counted in ``SYMBOLS_CUT``. A take that comes after the drain has read the
region's last tone drops nothing, so the symbol arrives whole and is not
counted as cut. With ``tone_ready`` high the rule never triggers. No pattern of
``tone_ready`` causes an overrun: a stall of any length and timing ends in cut
symbols only.

For example, let all 32 lines share a boundary with ``tone_ready`` low. Their
next first blocks are full within 124 cycles of each other and all held. About
one period later every block is due with a count of 32, but the last lines
are still queued for the FFT (line 31 is transformed about 2,000 cycles later).
The scheduler takes line 0 first and then the others one at a time, each after
its transform is done.

A block still unstarted when its age reaches 32 periods is an overrun: it is
dropped and counted. In tracking the symbol it belonged to is still transformed,
with that block's region words left as they were.

A tracking symbol claims its line's region when the TEQ takes the symbol's last
block, and the region stays held until its tones are drained or it is cut. A
block that has been picked but not taken claims nothing yet, because a stop or
restart can still drop it.

Clearing a line's enable bit drops the line's full block and a picked block
that the TEQ has not taken. A block that the TEQ has taken runs to its end. So a
symbol whose last block was taken is transformed and delivered, and its region
stays held until the tones are drained. A symbol whose last block was dropped is
never transformed and leaves the region free. A restarted line therefore finds
its region either free or held by a symbol on its way to the tone bus, and its
first training block waits for that region like any held block. A cut is made
when its block is picked, so it stands even if a stop then drops that block.

For example, with the TEQ idle a tracking line's fourth block is picked about 27
cycles after its last sample is written and taken about 18 cycles later. A stop
that lands between the two drops the block, and the restarted line trains from
its new sample 0. Had the region been claimed at the pick, nothing would ever
transform the symbol or free the region, and every block of the restarted line
would overrun.

``u_state`` port 0 serves, in this order: write-back, prefix copy, the FFT's
pilot write, and AHB reads.

TEQ engine
~~~~~~~~~~

Each cycle every lane multiplies one tap by one sample, the lane products are
summed, and the lane sum is added into the 40-bit accumulator in one core cycle.
The multipliers and lane adder are pipelined, and the next block's first sample
follows the previous block's last without a gap. The TEQ reads one ring word per
two samples over ring port 1.

Symbol writer
~~~~~~~~~~~~~

The writer packs two outputs per word, so it takes symbol port 0 once every eight
cycles. In training it reads each word on port 1 before writing it and passes
``d[n]`` with ``y[n]`` to the sync unit. In tracking it signals the FFT when a
symbol's last word is written. Symbol port 1 serves read-before-write, then FFT
stage 1, then the tone drain. Port 0 serves TEQ output, then post-pass tones.

Sync unit
~~~~~~~~~

The sync unit runs on ``clk_h`` and sees one ``(y, d)`` pair per two ``clk_h``
cycles. It loads a line's sync state at the block's first sample, continues
without a load when the next block is the same line's, and hands a snapshot of
the state at the block's last sample back for write-back.

FFT engine
~~~~~~~~~~

Finished symbols queue in completion order. Stage 1 reads ``z[m]`` and
``z[m+32]`` from the symbol pair and writes both banks, 32 cycles. Stages 2 to
6 run one butterfly per cycle from the banks, 160 cycles plus a short drain
between stages. The post-pass reads one word from each bank every cycle and
holds words until their partners arrive, because bit reversal keeps parity and
``Z[k]`` and ``Z[64-k]`` share a bank whenever ``k`` has an odd number of
trailing zeros (finding R7). It forms two tones per cycle on average, writes
them into the symbol region and the pilot into ``u_state``, and then passes the
region to the tone drain. The next symbol's stage 1 overlaps the post-pass. One
symbol takes about 256 cycles and the specification's bound is 286.

Tone output
~~~~~~~~~~~

A reader on ``clk_core`` drains transformed regions in completion order, words 0
to 63, into an 8-entry FIFO, and frees each region after its last word. The
``clk_h`` side drives the tone bus. A region cut by the scheduler stops where it
is. Tones of it already in the FIFO are still sent, so the bus shows a cut
symbol as a run of tones from index 0 without ``tone_last``.

Configuration
~~~~~~~~~~~~~

The AHB slave runs on ``hclk``. Its bus state machine is reset by ``hresetn``
directly, so a transfer in the first cycle after the release is served
(finding R3). Registers that the datapath reads live on ``clk_core`` and are
reached over a request and acknowledge handshake with two-flop synchronizers,
with ``hreadyout`` low meanwhile.

The ``hclk`` side has two parts. The bus state machine answers ID and the ERROR
cases itself, and for a core access holds ``hreadyout`` low until the request
unit reports that every access passed to the core has been answered. The
request unit takes a core access straight from the bus inputs in its address
phase and ``hwdata`` at the end of the first data-phase cycle. At the fourth
edge after the address phase, or later while an earlier request is open, it
loads the request registers and toggles the request level, provided that
``hresetn`` was high at every edge from the first after the address phase to
the second before this one. The last two are still inside the synchronizer.
An access that fails this test is dropped whole. Nothing that ``hresetn`` clears feeds
the request unit, so an asynchronous ``hresetn`` can neither load a request in
part nor change one that has been raised. The acknowledge passes three flops
on ``hclk``. A core reset clears the acknowledge, and the third flop makes sure
that this change reaches the state machines no earlier than the ``hclk`` view of
``rst_n``, which then ends the transfer with ERROR.

A short ``rst_n`` can be over in the core before the ``hclk`` side has seen it,
and the ``hclk`` side can then still show, or even raise, a request from before
the reset. So after its reset the core serves no request until it has seen the
``hclk`` view of ``rst_n`` go through its own reset and the two levels agree.
The core's read data register is not reset, so that a read answered just
before ``rst_n`` fell still returns its data.

The tap commit is a small copy engine on ``clk_core`` that shares ``u_taps``
port 0 with the window. It serves pending lines one at a time, lowest first.
A copy claims the line for one cycle, reads each staged word, waits a cycle for
its data and writes the live word, seven words in all, so it holds the line
for exactly 22 core cycles and clears the line's ``TAPS_COMMIT`` bit at the
end. A copy does not start for the line whose context sits in the scheduler's
shadow registers (``next_line`` while ``shadow_busy``), and the scheduler does
not start a prefetch for the line being copied. When both start on the same
edge the copy gives way in its claim cycle, before it writes anything. The
shadow registers hold one line from its prefetch until the TEQ takes the
block, at most one block of 128 cycles. So a lone commit is done within about
150 core cycles, and a commit of all 32 lines within 32 x 22 + 128, about 830
cycles or 10.5 us. A line enabled through ``LINE_ENABLE`` fills its first block
no sooner than 32 sample periods (4,608 cycles) later, so its set is always
live by then. A window access waits while a copy runs, which adds at most 22
cycles to its handshake.

Floorplan
---------

The SRAMs take 2.66 mm2. With about 0.5 mm2 of cells and taps at 48%
utilization the core is about 6.6 mm2, so the die is about 3,080 x 2,200 um at
1.4:1. Data flows west to east through columns of stacked SRAMs with logic
channels between them.

==============  =====================  =================================================
region          x (um)                 contents
==============  =====================  =================================================
west strip      0 to 160               intake ``clk_q`` flops, ring writer, ``afe_*`` pins
column 1        160 to 843             ``u_ring0``, ``u_ring1`` north, ``u_taps``,
                                       ``u_state`` south
channel A       843 to 1,243           scheduler, context, TEQ, symbol writer, sync unit,
                                       clock generator at the north end
column 2        1,243 to 1,926         ``u_sym0`` to ``u_sym3``
channel B       1,926 to 2,326         FFT engine, tone drain
column 3        2,326 to 2,806         ``u_bank0``, ``u_bank1`` at mid height
east strip      2,806 to 3,040         tone output ``clk_h`` flops, ``tone_*`` pins
south band      south of channel A     AHB slave and registers, ``h*`` pins
==============  =====================  =================================================

Stacked SRAMs are about 100 um apart, because each port has pins on both
horizontal edges. The channels above the top SRAM and below the bottom one carry
one edge's pins only and are about 60 um (finding R8). Orientations are R0 or
MY, chosen so that each port's pins face the logic that uses it.

RTL freeze
----------

The RTL is frozen at three lanes, at commit b8d5d1c. The outline below is the
one that 48% utilization at 1.4:1 gives the frozen netlist, and it is fixed in
the flow's configuration from now on. Later changes to the design are made as
ECOs on the frozen layout.

=================================  ==================================================
item                               value
=================================  ==================================================
``LANES``                          3
cells after synthesis              50,353
cell area after synthesis          376,087 um2, and 2,657,733 um2 of SRAMs
cell area with scan flops          422,760 um2
die                                3,080.62 x 2,200.48 um (6,778,843 um2)
core                               3,040.14 x 2,156.96 um (6,557,460 um2, 793 rows)
utilization at that outline        47.95%, with scan flops and taps
=================================  ==================================================

The freeze was lifted once, at commit 6619f1f, so that tone 0 saturates like
every other tone (see FFT). Before it, a full-scale Nyquist input wrapped the
tone's imaginary half to -32768 and flipped its sign. The change adds one
three-input condition and a 16-bit mux to the post-pass and no register.
Synthesis with the same flow gives 290 more cells, spread thinly over most gate
types, so most of the growth is the mapper arranging the flat netlist
differently. The die and core stay as fixed above.

===========================  ===============  ===============
item                         commit b8d5d1c   commit 6619f1f
===========================  ===============  ===============
cells after synthesis        50,353           50,643
cell area after synthesis    376,087 um2      376,865 um2
SRAM area                    2,657,733 um2    2,657,733 um2
flip-flops                   7,456            7,456
===========================  ===============  ===============

The floorplan has not yet been run on the amended netlist. Its extra 778 um2 of
cells is about 0.01% of the core area.

The freeze was lifted a second time at commit e0540d8 for the phase gates of
``clk_h`` and ``clk_q`` (see Clocks and resets, and *RXFE design review*,
Review of the clock change for insertion delay). The clock generator gains two
clock gates, their enable logic and the forwarded clock outputs. The die and
core stay as fixed above.

===========================  ===============
item                         commit e0540d8
===========================  ===============
cells after synthesis        50,604
cell area after synthesis    376,378 um2
SRAM area                    2,657,733 um2
flip-flops                   7,457
clock gates                  158
===========================  ===============

The freeze was lifted a third time at commit b8f0135 for the held-block rule
(see Scheduler and context), the cut count and the second AHB request slot. The
scheduler gains a 32-bit copy of the held flags that the line scan reads, and
the request unit a waiting slot. The die and core stay as fixed above.

===========================  ===============
item                         commit b8f0135
===========================  ===============
cells after synthesis        50,511
cell area after synthesis    378,811 um2
SRAM area                    2,657,733 um2
flip-flops                   7,536
clock gates                  160
===========================  ===============

Power
-----

The grid has met4 vertical and met5 horizontal straps with a core ring on both,
fed from block pins on the ring on all four sides. The SRAMs' met4 supply pins
are crossed by met5 straps. IR analysis counts each SRAM at 8 mW, and the limit
is 3% per rail at ss.
