RXFE integration notes
======================

RXFE is hardened as one flat block, top module ``rxfe``, and the chip places
two instances of it, one for each group of 32 lines. This note is for the chip
team. It says what we deliver, how the block meets the chip at its edge, and
what the chip must do for each instance. What the block does at its ports is in
*RXFE interface*, and its clocks, resets and floorplan are in *RXFE
specification*.

This is a draft. It holds the facts that the specification, the interface and
the constraints fix. Every figure that depends on the layout is marked *to be
filled from the final run*, and will be taken from the reports that ``make
handoff`` writes on the final database.

Views
-----

Every view is built from the final database of the block by one command,
``make handoff``, which reads the final files of the flow as they stand and
starts no flow step. The small views carry a first line saying that they are
generated and by which command.

========================  ===============================  =======================================
view                      file                             contents
========================  ===============================  =======================================
layout                    ``rxfe.gds``                     the final GDS, fill included
abstract                  ``rxfe.lef``                     outline, pins, obstructions
timing                    ``rxfe_ss_100C_1v60.lib``,       functional mode, one view per corner,
                          ``rxfe_tt_025C_1v80.lib``,       from the routed block with parasitics
                          ``rxfe_ff_n40C_1v95.lib``        extracted at that corner
netlist                   ``rxfe.v``, ``rxfe.pg.v``        final netlist without and with supply
                                                           pins; taps and fill left out
parasitics                ``ss_100C_1v60.spef`` and the    one SPEF per corner (maximum, nominal
                          other two corners                and minimum RC), extracted as sign-off
                                                           extracts them
constraints               ``rxfe_func.sdc``,               what the chip reads for each instance
                          ``rxfe_shift.sdc``               in each mode
scan                      ``rxfe_scan.txt``,               chains, lockup latches, clocks, scan
                          ``rxfe_scan_chains.csv``         enables, cell order
========================  ===============================  =======================================

The release record lists the size and SHA-256 checksum of the GDS, the netlists
and the SPEF files (``make handoff-record``): *to be filled from the final
run*.

Outline and pins
----------------

The outline is fixed at RTL freeze: 3,080.62 x 2,200.48 um. The abstract
obstructs met1 to met5 over the whole outline, because the block routes signals
on all five layers and its grid uses met4 and met5. The chip routes nothing
across the block.

Signal pins sit on the die edge, on met2 along the north and south edges and on
met3 along the west and east edges. Each edge carries one interface, so the chip
brings each neighbor's bus to one side.

=======  =====================================================  ======================  =================
edge     ports                                                  neighbor                span (um)
=======  =====================================================  ======================  =================
north    ``clk_core``, ``rst_n``, ``scan_mode``, ``scan_en``,   chip clock, reset and   to be filled from
         ``scan_in[7:0]``, ``scan_out[7:0]``                    test control            the final run
west     ``afe_clk`` (out), ``afe_frame``, ``afe_valid``,       AFE interface block     to be filled from
         ``afe_data[15:0]``                                                             the final run
east     ``tone_clk`` (out), ``tone_valid``,                    FEQ                     to be filled from
         ``tone_data[31:0]``, ``tone_index[5:0]``,                                      the final run
         ``tone_line[4:0]``, ``tone_first``, ``tone_last``,
         ``tone_ready`` (in)
south    ``hclk``, ``hresetn``, ``hsel``, ``haddr[12:0]``,      AHB fabric              to be filled from
         ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,                                   the final run
         ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``,
         ``hreadyout``, ``hresp``, ``irq``
=======  =====================================================  ======================  =================

The position of every pin along its edge is in the pin map that the abstract's
check writes (``make handoff-check-lef``). Note that the forwarded clock of
each bus should leave the edge close to its bus, because the neighbor's capture
margin includes the skew of the chip's wires between them.

Supply pins and grid
--------------------

