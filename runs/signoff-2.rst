Run signoff-2: the second whole make signoff
============================================

``make signoff`` ran in clean clones with 7 threads. Synthesis came from run
signoff-1 and floorplan and placement from run route-2 E, whose inputs to those
stages are byte-identical to the commits of this run (the flow's stage hashes
match). The clock tree and global routing were built in a clone of commit 15c4d33,
and detailed routing and every later stage in a clone of commit eb71fa5, whose
inputs to the earlier stages are unchanged.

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
0.55 ns after the launching registers' clock pins.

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
