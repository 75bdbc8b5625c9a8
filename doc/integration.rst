RXFE integration notes
======================

RXFE is hardened as one flat block, top module ``rxfe``, in sky130hd. The chip
places two instances of it, one for each group of 32 lines, and reads each one
through the views below without opening the block's database. What the block
does at its ports is in *RXFE interface*, and its clocks, resets and floorplan
are in *RXFE specification*.

The facts here come from the specification, the interface, the constraints and
the flow's floorplan and grid settings. Every figure that depends on the layout
is taken from the files that ``make handoff`` and the project's own checks write
on the final database, or from the sign-off run, and names its run. The views
in ``handoff/`` are those of *RXFE release 1.3*, built from run 045's database.

Release 1.3 carries the clock structure that replaced release 1.2's: ``clk_h``
and ``clk_q`` are ``clk_core`` through phase gates, and the dividers drive only
``afe_clk`` and ``tone_clk`` (*RXFE specification*, Clocks and resets). The
ports, their clocks and their budgets are unchanged. For the chip the views
change in two ways. The arcs of the ports on ``clk_h`` and ``clk_q`` count from
the ``clk_core`` pin through the phase gates, with no divider in the path, and
the forwarded clocks keep their own arcs through the divider and the bypass mux,
from which the chip's divide-by-4 and divide-by-2 generated clocks take their
latency. The crossing-arrival reports at ss and ff
(``rxfe_crossing_arrivals_ss_100C_1v60.txt``,
``rxfe_crossing_arrivals_ff_n40C_1v95.txt``) join the views.

The sections Views, Clocks (its table of insertion and skew), Crossings and
fixed timings, and Open items give run 045's figures. The other figures that
depend on the layout (the pin map and pin positions, the counts of the clock
trees' cells, the forwarded clocks' port timing, the grid, the static drop and
the power) were read on release 1.2's layout (run 040, or run 034 where no flow
change since touches them) and name that run; they have not been read again on
run 045's layout.

Views
-----

Every view is built from the final database by one command, ``make handoff``,
which reads the final files of the flow as they stand and starts no flow step.
The small views carry a first line saying that they are generated and by which
command. The large ones are listed in the release record with their size and
SHA-256 checksum.

========================  ===============================  =======================================
view                      file                             contents
========================  ===============================  =======================================
layout                    ``rxfe.gds``                     the final GDS, fill included
abstract                  ``rxfe.lef``                     outline, pins, obstructions
timing                    ``rxfe_ss_100C_1v60.lib``,       functional mode, one view per corner,
                          ``rxfe_tt_025C_1v80.lib``,       from the routed block with parasitics
                          ``rxfe_ff_n40C_1v95.lib``        extracted at that corner
netlist                   ``rxfe.v``, ``rxfe.pg.v``        final netlist without and with supply
                                                           pins, taps and fill left out
parasitics                ``ss_100C_1v60.spef`` and the    one SPEF per corner (maximum, nominal
                          other two corners                and minimum RC), extracted as sign-off
                                                           extracts them
constraints               ``rxfe_func.sdc``,               what the chip reads for each instance
                          ``rxfe_shift.sdc``               in each mode
scan                      ``rxfe_scan.txt``,               chains, segments with their clock port
                          ``rxfe_scan_chains.csv``         and edge, lockup latches, scan enables,
                                                           cell order
========================  ===============================  =======================================

The small views are committed in ``handoff/``, and ``make handoff`` fails if the
ones that it builds differ from them by a byte (``make handoff-match``). Sizes
and checksums of the GDS, the netlists and the SPEF files (``make
handoff-record``) are in the release record, *RXFE release 1.3*.

Outline and pins
----------------

The outline was fixed at RTL freeze at 3,080.62 x 2,200.48 um. The core sits
about 20 um inside the die edge on every side. The abstract obstructs met1 to
met5 over the whole outline, because the block routes signals on all five
layers and its grid uses met4 and met5, so the chip routes nothing across the
block.

Signal pins sit on the die edge, on met2 along the north and south edges and on
met3 along the west and east edges. Each edge carries one interface, and the
pin constraints hold its pins to the stretch of edge beside the logic that
serves them. Positions are measured along the edge from the die's south-west
corner.

=======  ====================================================  ====  =====  ==========================
edge     ports                                                 pins  layer  pin region (um)
=======  ====================================================  ====  =====  ==========================
north    ``clk_core``, ``rst_n``, ``scan_mode``, ``scan_en``,    20  met2   863.42 to 1,383.68, over
         ``scan_in[7:0]``, ``scan_out[7:0]``                                channel A, with
                                                                            ``clk_core`` within
                                                                            1,122.55 to 1,124.55
