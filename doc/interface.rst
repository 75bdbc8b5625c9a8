RXFE interface
==============

This document gives what is seen at RXFE's ports, registers and memory
windows. The algorithms behind the tone values are in *RXFE specification*.

Ports
-----

=================  ===  =====  ==========  =====================================================
port               dir  width  clock       use
=================  ===  =====  ==========  =====================================================
clk_core           in   1      .           core clock, 79.488 MHz (20 MHz in shift)
rst_n              in   1      async       core reset, active low
scan_mode          in   1      static      test mode: clocks on clk_core, resets from pin
scan_en            in   1      static      scan shift enable
scan_in            in   8      clk_core    scan chain inputs
scan_out           out  8      clk_core    scan chain outputs
afe_clk            out  1      .           ``clk_core`` divided by 4, to the AFE interface block
afe_frame          in   1      afe_clk     high in slot 0
afe_valid          in   1      afe_clk     slot carries a sample
afe_data           in   16     afe_clk     sample, two's complement
tone_clk           out  1      .           ``clk_core`` divided by 2, to the FEQ neighbor
tone_valid         out  1      tone_clk    a tone is offered
tone_data          out  32     tone_clk    real part 31:16, imaginary part 15:0
tone_index         out  6      tone_clk    tone number, 0 to 63
tone_line          out  5      tone_clk    line number
tone_first         out  1      tone_clk    ``tone_index`` is 0
tone_last          out  1      tone_clk    ``tone_index`` is 63
tone_ready         in   1      tone_clk    the neighbor takes the tone
hclk               in   1      .           AHB clock, 50 MHz
hresetn            in   1      async       AHB reset, active low
hsel ... hready    in   .      hclk        AHB-Lite slave inputs (haddr 13 bits)
hrdata             out  32     hclk        read data
hreadyout          out  1      hclk        transfer done
hresp              out  1      hclk        ERROR response
irq                out  1      hclk        interrupt, active high
=================  ===  =====  ==========  =====================================================

The AFE budget (22 ns input delay) and the tone budgets (12.5 ns output delay,
10 ns on ``tone_ready``) count from the forwarded clock at its port. Its rising
edges are those on which the block's ``clk_q`` or ``clk_h`` registers sample
and launch, and it has a 50% duty cycle. The AHB budgets (8 ns in, 9 ns out)
count from ``hclk``.

AFE sample bus
--------------

The bus carries one slot per ``afe_clk`` cycle, 36 slots per sample period.
``afe_frame`` is high in slot 0, and slot ``k`` below 32 carries line ``k``. A
sample is taken when ``afe_valid`` is high in a slot below 32 and the line is
enabled in ``LINE_ENABLE``. Samples are numbered per line from 0, the first one
taken after the line's enable bit went from 0 to 1. No slot is taken before the
first ``afe_frame`` after ``rst_n`` is released, nor while ``rst_n`` is low.
``afe_frame`` is seen from the third ``afe_clk`` rising edge after the clocks
restart, so a frame at the first or second edge is missed and slots count from
the next one, 36 slots later.
The intake writes a sample into the ring two core cycles after its capture
edge, within the four that the architecture allows.

Tone bus
--------

A tone moves on a rising edge of ``tone_clk`` at which ``tone_valid`` and
``tone_ready`` are both high. While ``tone_valid`` is high and ``tone_ready``
low, every tone output holds. At most one tone moves per cycle. A line symbol
appears as tones 0 to 63 in order, with ``tone_first`` on tone 0 and
``tone_last`` on tone 63, and symbols follow one another whole in the order
their FFTs finished.

With all 32 lines active and ``tone_ready`` high, tone 63 of a symbol moves at
most 54 sample periods (of 144 core cycles) after the ``afe_clk`` edge that
captured the symbol's last sample. The worst case is 32 lines on one symbol
boundary, because their FFTs then run one after another at about 231 core
cycles each.

When ``tone_ready`` stays low long enough to endanger the ring (see *RXFE
specification*, Scheduler and context), a held symbol is cut. Tones of it
already queued are still sent, and the rest are dropped. The bus then shows a
run of that line's tones from index 0 that ends before 63, without
``tone_last``, and the next tone shown is a ``tone_first``. A symbol cut before
any of its tones were queued does not appear. ``SYMBOLS_CUT`` and
``TONES_DROPPED`` count both cases. A take that comes once all 64 tones of the
symbol have been queued drops none, and the symbol arrives whole and is not
counted as cut, so ``SYMBOLS_DONE`` always equals the whole symbols plus
``SYMBOLS_CUT``. No pattern of ``tone_ready`` causes an overrun.

