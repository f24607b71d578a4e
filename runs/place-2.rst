Run place-2: nets that straddle a macro pair, and trials against them
===================================================================

Run signoff-6 reproduced run place-1 after the tree (-0.108 ns, TNS -0.42 ns by the
flow's estimate), but its setup repair at global routing started from -2.238 ns, TNS
-177.1 ns on 448 endpoints, and ended at -1.722 ns, TNS -75.2 ns on 253 (flow log of
``5_1_grt``). This run looks for the cause of that step on signoff-6's own databases
and judges five placements against it. None of them landed.

Method
------

Each figure below comes from one OpenROAD session on a ``4_cts.odb``: the global-route
capacities of ``flow/fastroute.tcl`` and ``flow/pre_global_route.tcl``, one global route
of ten congestion rounds with congestion allowed and no repair, then the slow corner with
maximum RC (``flow/parasitics.tcl``) on the global routes, func constraints with the test
pins free, propagated clocks. A net *straddles* a pair when it has cells on both sides of
two back-to-back SRAMs within the span of x that both cover: the SRAMs block Metal2 and
Metal4 there, and Metal5 runs east and west, so such a net must go round the pair.
Trials ran at 3 to 5 threads from signoff-6's synthesis (same netlist, 52.96% at the
floorplan).

The cause
---------

At global routing the worst endpoints of signoff-6's tree database are the product
registers of finger 2 of the first combiner (-5.458 ns), against -0.481 ns by the
placement estimate at maximum RC. Their path, in the tool's own lines::

    Fanout      Cap     Slew    Delay     Time   Description
         7    0.136    0.120    0.200    3.559 ^ wire39153/X (sg13g2_buf_8)
         2    0.385    4.965    3.525    7.084 ^ _216207_/X (sg13g2_xor2_1)
         1    0.004    0.572    0.559    7.644 v _216238_/Y (sg13g2_nand2_1)
         1    0.329    4.903    1.859    9.503 ^ _216239_/Y (sg13g2_o21ai_1)
         2    0.015    0.192    1.320   10.823 ^ place29769/X (sg13g2_buf_8)
    ...
                                        -5.458   slack (VIOLATED)

``_216207_`` stands at (1183.7, 1115.1) um, just below ``u_tap_bank[0]``, and its far
load at (1186.1, 1417.5) um, just above ``u_smp_buf[3]``: 302 um apart, with the
tap-bank and sample-buffer pair between them. Its global route runs east to the die
edge, north to the pair's back gap, west along the gap to x = 569 um, north past the
pair's west end and back east, about 1.9 mm, hence 0.385 pF on a ``sg13g2_xor2_1``.

On the same database 339 nets straddle a pair. The global placement before any repair
already had 339 when each pair's span is taken from its westmost end (151 across the
tap-bank and sample-buffer pair, 111 across the interference and tap-bank pair, 77 across
the two sample-buffer pairs), so the global placer makes them. Their worst slack at
global routing:

.. list-table::
   :header-rows: 1

   * - straddling nets
     - count
   * - all
     - 339
   * - on a failing path (slack below 0)
     - 93
   * - slack below -0.5 ns
     - 52
   * - slack below -1.0 ns
     - 25

Among the 25 worst are the nets of the two worst classes: the finger-2 products of the
first combiner (nets down to -5.458 ns) and the second combiner's ``finger_q`` through its
``select_interference_q[38..41]`` registers (-1.817 ns), with buffers that the placement
repair put along such nets. Which of the other failing classes (tap-bank data inputs,
regenerator pairs) pass through a straddling net was not traced. The straddling nets are also where the first
global route overflows: its 666 overflowing tiles (Metal4 476, Metal2 145) lie mostly
over the SRAMs at x 900 to 1,000 um, where the router took the straight way across a pair
through tiles of no capacity, so for those nets the global-route estimate is still short
of the detailed route.

Trials
------