west     ``afe_clk`` (out), ``afe_frame``, ``afe_valid``,        19  met3   1,165.64 to 2,118.72,
         ``afe_data[15:0]``                                                 beside ``u_ring0`` and
                                                                            ``u_ring1``
east     ``tone_clk`` (out), ``tone_valid``,                     48  met3   642.74 to 1,557.74,
         ``tone_data[31:0]``, ``tone_index[5:0]``,                          beside ``u_bank0`` and
         ``tone_line[4:0]``, ``tone_first``, ``tone_last``,                 ``u_bank1``
         ``tone_ready`` (in)
south    ``hclk``, ``hresetn``, ``hsel``, ``haddr[12:0]``,       90  met2   863.42 to 1,383.68,
         ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,                       under channel A
         ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``,
         ``hreadyout``, ``hresp``, ``irq``
=======  ====================================================  ====  =====  ==========================

The north and south regions are the width of channel A. The west region spans
the two ring SRAMs and the stack channel between them, and the east region the
two FFT banks and the stack channel between them. The pin placer
chooses each pin's position inside its region, and places ``tone_clk`` with the
tone bus as one ordered group. Position of every pin (the pin map that ``make
handoff-check-lef`` writes from the abstract), run 034:

=====  =====  ===========================================================================
edge   layer  pins, position along the edge in um (from the west end, or the south end)
=====  =====  ===========================================================================
north  met2   ``scan_out[7:0]`` 850.24 to 1,050.80; ``clk_core`` 1,108.76; ``rst_n``
              1,152.00; ``scan_mode`` 1,170.40; ``scan_in[7:0]`` 1,395.80 to 1,402.24;
              ``scan_en`` 1,403.16
west   met3   ``afe_data[15:0]`` 1,165.71 to 1,202.43; ``afe_frame`` 1,177.95;
              ``afe_valid`` 1,180.67; ``afe_clk`` 1,199.71
east   met3   ``tone_valid`` 1,459.47; ``tone_first`` 1,460.83; ``tone_last`` 1,462.19;
              ``tone_ready`` 1,463.55; ``tone_index[5:0]`` 1,464.91 to 1,471.71;
              ``tone_line[4:0]`` 1,473.07 to 1,478.51; ``tone_data[31:0]`` 1,479.87 to
              1,523.39; ``tone_clk`` 1,490.75
south  met2   ``htrans[1:0]`` 813.44 to 895.32; ``haddr[12:0]`` 841.04 to 1,081.16;
              ``hwrite`` 841.96; ``hresetn`` 847.48; ``hsize[2:0]`` 874.16 to 877.84;
              ``hresp`` 890.72; ``hready`` 893.48; ``hsel`` 894.40; ``hreadyout`` 899.00;
              ``hrdata[31:0]`` 960.64 to 1,370.04; ``hwdata[31:0]`` 1,059.08 to
              1,369.12; ``hclk`` 1,120.72; ``irq`` 1,129.00
=====  =====  ===========================================================================

The pin map that the same target writes from run 040's abstract equals run
036's line for line, and run 040's abstract equals run 036's byte for byte.

Each forwarded clock leaves the edge among the pins of its bus: ``afe_clk`` at
1,199.71 um inside the AFE bus's 1,165.71 to 1,202.43 um, and ``tone_clk`` at
1,490.75 um inside the tone bus's 1,459.47 to 1,523.39 um, so the chip's wires
from the clock pin and from the bus pins to the neighbor can be matched. In
run 030 ``tone_clk`` left the edge about 660 um south of its bus; the pin
constraints now hold it in the bus's group.

Clocks
------

``clk_core`` (79.488 MHz) enters on the north edge and ``hclk`` (50 MHz,
asynchronous to it) on the south edge. Inside, two divider flops on a short
branch next to the ``clk_core`` pin divide it by 2 (``clk_h``) and by 4
(``clk_q``). Every ``clk_q`` rising edge is also a ``clk_h`` and a
``clk_core`` rising edge. The block forwards both divided clocks to its
neighbors, which time their side of each bus against that clock at its pin.

==========  ====  ==========================  =================  ==========  ==================
clock       side  source                      from ``clk_core``  frequency   neighbor
==========  ====  ==========================  =================  ==========  ==================
afe_clk     west  ``clk_q`` through the       divided by 4       19.872 MHz  AFE interface
                  bypass mux ``u_mux_q``                                     block
tone_clk    east  ``clk_h`` through the       divided by 2       39.744 MHz  FEQ
                  bypass mux ``u_mux_h``
==========  ====  ==========================  =================  ==========  ==================

