006: three lanes, placed
========================

After the first synthesis at four lanes (66,535 cells against the 37,000 estimate) the lane count moved
to three, the nearest the plan allows, and the bench passed again on cases regenerated for 12 taps.
This run took that RTL (commit 03c1a03, variant ``final``) through synthesis, floorplan and global
placement with the flow as it stood at commit 3a17d4a, on 4 threads.

Synthesis gave 54,350 cells, 387,358 um2 without the SRAMs, 7,275 flip-flops and 153 ``sdlclkp``
clock gates. The outline that 48% utilization at 1.4:1 gives::

  cells with scan flops      432898 um2
  macros                    2657733 um2
  core                      6590909 um2 (3047.96 x 2162.40 um, 795 rows)
  die                       3088.44 x 2205.92 um, aspect 1.4001

Global placement took 62 minutes. Setup at ss in ``func`` missed by 3.17 ns, and 79 of the 82 failing
endpoints were inside the FFT's complex multiplier::

  setup worst slack -3.173 ns, total negative -142.447 ns
  hold worst slack 0.064 ns, total negative 0.000 ns
  u_fft.u_multiply.x_imag_operand[6] -> u_fft.u_multiply.imag_real[31]   -3.17 (VIOLATED)

The other three were ``u_fft.u_post.u_split.f_real[15:16]`` (-0.32 ns) and ``u_sched.overrun_event``
(-0.30 ns). Timed on the synthesized netlist with no wires, the multiplier's product stage took 8.8 ns,
so most of the miss is wire between cells that the placer spread over channel B. The multiplier summed
its nine Booth rows with a chain of adders in one cycle; commit daa0f34 replaces that with a carry-save
tree and one add, with the same latency and bit-identical results.

The floorplan check, run on this database after moving the divider flops under the ``clk_core`` pin
(commit 3d7d47e), passes every item; the dividers lie 80.7 um from the pin against a limit of 92 um.
Utilization of the floorplan is 47.84%.

Not run here: detailed placement, clock trees and routing.
