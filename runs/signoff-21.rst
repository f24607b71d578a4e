Run signoff-21: a layout of the repaired RTL, sign-off without and with the ECO round
=====================================================================================

The RTL of run rtl-4 (commit e53f62b) laid out from synthesis in a clean clone with an empty
build folder (12 threads), and signed off on the detailed router's database without the ECO
round (``make signoff FLOW_ECO=0``, run ``signoff-21n``, on a copy of the routed stages), while
``make signoff`` with the ECO round went on from the same routed stages (run
``signoff-21``).

Stages to detailed routing
--------------------------

.. list-table::
   :header-rows: 1

   * - stage (slow corner, maximum RC)
     - signoff-21
     - signoff-17 (RTL of 56746be)
   * - synthesis
     - 1 min 13 s; 7,758 flops in 8 scan chains at placement
     - 7,708 flops
   * - utilization at the floorplan
     - 53.62% of the frozen core (1,022,173 um2 of cells)
     - 52.96%
   * - tree stage, after its repairs
     - -0.907 ns, TNS -11.36 ns, hold -0.060 ns; worst ``u_regen.pair_q``
     - -0.252 ns, TNS -0.75 ns
   * - first global routes
     - -1.713 ns, TNS -51.89 ns, 223 endpoints, hold -0.291 ns
     - -0.405 ns, TNS -10.08 ns, 97 endpoints
   * - end of the global routing stage
     - -1.327 ns, TNS -17.45 ns, 55 endpoints, hold -0.044 ns (17 min 17 s)
     - -0.133 ns, TNS -0.83 ns (9 min 18 s)
   * - detailed routing
     - 44 violations after 14 passes (48,870 after the first), 1 h 54 min
     - 11 after 14 passes, 56 min

Setup classes at the first global route (``scripts/analysis/grt_classes.tcl`` on
``4_cts.odb``, 3 threads): ``u_regen.code_select`` to ``u_regen.pair_q`` -1.652 ns (10
endpoints), ``u_comb1.clean_interference_q`` to ``u_comb1.finger_q`` -1.302 ns (14),
``u_regen.code_select`` to ``u_regen.pair_i`` -1.065 ns (13), ``u_tap_ctrl.snapshot_taps``
to the tap banks' inputs -0.598 ns (15), ``u_smp_read.stream_slot`` to
``u_regen.u_lookup`` -0.554 ns (24). The two worst classes are in units that the repairs
did not change. The sign-off's worst path shows the cause of the first
(``timing/func/slow_1p08V_125C/setup.rpt``)::

   Startpoint: u_regen.code_select[45]$_DFF_PN0_
   Endpoint: u_regen.pair_q[108]$_DFF_PN0_
        1  112.6940  2.2236  1.8026  4.6268 ^ _122756_/Y (sg13g2_a221oi_1)
        1  111.5309  0.2413  0.8556  5.4823 ^ wire36693/X (sg13g2_buf_4)

A single-strength AND-OR-invert drives 113 fF with a 2.22 ns slew, 1.80 ns of the path. The
slew is under the library's limit of 2.507 ns, so the electrical repair leaves the gate, and
the kit has no larger ``sg13g2_a221oi``, so sizing cannot help; the timing repairs put no
buffer right at its output. The tap-bank class comes from the repaired tap controller, whose
write data now selects per bank. No further layout was made to test a fix.

Sign-off without the ECO round (signoff-21n)
--------------------------------------------

