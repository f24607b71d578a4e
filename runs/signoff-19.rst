Run signoff-19: the first ``make signoff`` with the ECO round to a sign-off verdict
=====================================================================================

``make signoff`` at 8f2d7c2 in the project's checkout, 12 threads, from the build cache of
run signoff-17 (stages up to detailed routing recorded under the same inputs), so the run
began at the ECO stage. Started 10:03 (UTC), ended 12:10; GDS, the project's own checks and the whole
sign-off followed (``signoff run signoff/milonga_rake.toml --record``, signoff 1.6d).

ECO stage
---------

The repairs repeated trial T7 of run eco-4 (setup +0.153 ns and hold +0.082 ns by the
stage's estimate, 275 nets with new guides). Every signal net was then routed again from its
guides: 15 passes to no violation in 1 h 07 min, as in run signoff-18. The antenna rounds
(``repair_antennas -ratio_margin 30 -allow_congestion``, commit 8f2d7c2) took 80 nets to 3
and then 1, and each incremental route ended with no violation. The stage's own extraction
after the route::

   [INFO FLW-0965] ECO antenna round 1: 80 nets break an antenna rule
   [INFO FLW-0965] ECO antenna round 2: 3 nets break an antenna rule
   [INFO FLW-0965] ECO after the antenna rounds: 1 nets break an antenna rule
   [INFO FLW-0961] ECO after, shift-mode hold: setup worst -3.637 ns, 40 endpoints; hold worst 0.042 ns, 0 endpoints; slew 24, capacitance 11

Own checks
----------

``OWN CHECKS PASS`` (four-state 1 s, floorplan 45 s, clock tree 123 s, hold cells 38 s, scan
shift 176 s). Clock trees at slow, typical and fast: ``clk_core`` insertion 2.297, 1.592 and
1.177 ns, skew 0.578, 0.470 and 0.403 ns (signoff-17 without the ECO round: 0.597 ns at slow;
the SRAM clock pins alone 0.225 ns at slow); the other domains at most 1.224 ns and 0.194 ns.
Hold and delay cells 1.22% of the standard-cell area (450 hold buffers and 464 other delay
cells among 76,437 cells). Eight scan chains of 963 and 964 flops shift their patterns out.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, placement, size, structure, coverage, grid, parasitics,
       macros, mutants, crossings, corners, equiv, exceptions, constrained, sdc, gatesim,
       power, rtl, ir, lvs
     - pass
   * - slack
     - open: setup -3.637 ns at slow in func (40 of 16,150 endpoints, 53.65 ns in all),
       ``u_comb1.finger_tap[44]`` to ``u_comb1.tap_q[41]``; hold, recovery, removal and
       the shift mode pass
   * - electrical
     - open: 24 slew misses at slow (worst ``wire34774/A`` 3.36 ns against 2.507) and 11
       capacitance misses (worst ``fanout34783/X`` 491 fF against 300)
   * - clocks
     - fail: clock slew at typical 170.7 ps against 150 at five clock pins of
       ``u_smp_read`` (``context_taps[938]``), in both modes; 26 of 28 items pass
   * - antenna
     - open: one net (``net33081`` at ``sram_hold_5534318/A``, ratio 656 against 200)
   * - routing
     - open: 19 Metal2 spacing violations and 17,807 minimum-area violations on Metal2 to
       Metal4, where the router had ended with none
   * - drc
     - fail (3 of 7 items pass, 1,751 s): 58,249 ``M2.d``, 8,652 ``M3.d`` and 1,960
       ``M4.d`` (minimum area), the same cause as the routing check's, and 8 ``M2.b``
       (Metal2 space) at the places of the routing check's spacing violations

Verdict: ``SIGNOFF FAIL milonga_rake (not signed off): 23 passed; failed: drc, clocks;
open: routing, antenna, slack, electrical``, and ``MAKE SIGNOFF EXIT 2`` at 12:10. The run
wrote its figures to ``runs/signoff.csv`` (``--record``).

Diagnosis
---------

- Minimum area (routing and DRC): the sign-off notes ``no wire has a patch:
  extract_parasitics drops them, so write the database and the DEF before it``. The ECO
  stage extracted its routed database for its last figures and wrote it afterwards, so the
  router's patches were lost. Signoff-17's database, written by the detailed routing stage,
  has them (11 spacing violations only).
- Setup and electrical: the worst path runs through ``fanout34784`` and ``wire34770``,
  ``sg13g2_buf_1`` cells that the ECO's repair_design added, driving 0.35 and 0.34 pF once
  routed (slews 2.2 and 2.1 ns); its ``fanout34783`` drives 0.49 pF. repair_design gives the
  nets that it creates no wire (EST-0027) and sizes their buffers for pin loads. Nets that
  it split leave single-strength drivers on the long part (``_199122_`` 2.84 ns), since it
  places its buffer near the loads and the stage's strong-driver step skipped such nets.
  Whole-design rerouting also moved long nets (``_214527_`` 3.35 ns, not over the limit in
  signoff-17).
- Clock slew: the ECO stage destroyed every signal net's wires, clock nets included, and
  the leaves of ``u_smp_read`` came out longer than the detailed routing stage had drawn them
  (signoff-17: 97.5 ps worst at typical).
- The estimate after the repairs (+0.153 ns) did not foresee any of this: placement
  estimates of every net in a trial (T8) read -0.324 ns with no slew or capacitance miss.

Fixes: run signoff-20 tried them (record ``runs/signoff-20.rst``). Commit 24b1cdb keeps
these: the database is written before the extraction; buffers that the ECO's repair_design
adds become ``sg13g2_buf_8``; every flagged net with a 1x or 2x driver gets the strong buffer
at its driver, split or not. Keeping the wires of the unchanged nets, which would have kept
the clock leaves, did not work there, so the clock slew miss has no fix yet.

The worst paths come from the sign-off's reports of this run; the FLW lines and the counts
above come from the ECO stage's log and the own checks' logs in the build folder.
