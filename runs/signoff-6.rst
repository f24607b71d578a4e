Run signoff-6: timing-driven placement through global routing
==============================================================

``make signoff FLOW_THREADS=12`` in a clean clone, started at commit 6eac596 (timing-driven
global placement, the empty incremental route after the antenna repair) and carried on at
e7cd341 (the whole-route fallback in the global routing hook), whose stage inputs up to
the tree are those of 6eac596. The RTL is that of run rtl-1. The run stopped with the
working session in its setup repair at global routing; ``make signoff`` was started again
at 5f98ee2 (later commits change no stage input), which kept synthesis, floorplan,
placement and the tree by their content hashes and ran global routing again from the
start.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - floorplan
     - 52.96% at the frozen outline
   * - after the tree, flow's estimate
     - setup -0.108 ns, TNS -0.42 ns; hold +0.080 ns (equal to run place-1)
   * - first global route (1,042 s)
     - 460 overflowing tiles (Metal4 442), 6.774 m of wire
   * - electrical repair on the global routes (247 s)
     - 66 slew and 25 capacitance misses, 92 buffers
   * - setup repair at global routing (3,392 s)
     - 448 endpoints, -2.238 ns, TNS -177.1 ns at the start; -1.722 ns, TNS -75.2 ns,
       253 endpoints at the end; 371 buffers, 526 cells resized
   * - hold repair at global routing
     - 360 endpoints; 12 hold buffers, -0.075 ns left at ``u_regen.pair_q[32]`` scan input
   * - serial rebuffer cells removed, second repair without buffering (822 s)
     - 126 cells removed; -2.062 ns, TNS -68.8 ns, 107 endpoints
   * - wire-length repair (about 65 min)
     - 1,351 buffers in 902 nets; 5 slew and 4 capacitance misses
   * - antenna repair on the global routes
     - 257 violations; 167 jumpers for 152 nets, then 110 diodes for 106

The repairs at global routing took about 2 h 40 min of the stage. The setup repair stayed
at -1.737 ns on ``u_comb2.finger_q[30]`` for over 1,000 of its 1,600 iterations, and the
removal of the serial rebuffer cells took 0.34 ns of worst slack while it cut the failing
endpoints from 253 to 107. Run place-2 traced the step from the tree's estimate to the
global routes to nets that straddle a macro pair.

Placement and the tree repeat exactly at 5 and at 12 threads: a 5-thread copy of these
stages gave the same global placement (3,960,555,085 dbu of wire at iteration 2,133)
and the same repair table after the tree, so the trials of run place-2 at 3 to 5 threads
compare with this run's figures.

Antenna repair on congested global routes
-----------------------------------------

After the wire-length repair the antenna repair began::

    [INFO GRT-0012] Found 257 antenna violations.
    [INFO GRT-0302] Inserted 167 jumpers for 152 nets.
    [INFO GRT-0012] Found 106 antenna violations.
    [INFO GRT-0015] Inserted 110 diodes.

and then wrote nothing for 1 h 32 min, the process busy on one to two cores, and was
stopped (signal 15 after 4 h 36 min of the stage; no ``5_1_grt.odb``). The same had happened to a reproduction on a copy of the signoff-4a global
routes with 85% of each layer's capacity cut: after ``Inserted 860 diodes`` it was still
in the repair 1 h 50 min later. The repair reroutes the nets that it changes, and the
stage's hook called it without ``-allow_congestion``, although every other global route of
the stage leaves its overflow to the detailed router; signoff-5's EST-0005 came from the
same call. With ``repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion``:

- the reproduction finished its repair within 1.5 minutes of starting it, and the
  estimate after it found its routes;
- on this run's own ``4_cts.odb``, after a first global route with the stage's
  capacities (ten rounds, congestion left), the repair went from 308 violations to none
  in 51 s (160 jumpers, 201 diodes), ``check_antennas`` found no net and no pin, and the
  estimate found its routes.

``flow/post_global_route.tcl`` now makes that call, and the empty incremental route that
was meant to make the routes count again is gone; the whole-route fallback stays for the
case that the estimate still finds none. No whole global routing stage has yet run with
it.

Not run: detailed routing, the ECO stage, the final report, the project's own checks and
the sign-off. The signoff-4a figures remain the last verdict.
