Run route-3: detailed routing to the end, the clock tree across macro pairs, and an ECO stage
===========================================================================================

Four clones ran after run signoff-2, each with 7 threads. None reached GDS in this
record; what each showed is below, with the tool's own lines.

.. list-table::
   :header-rows: 1

   * - clone
     - commit
     - stages built
     - what it decided
   * - G
     - e11e324 (detailed routing without a pass cap); synthesis to global routing
       reused from run signoff-2, whose stage inputs hash the same
     - detailed routing, stopped in its 16th pass
     - the router's passes stall at 241 violations; a cap of 14 passes
   * - H
     - e691f5f (G plus the clock-tree changes below); synthesis to placement reused
       from run signoff-2
     - clock tree, global routing, detailed routing to its fifth pass
     - the clock-tree changes: better timing at global routing, fanout limit met
   * - I
     - 1a7167d (H with the cap of 14 passes and the ECO stage); clock tree and
       global routing reused from H, whose stage inputs hash the same
     - detailed routing onwards, started at 18:12 and not finished at the time of
       this record
     -
   * - I2, I3
     - 8accd40 (I with a region adjustment of 1.0 on Metal2 and Metal4 over the
       macros), then a029ee0 (obstructions in its place); clock tree reused from H
     - the first global route of each, stopped there
     - neither changed the routing resources or the global routes; both taken out
       again (commit 6a18460)
   * - I4
     - d8f16da (6a18460 with forty rounds of congestion repair at the first global
       route in place of ten); clock tree reused from H
     - global routing, stopped during its repair once the first route had ended
     - no overflow after 12 rounds: forty rounds in the flow
   * - I5
     - 5760d40 (the flow of I4, with its comments), brought to 9dee094 in global
       routing (a change of the ECO stage only); clock tree reused from H
     - global routing onwards, started at 18:52; 47,368 violations after the first
       detailed pass, and not finished at the time of this record
     -

Detailed routing without a cap (G)
----------------------------------

The guides of run signoff-2, routed without a pass limit. Violations after each
pass, and the pass's time::

   pass          0       1       2      3      4     5     6     7     8     9    10    11    12    13    14
   violations 46198   27802   25958   3342   1254   647   487   388   346   325   292   273   241   241   241
   minutes     31.5    28.1    28.8   15.5    7.1   4.7   3.0   1.6   3.8   4.5   3.9   3.6   3.9   5.7   5.7

At 64 passes the run would have taken about five more hours, so it was stopped in
the 16th pass. The router's report after the 10th pass has 292 markers, 271
shorts and 21 spacing, all on Metal4, all over the SRAMs of the tap banks and the
southern sample-buffer pair (x from 550 to 1300 um, y from 1100 to 1400 um), on
eight nets::

   violation type: Short
       srcs: net:net7862 net:VSS
       bbox = (1102.4600, 1174.5950) - (1102.6600, 1177.4050) on Layer Metal4
   violation type: Short
       srcs: net:net7857 inst:u_tap_bank\[0\].u_sram.u_macro
       bbox = (1114.6200, 1184.6750) - (1114.6600, 1187.9050) on Layer Metal4

Diagnosis: global routing leaves 48 overflowing tiles (16 on Metal2 and 32 on
Metal4), all over the macro rows, and the guides of each of the six nets that the
report names most often (``net7862``, ``net2366``, ``net7857``, ``net1875``,
``net12136``, ``u_comb1.product_sub[0]``) run vertically over a macro row on Metal2
or Metal4 for 150 um or more. One of them, ``net7862``, has guides on Metal4 from y = 1080 to 1267 um at
x = 1102 um, over ``u_tap_bank[0]``, and on Metal2 from 1260 to 1426 um over
``u_smp_buf[3]``. The detailed router cannot route them there without a short to
a supply pin, and no later pass removes those shorts.

Fix: ``flow/detail_route.mk`` stops the router after 14 passes (commit 1a7167d).