The block has one supply, ``VDD``, and one ground, ``VSS``, both at the core
voltage of the corner. Each is a ring on met4 and met5 inside the die edge (5 um
wide, 2 um apart, 2 um outside the core), and the ring itself is the supply pin.
Its met4 sides reach the north and south edges and its met5 sides the west and
east edges, so the chip can meet the block on all four sides. Inside, met4
straps run north to south (1.6 um every 27.14 um) and met5 straps east to west
(1.6 um every 27.2 um). The SRAMs' ``vccd1`` and ``vssd1`` pins are tied to
``VDD`` and ``VSS`` inside the block.

The specification allows 3% of static drop per rail for the block at ss, with
each SRAM counted at 8 mW. Since the drops of the chip's grid and the block's
grid add, the chip's share is what its own limit leaves after the block's
figure. Block drop, measured by sign-off from the ring: *to be filled from the
final run*.

Keep-outs and halos
-------------------

The margin of about 20 um between the die edge and the block's core holds only
its supply ring and the pins' access, and no cell of the block is placed there. The chip must
reach every pin from outside the outline on the pin's own layer, and connect its
grid to the ring on all four sides. The block's SRAMs have their own keep-out
and routing halo inside the block, which the abstract covers. A placement halo
for the chip's cells around each instance is not fixed yet (see Open items).

Clocks
------

``clk_core`` (79.488 MHz) enters on the north edge and ``hclk`` (50 MHz,
asynchronous to it) on the south edge. Inside, the block divides ``clk_core`` by
2 (``clk_h``) and by 4 (``clk_q``). It forwards ``clk_q`` to the AFE interface
block as ``afe_clk`` and ``clk_h`` to the FEQ as ``tone_clk``, and both
neighbors time their side of the bus against that clock at its pin. The
forwarded clocks stop low while ``rst_n`` is low.

The timing views give each forwarded clock as an arc from ``clk_core``, which
carries the block's divider and clock tree. The chip defines each as a
generated clock on the instance's output pin, divided by 4 or 2 from the clock
at its ``clk_core`` pin, and ``rxfe_func.sdc`` does this for it.

=============================================  ======================  ==========================
figure at ss                                   specification's limit   measured
=============================================  ======================  ==========================
insertion delay to ``clk_core`` registers      3.5 ns                  to be filled from the
                                                                       final run
insertion delay to ``clk_h``, ``clk_q``        4.0 ns                  to be filled from the
registers and to the forwarded clock pins                              final run
``afe_clk`` and ``tone_clk`` after                                     to be filled from the
``clk_core`` at the pins                                               final run
clock insertion that the views give for                                to be filled from the
``clk_core`` and ``hclk`` (least and most)                             final run
=============================================  ======================  ==========================

Interface budgets
-----------------

The block is signed off against these budgets with every port driven by a
``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF (50 fF on ``afe_clk`` and
``tone_clk``). The chip's side of each interface must fit in what the budget
leaves. Minimum delays are 0 ns.

==================  =================================  ==================  ======================  ===========
interface           ports                              reference           input (ns)              output (ns)
==================  =================================  ==================  ======================  ===========
AFE sample bus      ``afe_frame``, ``afe_valid``,      ``afe_clk`` at its  22.0
                    ``afe_data``                       pin
tone bus            ``tone_valid``, ``tone_data``,     ``tone_clk`` at     10.0 (``tone_ready``)   12.5
                    ``tone_index``, ``tone_line``,     its pin
                    ``tone_first``, ``tone_last``,
                    ``tone_ready``
AHB-Lite            ``hsel`` to ``hready`` in,         mean ``hclk``       8.0                     9.0
                    ``hrdata`` to ``irq`` out          arrival at the
                                                       block's registers
scan, functional    ``scan_in``, ``scan_en``,          ``clk_core``        0.0                     0.0
mode                ``scan_mode``, ``scan_out``
scan shift          every port                         mean ``clk_core``   15.0                    15.0
                                                       arrival at the
                                                       block's registers
==================  =================================  ==================  ======================  ===========

For example, an AFE sample launched on a rising edge of ``afe_clk`` at the pin
must reach ``afe_data`` no later than 22 ns after that edge, and the block takes
it 50.322 ns after it. For the AHB ports the reference lies inside the block,
so the budget at the pin is the one above shifted by the mean ``hclk`` latency
to the block's registers, which the views carry: *to be filled from the final
run*.

