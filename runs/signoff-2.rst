Run signoff-2: the second whole make signoff
============================================

``make signoff`` ran in clean clones with 7 threads. Synthesis came from run
signoff-1 and floorplan and placement from run route-2 E, whose inputs to those
stages are byte-identical to the commits of this run (the flow's stage hashes
match). The clock tree and global routing were built in a clone of commit 15c4d33,
and detailed routing and every later stage in a clone of commit eb71fa5, whose
inputs to the earlier stages are unchanged. The run reached GDS and the whole
sign-off in both modes, with the verdict SIGNOFF FAIL.

Clock tree and repair
---------------------

The post-CTS step removed 283 serial rebuffer cells after the first repair and
repaired again without buffering (run route-2)::

   [INFO FLW-0921] 283 rebuffer cells driven only by another rebuffer cell
   [INFO RSZ-0032] Inserted 785 hold buffers.
   worst slack max -0.382
   worst slack min 0.080
   tns max -4.21
   Design area 1861053 um^2 58% utilization.

Global routing
--------------

Global routing with repair took 32 minutes and left 48 overflowing tiles::

   Total          2530431        701699           27.73%             0 /  1 / 48
   worst slack max -1.143
   worst slack min -0.512
   tns max -119.39

Setup repair at global routing ended at -1.07 ns on the product registers of
``u_comb1`` finger 2, and hold repair stopped at -0.51 ns on ``B_ADDR[2]`` of
``u_smp_buf[1]`` at the fast corner, where the SRAM's clock pin is reached about
0.55 ns after the launching registers' clock pins with placement parasitics.

Detailed routing
----------------

The first pass took 32 minutes and left 46,198 violations, mostly on Metal2::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   9621      0    176      0    287      0     65
   Short                0    114  20450    120   3472     18   1250     12    473

The second pass took about as long and kept about 42,000 at its midpoint. With
each pass at about 30 minutes, the router could not finish within the day, so
detailed routing now stops after its second pass (``flow/detail_route.mk``) and the
rest of the run goes on with the violations left.

A clone of commit 15c4d33 kept routing without the limit. It had 27,802 violations
after the second pass, 3,342 after the fourth and 194 early in a later pass, and was
stopped there without a GDS, so the limit of two passes was too tight.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, bench, coverage, mutants, size, structure, crossings, sdc, constrained, exceptions, goals
     - pass
   * - gatesim, equiv, rtl, placement, macros, grid, power, ir, corners, parasitics
     - pass (the pending rows written before the run are now removed); IR drop 0.17%
   * - routing, drc, lvs
     - fail: 22,970 router violations, 6,409 M2.b markers, 2,019 shorts
   * - antenna
     - fail: 402 nets
   * - slack
     - fail: setup -4.40 ns at slow (907 endpoints), hold -0.42 ns at fast, recovery
       -0.93 ns, shift hold -1.42 ns at the FIFO synchronizers
   * - clocks, electrical
     - fail: clock slew 257 ps on 7 pins, 258 slew and 47 capacitance misses, fanout
       32 on two gated clock roots
   * - record
     - failed on its old pending row; the run wrote ``runs/signoff.csv``

The project's own checks passed except the clock tree script: clk_core has 4.63 ns
of insertion and 2.59 ns of skew at slow on the routed database, against 2.35 and
0.39 ns before routing. The hold and delay cells are 1.81% of the standard-cell
area. Cell area is 1,166,855 um2 (58.1%), power 68.0 mW.

Not done in this run: an ECO on the routed database, and an analysis of the
routed clock tree and of the setup paths into ``u_smp_buf[1]``.
