Run signoff-1: the first whole make signoff
===========================================

``make signoff`` ran in a clean clone. Synthesis, floorplan and placement came
from an earlier clean clone of commit 77d949e, whose inputs to those stages are
byte-identical to the later commits (the flow's stage hashes match); the clock tree
and every later stage were built in this run. The run was started at commit
98c77c5 and resumed after each of three stops in global routing, at 15c565a,
9fc3557 and e2c6871 (run ``route-1``). The clock tree was built twice, at 98c77c5
and again at 15c565a, because the first stop left its stage unrecorded; each
resume kept the stages whose inputs were unchanged.

Clock tree and repair
---------------------

The tree with sink clusters within 120 um and macro clusters of 8 within 150 um
(run ``cts-1``) was repaired against the re-read constraints at both corners::

   [INFO RSZ-0094] Found 3802 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 503 hold buffers.
   worst slack max -0.674
   worst slack min 0.080
   tns max -28.82
   Design area 1846256 um^2 57% utilization.

Global routing
--------------

Global routing stopped after ten rounds with the overflow left to the detailed
router, and with no repair and no antenna repair (run ``route-1``)::

   Metal2          238038        128238           53.87%             1 /  4 / 2393
   Metal4          587377        201771           34.35%             1 /  7 / 5900
   Total          1943490        697903           35.91%            12 / 13 / 8723
   worst slack max -3.951
   worst slack min -1.122
   tns max -822.36

Setup fell from -0.67 ns to -3.95 ns and hold from +0.08 ns to -1.12 ns between
placement and global-routing parasitics. Nets between macro channels, clock nets
among them, are routed around the SRAM column through the west band, so their
wires are several hundred micrometres longer than placement estimated.

Detailed routing
----------------

Detailed routing started with 8 threads. Its first pass took about 30 minutes
and ended with 52,495 violations, which the later passes have to remove::

   Completing 100% with 36737 violations.
   [INFO DRT-0199]   Number of violations = 52495.

The run stopped in the second pass and was not resumed, because the floorplan and
the routing settings changed after run route-2. It has no final count, GDS or
sign-off verdict. Run signoff-2 follows it.

.. list-table::
   :header-rows: 1

   * - figure
     - after clock tree
     - at global routing
   * - worst setup slack, slow and fast corners (ns)
     - -0.674
     - -3.951
   * - setup TNS (ns)
     - -28.8
     - -822.4
   * - worst hold slack (ns)
     - +0.080
     - -1.122
   * - standard-cell area (um2)
     - 1,846,256 with macros
     - 1,846,256 with macros
