Run signoff-5: the first whole run after the freeze changes, stopped at global routing
=====================================================================================

``make signoff FLOW_THREADS=12`` of commit 34c33c7 in a clean clone, carried on at commit
328ca99 (which changes only the ECO stage), with the RTL of run rtl-1, the sign-off's RC
corners in every estimate (run correlation-1), the 20% electrical margins and the 500 um
wire-length limit. Synthesis, floorplan, placement and the tree were recorded by the build
cache, and the global routing stage ran from there. It stopped after 2 h 43 min::

    [INFO GRT-0012] Found 265 antenna violations.
    [INFO GRT-0302] Inserted 204 jumpers for 187 nets.
    [INFO GRT-0012] Found 80 antenna violations.
    [INFO GRT-0015] Inserted 89 diodes.
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0302] Inserted 2 jumpers for 1 nets.
    [INFO GRT-0012] Found 0 antenna violations.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

No ``5_1_grt.odb`` was written, so the run reached neither detailed routing nor a verdict.

Cause and fix
-------------

The incremental routes of ``flow/post_global_route.tcl`` allow congestion and leave the
remaining overflow to the detailed router, and in this run they ended with overflow
(``GRT-0115`` three times; run signoff-4a had none). In the router's public source a
congested route counts as a route only while congestion is allowed, so the estimate after
the antenna repair found no routes once the antenna repair's own rerouting had left
congestion disallowed. That last step is inferred and was not traced in the tool. The hook now runs an
empty incremental route with congestion allowed after the antenna repair (commit
6eac596), and should the estimate still find no routes, routes the design again as a
whole (commit e7cd341). Neither has yet run on this design. The stage's first 2 h 40 min were not lost to this fault alone: the two setup
repairs took 73 and 6 minutes and the wire-length repair about an hour.

Figures up to the stop
----------------------

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - floorplan
     - 52.96% at the frozen outline
   * - after the tree, flow's estimate
     - setup -0.802 ns, TNS -50.97 ns; hold +0.080 ns; 1,958,481 um2 of cells
   * - after the tree, slow corner at maximum RC (placement estimate, one session)
     - setup -1.081 ns, TNS -197.1 ns, 869 endpoints
   * - first global route
     - no overflow, 6.672 m of wire
   * - setup repair at global routing (4,393 s)
     - 755 endpoints at the start; -1.454 ns, TNS -143.3 ns at the end
   * - second repair, resizing only (381 s)
     - -1.495 ns, TNS -122.4 ns
   * - wire-length repair
     - 883 long wires, 1,302 buffers in 886 nets, 7 slew and 3 capacitance misses
   * - antenna repair on the global routes
     - 265 violations to none, with 206 jumpers and 89 diodes

The worst endpoint stayed ``u_comb1.u_finger[2].u_unit.q_by_q_high[12]`` throughout the
repairs at global routing. After the tree its path ran 1.33 ns from the combiner's
``tap_q`` register through a long wire and three fanout buffers into the finger unit,
then 5.3 ns through the multiply. The clock cost 0.13 to 0.54 ns on the worst paths
of each group, the launch arriving 2.3 to 2.5 ns after the edge and the capture 2.0 to
2.3 ns. The 869 failing endpoints spread over the tracker (253), the combiners' selects
and finger registers (167), the half products (145), the regenerator (126), the SRAM
pins (68) and smaller groups, so no single RTL change could close them. Run place-1
followed from this.

Not run: detailed routing, the ECO stage, the final report, the project's own checks and
the sign-off. The signoff-4a figures remain the last verdict.