Both forwarded clocks stop low while ``rst_n`` is low, after a full last high
phase, and are low from the fourth ``clk_core`` rising edge after ``rst_n``
falls. In ``scan_mode`` the bypass muxes pass ``clk_core``, so both carry the
shift clock.

The timing views give each forwarded clock as an arc from ``clk_core``, which
carries the divider and the block's clock tree. The chip defines each as a
generated clock on the instance's output pin, divided by 4 or 2 from the clock
at its ``clk_core`` pin, and ``rxfe_func.sdc`` does this for it.

Clock trees
~~~~~~~~~~~

The trees of release 1.2 (run 040), counted in its final database by cell name
and type, are described below. Release 1.3's trees differ: there is no delay
chain at the ``clk_core`` root, ``clk_h`` and ``clk_q`` are ``clk_core`` through
phase gates, and the dividers drive only the forwarded clocks. Their cells have
not been counted on run 045's database.

- ``clk_core``: the pin on the north edge (1,108.76 um) drives four cells
  beside it: the divider branch's buffer (``clk_core_divider``), the two
  delay buffers of the scan bypass paths (``clk_bypass_h``, ``clk_bypass_q``)
  and the first of a delay chain of four cells (``clk_core_delay_3`` to
  ``_0``, about 1.2 ns at ss) that holds the ``clk_core`` tree back by what the
  dividers and bypass muxes add to the divided trees. Six root buffers at the
  north edge drive four levels of ``clkbuf_16`` into the channels (17, 17, 56
  and 175 at levels 4 to 1) and 411 leaf buffers; 1,046 small buffers and
  delay cells pad the early branches, and 17 more sit ahead of leaf buffers. The 558 clock gates (``sdlclkp_4``,
  cloned next to their registers) hang on the lower levels; 290 ``clkbuf_16``
  behind gates drive their registers, and 19 delay cells ahead of gates and one
  ahead of a gate's ``clkbuf_16`` keep the gated registers of the crossings in
  the window. The eight gates of the
  FFT's odd buffer (``u_fft.u_post``) hang on a level-2 repeater's net, since
  the skew ECO took out the level-1 buffer that fed only them.
- Divider branch: ``clk_core_divider`` (``clkbuf_8``) clocks the two divider
  flops (``u_clkgen.divide_h``, ``u_clkgen.divide_q``) beside the pin, ahead
  of the delay chain. Each divided clock leaves through its scan bypass mux
  (``u_mux_h``, ``u_mux_q``), whose other input is the bypass delay buffer, and
  drive buffers at the north edge.
- ``clk_h``: 148 cells, across channel A and east to the tone bus; the
  register that launches the tone bus handshake (``u_tone.u_bus.stage_taken``)
  has a padding cell of its own, a twin of the one ahead of its former leaf,
  and the gate ``_85352_`` a ``clkbuf_1`` ahead of its clock pin.
- ``clk_q``: 26 cells, along the north edge to the west strip (intake).
- ``afe_clk`` and ``tone_clk`` each leave through a ``clkbuf_8`` beside their
  pin, on the west and east edges. In release 1.3 each is fed from its bypass
  mux by a chain of its own: ``afe_clk`` by a ``clkbuf_1`` and two
  ``clkbuf_16`` (at the mux and at x 567 um), ``tone_clk`` by four ``clkbuf_16``
  (at the mux, then at x 1,608, 2,097 and 2,573 um) across the north of the die
  to its pin, and the mux takes the divider flop's output directly (run 045).
- ``hclk``: 15 cells from the south pin into the AHB logic under channel A. In
  ``scan_mode`` its mux (``u_mux_ahb``) takes a level-2 ``clk_core`` buffer.