Two attempts to keep the global routes off the macros changed nothing. A region
adjustment of 1.0 on Metal2 and Metal4 over each macro but a 10 um rim (I2), and
then routing obstructions over the same boxes (I3), gave the same routing resources
as H to the track::

   Metal2     Vertical       722948        531490          26.48%
   Metal4     Vertical       729566        678088          7.06%

and I2's first global route the same overflow and demand as H to the unit
(16 tiles on Metal2, 32 on Metal4, 700,770 in all). The macros' own obstructions
already leave no capacity there: the eight nets cross the macro rows as overflow,
which ten rounds of congestion repair with ``-allow_congestion`` leave in place.
Both changes were taken out again.

With forty rounds allowed at the first global route (I4), the overflow was gone
after the 12th round::

   [INFO GRT-0102] Start extra iteration 12/40
   [INFO GRT-0096] Final congestion report:
   Total          2530431        701458           27.72%             0 /  0 /  0

The first global route now has forty rounds (``flow/route.mk``, commit 5760d40);
the incremental routes of the repair keep ten. Clone I5 runs this flow from the
clock tree of H onwards. Its global routing, repair included, ended without
overflow, with timing a little worse than H's, whose routes crossed the macro rows::

   Total          2530431        701458           27.72%             0 /  0 /  0
   worst slack max -1.153
   worst slack min 0.081
   tns max -76.88

Clock tree across macro pairs (H)
---------------------------------

In run signoff-2 the routed ``clk_core`` tree had 4.63 ns of insertion and 2.59 ns
of skew at the slow corner. The latest sink, ``u_smp_read.sample_word[81]``, sits
behind the clock gate ``u_smp_read.u_word_gate``, which the tree builder placed at
(947, 2079) um, north of the pair ``u_smp_buf[1]``/``u_smp_buf[2]``, while it placed
the gate's root buffer at (947, 1769), south of it. No layer crosses a pair
north-south (Metal2 and Metal4 are blocked, Metal3 and Metal5 run east-west), so
the routed wire went round the pair through the west band. OpenSTA on the
signoff-2 database::

   Net u_smp_read.u_word_gate.gated_clock
    Wire capacitance: 0.243-0.243
     1    0.260    1.639    1.233   10.120 ^ u_smp_read.u_word_gate.u_cell/GCLK (sg13g2_slgcp_1)

The leaf buffer that drives that gate sat south of the pair with all three of its
loads north of it, and one leaf buffer drove the clock pins of both
``u_smp_buf[1]`` and ``u_smp_buf[2]``, whose centres lie 147 um apart back to back,
within the macro cluster diameter of 150 um. Four small gated trees had a root
buffer driving its 32 leaf buffers (fanout limit 8), because the tree builder puts
no buffer on an H-tree segment shorter than the buffer distance.

Fixes (commits 7f9ebf8 and e691f5f):

- after the tree, ``flow/clock_sides.tcl`` moves each tree cell whose connections
  would run round a macro to the one of a few candidate points that is cheapest in
  wire with the detours counted; 27 cells moved in clone H;
- macro clusters span at most 100 um;
- ``flow/clock_fanout.tcl`` splits the loads of a tree buffer over 8 into groups of
  at most 8, each behind one more buffer; 16 buffers in clone H.

Figures, clone H against run signoff-2, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - H
   * - ``clk_core`` insertion and skew after the tree and its repair, placement
       parasitics (``check_clock_tree.py`` on ``4_cts.odb``)
     - 3.167 ns, 0.999 ns
     - 3.027 ns, 0.865 ns
   * - setup after repair at global routing
     - -1.143 ns, TNS -119.39 ns
     - -0.948 ns, TNS -66.44 ns
   * - hold after repair at global routing
     - -0.512 ns
     - +0.078 ns
   * - overflowing tiles at global routing
     - 48
     - 48
   * - tree buffers over the fanout limit of 8
     - 4
     - 0

The clock tree still misses insertion and skew at the slow corner on the placement
estimate. Of 6,837 ``clk_core`` sinks in H, 1% lie under 2.245 ns and 1% over
2.672 ns; the 28 sinks over 2.8 ns hang on a few leaves, such as
``clkbuf_leaf_83_clk_core_regs``, whose input wire from a level-4 buffer with seven
loads spread over 5,372 um of wire takes 0.8 ns. Not yet addressed.

