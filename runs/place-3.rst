Run place-3: channel fences, the compact column again, and straddling cells moved west
==================================================================================

Run place-2 traced the step from -0.481 ns after the tree to -5.458 ns on the first global
routes (slow corner, maximum RC) to nets that straddle a back-to-back SRAM pair, and left one
idea untried: choose each channel's logic from the data flow rather than let the placer fill
the channels. This run tries that with channel fences (``flow/channel_fence.tcl``), runs the
compact column of run floorplan-1 again with the present settings, and then moves the cells
of each straddling net west of its pair after global placement (``flow/straddle_move.tcl``).
The fences and the compact column were not taken; the move was, at commit dc39200.

What the fences do
------------------

Before global placement (``flow/pre_global_place.tcl``), a breadth-first search from each
channel's two SRAMs follows every signal net of at most ``CHANNEL_FENCE_FANOUT`` = 16 pins (so
not clocks, resets, scan enable or broadcast selects). A cell belongs to a channel when it lies
within ``CHANNEL_FENCE_DEPTH`` connections of that channel's SRAMs and no other channel's SRAMs
lie within one more connection; a cell of one channel then has no neighbour of another. Each
channel becomes an exclusive region (the whole channel between the SRAMs' halos, from the
column's west end to the core's east edge) for its cells, in place of the soft blockage of
``flow/macro_place.tcl``; every other cell is kept in the west band. After global placement
(``flow/post_global_place.tcl``) the regions are removed and the soft blockages restored, then
the scan chains are stitched as before.

Cells and area that the search gives (signoff-6's netlist, 1,000,760 um2 of movable cells;
channel 0 is the northern sample-buffer pair, 2 the tap banks, 3 the interference banks):

.. list-table::
   :header-rows: 1

   * - depth
     - channel 0
     - channel 1
     - channel 2
     - channel 3
   * - 1
     - 710 cells, 12,425 um2
     - 710, 12,425
     - 561, 9,694
     - 690, 16,065
   * - 2
     - 846, 13,648
     - 846, 13,648
     - 1,984, 80,536
     - 1,064, 19,964
   * - 3
     - 990, 14,617
     - 990, 14,617
     - 5,230, 118,905
     - 1,476, 28,720

Method
------

Each trial ran ``make -f flow/flow.mk cts`` in a clone of commit 77419d1 with the hooks on
make's command line (``PRE_GLOBAL_PLACE_TCL``, ``POST_GLOBAL_PLACE_TCL``,
``CHANNEL_FENCE_DEPTH``, ``CHANNEL_FENCE_FANOUT=16``, ``CHANNEL_FENCE_HALO=5``), 4 threads,
from signoff-6's synthesis and floorplan. The tree database was then judged as in run
place-2: one global route with the flow's capacities and congestion allowed, no repair, slow
corner with maximum RC, func constraints with the test pins free, propagated clocks.
Straddling nets are counted as in place-2 (cells on both sides of a pair within the x span of
both SRAMs). The baseline is signoff-6's own databases (place-1's settings, 12 threads).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (signoff-6)
     - depth 1
     - depth 3
   * - global placement: wire length (HPWL at overflow 0.10 to 0.11)
     - 3.71 m
     - 4.53 m
     - 5.71 m
   * - straddling nets after global placement
     - 244
     - 9
     - 42
   * - straddling nets after the tree
     - 339
     - 26
     - 98
   * - legalization after the tree's repair: total displacement, HPWL growth
     - 46,234 um, 1%
     - 379,080 um, 8%
     - not read
   * - setup after the tree, slow at maximum RC, placement estimate
     - -0.481 ns, TNS -24.9 ns, 221 endpoints
     - -4.558 ns, TNS -591.9 ns, 896
     - -6.609 ns, TNS -731.3 ns, 1,146
   * - first global route: wire length
     - 6.642 m
     - 8.669 m
     - 11.698 m
   * - first global route: overflowing tiles (Metal2, Metal3, Metal4, Metal5, all)
     - 145, 27, 476, 18, 666
     - 47, 70, 105, 258, 480
     - 11,506, 27,926, 26,175, 18,505, 84,112
   * - setup on the global routes, slow at maximum RC
     - -5.458 ns, TNS -280.4 ns, 668 endpoints
     - -3.368 ns, TNS -617.9 ns, 1,004
     - -13.202 ns, TNS -2,493.8 ns, 1,603