Insertion and skew at ss and ff (own clock-tree check, ``make clock-report``,
run 045, the flow's final extraction):

=====================  ======================  ======================  =====================
clock                  ss insertion (ns)       ff insertion (ns)       skew ss / ff (ns)
=====================  ======================  ======================  =====================
``clk_core``           2.976 to 3.355          1.147 to 1.356          0.379 / 0.209
``clk_h``              3.081 to 3.441          1.188 to 1.311          0.361 / 0.123
``clk_q``              3.092 to 3.239          1.185 to 1.300          0.147 / 0.115
``hclk``               1.317 to 1.522          0.506 to 0.565          0.205 / 0.060
``afe_clk`` pin        2.926                   1.071
``tone_clk`` pin       3.404                   1.265
=====================  ======================  ======================  =====================

The specification allows 3.5 ns to the ``clk_core`` registers and 4.0 ns to
the divided ones and the forwarded clock pins at ss, and 0.6 ns of skew in each
domain. Every domain and both forwarded clock pins are within their limits.
The ``tone_clk`` pin read 4.469 ns at ss in run 044, where its port buffer
stood 1,881 um from the pin and the mux took the divider's output through four
repair buffers; the port session of run 045 mended both (*RXFE release 1.3*).
The latest ``clk_core`` sink at ss is ``u_tone.u_queue.entry_line[27][1]``, the
latest ``clk_h`` sink ``u_symsync.symbol_phase[0]`` and the latest ``clk_q``
sink ``u_intake.slot[5]``. The skew ECO of run 044 made 66 padding cells on
late ``clk_core`` branches smaller or took them out, to bring those branches
within 3.40 ns on its own extraction. In release 1.2 (run 040) the same check
read ``clk_core`` 4.18 to 4.75 ns and ``clk_h`` up to 4.96 ns. The views carry
these figures: the chip's tree for ``clk_core`` sees the block as its
``clk_core`` pin with these latencies inside the arcs.

=================================================================  =====================  =================================
figure at ss                                                       specification's limit  run 045, own clock-tree check
=================================================================  =====================  =================================
insertion delay to ``clk_core`` registers                          3.5 ns                 2.976 to 3.355 ns
insertion delay to ``clk_h`` and ``clk_q`` registers               4.0 ns                 3.081 to 3.441 ns
insertion delay to the ``afe_clk`` pin                             4.0 ns                 2.926 ns
insertion delay to the ``tone_clk`` pin                            4.0 ns                 3.404 ns
=================================================================  =====================  =================================

The forwarded clocks' arcs in the views (``afe_clk`` and ``tone_clk`` from
``clk_core``, rising edge) are written without driving cells, since the chip
brings its own; the own check times the block with its sign-off constraints,
which drive ``clk_core`` through a ``sky130_fd_sc_hd__buf_4`` (on run 034's
database at ss: 4.17 ns to ``afe_clk`` with the driving cell, 3.83 ns without).
In run 045's ss view the ``tone_clk`` pin has 4.2 fF of capacitance and its
rising arc is 3.22 ns with the constraints' 50 fF load; run 044's view gave the
pin 0.424 pF, the wire from its port buffer, and about 4.33 ns with that load.
The ``tone_clk`` figures of the table of port timing below were read on run
040's layout, whose own check read the ``tone_clk`` pin at 4.22 ns at ss
against 3.404 ns now, so on this layout they move by about 0.8 ns; the views
are the figures to use. The other arcs of run 045's views were not read out
for these notes.

Crossings and fixed timings
---------------------------

Registers on ``clk_core`` and on the divided clocks exchange data directly,
since every ``clk_q`` and ``clk_h`` rising edge is also a ``clk_core`` rising
edge. The requirements bound the difference between launch and capture
arrivals on every such path at 0.5 ns. The own crossing report (``make
crossing-report``, run 045) lists every ``clk_core`` to ``clk_h`` and
``clk_core`` to ``clk_q`` path in both directions at ss and ff, with each
capture register's arrival, its launching registers' earliest and latest
arrivals and the farthest launch:

======  =====  =========================  =====================================================
corner  paths  worst difference (ns)      over 0.5 ns
======  =====  =========================  =====================================================
ss      4,232  0.447                      none (worst: the ``clk_core`` gate ``_84848__clone_3``
                                          launched from ``u_tone.u_bus.stage_taken`` on
                                          ``clk_h``; release 1.2, run 040: 0.470 ns)
ff      4,232  0.189                      none
======  =====  =========================  =====================================================

The crossing-arrival reports in ``handoff/`` are the same check run in the
hand-off, on its own extraction of each corner: 0.460 ns at ss and 0.182 ns at
ff, none over 0.5 ns.

Hold on these crossings at ff is the requirements' known risk, since it sees
the whole difference between the trees. Worst hold slack of each direction at
ff in functional mode (``make handoff-timings``, run 045, extracted as sign-off
extracts; scan data pins are left out, since ``scan_en`` is held low in
``func`` and sign-off times the chains in ``shift``):

======================  =====  ==========  ================================================================
crossing                paths  hold (ns)   path
======================  =====  ==========  ================================================================
``clk_core`` to clk_h     229  +0.095      ``u_sched.load_pilot_imag[11]`` to ``u_symsync.pilot_imag[11]``
``clk_h`` to clk_core      62  +0.120      ``u_symsync.snap_timing[4]`` to ``u_sched.writeback_data[4]``
``clk_core`` to clk_q       0              no register path
``clk_q`` to clk_core     426  +0.121      ``u_intake.capture_data[14]`` to ``u_intake.ring_wdata0[30]``
======================  =====  ==========  ================================================================