While ``rst_n`` is low, ``tone_valid`` is low and ``tone_clk`` is stopped.

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``hsize`` 2) on word-aligned addresses.
``htrans`` NONSEQ and SEQ start a transfer when ``hsel`` and ``hready`` are
high. Any other size, or an address outside the map, gets a two-cycle ERROR
response (``hresp`` high with ``hreadyout`` low, then both high). IDLE and BUSY
get an OKAY response with no wait. ``ID`` answers without wait states. Every
other register and both windows live on ``clk_core`` and take a handshake, with
``hreadyout`` low meanwhile. At the nominal clocks a register access has 9 or
10 wait states. A taps-window access has 9 to 26: 9 or 10 on window words 6 to
14, 10 or 11 on a write and 11 or 12 on a read of a staged word, and up to 22
core cycles more while a tap commit holds the taps port. A state-window read
has 11 to 21: 11 or 12 while its port is free, and up to 15 core cycles more
while write-back, prefix copy and pilot writes hold the port. Read data of a
write transfer, and of an ERROR response, is 0.

The slave passes a core access to ``clk_core`` at the fourth ``hclk`` edge
after its address phase, or later if the previous access is still open.
``hwdata`` is taken at the end of the first data-phase cycle. Before it is
passed on, an access waits until ``hresetn`` has been seen high at the two
edges after its address phase, so that an access cut off by ``hresetn`` is
dropped whole (see Where requests meet).

Registers
~~~~~~~~~

=======  ==============  ======  ======  =====================================================
offset   name            access  reset   contents
=======  ==============  ======  ======  =====================================================
0x000    ID              RO      .       0x52584645
0x004    LINE_ENABLE     RW      0       bit ``L`` enables line ``L``
0x008    SYNC_CONFIG     RW      0x1004  LOCK_SYMBOLS 3:0, PILOT_TONE 13:8
0x00C    SYNC_THRESHOLD  RW      0       correlation threshold, signed 32-bit
0x010    SLIP_THRESHOLD  RW      0x800   loop threshold, 16 bits, unsigned
0x014    LOCKED          RO      0       bit ``L`` is 1 while line ``L`` is in tracking
0x018    OVERRUNS        WC      0       overrun blocks, 16 bits, saturating
0x01C    SYMBOLS_CUT     WC      0       cut symbols, 16 bits, saturating
0x020    TONES_DROPPED   WC      0       dropped tones, 16 bits, saturating
0x024    SYMBOLS_DONE    RO      0       transformed symbols, 16 bits, wrapping
0x028    IRQ_STATUS      W1C     0       bit 0 a line locked, 1 overrun, 2 symbol cut
0x02C    IRQ_ENABLE      RW      0       same bits; ``irq`` = OR of status AND enable
0x030    TAPS_COMMIT     W1S     0       bit ``L``: write 1 to commit line ``L``'s staged taps;
                                         reads 1 while that commit is pending
=======  ==============  ======  ======  =====================================================

WC registers clear on any write, and reading them has no side effect. In
TAPS_COMMIT a bit written 0 changes nothing. Bits not listed read 0 and ignore
writes. A write to a read-only register gets OKAY and changes nothing. A write
to ``LINE_ENABLE`` that sets a bit starts that line afresh: its sample
count, ring position, blocks and sync state restart, its delay line is zero,
and it begins in training, and its staged taps are committed before its first
block (see Tap updates). Clearing a bit stops the line at once: its
unstarted blocks are dropped, its lock bit clears, and a symbol already queued
for the FFT or the tone bus is still delivered. The registers and counters
clear when ``rst_n`` is low and keep their values through ``hresetn``.
``irq`` is driven from ``hclk`` registers and is low while ``rst_n`` is low.

Windows
~~~~~~~

=================  ======  ==========  ==================================================
byte address       access  memory      word
=================  ======  ==========  ==================================================
0x0800 .. 0x0FFF   RW      u_taps      staged taps, window word ``(haddr - 0x800) / 4``,
                                       line ``L`` at 16L .. 16L+15
0x1000 .. 0x17FF   RO      u_state     ``(haddr - 0x1000) / 4``
=================  ======  ==========  ==================================================

The taps window reaches only the staged set of each line. With ``T = 12`` taps,
window word ``w`` of line ``L`` holds:

