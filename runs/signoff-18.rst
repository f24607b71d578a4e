Run signoff-18: the ECO stage's first whole detailed route, stopped in its antenna round
=========================================================================================

``make signoff`` at d168623 in the project's checkout, 12 threads, from the build cache of
run signoff-17 (stages up to detailed routing recorded under the same inputs), so the run
began at the ECO stage. Started 08:40, stopped 09:53 (UTC) with ``MAKE SIGNOFF EXIT 2``.

The ECO stage's repairs repeated trial T7 of run eco-4 exactly (setup +0.153 ns and hold
+0.082 ns by the estimate, 275 nets with new guides, 75 antenna nets on the old wires).
Its detailed route of every signal net from the guides then ended with no violation
after 15 passes in 1 h 07 min; the 40-pass cap of commit 08c6e5f let it go past the 14
passes at which signoff-17's detailed routing had stopped with 11 violations.

Passes of the detailed route (violations after each, elapsed minutes):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - violations
     - 45,512
     - 26,728
     - 25,352
     - 2,567
     - 876
     - 598
     - 368
     - 267
     - 186
     - 78
     - 49
     - 34
     - 23
     - 23
     - 0
   * - minutes
     - 8.9
     - 8.5
     - 9.9
     - 4.3
     - 2.7
     - 3.1
     - 2.2
     - 2.9
     - 4.2
     - 12.2
     - 2.4
     - 0.2
     - 0.3
     - 0.3
     - 5.4

The first antenna round found 80 nets over the rule (``check_antennas``), placed diodes
with ``repair_antennas`` and stopped the detailed route that followed before its first
pass::

   [INFO FLW-0965] ECO antenna round 1: 80 nets break an antenna rule
   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 556 DRT-0352

Cause: ``repair_antennas`` updates the global routes, and without ``-allow_congestion``
it marks the guides congested where the ECO stage's global route had left overflow
(that route runs with ``-allow_congestion``); the detailed router refuses such guides.
The stage wrote no database, so the detailed route was lost with it.

Fix (commit 8f2d7c2): the antenna rounds call ``repair_antennas -ratio_margin 30
-allow_congestion``, as the global routing stage does, and the stage writes its routed
database before the antenna rounds (``5_4_eco_route.odb``, for diagnosis). On a copy of
signoff-17's routed database in a separate build folder (script
``scripts/analysis/eco_antenna_round.tcl``, 3 threads), the same call placed 100 diodes for
70 nets, and the detailed route that followed ran without DRT-0352 from 1,090 violations
after its first pass (on wires read back from the file) to none, in about 17 minutes;
``check_antennas`` then found 3 nets, against 70 before the round.