In release 1.2 (run 040) these read +0.077, +0.242 and +0.291 ns. The hold
sessions after the skew ECO of run 044 aim at 0.08 ns at ff on the repair's
estimate of the wires. The block's worst hold in sign-off is given in the
release record, *RXFE release 1.3*, Sign-off.

The architecture fixes two timings, which the same target reports at ss on the
final database (functional constraints, sign-off's extraction):

- The TEQ adds the lane sum into its 40-bit accumulator in one core cycle:
  the 40 register-to-register paths into ``u_teq.accumulator`` have at least
  2.386 ns of setup slack at ss in run 045 (worst from ``u_teq.sum_clear`` to
  bit 38; data arrives 12.248 ns after the launching edge, 14.634 ns required).
- A sample reaches the ring two core cycles after its ``clk_q`` capture edge
  (four allowed): the capture register to the ring write register (one core
  cycle, 16 endpoints) has 9.785 ns of slack at ss, and the ring write register
  to the ring SRAMs' port 0 (the next core edge, 84 pins) 8.531 ns (run 045). The
  intake latency test (``make intake-unit``, *RXFE specification*, Intake)
  checks the cycle count on the RTL: 307 samples, each written 2 core cycles
  after its capture edge, and it fails on RTL with three more register stages
  ahead of the write (5 cycles).

Interface budgets
-----------------

The block is signed off against these budgets with every input driven by a
``sky130_fd_sc_hd__buf_4`` and every output loaded with 20 fF (50 fF on
``afe_clk`` and ``tone_clk``). Minimum delays are 0 ns. The chip's side of each
interface must fit in what the budget leaves.

==================  ===============================  ====================  =====================  ==========
interface           ports                            reference             input delay (ns)       output
                                                                                                  delay (ns)
==================  ===============================  ====================  =====================  ==========
AFE sample bus      ``afe_frame``, ``afe_valid``,    ``afe_clk`` at its    22.0
                    ``afe_data``                     pin
tone bus            ``tone_valid``, ``tone_data``,   ``tone_clk`` at its   10.0 (``tone_ready``)  12.5
                    ``tone_index``, ``tone_line``,   pin
                    ``tone_first``, ``tone_last``,
                    ``tone_ready``
AHB-Lite            ``hsel`` to ``hready`` in,       mean ``hclk``         8.0                    9.0
                    ``hrdata`` to ``irq`` out        arrival at the
                                                     block's registers
scan ports in func  ``scan_mode``, ``scan_en``,      mean ``clk_core``     0.001                  0.001
                    ``scan_in``, ``scan_out``        arrival at the
                                                     block's registers
scan shift          every input, ``scan_out``, the   mean ``clk_core``     15.0                   15.0
                    tone bus and AHB outputs         arrival at the
                                                     block's registers
==================  ===============================  ====================  =====================  ==========

For example, an AFE sample launched on a rising edge of ``afe_clk`` at the pin
must reach ``afe_data`` no later than 22 ns after that edge, and the block takes
it 50.322 ns after it. For the AHB ports the reference lies inside the block,
so the budget at the pin is the one above shifted by the mean ``hclk`` latency
to the block's registers: in run 040, 1.42 ns at ss, 0.77 ns at tt and 0.50 ns
at ff from the ``hclk`` pin (sign-off's clock figures).

``rst_n`` and ``hresetn`` assert asynchronously and carry no hold check. The
block bounds each from its pin to every register at 12.5 ns, one core period,
and ``rxfe_func.sdc`` gives the chip's path to each pin the same bound.

The clocks are signed off with these setup uncertainties, and 50 ps of hold
uncertainty on every clock. Cells and nets are derated by 5% for on-chip
variation, and the SRAMs, whose views are typical only, by 10%.

=============================  ===========  =========================
clock                          period (ns)  setup uncertainty (ns)
=============================  ===========  =========================
``clk_core``                   12.5805      0.3774
``clk_h``, ``tone_clk``        25.161       0.7548
``clk_q``, ``afe_clk``         50.322       1.5097
``hclk``                       20.0         0.600
``clk_core`` in scan shift     50.0         1.5
=============================  ===========  =========================

The views give, for every input, its setup and hold time against the clock at
its pin and, for every output, its delay from that clock (``make
handoff-check-models`` lists every figure). The ports of the AFE and tone
buses are related to ``clk_core`` in the views; the table gives them also
against the forwarded clock at its pin: the view's setup figure plus the
forwarded clock's rising arc above, and its hold and output figures less that
arc (the forwarded edge at the pin comes that much after the ``clk_core`` edge
at its pin). Run 040, worst figure of each group, from the figures that ``make
handoff-check-models`` lists; against run 036's views the figures of the table
moved by at most 0.06 ns at either corner, and any single figure of the views
by at most 0.33 ns (``tone_data[12]`` at ss):

======================================  =================  =================  ==================
figure                                  reference          ss                 ff
======================================  =================  =================  ==================
AFE inputs, setup                       ``afe_clk`` pin    1.87 ns            0.57 ns
AFE inputs, hold                        ``afe_clk`` pin    -1.20 ns           -0.41 ns
``tone_ready``, setup                   ``tone_clk`` pin   2.18 ns            0.78 ns
``tone_ready``, hold                    ``tone_clk`` pin   -1.10 ns           -0.36 ns
tone bus outputs, delay                 ``tone_clk`` pin   2.31 to 2.93 ns    0.76 to 1.01 ns
AHB inputs, setup                       ``hclk`` pin       up to 5.23 ns      up to 1.51 ns
                                                           (``haddr[12]``)    (``haddr[12]``)
AHB inputs, hold                        ``hclk`` pin       up to 0.07 ns      up to 0.09 ns
                                                           (``hready``)       (``hsel``)
AHB outputs, delay                      ``hclk`` pin       2.23 to 2.77 ns    0.76 to 0.95 ns
``hresetn`` to the AHB registers        ``hclk`` pin       2.03 ns            0.79 ns
======================================  =================  =================  ==================

A positive setup or hold is what the chip's path must leave at the pin; a
negative hold means that the data may change that much before the clock edge
at the pin.

Timing views and chip constraints
---------------------------------

The Liberty views are of the functional mode, one corner each. Each is written
in an OpenROAD session of its own, with only that corner's cell library and
parasitics loaded, because a session with several corners gives the fast view
the slow corner's clock-to-output delays and so hides hold misses at the chip.
The session stops if any other corner's library is loaded. The SRAMs have only
a typical view in the kit, which every corner's session reads, so any arc that
passes through an SRAM is an estimate.

The views carry no derate and no clock uncertainty, so the chip applies its
own. They are written from the functional constraints without driving cells,
since a driving cell on the clock port would be counted into every arc.

Every port of the views is related to ``clk_core`` or ``hclk``, the clocks that
enter on a pin. The ports on the divided clocks (the AFE and tone buses and the
forwarded clocks) are related to ``clk_core`` too. ``rxfe_func.sdc`` therefore
gives the paths between the forwarded clocks and those ports the forwarded
clock's period in ``clk_core`` cycles, and the setup uncertainty that the block
uses for that clock. The chip sources it once for each instance, after its own
clocks::

    set rxfe_clock core_clk
    foreach rxfe_instance {u_rxfe0 u_rxfe1} {
      source views/rxfe_func.sdc
    }

Here ``core_clk`` stands for the chip's clock at the two ``clk_core`` pins.
Clocks that the file makes take the instance's name as a prefix (for example
``u_rxfe0_afe_clk``).

The views are checked against the flat block at every corner. Each input's
setup and hold figure and each output's latest and earliest delay must lie
within 50 ps of the same figure of the routed block with its parasitics. The
check must also reject its own bad input, a slow view with one arc 20% slower.
Note that the views do not carry the release of ``rst_n`` into the ``clk_h``
and ``clk_q`` reset synchronizers. ``rst_n`` is asynchronous, and the chip
bounds it as ``rxfe_func.sdc`` says.

In scan shift the chip reads each instance flat, as its final netlist with the
SPEF of the corner read under the instance's path, and sources
``rxfe_shift.sdc`` for each instance in the same way. The block then runs every
register on ``clk_core`` through its bypass muxes.

Reset sequence
--------------

``rst_n`` resets the ``clk_core``, ``clk_h`` and ``clk_q`` domains, and
``hresetn`` the AHB bus state machine. Both may be asserted at any time,
asynchronously. ``rst_n`` is released into each clock domain through a
two-flop synchronizer, so the chip needs no synchronizer of its own for it.
``clk_core`` must run while ``rst_n`` is low and for a few cycles after it
rises, because the dividers stop and restart on ``clk_core`` edges and not on
the reset itself.

===============================================  =================================================
event                                            result
===============================================  =================================================
``rst_n`` falls                                  every core, ``clk_h`` and ``clk_q`` register is
                                                 reset. ``afe_clk`` and ``tone_clk`` finish their
                                                 high phase and are low from the fourth
                                                 ``clk_core`` rising edge. ``tone_valid`` is low,
                                                 samples are ignored, and the AHB slave answers
                                                 core registers and windows with ERROR. SRAM
                                                 contents are kept.
``rst_n`` rises                                  the dividers and the phase counter restart
                                                 together on the sixth ``clk_core`` rising edge
                                                 after ``rst_n`` rises. AHB accesses to core
                                                 registers and windows get ERROR if their address
                                                 phase is at the first to fourth ``hclk`` edge at
                                                 which ``rst_n`` is high, and are served from the
                                                 fifth. No AFE slot is taken before the first
                                                 ``afe_frame``, which is seen from the third
                                                 ``afe_clk`` rising edge after the clocks restart.
``hresetn`` low, ``rst_n`` high                  only the AHB bus state machine is reset.
                                                 Processing and configuration go on, and an access
                                                 already passed to the core is completed there.
``hresetn`` rises                                an access in the first ``hclk`` cycle after it is
                                                 served.
===============================================  =================================================

After both resets, software enables lines and commits taps as *RXFE
interface* describes.

Supply pins and grid
--------------------

The block has one supply, ``VDD``, and one ground, ``VSS``, both at the core
voltage of the corner (1.60, 1.80 and 1.95 V). Each is a ring on met4 and met5
around the core, 5 um wide, the two rings 2 um apart and the inner one 2 um
outside the core. The rings are extended to the die edge, and their shapes are
the block's supply pins. The met4 sides reach the north and south edges and the
met5 sides the west and east edges, so the chip can meet the block on all four
sides.

=============  ======  ==========  =========  ======================================
layer          nets    width (um)  pitch      use
=============  ======  ==========  =========  ======================================
met1           both    0.48        row        cell rails
met4           both    1.6         27.14 um   straps north to south, vias to met1
met5           both    1.6         27.2 um    straps east to west, vias to met4
met4 and met5  both    5.0         none       ring, the block's supply pins
=============  ======  ==========  =========  ======================================

The SRAMs' ``vccd1`` and ``vssd1`` pins are tied to ``VDD`` and ``VSS``
inside the block, where the met5 straps cross their met4 supply pins. The chip
connects its grid to the ring on met4 at the north and south edges and on met5
at the west and east edges of each instance.

The specification allows 3% of static drop per rail for the block at ss, with
each SRAM counted at 8 mW. Because the drops of the chip's grid and the block's
grid add, the chip's share is what its own limit leaves after the block's
figure. Block drop, measured by sign-off from the ring in run 040: 1.15% on VDD
and 1.07% on VSS (18.5 mV and 17.1 mV, both at ``u_ring1``), with each SRAM at
8 mW.

Power at the workload, from sign-off's power check on run 040 (ss, functional
mode, activity of the 32-line workload run of the bench, 2.53 ms): 164.5 mW,
of which 121.4 mW are the SRAMs (as their views give them and at 8 mW of
standby each), 21.7 mW the clock network, 12.3 mW the registers, 9.2 mW the
logic and 0.6 mW leakage. The SRAM figures are estimates: the kit gives the
SRAMs a typical view only.

