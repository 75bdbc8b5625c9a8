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
scan_mode          in   1      static      test mode: dividers and hclk bypassed, resets from pin
scan_en            in   1      static      scan shift enable
scan_in            in   8      clk_core    scan chain inputs
scan_out           out  8      clk_core    scan chain outputs
afe_clk            out  1      .           ``clk_q`` forwarded to the AFE interface block
afe_frame          in   1      afe_clk     high in slot 0
afe_valid          in   1      afe_clk     slot carries a sample
afe_data           in   16     afe_clk     sample, two's complement
tone_clk           out  1      .           ``clk_h`` forwarded to the FEQ neighbor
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
10 ns on ``tone_ready``) count from the forwarded clock at its port. The AHB
budgets (8 ns in, 9 ns out) count from ``hclk``.

AFE sample bus
--------------

The bus carries one slot per ``afe_clk`` cycle, 36 slots per sample period.
``afe_frame`` is high in slot 0, and slot ``k`` below 32 carries line ``k``. A
sample is taken when ``afe_valid`` is high in a slot below 32 and the line is
enabled in ``LINE_ENABLE``. Samples are numbered per line from 0, the first one
taken after the line's enable bit went from 0 to 1. No slot is taken before the
first ``afe_frame`` after ``rst_n`` is released, nor while ``rst_n`` is low.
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

When ``tone_ready`` stays low long enough to endanger the ring (see *RXFE
specification*, Scheduler and context), a held symbol is cut. Tones of it
already queued are still sent, and the rest are dropped. The bus then shows a
run of that line's tones from index 0 that ends before 63, without
``tone_last``, and the next tone shown is a ``tone_first``. A symbol cut before
any of its tones were queued does not appear. ``SYMBOLS_CUT`` and
``TONES_DROPPED`` count both cases.

While ``rst_n`` is low, ``tone_valid`` is low and ``tone_clk`` is stopped.

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``hsize`` 2) on word-aligned addresses.
``htrans`` NONSEQ and SEQ start a transfer when ``hsel`` and ``hready`` are
high. Any other size, or an address outside the map, gets a two-cycle ERROR
response (``hresp`` high with ``hreadyout`` low, then both high). IDLE and BUSY
get an OKAY response with no wait. ``ID`` answers without wait states. Every
other register and both windows live on ``clk_core`` and take a handshake of
about 8 ``hclk`` cycles, with ``hreadyout`` low meanwhile. Read data of a write
transfer, and of an ERROR response, is 0.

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
=======  ==============  ======  ======  =====================================================

WC registers clear on any write, and reading them has no side effect. Bits not
listed read 0 and ignore writes. A write to ``LINE_ENABLE`` that sets a bit starts that line afresh: its sample
count, ring position, blocks and sync state restart, its delay line is zero,
and it begins in training. Clearing a bit stops the line at once: its
unstarted blocks are dropped, its lock bit clears, and a symbol already queued
for the FFT or the tone bus is still delivered. The registers and counters
clear when ``rst_n`` is low and keep their values through ``hresetn``.
``irq`` is driven from ``hclk`` registers and is low while ``rst_n`` is low.

Windows
~~~~~~~

=================  ======  ==========  ==================================================
byte address       access  memory      word
=================  ======  ==========  ==================================================
0x0800 .. 0x0FFF   RW      u_taps      ``(haddr - 0x800) / 4``, line ``L`` at 16L .. 16L+15
0x1000 .. 0x17FF   RO      u_state     ``(haddr - 0x1000) / 4``
=================  ======  ==========  ==================================================

A write to the state window gets ERROR and changes nothing. Addresses 0x030 to
0x7FF and 0x1800 to 0x1FFF are outside the map.

Where requests meet
-------------------

=====================================  =======================================================
case                                   outcome
=====================================  =======================================================
tap write while the line runs          takes effect from the first block of that line whose
                                       prefetch starts after the write's ``hreadyout``; which
                                       block that is, is free
AHB read of ``u_state``                waits for write-back, prefix copy and pilot writes,
                                       which come first on that port; returns the word as it
                                       stands then
TEQ output and post-pass on one        TEQ output first; the post-pass waits
symbol SRAM port 0
read-before-write, FFT stage 1 and     served in that order; the others wait
tone drain on one symbol port 1
a symbol cut while its tones drain     tones already in the 8-entry FIFO are sent, the rest
                                       dropped and counted
``LINE_ENABLE`` write while a sample   whether that sample is the line's sample 0 or is
of that line is in flight              ignored is free
AHB transfer waiting when ``rst_n``    ends with ERROR, and the access is not carried out
asserts
transfer waiting when ``hresetn``      abandoned. A write may or may not take effect; which
asserts                                is free. The first transfer after the release is served
access in the first ``hclk`` cycle     served, with OKAY for ID and the normal handshake for
after ``hresetn`` rises                the rest
access to a core register or window    ERROR until the ``hclk`` copy of ``rst_n`` releases,
after ``rst_n`` rises                  two ``hclk`` edges later, then served
=====================================  =======================================================