===========  ======================================  ==========================
window word  contents                                ``u_taps`` word
===========  ======================================  ==========================
0 .. 5       ``h[2w]`` in bits 15:0, ``h[2w+1]`` in   16L+6 .. 16L+11
             bits 31:16
6 .. 14      none: reads 0, a write is ignored with  .
             OKAY
15           output shift ``s`` in bits 4:0          16L+14
===========  ======================================  ==========================

A read returns what was last written to the staged word. A write to the state
window gets ERROR and changes nothing. Addresses 0x034 to 0x7FF and 0x1800 to
0x1FFF are outside the map.

Tap updates
~~~~~~~~~~~

Blocks are filtered with each line's live set (``u_taps`` words 16L .. 16L+5
and 16L+15), which only a commit writes. To change a line's taps, software
writes the new set into the staged words and then writes 1 to bit ``L`` of
``TAPS_COMMIT``. The core copies the seven staged words into the live words
and clears the bit when the copy is done. The new set is used from the line's
first block whose prefetch starts after the bit has fallen, and every block
uses either the whole old set or the whole new one.

Commits are served one line at a time, lowest line first, and a line's copy
waits while that line's next block holds its prefetched context. How long this
takes is bounded in *RXFE specification*, Configuration. A write to
``LINE_ENABLE`` that sets bit ``L`` commits line ``L`` in the same way, well
before its first block is full, so a line that is configured before it is
enabled needs no explicit commit.

Software should leave a line's staged words alone while its commit bit is set.
The copy reads them when it starts, which software cannot see. After ``rst_n``
both sets hold whatever the SRAM holds and must be written, then committed or
enabled, before use.

Where requests meet
-------------------

=====================================  =======================================================
case                                   outcome
=====================================  =======================================================
staged tap write while the line runs   changes only the staged set. Blocks keep the live set
                                       until the line is committed
commit while the line's context is     the copy waits until that block has started, and the
prefetched                             prefetch of a later block waits while the copy runs.
                                       A block whose prefetch started before the bit fell
                                       uses the whole old set, any later block the whole new
                                       set
staged write to line ``L`` while its   copied by this commit if the copy has not started,
commit bit is set                      else only by the next commit
commit of a line whose copy runs       the bit stays set and the line is copied again, with
                                       the staged words as they are then
AHB read of ``u_state``                waits for write-back, prefix copy and pilot writes,
                                       which come first on that port; returns the word as it
                                       stands then
TEQ output and post-pass on one        TEQ output first; the post-pass waits
symbol SRAM port 0
read-before-write, FFT stage 1 and     served in that order; the others wait
tone drain on one symbol port 1
a symbol cut while its tones drain     tones already in the 8-entry FIFO are sent, the rest
                                       dropped and counted
``LINE_ENABLE`` write while a sample   a slot captured after the write's OKAY is taken or
of that line is in flight              ignored by the new value, and one captured before
                                       the end of the write's address phase by the old
                                       value. A slot captured in between may be either, so
                                       whether it is the line's sample 0 (or, when the bit
                                       is cleared, its last sample) is free
AHB transfer waiting when ``rst_n``    two-cycle ERROR. ``hresp`` rises at the third or
asserts                                fourth ``hclk`` edge after ``rst_n`` falls. If the core had
                                       answered the access before ``rst_n`` fell, the transfer
                                       may end with OKAY instead, with its read data. A request
                                       that the core had not taken up is dropped, also after
                                       a short ``rst_n``. A write to a staged tap word that the
                                       core had made stays, since the SRAM keeps its contents
core access waiting when ``hresetn``   carried out in full if ``hresetn`` was high at the
asserts                                first two ``hclk`` edges after its address phase, and
                                       at every later edge up to two before it is passed on.
                                       Otherwise it is dropped whole. The bus sees no response
                                       either way
access in the first ``hclk`` cycle     served. ID answers with OKAY at once. A core access
after ``hresetn`` rises                keeps ``hreadyout`` low until the core has answered
                                       every earlier access that is passed on, then takes
                                       the normal handshake
core access whose address phase        two-cycle ERROR. Only a second ``hresetn`` pulse that
finds two earlier core accesses        no ``hclk`` edge sees can bring this about
still waiting to be passed on
access to a core register or window    ERROR if its address phase is at the first to fourth
after ``rst_n`` rises                  ``hclk`` edge at which ``rst_n`` is high, served from the
                                       fifth
=====================================  =======================================================
