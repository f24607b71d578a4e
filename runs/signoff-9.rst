Run signoff-9: the global routing stage with the straddle move stopped by GRT-0229
=================================================================================

``make signoff FLOW_THREADS=12`` in the working checkout at commit ec517c8, the first run
with the straddle move of commit dc39200 (run place-3) to start its global routing stage
from the top. Synthesis, floorplan, placement and the tree were kept by their content
hashes; they are those of the place-3 trial (4 threads), which signoff-8 also used.
The stage stopped after 1 h 55 min 49 s with an error of the incremental global router and
wrote no database.

Figures
-------

Flow's own lines (``5_1_grt.log``); estimates from the global routes at the sign-off's RC
corners (``flow/parasitics.tcl``), over both corners.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - first global route (1,114 s)
     - 49 overflowing tiles (Metal2 28, Metal3 14, Metal4 5, Metal5 2), 6.802 m of wire,
       equal to signoff-8 (signoff-7 without the move: 460 tiles, 6.774 m)
   * - electrical repair on the global routes (204 s)
     - 51 slew and 20 capacitance misses; 69 buffers in 65 nets, 7 cells resized
   * - setup repair at global routing (3,894 s, hold repair included)
     - 464 endpoints, -3.474 ns, TNS -264.3 ns at the start; -1.308 ns, TNS -105.8 ns,
       302 endpoints at the end (signoff-7: -1.722 ns, TNS -75.2 ns, 253); 461 buffers,
       619 cells resized, 65 buffers removed; hold repair stopped at -0.466 ns on the scan
       input of ``u_regen.pair_q[32]`` (RSZ-0064)
   * - serial rebuffer cells removed, second repair without buffering (1,150 s)
     - 119 serial rebuffer cells named (``remove_buffers`` reported 184 buffers removed);
       -1.658 ns, TNS -109.8 ns, 186 endpoints; hold to +0.050 ns with 3 hold buffers
   * - incremental global route after the second repair
     - ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (126, 109)
       usage=65535 limit=2800``

The worst endpoint after the first setup repair is a product register of the first
combiner's finger multiplier (``u_comb1.u_finger[2].u_unit.q_by_q_high[12]``), after the
second that of the second combiner's finger sum (``u_comb2.finger_q[30]``), as in
signoff-6.

Diagnosis
---------

The error came from ``global_route -end_incremental`` in the hook after global routing
(``flow/post_global_route.tcl``), after the second repair and its legalization. A usage of
65535 on a 16-bit counter is an underflow: the router took a route off an edge that it had
not counted. signoff-6 and signoff-7 ran the same sequence on the netlist without the move
and passed it. The step was not reproduced, since that takes the two hours before it.

Fix
---

Commit bd25274 (global routing hook): after the second repair and its legalization, the
design is routed again as a whole (``global_route -congestion_iterations 40
-allow_congestion``; the first routes of this run took 1,114 s), in place of the incremental
route. The incremental route after the wire-length repair, which passed in signoff-6 and
signoff-7, falls back to the same whole route should it fail (FLW-0967). The run that
follows is signoff-10.

Serial rebuffer count
---------------------

``remove_buffers`` was given the 119 names of FLW-0921 and reported 184 buffers removed
(signoff-7: 126 names, 142 removed). Which further buffers it took was not read.