Keep-outs and halos
-------------------

The band of about 20 um between the die edge and the core holds only the supply
ring and the pins' access, and no cell of the block is placed there. The chip
reaches every pin from outside the outline on the pin's own layer. Inside the
block, the SRAMs carry keep-outs of their own, which the abstract's full
obstruction already covers, so the chip sees none of them.

=====================================  ==========================================================
keep-out or halo                       extent
=====================================  ==========================================================
die edge to core                       about 20 um on every side, ring and pin access only
cells around each SRAM                 10 um, no standard-cell rows
routing around each SRAM               1 um on met1 and met2
channels between stacked SRAMs         soft placement blockage, pin wires and buffers only
=====================================  ==========================================================

The chip must not place its own cells or route inside the outline. A placement
halo for the chip's cells around each instance, and the spacing between the two
instances, are not fixed yet (see Open items).

Scan hook-up
------------

Each instance has 8 scan chains of about equal length, from ``scan_in[k]`` to
``scan_out[k]`` on its north edge. Every register is a scan flop, and every
clock gate is a ``sky130_fd_sc_hd__sdlclkp`` with its test enable on
``scan_en``. ``scan_mode`` drives the clock bypass muxes, which put the
``clk_h``, ``clk_q`` and ``hclk`` registers on ``clk_core``, the reset bypass
muxes, which take the resets from the pins, and the divider stop, which it
holds off.