*East corridor* (``flow/macro_place.tcl`` with the column 120 or 240 um west of the
core's east edge, the channel blockages ending at the macros): nets could then pass a
pair at either end.

*Open channels* (no soft blockage in the channel interiors, which ``flow/macro_place.tcl``
has kept free of logic since run route-2): more room for the logic, at the risk of more
straddling nets.

*Routability-driven placement off* (``GPL_ROUTABILITY_DRIVEN=0`` on the make command line):
the routability mode inflates cells where its estimate of demand is high, which counts
the straddling nets' boxes over the west band and may push logic into the channels.

*Straddling cells released*: after global placement, the cells of each straddling net
that stand in a channel were released and placed again in the west band, with the other
channel cells held. With an exclusive region over the channels and an incremental
placement, the region's overflow stayed at 0.64 while the wire length grew from 3.95 to
5.61 m, and it was stopped; with the channel cells fixed and hard blockages over the
channels, the incremental placement stopped with GPL-0305 (divergence) and a whole
placement reached 15.1 m at overflow 0.139, and was stopped. The west band alone cannot
hold the logic: with the channels closed, about 0.98 mm2 of movable cells would need
1.48 mm2 of rows, 66% against the placement density of 0.65.

.. list-table::
   :header-rows: 1

   * - figure
     - present column (signoff-6)
     - corridor of 120 um
     - open channels
     - routability off
   * - placed wire length after global placement
     - 3.961 m
     - 3.912 m
     - 4.180 m
     - 3.561 m
     - 3.886 m
   * - flow's setup after the tree
     - -0.108 ns, TNS -0.42 ns
     - -0.968 ns, TNS -13.28 ns
     - -1.045 ns, TNS -18.75 ns
     - -0.088 ns, TNS -0.23 ns
     - -0.374 ns, TNS -1.31 ns
   * - setup after the tree, slow at maximum RC, placement estimate
     - -0.481 ns, TNS -24.9 ns, 221 endpoints
     - -1.223 ns, TNS -67.4 ns, 335
     - -1.271 ns, TNS -84.2 ns, 362
     - -1.190 ns, TNS -28.7 ns, 147
     - -0.740 ns, TNS -21.5 ns, 187
   * - straddling nets after the tree
     - 339
     - 302
     - 237
     - 529
     - 380
   * - first global route: wire length
     - 6.642 m
     - 6.681 m
     - 7.451 m
     - 6.412 m
     - 6.584 m
   * - first global route: overflow (Metal2, Metal4, all)
     - 145, 476, 666
     - 442, 951, 1,447
     - 1,020, 2,617, 3,891
     - 131, 207, 370
     - 186, 286, 522
   * - setup on the global routes, slow at maximum RC
     - -5.458 ns, TNS -280.4 ns, 668 endpoints
     - -7.199 ns, TNS -631.4 ns, 947
     - -5.862 ns, TNS -538.7 ns, 722
     - -3.995 ns, TNS -405.4 ns, 769
     - -8.370 ns, TNS -447.5 ns, 671

The corridors moved the overflow into the narrowed west band beside the interference
and tap-bank pairs (x 300 to 600 um, y 600 to 800 um) and lost slack at every step, so
the column stays flush east. Open channels shortened the wires (3.561 against 3.961 m
placed, 6.412 against 6.642 m routed) and the overflow (370 against 666 tiles), and met
the tree's estimate, but the placer used the room to straddle more (529 nets): on the
global routes the worst slack was better (-3.995 against -5.458 ns) and the total worse
(-405.4 against -280.4 ns on 769 against 668 endpoints). The repair at global routing
works on the total, so the blockages stay. Without the routability mode the placer
straddled more as well (380 nets), and the global routes lost 2.9 ns of worst slack and
167 ns of total, so the mode stays on.

What follows
------------

The placer does not see that a pair blocks vertical wires, and the west band cannot take
the logic that it spreads into the channels. Keeping a net's cells on one side of a pair
therefore needs the logic of each channel to be chosen from the data flow (which unit
reads which SRAMs) rather than by the placer, or a column order in which the SRAMs that
one unit reads face each other. Neither was tried here. Until then the straddling nets
are repaired by buffering at global routing, as in signoff-6.

The placed picture of the 120 um corridor is ``runs/place-2-corridor.png`` (macros red,
cells blue, pins green).