The views give, for every input, its setup and hold time against the clock at
its pin and, for every output, its delay from that clock. At ss and ff: *to be
filled from the final run* (``make handoff-check-models`` lists them).

Timing views and chip constraints
---------------------------------

The Liberty views are of the functional mode, one corner each, and were written
each in a session with only that corner's libraries and parasitics loaded. They
carry no derate and no clock uncertainty, so the chip applies its own, and were
written from the functional constraints without driving cells, since a driving
cell on the clock port would be counted into every arc.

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

The views are checked against the flat block at every corner: each input's
setup and hold figure and each output's latest and earliest delay must lie
within 50 ps of the same figure of the routed block with its parasitics. The
check's own bad input is a slow view with one arc 20% slower, which it must
reject. Note that the views do not carry the release of ``rst_n`` into the
``clk_h`` and ``clk_q`` reset synchronizers; ``rst_n`` is asynchronous, and the
chip bounds it as ``rxfe_func.sdc`` says.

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
``clk_core`` must run while ``rst_n`` is low, so that the forwarded clocks stop
after a full high phase and the dividers restart in step.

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
``rst_n`` rises                                  the dividers restart on the third core edge after
                                                 the core reset releases. AHB accesses to core
                                                 registers get ERROR up to the fourth ``hclk``
                                                 edge at which ``rst_n`` is high, and are served
                                                 from the fifth. No AFE slot is taken before the
                                                 first ``afe_frame``.
``hresetn`` low, ``rst_n`` high                  only the AHB bus state machine is reset.
                                                 Processing and configuration go on, and an access
                                                 already passed to the core is completed there.
``hresetn`` rises                                an access in the first ``hclk`` cycle after it is
                                                 served.
===============================================  =================================================

After both resets, software enables lines and commits taps as *RXFE
interface* describes.

Scan hook-up
------------

Each instance has 8 scan chains of about equal length, from ``scan_in[k]`` to
``scan_out[k]`` on its north edge. Every register is a scan flop, and every
clock gate is a ``sky130_fd_sc_hd__sdlclkp`` with its test enable on
``scan_en``. ``scan_mode`` sets the clock bypass muxes, which put the ``clk_h``,
``clk_q`` and ``hclk`` registers on ``clk_core``, and the reset bypass muxes,
which take the resets from the pins. A chain that moves from one clock tree to
another does so through a lockup latch.

Shift runs at 20 MHz on ``clk_core`` with ``scan_mode`` and ``scan_en`` high.
The tester must hold ``rst_n`` and ``hresetn`` high throughout, because in
``scan_mode`` they reach the registers directly.

The chip can bring out each instance's chains to chip pins, 16 chains in all,
or join chain ``k`` of the first instance to chain ``k`` of the second, 8
chains of twice the length. In the second case ``scan_out[k]`` of one instance
feeds ``scan_in[k]`` of the other across two clock trees, so the chip must put
a lockup latch (``sky130_fd_sc_hd__dlxtn``, open while the first instance's
clock is low) between them, unless shift-mode timing shows that the hop holds
without it.

=======================================  ========================================================
figure                                   value
=======================================  ========================================================
chains and their lengths                 to be filled from the final run (``rxfe_scan.txt``)
lockup latches and the clock of each     to be filled from the final run (``rxfe_scan.txt``)
chain segment
clock of the last flop of each chain     to be filled from the final run (``rxfe_scan.txt``)
clock gates with their test enable on    to be filled from the final run (``rxfe_scan.txt``)
``scan_en``
=======================================  ========================================================

The cell order of every chain, from ``scan_in`` to ``scan_out``, is in
``rxfe_scan_chains.csv``, with the netlist's cell names. The description is
traced from the final database and held to the report that scan stitching
writes, chain by chain.

Open items
----------

- The block is not signed off yet. The views will be rebuilt from the final
  run, and the figures above filled from it.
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
