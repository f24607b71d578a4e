Run floorplan-1: a compact SRAM column against the present one
===============================================================

The present column fills the core height, so each of its four channels is 377 um
high and mostly a soft blockage, about 0.7 mm2 that holds no logic. Two trials packed
the column against the north core edge, next to the sample and seed pins, with
channels only as high as the pin strips need, and left the logic one region west of
and below the column (``flow/macro_place.tcl`` with a ``MACRO_CHANNEL`` setting and no
blockage in a channel no higher than two 60 um strips). Both ran the frozen RTL and
the flow settings of commit ee25c2e at 7 threads, from synthesis through the tree and
global routing, and are compared with run signoff-4 (commit a606250, the same RTL and
stage settings, 12 threads). Slack at maximum RC is the placement estimate of each
``4_cts.odb`` with ``flow/parasitics.tcl`` at the slow corner (one OpenROAD session,
func constraints with the test pins free, propagated clocks).

.. list-table::
   :header-rows: 1

   * - figure
     - present column (signoff-4)
     - channels of 120 um (floorplan-1 A)
     - channels of 200 um (floorplan-1 B)
   * - column height
     - 2,563 um
     - 1,533 um
     - 1,853 um
   * - placed wire length (HPWL after the tree)
     - 4.361 m
     - 3.685 m
     - 3.811 m
   * - setup after the tree, typical RC estimate
     - -0.448 ns
     - -1.281 ns
     - -1.699 ns
   * - setup after the tree, slow corner at maximum RC
     - -1.688 ns, 3,338 endpoints
     - -2.720 ns, 3,297 endpoints
     - -3.271 ns, 2,458 endpoints
   * - first global route
     - no overflow after 13 extra rounds, 6.510 m
     - 2,413 overflow after 40 rounds, 5.970 m
     - no overflow, 6.012 m
   * - setup after the repair at global routing, typical RC estimate
     - -0.927 ns
     - not reached
     - -1.571 ns

Trial A left 2,413 overflowing global-routing tiles, 2,302 of them of no capacity over
the macros between 1,400 and 1,800 um (the tap-bank pair and its neighbours), where
nets from the channel flip-flops to the logic below the column took the straight way
across the SRAMs. It was stopped after the first global route. Trial B's wider
channels routed without overflow, and its detailed router (7 threads) went through
36,332, 28,606, 27,489, 4,878, 2,027 and 1,402 violations in its first six passes
(27.5 to 6.3 minutes each) against 38,465, 30,824, 29,257, 4,243, 1,723 and 897 in
signoff-4 at 12 threads. It was stopped in its seventh pass.

Both compact columns shortened the wires by 8 to 15% but lost setup slack: the worst
paths moved to ``u_fwht2.best_pair`` and ``u_comb1.total_q`` (trial A, -2.720 ns at
maximum RC; trial B -3.271 ns) from ``u_tracker.delta_i`` and ``u_comb1.finger_i`` (-1.688 ns). The cause
was not traced further. Slack decides here, so the present column is kept, and the
trials' macro placement did not land. What did land from them is the frozen outline
in the floorplan hook, since the RTL changes after the freeze would otherwise resize
the die.

The placed picture of trial A is ``runs/floorplan-1-placed.png`` (macros red, cells
blue, pins green).

The floorplan check's new frozen-outline item was seen to fail on trial A's placed
database when a copy of the check held it to the die that the hook sizes for the
new RTL (1330.56 by 2661.12 um), and to pass with the frozen values.