==============  ========================================================================
port            use
==============  ========================================================================
scan_mode       high for the whole test, in shift and capture
scan_en         high in shift, low in capture. Every scan flop takes its scan input and
                every clock gate is open while it is high
scan_in         chain inputs, one for each chain
scan_out        chain outputs, each driven through a buffer from a ``clk_core`` flop
clk_core        the only clock of the test, 20 MHz in shift
rst_n, hresetn  held high for the whole test, because in ``scan_mode`` they reach the
                registers directly
==============  ========================================================================

In test every scan flop takes its input on the rising edge of ``clk_core`` at
the pin. A chain that moves from one clock tree to another does so through a
lockup latch (``sky130_fd_sc_hd__dlxtn``), which is open while ``clk_core`` is
low. While the clock is high the latch holds the previous bit, so the first
flop of the later tree takes that bit on its rising edge even if its tree lags
by up to half a cycle. The new bit passes in the low phase, so the latch adds no
shift cycle. ``rxfe_scan.txt`` gives each chain's segments with the tree, the
clock port and the edge of their flops, and each lockup latch with its tree and
the phase in which it is open.

The chip can bring out each instance's chains to chip pins, 16 chains in all,
or join chain ``k`` of the first instance to chain ``k`` of the second, 8
chains of twice the length. In the second case ``scan_out[k]`` of one instance
feeds ``scan_in[k]`` of the other across two clock trees, so the chip must put
a lockup latch (``sky130_fd_sc_hd__dlxtn``, clocked from the first instance's
``clk_core`` and open while it is low) between them, unless shift-mode timing
shows that the hop holds without it.