``make signoff FLOW_ECO=0`` in a clone at e53f62b on a copy of the routed stages: fill, GDS,
own checks, then the sign-off (``signoff run signoff/milonga_rake.toml --record``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - open: setup -2.156 ns at slow in func, 45 of 16,319 endpoints, the path above;
       hold, recovery and removal met at every corner in both modes
   * - electrical
     - open: 13 slew misses at slow (worst ``u_comb2.tap_i[28]`` D 3.035 ns against 2.507)
       and 3 capacitance misses (worst ``u_tap_ctrl.snapshot_taps[9]`` Q 331.2 fF against 300)
   * - antenna
     - open: 67 nets (worst ``net27389`` at ``place27389/A``, ratio 881 against 200); the
       detailed routing stage repairs none, the ECO round does
   * - routing
     - open: the router's 44 violations (8 Metal2 spacing, 33 Metal2 shorts, 7 shorts between
       nets) near x 429, y 474 um and in the west band
   * - lvs
     - fail: 5 shorts, the routing check's
   * - clocks
     - fail only because its pending row (the clock slew of signoff-19) found nothing to
       fail: clock slew, port skew and every other item pass
   * - drc
     - open (3 of 4 items, 3,131 s): 4 ``M2.b`` (Metal2 space) at (429.03, 473.89),
       (429.23, 473.57) and (416.75, 669.71) um and one more, the router's violation places
   * - design, bench, placement, size, structure, coverage, crossings, equiv, grid,
       parasitics, corners, macros, gatesim, mutants, constrained, sdc, exceptions,
       power, rtl, ir
     - pass

Verdict (about 55 minutes after the own checks)::

   SIGNOFF FAIL milonga_rake (not signed off): 21 passed; failed: lvs, clocks; open: routing,
   antenna, drc, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures of the same run: 61,033 logic cells and 7,758 registers at the size check, 72.40 mW
on the ``workload`` activity at typical, static IR drop 0.133% on VDD and 0.096% on VSS,
clock slew 134.2 ps at typical (limit 150), worst hold +0.006 ns, port skew within its
limits in every domain. The figures are in ``runs/signoff.csv`` (``--record``). The
pending rows of run signoff-19 were in place during this run, so the clocks row, which
found nothing to fail, failed the check; the rows now hold this run's figures.

Own checks (``make signoff``'s ``run_own_checks.py``): four-state PASS, clock tree PASS,
hold cells PASS, scan shift PASS (eight chains of 969 and 970 flops), and the floorplan
check FAIL on its former utilization band (53.62% against 52 +- 1.5), which commit b3369d8
replaced by the placer's target density. ``scripts/check_floorplan.py`` of b3369d8 on the same
final database: FLOORPLAN CHECK PASS (41.61% of the free core against 65%).

Clock trees at the sign-off's RC corners (``scripts/check_clock_tree.py``, slow with every
capacitance times 1.12, fast times 0.88), insertion and skew in ns:

.. list-table::
   :header-rows: 1

   * - domain
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 2.349, 0.524
     - 1.501, 0.351
     - 1.034, 0.250
   * - ``clk_smp``
     - 1.427, 0.419
     - 0.941, 0.306
     - 0.658, 0.232
   * - ``clk_mac``
     - 0.389, 0.018
     - 0.244, 0.015
     - 0.163, 0.014
   * - ``clk_ring``
     - 0.610, 0.013
     - 0.383, 0.010
     - 0.252, 0.009

Hold cells (``scripts/check_hold_cells.py``, counting every cell named ``holdN`` or
``sram_hold_N`` whatever its master): 762 cells, 11,987.7 um2, 0.97% of 1,238,340.7 um2 of
standard cells (651 ``sg13g2_dlygate4sd3_1``, 65 ``sd2``, 11 ``sd1`` and 35 ``sg13g2_buf_1``).

Sign-off with the ECO round (signoff-21)
----------------------------------------

