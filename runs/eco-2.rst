Run eco-2: the committed ECO stage on the routed database of run signoff-4a
===========================================================================

The ECO stage (``flow/eco.tcl`` at commit ec517c8, unchanged since commit 328ca99) ran as
the flow's ``run`` target does (``RUN_SCRIPT=flow/eco.tcl``, 4 threads, the ORFS default
of 64 router passes since ``flow/detail_route.mk`` is read only by ``flow/flow.mk``) in a
clone whose build folder held only ``5_1_grt.sdc`` and ``5_2_route.odb`` of run signoff-4a
(commit 7c9b203, the RTL from before run rtl-1). The aim was to see the committed stage go
through on a routed database before the runs with the straddle move need it. It shared the
machine with two runs at 12 threads, and after 1 h 50 min ran at the lowest priority;
it was stopped in its first router pass after 2 h 48 min.

Figures
-------

FLW-0961 and FLW-0962 lines of ``5_4_eco.log``:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup endpoints
     - hold WNS (ns)
     - slew
     - capacitance
   * - before, extracted
     - -2.568
     - 748
     - -0.035
     - 321
     - 52
   * - func repaired, estimated
     - -1.705
     - 289
     - +0.081
     - 165
     - 20
   * - shift hold, before its repair
     - -1.705
     - 289
     - -0.122 (2 endpoints)
     - 165
     - 20
   * - shift hold repaired
     - -1.705
     - 289
     - +0.081
     - 165
     - 20

The extraction before the repair gives the sign-off's figures of signoff-4a (setup
-2.568 ns, 321 slew misses). The repairs took 4 minutes (repair design 42 s, 397 buffers
in 361 nets; setup 175 s; hold 8 and 10 s). Legalization moved 1,026 cells, at most
110.3 um. Then::

    [INFO FLW-0962] ECO: 3860 nets to reroute (2349 changed by the repair, 1511 more with a wire that the router misreads)

The incremental global route took 384 s and ended with congestion (GRT-0115).

Detailed routing
----------------

The router assigned tracks to the guides of every net (202,038 vertical and 312,282
horizontal wires, as in a first routing) and its first pass went over the whole die at the
pace of a first pass::

    Completing 10% with 0 violations.      elapsed time = 00:24:56
    Completing 20% with 0 violations.      elapsed time = 00:28:14
    Completing 30% with 270884 violations. elapsed time = 00:40:46
    Completing 60% with 535337 violations. elapsed time = 01:36:29
    Completing 80% with 796332 violations.
    Completing 90% with 796332 violations.

The run was stopped there. Run eco-1 saw the same: no violation at 20% of its first pass
and then a pass that made no progress.

Guides
------

To see whether the new guides cause this, the same stage was run to the end of its
incremental global route with the guides of every net compared before and after
(a copy of the script, 3 threads)::

    GUIDETEST kept nets 69308, of them with changed guides 0; touched nets with changed guides 928 of 3860

The nets that keep their wires keep their guides, so the violations do not come from
guides that moved away from kept wires. A route on a database with no change
(``global_route -start_incremental`` and ``-end_incremental`` only) changed no guide and
took no time.

Conclusion
----------

In this OpenROAD the detailed router on a routed database runs a whole first pass over
the die, at the cost of a first routing, and on this database it adds violations by the
hundred thousand in some regions instead of routing only the 3,860 nets without wires.
Which objects the violations are on was not read: the router writes its report only at
its end. The committed ECO stage therefore cannot serve as a short last round. Open
choices, not tried: destroy every signal wire and keep the guides, so that the ECO's route
is a first routing of known behaviour (about three hours here); or use a short first
detailed route only for extraction and let the ECO's route be the final one.

Change
------

Commit ddcc5af (``flow/eco.tcl``): after the repair, every signal net loses its wires and
keeps its guides, and the nets that the repair changed get new guides from the incremental
global route, so that the ECO's detailed route is a first routing of the whole design, as
in the detailed routing stage, at its cost (about three hours at 12 threads). The stage
with this change ran on the same database to the end of its global route
(``ECO_STOP_BEFORE_ROUTE=1``, 3 threads)::

    [INFO FLW-0962] ECO: 2349 nets changed by the repair get new guides; 72670 signal nets lose their wires and are routed again
    [INFO FLW-0963] ECO: stopped before detailed routing

The stage with this change was then started again on the same database (3 threads, 14
router passes as in the flow, at low priority beside the two runs). Its first pass::

    Completing 10% with 0 violations.
    Completing 20% with 0 violations.
    Completing 30% with 12286 violations.
    Completing 70% with 24053 violations.
    Completing 80% with 35369 violations.

where the first pass of signoff-7's detailed routing stage read 0, 0, 10,573, 23,365 and
36,287 at the same points, and the committed stage 0, 0, 270,884, 535,337 and 796,332. The route behaves as a first routing.
It had not ended when the working session closed; its later passes, antenna rounds and
extraction have not run.