====================================================================  =================================
figure (``rxfe_scan.txt``)                                            value
====================================================================  =================================
chains and their lengths                                              run 040 (as run 034): 8 chains, 932 flops each and 933 on chain 7; 7,457 scan flops of 7,457
segments, lockup latches, and the clock port and edge of each         run 040 (as run 034): chain 0 runs clk_q (25), the two divider flops (clk_core), hclk (142), clk_h (363) and clk_core (400) flops with a lockup latch after each of the first four; chains 1 to 7 are all clk_core; every flop takes its scan input on the rising edge of clk_core
tree of the first and last flop of each chain                         run 040 (as run 034): clk_q first on chain 0, clk_core first on the others, clk_core last on all eight
clock gates with their test enable on ``scan_en``                     run 040 (as run 034): 558 of 558
====================================================================  =================================

The chains were shifted in simulation with the layout's delays (``make
handoff-shift``, run 040): OpenSTA writes the SDF of the final database with
each corner's parasitics, and Icarus Verilog annotates it on the kit's cell
models with their timing paths. 128 bits went through each of the 8 chains at
20 MHz at ss and at ff. Every cell's delays are annotated; of the wire delays,
those into the clock network, the scan path, and the scan-enable and
scan-mode nets (19,268 at ss), since the functional wires, which the scan muxes
deselect in shift, do not reach a shifted bit and Icarus annotates wires
slowly. The SRAMs' delays are left out, since their models have no timing
paths and no SRAM is on a chain. The same target with one scan flop given 60
ns from clock to output (``make handoff-shift-bad``) breaks that flop's chain
and only that one (run 040: chain 4, with the other seven passing). Sign-off
times shift at every corner: worst hold +0.066 ns at ff.

The cell order of every chain, from ``scan_in`` to ``scan_out``, is in
``rxfe_scan_chains.csv``, with the netlist's cell names. The description is
traced from the final database through the scan inputs of its cells, and each
cell's clock is traced back to its port. It is held to the report that scan
stitching writes, chain by chain, with every cell on the same clock.

Open items
----------

The block is signed off by the sign-off command (run 045, SIGNOFF PASS). What
the project's own checks leave open at ss is listed here with its figure; it is
a pending row in ``signoff/pending``.

=============================================================  =================================================================================================================================================
item                                                           figure, run 045
=============================================================  =================================================================================================================================================
local density after every repair                               over: 76.7% in the densest 50 um bin (60% is the project's bar), in channel B
=============================================================  =================================================================================================================================================

Insertion delay, skew and the crossing window meet their limits in release 1.3
(see Clock trees and Crossings and fixed timings); in release 1.2 (run 040)
insertion missed in every domain (``clk_core`` 4.18 to 4.75 ns, ``clk_h``
4.96, ``clk_q`` 4.50, ``afe_clk`` 4.18, ``tone_clk`` 4.22 ns at ss). The hold
sessions after the skew ECO leave the block's worst hold at +0.074 ns at ff in
sign-off (release 1.2: +0.066 ns).

The other open items do not depend on the layout.

- The views are of the functional mode. A chip that signs off scan shift on
  views rather than flat needs shift-mode views, which are not written yet.
- A placement halo for the chip's cells around each instance, and the spacing
  between the two instances, are to be agreed with the chip floorplan.
- The chip's share of the static drop, and its supply feed points on the ring,
  are to be agreed with the chip's grid.
- Whether the chip joins the two instances' chains, and where it places the
  lockup latch between them, is the chip's choice.
- The views give ``VDD`` and ``VSS`` as plain pins, as the timing-model writer
  does, without supply groups.
