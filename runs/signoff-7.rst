Run signoff-7: a whole global routing stage with the antenna repair that allows congestion
=========================================================================================

``make signoff FLOW_THREADS=12`` in the clone of runs signoff-6, with the files of commit
e4baa31 (the antenna repair at global routing with ``-allow_congestion`` of commit 8398c1c,
and the tree stage's new estimate before its summary). Synthesis, floorplan and placement
were kept by their content hashes from signoff-6; the tree stage ran again, since its
script changed. The run went through global routing and into detailed routing, where it
was stopped with the working session. Its global routing database is kept in the clone's
build cache with the content hashes of e4baa31, so that detailed routing can start from it.
The straddle move of commit dc39200 (run place-3) is not in this run.

Figures
-------

Flow's own lines (``4_1_cts.log``, ``5_1_grt.log``); the global-route estimate and the
sign-off's RC corners (``flow/parasitics.tcl``).

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - the tree stage (10 min 48 s)
     - setup -0.179 ns, TNS -1.16 ns; hold +0.079 ns (summary with a new estimate after
       the last legalization; signoff-6's summary without it read -0.108 ns)
   * - first global route (965 s)
     - 460 overflowing tiles, 6.774 m of wire, as in signoff-6
   * - setup repair at global routing (2,922 s)
     - from -2.238 ns; 371 buffers, 526 cells resized; 12 hold buffers
   * - serial rebuffer cells removed, second repair without buffering (806 s)
     - 126 cells removed; -2.062 ns, TNS -68.8 ns, 107 endpoints, as in signoff-6
   * - wire-length repair
     - 896 long wires, 5 slew and 4 capacitance misses; 1,351 buffers in 902 nets
   * - antenna repair on the global routes
     - 257 violations: 167 jumpers for 152 nets; 106: 110 diodes; 2: 1 jumper; 1: 1 diode;
       then none. ``check_antennas``: 0 net and 0 pin violations
   * - end of the stage (2 h 42 min 41 s; the hook after the first route 5,247 s)
     - setup -2.318 ns, TNS -60.48 ns; hold -0.146 ns; 2,012,666 um2 of cells and macros,
       62% of the core

The antenna repair with ``-allow_congestion`` ended in its fifth round with no violation on
the global routes, and the estimate after it found the routes, so the fallback whole route
(FLW-0966) was not needed. In runs signoff-5 and signoff-6 the same repair without the option
stopped the stage with EST-0005 or rerouted for over an hour.

Setup at the end of the stage (-2.318 ns) is 0.26 ns worse than after the second repair
(-2.062 ns), and hold went from the repair's -0.075 ns to -0.146 ns: the wire-length buffers
and the antenna jumpers and diodes come after the last timing repair. Which endpoints moved
was not read. The ECO stage on the routed database repairs both.

Detailed routing
----------------

In the next working session the run was carried on from this database: ``make signoff
FLOW_THREADS=12`` in the same clone (files of e4baa31) kept every stage through global
routing by its content hashes and began detailed routing. The machine ran the global
routing of signoffs 9 and 10 beside it, and for two hours the 4-thread ECO trial of
record eco-2. Router passes (``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - pass
     - violations at its end
     - elapsed
   * - 0
     - 61,929
     - 39 min 40 s
   * - 1
     - 43,517
     - 41 min 27 s
   * - 2
     - 41,012
     - 44 min 44 s
   * - 3
     - 16,611
     - 55 min 12 s
   * - 4
     - 12,058
     - 57 min 33 s
   * - 5
     - 10,059
     - 46 min 15 s

Run signoff-4a's first routing, on routes without overflow and an unshared machine, took
2 h 54 min for all 14 passes. This one was stopped with the working session in pass
6; the router writes no database before its end, so nothing of it carries over.

What follows
------------

Detailed routing of this database, the ECO round, the final stage and the sign-off have not
run. With the straddle move of commit dc39200 the first global routes read -2.109 ns at slow
with maximum RC against -5.458 ns here (run place-3), so a run of that commit, whose placement
and tree databases are kept in the build cache, is the one to carry to a verdict; this run's
database stays as the fallback for a routed layout.

Failing classes at the end of the stage
---------------------------------------

Read afterwards from the stage's database (``5_1_grt.odb``, its global routes loaded from
the stored guides, estimate at the sign-off's RC corners, 2 threads; the same figures as
the stage's end: setup -2.318 ns on 248 endpoints, TNS -60.49 ns; hold -0.146 ns on 11).
Failing endpoints grouped by start and end register, the worst twelve of 44 classes:

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - endpoints
     - from, to
   * - -2.318
     - 8
     - ``u_comb2.select_interference_q`` to ``u_comb2.finger_q``
   * - -0.886
     - 4
     - ``u_comb1.tap_q`` to ``u_comb1.u_finger[*].u_unit.q_by_q_high``
   * - -0.846
     - 6
     - ``u_comb1.tap_q`` to ``u_comb1.u_finger[*].u_unit.i_by_q_high``
   * - -0.732
     - 4
     - ``u_comb2.select_sample`` to ``u_comb2.finger_q``
   * - -0.666
     - 20
     - ``u_smp_read.sample_slot`` to ``u_comb1.select_sample``
   * - -0.641
     - 21
     - ``u_smp_read.sample_slot`` to ``u_comb2.select_sample``
   * - -0.622
     - 8
     - ``u_comb1.select_sample`` to ``u_comb1.finger_q``
   * - -0.515
     - 13
     - ``u_regen.code_select`` to ``u_regen.pair_i``
   * - -0.495
     - 9
     - SRAM ``u_smp_buf[*]`` ``B_DOUT`` to ``u_smp_read.sample_word``
   * - -0.443
     - 28
     - ``u_tap_ctrl.snapshot_taps`` to SRAM ``u_tap_bank[*]`` ``A_DIN``
   * - -0.392
     - 2
     - ``u_comb1.tap_i`` to ``u_comb1.u_finger[*].u_unit.q_by_i_high``
   * - -0.367
     - 4
     - ``u_comb1.u_finger[*].u_unit.i_by_i_low`` to ``u_comb1.u_finger[*].u_unit.product_i``

One class stands 1.4 ns below the rest. Its worst path (``u_comb2.select_interference_q[37]``
to ``u_comb2.finger_q[30]``, 8.47 ns from clock pin to D pin) passes 17 buffers that the
repairs put on long wires (``wire*`` and ``place*``, 4.07 ns together) between 20 logic cells: the second
combiner's interference select logic is spread over distant parts of the core. The other
classes are within 0.9 ns.

Where the class's registers sit in the same database (median of each group's cell origins,
in um; the die is 1300.32 by 2600.64 um):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - x
     - y
   * - ``u_comb2.select_interference_q``
     - 48
     - 1016.6
     - 453.6
   * - ``u_comb2.select_sample``
     - 64
     - 697.9
     - 419.6
   * - ``u_comb2.finger_q``
     - 32
     - 289.0
     - 835.4
   * - ``u_comb2.u_finger`` (multipliers)
     - 616
     - 135.4
     - 1349.5

The selects sit in the channel between the two interference SRAMs (``u_int_bank[1]``
up to y = 137.7 um, ``u_int_bank[0]`` from y = 515.1 um, both from x = 685.1 um to the
core's east edge), whose read data they take; the finger registers sit 0.7 mm west and
0.4 mm north of them, on the way to the multipliers, which sit near the west edge by the
tap SRAMs' rows. The subtraction between the two register groups is stretched over that
distance.
