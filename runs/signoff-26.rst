Run signoff-26: the layout of the present RTL with weak-driver buffering after the ECO round's last route
========================================================================================================

``make signoff`` at its default of 12 threads in a clean clone at commit 5a1bbf6 (RTL as
17badac), build folder under ``/var/cache``. Every stage up to detailed routing and fill was
kept from run ``signoff-24r`` by its stage keys (``flow/stage_state.py``); the ECO stage
(changed input ``flow/eco.tcl``) and everything after it ran at 5a1bbf6. Figures at slow with
maximum RC from the stage logs unless named otherwise.

ECO round
---------

Up to its step after the last route the ECO stage repeated run ``signoff-24`` figure for
figure: route of every signal net to no violation after 13 passes (5,210 s), antenna rounds
of 85, 6, 2 and 0 nets (routes of 906, 545 and 475 s), 113.2 ps of clock slew at typical, and
on the extraction of that session's routes::

   [INFO FLW-0961] ECO routed, shift-mode hold: setup worst -0.249 ns, 1 endpoints; hold worst -0.006 ns, 1 endpoints; slew 0, capacitance 1
   [INFO FLW-0975] ECO after the route: 5 SRAM inputs under 0.080 ns of hold slack; setup worst -0.249 ns; 0 slew and 1 capacitance misses
   [INFO FLW-0994] SRAM input hold: 5 delay cells, 5 pins repaired, 0 still under the margin
   [INFO FLW-0968] ECO: 3 pins, 0 not found; 2 nets miss a slew or capacitance limit within the margin; 0 of them have a driver of four times the drive strength or more; 2 get a strong buffer at their driver
   [INFO FLW-0972] ECO: 5 cells on the worst setup paths made one size larger
   [INFO FLW-0961] ECO after the route, repaired, estimated: setup worst 0.061 ns, 0 endpoints; hold worst 0.001 ns, 0 endpoints; slew 0, capacitance 1
   [INFO FLW-0975] ECO after the route: 26 nets of new or changed cells drawn again (19 had wires)

The capacitance miss is ``place32890/X`` (the ``sg13g2_buf_1`` of signoff-24's miss), which
now drives only the input of a new ``sg13g2_buf_8``; the estimate still shows it, since the
timer keeps the driver pin's extracted load until the net is extracted again. The route of
the 26 nets ended with no violation (788 s) and the antenna round found none. The result::

   [INFO FLW-0961] ECO after, shift-mode hold: setup worst 0.061 ns, 0 endpoints; hold worst 0.001 ns, 0 endpoints; slew 0, capacitance 0
   [INFO FLW-0974] ECO clock sinks (after, extracted): clk_core earliest 1.892 ns, latest 2.492 ns, spread 0.600 ns at slow; SRAM clock pins 2.098 2.098 2.143 2.171 2.200 2.200 2.228 2.449

and in a session of its own with the func constraints (``5_5_eco_report.log``)::

   [INFO FLW-0971] ECO result, func: setup worst 0.061 ns, 0 endpoints; hold worst 0.001 ns, 0 endpoints; slew 0, capacitance 0
   [INFO FLW-0972] ECO result: 0 nets break an antenna rule

The ECO stage took 2 h 25 min (10:46 to 13:11 by the log's dates).

Own checks (``make signoff``)
-----------------------------

::

   fourstate        PASS
   check-final      PASS
   clock-tree       PASS
   hold-cells       PASS
   scan-shift       PASS
   OWN CHECKS PASS

The clock-tree check at slow with maximum RC (the same figures as signoff-24)::

   domain     flops latches srams tree cells insertion earliest    skew  sram min  sram max sram skew  result
   clk_core    7717       2     8       1916     2.373    1.801   0.572     1.998     2.332     0.335  PASS
   clk_smp      223       1     4        192     1.124    0.925   0.199     0.995     1.053     0.058  PASS
   clk_mac       32       0     0          9     0.357    0.349   0.008         -         -         -  PASS
   clk_ring     122       1     0         37     0.601    0.590   0.011         -         -         -  PASS

clk_core reads 0.433 ns at typical and 0.328 ns at fast. Hold and delay cells: 0.89% of the
standard-cell area.

Sign-off (``make signoff``, ``--record``)
-----------------------------------------

::

   FAIL  electrical   19 of 20 items passed, 286 s
           fail pending/*: nothing fails under the pending row milonga_rake:electrical: remove the row
   PASS  slack        36 of 36 items passed, 293 s
   PASS  clocks       28 of 28 items passed, 481 s
   PASS  drc          3 of 3 items passed, 3308 s
   SIGNOFF FAIL milonga_rake (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every electrical item of the layout passes (slew, capacitance and fanout in both modes); the
one failing item is the pending row of signoff-24's capacitance miss, which the layout no
longer has, and the row is removed at the commit after this run. Setup +0.0605 ns and hold
+0.0014 ns at worst (``runs/signoff.csv``), 74.06 mW; routing, antenna, LVS and DRC pass.
``make signoff`` exited non-zero on that verdict.