Depth 2 stopped in global placement with GPL-0307 (divergence: "Current overflow is low and
increasing relative to minimum, and the HPWL has significantly worsened"). A fourth placement,
depth 1 with the west 200 um of each channel left open to all cells (``CHANNEL_FENCE_OPEN=200``,
cells at SRAM pins in that part left free), stopped in the timing-driven iteration of global
placement with ``[CRITICAL RSZ-2008] buffering pin _217935_/X: wire step options empty``.

What the figures say
--------------------

The fences do what they were meant to do: at depth 1 the straddling nets fall from 339 to 26
after the tree, and the worst slack on the global routes from -5.458 to -3.368 ns. But the
west band then holds about 0.95 mm2 of cells in about 1.48 mm2, the placed wire length grows
by 22% and the routed by 31%, legalization after the tree's repair moves cells eight times as
far, and the failing endpoints on the global routes rise from 668 to 1,004 (TNS -617.9 against
-280.4 ns). The worst depth-1 paths are no longer long wires but deep adder logic in the first
transform (``u_fwht1.step[2]`` to ``u_fwht1.part_i[12]``, 27 gates of size 1 at slews of 0.3 to
0.7 ns), which the repair after the tree did not reach. The tree stage's own summary read
-0.569 ns: it was printed after the last legalization without a new estimate of the wires,
and the flow now estimates them again first (commit e4baa31). At depth 3 the tap-bank channel takes 119,000 um2 of cells, which then pull the
logic that they feed east, and wire length and overflow grow past any use.

So the fences trade the straddling detours for a crowded west band, and on the total the trade
is a loss; the fences are not taken.

Compact column again
--------------------

Run floorplan-1 had packed the column north with channels of 120 and 200 um and judged it
after the tree, with the RTL of the freeze and without timing-driven placement. Its 200 um
column ran again here at the present RTL and settings (``flow/macro_place.tcl`` of that run,
``MACRO_CHANNEL=200``, same method, 4 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (signoff-6)
     - column of 200 um channels
   * - global placement: wire length (HPWL at overflow 0.11 to 0.12)
     - 3.71 m
     - 3.28 m
   * - straddling nets after global placement, after the tree
     - 244, 339
     - 235, 330
   * - setup after the tree, slow at maximum RC, placement estimate
     - -0.481 ns, TNS -24.9 ns, 221 endpoints
     - -0.804 ns, TNS -38.4 ns, 240
   * - first global route: wire length, overflowing tiles
     - 6.642 m, 666
     - 6.281 m, 6
   * - setup on the global routes, slow at maximum RC
     - -5.458 ns, TNS -280.4 ns, 668 endpoints
     - -8.833 ns, TNS -616.0 ns, 687

The compact column routes almost without overflow and with shorter wires, but its placer
straddles the pairs as often, and its worst paths on the global routes are again the first
combiner's finger products (``u_comb1.u_finger[0].u_unit.i_by_q_high[5]``, -8.833 ns). So the
shape of the column does not remove the straddling nets; they come from the placer filling
whatever channel room it has with logic whose nets cross a pair.

The placed picture of depth 1 is ``runs/place-3-fenced.png`` (macros red, cells blue, pins
green): the channels hold only the cells at the SRAM pins, the west band is full.

Straddling cells moved west
---------------------------

``flow/straddle_move.tcl`` runs after global placement, ahead of the scan stitching (both from
``flow/scan_stitch.tcl``, the flow's hook after global placement). For each net of at most 60
pins with cells in the channels on both sides of a pair, the channel cells of one side (the
side with fewer, as long as none of them has a pin on an SRAM net, since those stay at the
SRAM pins) move to 10 um west of the pair's west end, at their own height. A moved cell then
stands in the west band and can straddle no pair; its other nets grow along its channel,
where the horizontal layers are free. Legalization and the placement repair follow as usual.

On signoff-6's netlist the move took 169 cells in its first round, from 238 straddling nets
to 77 (the rest have a cell at an SRAM pin on both sides), in 90 s. The trial ran the hook from
make's command line in a clone of e4baa31 (4 threads, same code as committed, with its two
settings then read from the environment), judged as above:

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (signoff-6)
     - cells moved west
   * - straddling nets after global placement (after the move), after the tree
     - 244, 339
     - 77, 232
   * - setup after the tree, slow at maximum RC, placement estimate
     - -0.481 ns, TNS -24.9 ns, 221 endpoints
     - -0.916 ns, TNS -38.7 ns, 268
   * - flow's setup after the tree (its own summary, both corners; the trial's with the new
       estimate after the last legalization of commit e4baa31, the baseline's without)
     - -0.108 ns, TNS -0.42 ns
     - -0.701 ns, TNS -9.17 ns
   * - first global route: wire length
     - 6.642 m
     - 6.705 m
   * - first global route: overflowing tiles (Metal2, Metal4, all)
     - 145, 476, 666
     - 167, 175, 396
   * - setup on the global routes, slow at maximum RC
     - -5.458 ns, TNS -280.4 ns, 668 endpoints
     - -2.109 ns, TNS -227.9 ns, 626

The worst endpoints on the global routes are now ``u_tap_bank[1]`` A_DIN[16] (-2.109 ns),
the second combiner's ``finger_q[24..30]`` (-1.69 to -1.82 ns) and ``u_smp_buf[2]`` B_ADDR[6]
and [7]; the first combiner's finger products, the worst class of the baseline, are no longer
among the first fifteen. The tree's estimate is 0.4 ns worse than the baseline's, which the
repair at global routing has to make up, but the step from the tree to the global routes is
1.2 ns instead of 5.0 ns.

The placement repair and the tree stage add straddling nets again (77 after the move, 133
after the placement repair, 232 after the tree): their buffers and resized cells are placed
where the placer left room. A second move in the tree stage, after its repair and before its
last legalization, was judged the same way (``flow/post_cts.tcl`` changed in a trial clone
from the first trial's placement, 4 threads): it moved 65 more cells (149 straddling nets to
85), but with no repair after it the tree's estimate fell to -3.187 ns (TNS -73.2 ns, 300
endpoints), and on the global routes it gave -2.223 ns, TNS -235.9 ns on 625 endpoints with
287 overflowing tiles and 168 straddling nets, no better than the single move. It was not
taken; a move ahead of the tree's repair was not tried.

The placed picture with the move is ``runs/place-3-moved.png``; the compact column's is
``runs/place-3-compact.png``.

The placement and tree databases of the trial stay in the build cache of its clone with the
content hashes of commit dc39200, so that a run of that commit can start at global routing.
