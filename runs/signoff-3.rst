Run signoff-3: the third whole make signoff
===========================================

``make signoff`` of commit ec2f6fe ran from synthesis in a clean clone with 12
threads, started at 20:39. Before its ECO stage began, that stage's script was
brought to commit ddd6474 (``flow/eco.tcl`` and ``flow/serial_buffers.tcl``; the
earlier stages' inputs unchanged, so their stage hashes held). The clock-tree
changes of commit 668bcc7 are not in this run (run cts-2).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 20:41
     -
   * - floorplan
     - 20:43
     - 1,681,035 um2 of cells, 52%
   * - placement
     - 20:50
     -
   * - clock tree and its repair
     - 21:03
     - setup -0.382 ns, TNS -3.79 ns, hold +0.080 ns; 27 tree cells moved, 16
       buffers for the fanout limit; 757 hold buffers; 323 serial rebuffer cells
       removed; 1,861,525 um2, 58%
   * - global routing and its repair
     - 21:27
     - no overflow (``0 / 0 / 0``); setup -1.153 ns, TNS -76.88 ns, hold +0.081 ns;
       329 hold buffers; 1,878,132 um2
   * - detailed routing, 14 passes
     - 00:13
     - 4 violations

Detailed routing
----------------

The global routes without overflow (run route-3 I4 and I5) let the router converge
where the guides of signoff-2 stalled at 241 (run route-3 G). Violations after each
of the 14 passes, and the elapsed minutes on each pass's last progress line, at 12
threads (``5_2_route.log``)::

   pass        0      1      2     3     4    5    6    7   8   9  10  11  12  13
   violations  47368  29104  26981 4215  1173 490  203  113 96  69  69  17  17  4
   minutes     28     21     23    17    12   6    4    3   7   2   1   28  1   8

Detailed routing took 9,959 s (2 h 46 min), about as long as the same passes at 7
threads in run route-3 G. Antenna repair then placed 604 diodes and routed again.

The detailed route after the first antenna round ended its passes with 14 violations
(12803 2269 1900 605 360 285 175 113 113 99 58 57 57 14); ``check_antennas`` then
found 16 nets, the second round placed 27 diodes, and at 02:24 its detailed route
stood at 44 violations. The ECO stage, fill, GDS, the project's own checks and the
sign-off had not run at this record, so signoff-2 stays the last sign-off verdict.

End of the run
--------------

The run ended with the working session, in the fifth pass of the second antenna
round's detailed route (44 violations after its fourth pass, whose guide-tile passes
took 7.7 and 9.2 minutes). The detailed router writes its database only when the
stage ends, so nothing of detailed routing was kept: the build folder holds the
stages up to ``5_1_grt.odb``. The run gave no sign-off verdict.

What it decided: the two antenna rounds after detailed routing cost 95 minutes and
over 30 minutes of rerouting, more than the ECO stage, fill and sign-off together.
Antenna repair moved to the global routes (commit 7c9b203): on the routes of run
cts-2, five iterations with a ratio margin of 30% placed 480 diodes in 127 s at 3
threads and left no violation on the global routes::

   [INFO GRT-0012] Found 506 antenna violations.
   [INFO GRT-0015] Inserted 438 diodes.
   [INFO GRT-0015] Inserted 33 diodes.
   [INFO GRT-0015] Inserted 9 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
