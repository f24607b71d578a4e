Run ci-2: the pipelined RTL placed from a clean clone
=====================================================

The whole of ``.ci/run`` ran on a clean clone of commit 60bfa11 in 28 minutes:
model self-test, twelve bench runs, the case regeneration check, the sign-off of
lock, design, bench and mutants, the flow through placement, both check scripts and
the early sign-off. ``make place-timing`` then repaired setup on the placed database.

::

   PASS  bench        18 of 18 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 145 s
   figures: bench_cycles_per_codeword=103.82 bench_latency_cycles=222
   [INFO FLW-0903] cells 970744 um2, macros 713127 um2, core 3236559 um2 for 3238214, utilization 52.03%
   [INFO FLW-0904] die 0.000 0.000 1300.320 2600.640, core 18.720 18.900 1281.600 2581.740
   FLOORPLAN CHECK PASS
   check_place: placement legal, supplies connected, grid connected
   PASS  constrained  19 of 19 items passed
   placed, before repair              worst slack max -3.190   tns max -2206.5
   placed, after setup repair and legalization   worst slack max -0.067   tns max -1.0

.. list-table::
   :header-rows: 1

   * - figure
     - ci-1 (0ce4d8f)
     - ci-2 (60bfa11)
   * - worst setup slack before repair (ns)
     - -13.00
     - -3.19
   * - worst setup slack after repair and legalization (ns)
     - -5.84
     - -0.07
   * - TNS after repair (ns)
     - -11,576
     - -1.0
   * - cells after synthesis, buffers and ties aside
     - 58,138
     - 58,350
   * - flip-flops
     - 6,624
     - 7,164
   * - standard-cell area at the floorplan (um2)
     - 933,884
     - 970,744
   * - utilization at the floorplan
     - 51.82%
     - 52.03%

The die stayed at 1300.32 by 2600.64 um. The larger cell area took the core margin
from 26.4 to 18.7 um, since the hook keeps the outline's rows on the site grid and
the utilization nearest 52%.

The slack after repair meets the target of -0.35 ns at placement. It rests on
estimated parasitics and ideal clocks. Hold at the slow corner reads -0.49 ns with
ideal clocks and is for the clock-tree stage to judge. Global placement still
reports about 15% of its tiles overflowed, which routing has to confirm or refute.
Routing, the clock tree and everything after them were not run.