``make signoff FLOW_THREADS=8`` in the first clone, at commit 706d639 (flow inputs as at
e53f62b, so every stage up to detailed routing was kept), ran the ECO round, fill, GDS,
the own checks and the sign-off. The first start of this round, at 12 threads, had
stopped in its detailed route (70 violations after its 12th pass). The ECO stage's own
figures (``5_4_eco.log``)::

   ECO before: setup worst -2.156 ns, 45 endpoints; hold worst 0.006 ns, 0 endpoints; slew 13, capacitance 3
   ECO: 21 nets miss a slew or capacitance limit within the margin; ... 21 get a strong buffer at their driver
   ECO setup repaired, estimated: setup worst -1.542 ns, 17 endpoints; hold worst 0.006 ns, 0 endpoints; slew 12, capacitance 2
   ECO: 477 nets changed by the repair get new guides; 80 nets break an antenna rule on the routed wires; 77212 signal nets lose their wires and are routed again
   ECO antenna round 1: 58 nets break an antenna rule
   ECO antenna round 2: 2 nets break an antenna rule
   ECO after the antenna rounds: 0 nets break an antenna rule
   ECO result, func: setup worst -1.721 ns, 56 endpoints; hold worst -0.016 ns, 1 endpoints; slew 7, capacitance 2

The route of every net ended with no violation after 13 passes (8,026 s at 8 threads),
and each antenna round's route ended clean as well (611 s for the first)::

   pass        0      1      2      3     4    5    6    7    8   9   10  11  12
   violations  48779  29082  27334  3046  762  385  219  161  95  74  70  70  0

The estimate after the repairs (-1.542 ns, all of its misses behind the two
``sg13g2_a221oi_1`` gates that had just received strong buffers, whose input nets kept their
extracted wires in the estimate) did not foresee the result: once routed, other paths of the
same stage of ``u_regen`` missed by as much.

Own checks on the final database: four-state, floorplan (41.61% of the free core), clock
tree (``clk_core`` 2.344 ns insertion and 0.523 ns skew at slow maximum RC, 1.487 and 0.339
at typical, 1.032 and 0.249 at fast minimum RC), hold cells (817 cells, 1.04% of the
standard-cell area) and scan shift (eight chains of 969 and 970 flops) pass.

The sign-off in the same make run still held the pending rows of signoff-21n, so antenna,
routing and LVS failed only because nothing failed under their rows. Those rows were
removed (commit a9c4983), and the database was signed off again from a clean clone at that
commit, whose RTL, constraints and flow are those of e53f62b (``signoff run
signoff/milonga_rake.toml --record``, run ``signoff-21r``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - open: setup -1.721 ns at slow in func, 56 of 16,319 endpoints, every worst path in
       the pair stage of ``u_regen`` (``u_regen.code_select[9]`` to ``pair_i[25]``,
       ``u_smp_read.context_taps[350]`` to ``pair_q[108]``); hold -0.016 ns at fast in
       both modes at ``u_tap_bank[1]`` ``A_DIN[51]`` (from ``u_tracker.delta_q[49]``)
   * - electrical
     - open: 7 slew misses at slow (worst ``place28038/A`` 3.247 ns, driven by
       ``_125824_`` over a long wire) and 2 capacitance misses (worst
       ``u_smp_read.context_taps[849]`` Q 315.3 fF)
   * - routing, antenna, lvs, drc (2,908 s), clocks (clock slew 140.8 ps at typical), ir
       (0.134% on VDD, 0.096% on VSS), power (72.55 mW), and 19 more
     - pass

Verdict (49 minutes)::

   SIGNOFF OPEN milonga_rake (not signed off): 26 passed; open: slack, electrical; not
   applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's own folder; ``signoff
run signoff/milonga_rake.toml --only lock`` in the project's checkout passes. The figures
are in ``runs/signoff.csv`` (``--record``). The worst setup path runs through
``_125824_``, an ``sg13g2_a221oi_1`` driving 166 fF (2.79 ns, slew 3.245 ns), which is
also the second worst slew miss. The ECO round's strong buffers went to the nets that
missed a limit on the extraction before its route, and this net did not.

Trial eco-6 (the ECO route keeping the clock nets' wires) was stopped at the end of its
session in the second pass of its route (65,492 violations at 80% of it) and was not run
again: with every net routed again the clock slew of this run passes.
