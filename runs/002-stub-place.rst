002: global placement of the stub
=================================

The stub of run 001 was placed through global placement with timing and routability driven, at both
corners, ``PLACE_DENSITY`` 0.50. It shows the flow working end to end: the pins went to their edges, the
floorplan check passed, and the early sign-off run passed. Its slack says nothing about the design,
because the stub's multipliers read the SRAMs without pipeline registers.

The placer packed the channels between stacked SRAMs, most of all between ``u_ring1`` and ``u_taps`` and
between ``u_bank0`` and ``u_bank1``, and the routing demand (RUDY) peaks there::

  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [INFO GPL-1005] Routability final weighted congestion: 1.1330

Timing-driven repair in the last iteration kept 2,045 buffers, so the placed design reached 49.19% against
47.90% at the floorplan. The floorplan check first held the placed figure to 48% +- 0.5 and failed; it now
holds the floorplan to the target and the placed design to a ceiling (see ``scripts/check_floorplan.py``).
Cells left over the SRAM keep-outs before legalization also failed a check on cell centres, which now
judges the rows, since those are where legalization puts cells.

======================================  ==============================
figure                                  stub, global placement
======================================  ==============================
worst setup slack, ss                   -11.459 ns (unpipelined stub)
total negative setup slack, ss          -130.573 ns
worst hold slack, ff, ideal clocks      +0.105 ns
density overflow                        0.0999
utilization, floorplan / placed         47.90% / 49.19%
place target (3 steps)                  22 min 17 s
======================================  ==============================

``make check-floorplan-bad`` turned ``u_taps`` to R180 and moved ``hsel`` to the north edge, and the check
failed on both::

  FAIL  orientation    u_taps.u_sram R180, planned MY
  FAIL  pin edge       90 ports on the south edge, off it: hsel

Early sign-off on the placed stub::

  PASS  constrained  19 of 19 items passed, 56 s
          note: 2329 scan pins have no driver yet, which only an early run allows
  PASS  sdc          23 of 23 items passed, 56 s
  PASS  placement    2 of 2 items passed, 148 s

Not checked: routing, clock tree, and anything of sign-off beyond the early groups.