The late sinks hang on the level-4 buffer ``clkbuf_4_15_0_clk_core_regs``, which
the side moves put in the west band at (561, 2022) um, between its three leaf loads
south of the pair ``u_smp_buf[1]``/``u_smp_buf[2]`` and its three north of it, each
600 to 1,100 um away. On placement parasitics its wire to
``clkbuf_leaf_84_clk_core_regs`` takes 0.410 ns and arrives with 0.862 ns of slew,
and the leaf then takes 0.313 ns. Two repairs were tried on a copy of H's
``4_cts.odb`` and measured by ``check_clock_tree.py``; neither is in the flow:

.. list-table:: ``clk_core`` insertion and skew in ns, placement parasitics
   :header-rows: 1

   * - tree
     - slow
     - typical
     - fast
   * - H as built
     - 3.027, 0.865
     - 2.162, 0.649
     - 1.687, 0.594
   * - ``repair_clock_nets -max_wire_length 300`` after the moves (252 buffers in
       139 nets)
     - 3.625, 1.254
     - 2.422, 0.863
     - 1.746, 0.642
   * - one buffer half way along each tree wire over 500 um (58 buffers)
     - 3.091, 0.857
     - 2.110, 0.598
     - 1.582, 0.498

The second repair meets both limits at the typical and fast corners but not at the
slow one, where ``u_smp_buf[3]/B_CLK`` becomes the latest sink (3.091 ns), and it
raises ``clk_smp`` skew at slow from 0.484 to 0.694 ns. The tree needs its branches
split by side of each macro pair before they are balanced, which neither repair does.

H was stopped in its fifth detailed pass, since without a cap it could not end
within the working day, and its clock tree and global routing were reused by run I.

ECO stage on the routed database
--------------------------------

``flow/eco.tcl`` (``make eco``, between detailed routing and fill) reads
``5_2_route.odb``, times it on parasitics extracted by OpenRCX, repairs slew,
capacitance, setup and hold, then hold as the shift mode times it, legalizes only
new and resized cells, reroutes the nets whose pins changed or moved, repeats
antenna repair, places the fill cells and writes ``5_4_eco.odb``.
``flow/eco_report.tcl`` then times the result with the func constraints in a
session of its own.

It was tried on the routed database of run signoff-2 (two detailed passes, so with
22,970 routing violations), up to and not including the reroute::

   [INFO FLW-0961] ECO before: setup worst -3.689 ns, 498 endpoints; hold worst -0.501 ns, 76 endpoints; slew 147, capacitance 25
   [INFO FLW-0961] ECO func repaired, estimated: setup worst -3.061 ns, 114 endpoints; hold worst -0.162 ns, 1 endpoints; slew 112, capacitance 24
   [INFO FLW-0961] ECO shift hold, estimated: setup worst -3.061 ns, 107 endpoints; hold worst -1.402 ns, 53 endpoints; slew 112, capacitance 22
   [INFO FLW-0961] ECO shift hold repaired, estimated: setup worst -3.061 ns, 107 endpoints; hold worst -0.162 ns, 1 endpoints; slew 112, capacitance 22
   [INFO FLW-0962] ECO: 2382 nets to reroute

The shift-mode hold before repair (-1.402 ns) matches the sign-off's -1.42 ns of
run signoff-2 at the slow corner. The reroute, the antenna rounds and the fill of
the ECO stage have not yet run on any database; run I is the first to reach them.
The sign-off timing of run signoff-2 stays the last sign-off figure.

End of clones I and I5
----------------------

Neither clone finished: their build folders were gone at the start of the next
working session, before either had reached GDS, and nothing of their detailed
routing was kept beyond the figures above. Run signoff-3 repeats the flow of I5 from
synthesis in one clone (commit ec2f6fe, whose only flow change is the thread count);
its clock tree and global routing came out equal to H's and I5's to the picosecond.
