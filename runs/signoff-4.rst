Run signoff-4: the fourth whole make signoff
============================================

``make signoff`` of commit 7c9b203 in a clean clone with 12 threads. Its stages up
to placement ran first through ``make cts`` in the same clone (started 02:43, the
clone's stage stamps reused none of them), and ``make signoff`` started at 03:09
from the clock tree's recorded stamp. It is the first whole run with the clock gates
cloned by region (commit 668bcc7), the removal of rebuffer chains after the repair
at global routing (commit ddd6474) and antenna repair on the global routes in place
of rounds after detailed routing (commit 7c9b203).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis, floorplan, placement
     - 02:55
     - as run signoff-3 (same inputs)
   * - clock tree and its repair
     - 03:08
     - 215 clock-gate copies by region; setup -0.448 ns, TNS -4.48 ns, hold
       +0.080 ns; 262 hold buffers; 372 serial rebuffer cells removed;
       1,873,545 um2, 58% (equal to run cts-2)
   * - global routing and its repair
     - 03:35
     - no overflow (``0 / 0 / 0``, 27.88% of resources used); 177 serial rebuffer
       cells removed after the repair; 486 diodes in three rounds of antenna repair,
       none left on the global routes; setup -0.927 ns, TNS -23.47 ns, hold
       +0.044 ns; 1,890,250 um2, 58%
   * - detailed routing, 14 passes
     - 06:33
     - 0 violations after pass 13 (2 h 54 min); ``check_antennas`` then found 84
       nets, which this stage no longer repairs

Detailed routing
----------------

Violations after each pass and the pass's elapsed minutes at 12 threads
(``5_2_route.log``)::

   pass        0      1      2      3     4     5    6    7    8    9   10  11  12  13
   violations  49907  30824  29257  4243  1723  897  423  237  149  94  42  20  20  0
   minutes     26     25     24     24    12    15   8    8    7    6   1   0   0   18

The first passes took about as long as in run signoff-3 (47,368 after the first),
and the router reached no violation, where signoff-3 ended its 14 passes at 4.

   [INFO ANT-0002] Found 84 net violations.
   [INFO ANT-0001] Found 90 pin violations.

With diodes placed on the global routes, 84 nets still break an antenna rule on the
detailed routes (signoff-3, without diodes at global routing: 604 diodes in its first
round after detailed routing). The ECO stage repairs them in one round.

Two runs from here
------------------

Both are ``make signoff`` in clean clones:

- ``signoff-4``: commit 7c9b203 for every stage up to detailed routing, then the ECO
  stage of commit c26ff53 (its retry after DRT-1231 added while detailed routing
  ran; the earlier stages' inputs are unchanged, so their hashes held), fill, GDS,
  own checks and sign-off.
- ``signoff-4a``: ``make signoff FLOW_ECO=0 FLOW_THREADS=3`` in a clone of commit
  7c9b203, whose stages up to detailed routing are those of signoff-4, copied once
  its detailed routing was recorded (the stage hashes are the same commit's). Fill
  and GDS then read the detailed router's database, without the ECO round, so its
  84 antenna nets and its timing after detailed routing go to the sign-off as they
  are. Started at 06:35.

ECO stage: first attempt
------------------------

The ECO round on ``5_2_route.odb`` (commit c26ff53) timed the routed database on
extracted parasitics, repaired it and marked 1,559 nets for rerouting::

   [INFO FLW-0961] ECO before: setup worst -1.948 ns, 276 endpoints; hold worst -0.007 ns, 2 endpoints; slew 159, capacitance 28
   [INFO FLW-0961] ECO func repaired, estimated: setup worst -1.325 ns, 31 endpoints; hold worst 0.080 ns, 0 endpoints; slew 106, capacitance 20
   [INFO FLW-0961] ECO shift hold, estimated: setup worst -1.325 ns, 31 endpoints; hold worst -1.013 ns, 51 endpoints; slew 106, capacitance 18
   [INFO FLW-0961] ECO shift hold repaired, estimated: setup worst -1.325 ns, 31 endpoints; hold worst 0.080 ns, 0 endpoints; slew 106, capacitance 18
   [INFO FLW-0962] ECO: 1559 nets to reroute

Its detailed route then stopped while reading the database, on 43 nets that the
ECO had not touched::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1229.275, 2433.06) end=(1229.76, 2444.9), layer Metal2 on net net337
   Error: eco.tcl, 204 DRT-1010

In the final DEF of run signoff-4a the wire of ``net337`` (a tie cell to an SRAM's
``B_BIST_BM[29]``) is orthogonal: a horizontal segment, then a vertical one that
ends on the pin with an extension of 0. The router misreads the patches that it drew
itself into SRAM pins. Commit 585c495 makes the ECO's route run again after such a
stop, with the named nets' wires removed (and, for DRT-1231, the named instance's
nets); the parser found the 43 nets on this log. The ECO stage of signoff-4 was
started again with it at 07:08.

With commit 585c495 the route ran again after 42 nets lost their wires, stopped
in its first pass on 41 others, and so on (124 DRT-1010 lines in three attempts),
each set on SRAM pin patches. Commit a606250 routes every net on an SRAM pin again
in the ECO round and allows eight attempts; the ECO stage was started again with it
at 07:45.

Run signoff-4a: fill, GDS, own checks and sign-off
--------------------------------------------------

Fill and GDS (``6_1_fill``, ``6_report`` in 406 s, ``6_1_merge``) ended at 06:45.
Each own check then ran the flow's final report again (7 minutes at 3 threads),
because only the results' dates were renewed; from the clock-tree check on, the
clone ran the stage-state script of commit c62096d, which dates the report's log
between the fill and the final views (it changes no stage's inputs or hashes).

Own checks (``make own-checks`` inside ``make signoff``)::

   check            result  seconds  listed
   fourstate        PASS          1  no
   check-final      PASS        592  no
   clock-tree       PASS        213  yes
   hold-cells       PASS         51  no
   scan-shift       PASS        251  no
   clock-tree: passed, but signoff/pending still lists milonga_rake-clock-tree
   OWN CHECKS FAIL

The clock trees on the routed database with extracted parasitics: clk_core 2.290 ns
of insertion and 0.450 ns of skew at slow, 1.539 and 0.339 at typical, 1.105 and
0.279 at fast; clk_smp 1.442 and 0.383 at slow; every domain passes (run signoff-2:
clk_core 4.63 and 2.59 ns). Hold buffers are 0.49% of the standard-cell area (355
cells); the core is 58.40% filled without filler cells.

The sign-off (``signoff run signoff/milonga_rake.toml --record``, signoff 1.6d):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, bench, placement, size, structure, coverage, crossings, grid, equiv,
       mutants, macros, parasitics, corners, gatesim, exceptions, constrained, sdc,
       power, rtl, ir
     - pass
   * - routing, lvs, clocks
     - pass on every item; each failed only on its pending row, written before the
       run, which now names nothing that fails (``remove the row``)
   * - antenna
     - open: 84 nets (worst ``_099211_``, cumulative ratio 821 against 200)
   * - slack
     - open: setup -2.568 ns at slow in func (724 of 15,157 endpoints,
       ``u_comb1.select_tap[6]`` to ``u_comb1.tap_i[22]``); func hold -0.035 ns at
       fast (2 endpoints into ``u_tap_bank[1]`` ``A_DIN``); shift recovery -0.152 ns
       at slow (24 endpoints from ``rst_smp_n``); shift hold -1.034 ns at slow (50
       endpoints, Gray pointers and the ring request into synchronizer first
       stages); shift output hold -0.171 ns at ``scan_out[7]``
   * - electrical
     - open: 321 slew misses at slow (worst 4.722 ns against 2.507) and 47
       capacitance misses (worst 415 fF against 300), 17 and 24 at typical; at fast
       one slew miss at ``u_smp_buf[2]`` ``A_ADDR[2]`` (0.442 ns against 0.38)
   * - lock
     - not applicable in the clone, which has no locked files beside it; ``signoff
       lock`` in the project's checkout passed (``LOCK PASS``)
   * - frozen, rebuilt
     - not applicable (nothing frozen, no rebuilt view listed)

The worst paths of each mode, corner and path group are in
``runs/signoff-4a-paths.txt`` (written by ``scripts/worst_paths.py`` from the
sign-off's timing reports). The shift-mode hold misses are the crossings that the
func constraints declare false for hold; the ECO round repairs them as the shift
mode times them (estimated -1.013 to +0.080 ns in signoff-4's ECO log). The worst
setup paths run inside ``u_comb1``, from its tap and finger registers to the finger
multipliers' products.

``scripts/worst_paths.py`` fails (exit 1, ``no path in ...``) on a timing folder
whose reports hold no path, as it did on a folder of empty reports.

The layout picture ``runs/layout.png`` is drawn from the final GDS of run
signoff-4a by ``scripts/gds_picture.py``.

State of run signoff-4 at this record
-------------------------------------

With commit a606250 the ECO round marked 4,040 nets for rerouting (the 1,559 of its
repair and every net on an SRAM pin). Its first route stopped once more with
DRT-1010, now on one net at a port pin on the west edge (``dec_quality[6]``); that
net lost its wire and the route started again at about 08:05. Fill, GDS, own checks
and sign-off of signoff-4 had not run at this record, and ports' nets are not yet
among the nets that the ECO round routes again as a whole.
