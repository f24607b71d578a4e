Run signoff-24: the layout of the present RTL with the ECO round's clock sink balance and its SRAM input hold and setup round after the last route
==================================================================================================================================================

``make signoff`` at its default of 12 threads in a clean clone at commit addf674 (RTL as
17badac), build folder under ``/var/cache``. Its first stages, synthesis to detailed routing
and fill, are those of run ``signoff-23``, copied into the new build folder: their stage keys
(``flow/stage_state.py``, the content of every input up to ``flow/detail_route.mk``) equal
addf674's, so the run kept them, and the ECO stage (new inputs ``flow/eco.tcl`` and
``flow/eco_clock_balance.tcl``) and everything after it ran at addf674. Figures at slow with
maximum RC from the stage logs unless named otherwise.

The two misses of signoff-23
----------------------------

The own clock-tree check on signoff-23's final database reads clk_core 0.653 ns of skew at
slow with maximum RC. Its sink listing (``build/flow/clock_tree/clock_sinks_slow.txt``) and
the clock paths of the final database, traced in an OpenROAD session with its SPEF, show:

- the registers alone spread from 1.741 to 2.360 ns (0.619 ns): the latest are
  ``u_smp_read.sample_word[88]`` to ``[95]``, behind the clock-gate clone
  ``u_smp_read.u_word_gate.u_cell_clone_6``, whose clock pin hangs one delay buffer
  (``delaybuf_12_clk_core``) below the gate clone beside it; the earliest are the registers
  of ``u_comb1.u_chip[0]`` to ``[2]``, whose gates hang on the leaf buffer
  ``clkbuf_leaf_30_clk_core`` with no delay buffer
- the SRAM clock pins spread from 2.070 to 2.394 ns: ``u_smp_buf[2]`` ``B_CLK`` sits six delay
  buffers (``delaybuf_0`` to ``delaybuf_5``, about 0.1 ns each) below its leaf buffer, and
  ``u_tap_bank[0]``, ``u_int_bank[0]`` and ``[1]`` five to nine below theirs

The tree builder reaches every SRAM clock pin and every clock gate (its macro tree) through
such chains, sized on its own estimate, and delays the register tree by seven delay buffers
at its root to match. The hold miss at ``u_tap_bank[1]`` ``A_DIN[53]`` (-0.003 ns at fast)
has the SRAM clocked 0.18 ns after the register that drives the pin (0.962 against 0.779 ns);
the ECO round's hold repair had left the pin at +0.081 ns on its estimate, and its full route
moved it by 0.083 ns.

ECO round
---------

Before the repairs (``5_4_eco.log``, same figures as signoff-23)::

   [INFO FLW-0961] ECO before: setup worst -0.265 ns, 9 endpoints; hold worst -0.023 ns, 12 endpoints; slew 9, capacitance 0
   [INFO FLW-0970] ECO SRAM clocks: 4 delay buffers taken out

The clock sink balance (``flow/eco_clock_balance.tcl``; the session's times: slow, maximum RC,
the constraints' 5% late derate)::

   [INFO FLW-0974] ECO clock sinks (before): clk_core earliest 1.819 ns, latest 2.505 ns, spread 0.686 ns at slow; SRAM clock pins 2.160 2.193 2.197 2.197 2.304 2.342 2.342 2.505
   [INFO FLW-0974] ECO clock sinks (before): clk_smp earliest 0.963 ns, latest 1.174 ns, spread 0.210 ns at slow; SRAM clock pins 1.048 1.051 1.115 1.123

Step 1 moved SRAM clock pins above nine tree buffers towards the median register (2.116 ns):
``u_int_bank[0]`` and ``[1]`` one, ``u_tap_bank[0]`` one, ``u_smp_buf[1]`` two and
``u_smp_buf[2]`` four. ``u_smp_buf[0]`` (2.342 ns) has no tree buffer within the step's
reach of 200 um and stayed. Step 2 moved nine clock-gate clock pins one tree buffer earlier
(the word-gate clones 5 and 6, three clones of ``u_regen.u_pipe_gate``, four clock gates of
``u_smp_read.u_slot[*].u_finger[2]``) and put one buffer in front of the three gates of
``u_comb1.u_chip[*]``::

   [INFO FLW-0974] ECO clock sinks (after): clk_core earliest 1.879 ns, latest 2.340 ns, spread 0.461 ns at slow; SRAM clock pins 2.066 2.066 2.103 2.141 2.160 2.185 2.188 2.340

The repairs before the route then read::

   [INFO FLW-0961] ECO shift hold repaired, estimated: setup worst 0.123 ns, 0 endpoints; hold worst 0.082 ns, 0 endpoints; slew 8, capacitance 0
   [INFO FLW-0962] ECO: 257 nets changed by the repair get new guides; 75 nets break an antenna rule on the routed wires; 77259 signal nets lose their wires and are routed again

The route of every signal net ended with no violation after 13 passes (47,155 after the
first; 5,306 s). The antenna rounds took 85, 6, 2, then 0 nets (routes of 763, 643 and
626 s). The clock slew step timed the routed database at typical::

   [INFO FLW-0966] ECO clock slew (clock round 1): worst 113.2 ps at typical, 0 clock nets over 140 ps

The round after the last route (``eco_timing_after_route``), on an extraction of that
session's routes::

   [INFO FLW-0961] ECO routed, shift-mode hold: setup worst -0.249 ns, 1 endpoints; hold worst -0.006 ns, 1 endpoints; slew 0, capacitance 1
   [INFO FLW-0975] ECO after the route: SRAM input u_tap_bank[1].u_sram.u_macro/A_DIN[53] hold -0.006 ns, setup 1.887 ns
   [INFO FLW-0975] ECO after the route: 5 SRAM inputs under 0.080 ns of hold slack; setup worst -0.249 ns
   [INFO FLW-0994] SRAM input hold: 5 delay cells, 5 pins repaired, 0 still under the margin
   [INFO FLW-0972] ECO: 5 cells on the worst setup paths made one size larger
   [INFO FLW-0961] ECO after the route, repaired, estimated: setup worst 0.061 ns, 0 endpoints; hold worst 0.001 ns, 0 endpoints; slew 0, capacitance 1
   [INFO FLW-0975] ECO after the route: 22 nets of new or changed cells drawn again (17 had wires)

Its route ended with no violation (586 s), and its antenna round found none. The result::

   [INFO FLW-0961] ECO after, shift-mode hold: setup worst 0.024 ns, 0 endpoints; hold worst 0.001 ns, 0 endpoints; slew 0, capacitance 1
   [INFO FLW-0974] ECO clock sinks (after, extracted): clk_core earliest 1.892 ns, latest 2.492 ns, spread 0.600 ns at slow; SRAM clock pins 2.098 2.098 2.143 2.171 2.200 2.200 2.228 2.449

and in a session of its own with the func constraints (``5_5_eco_report.log``)::

   [INFO FLW-0971] ECO result, func: setup worst 0.024 ns, 0 endpoints; hold worst 0.001 ns, 0 endpoints; slew 0, capacitance 1
   [INFO FLW-0972] ECO result: 0 nets break an antenna rule

The ECO stage took 2 h 17 min (02:35 to 04:52 by the log's dates), 1 h 28 min of it in its
first route. The clock sinks' spread grew from 0.461 ns on the estimate before the route to
0.600 ns extracted after it, in the session's terms.

Own checks (``make signoff``)
-----------------------------

::

   fourstate        PASS          1  no
   check-final      PASS         78  no
   clock-tree       PASS        147  no
   hold-cells       PASS         45  no
   scan-shift       PASS        181  no
   OWN CHECKS PASS

The clock-tree check at slow with maximum RC::

   domain     flops latches srams tree cells insertion earliest    skew  sram min  sram max sram skew  result
   clk_core    7717       2     8       1916     2.373    1.801   0.572     1.998     2.332     0.335  PASS
   clk_smp      223       1     4        192     1.124    0.925   0.199     0.995     1.053     0.058  PASS
   clk_mac       32       0     0          9     0.357    0.349   0.008         -         -         -  PASS
   clk_ring     122       1     0         37     0.601    0.590   0.011         -         -         -  PASS
     clk_core  latest 2.373 ns at u_smp_read.context_taps[1026]$_DFF_PN0_/CLK, earliest 1.801 ns at u_smp_read.tag_chip[0]$_DFF_PN0_/CLK

clk_core reads 0.433 ns at typical and 0.328 ns at fast. The SRAM clock pins still spread
over 0.335 ns at slow: ``u_smp_buf[0]`` ``B_CLK`` (2.332 ns) is the one that the balance could
not move. Hold and delay cells: 0.89% of the standard-cell area (716 cells).

Sign-off (run signoff-24r)
--------------------------

The sign-off of signoff-24's own ``make signoff`` read slack 36 of 36 items passing and
failed the check only on the pending row of addf674, which no longer covered a miss
(``nothing fails under the pending row milonga_rake:slack: remove the row``), and
electrical open under its row (``place32890/X`` 310.8 fF); it was stopped during its DRC
check. Commit 73cb8db removed the slack row and gave the electrical row this run's figure.

``make signoff`` in a clean clone at 73cb8db, with a copy of signoff-24's build folder:
``flow/stage_state.py`` kept every stage (the flow's inputs are those of addf674), the GDS
merge and the own checks ran again (the same results as above), and the sign-off ran with
``--record``::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 49 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  antenna      1 of 1 items passed, 163 s
   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place32890/X 310.8 fF (at most 300) [open: ...]
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place32890/X 310.8 fF (at most 300) [open: ...]
   PASS  slack        36 of 36 items passed, 346 s
   PASS  clocks       28 of 28 items passed, 565 s
   PASS  lvs          12 of 12 items passed, 1323 s
   PASS  drc          3 of 3 items passed, 3482 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_codeword=103.82 bench_latency_cycles=223 synth_cells=1.276e+05 die_area_um2=3.3817e+06 core_area_um2=3.2366e+06 cell_area_um2=1.2533e+06 wire_length_um=4.5691e+06 power_mw=74.062 period_ns=6.993 setup_slack_ns=0.023685 hold_slack_ns=0.001382 timed_endpoints=41993 exceptions=20 excepted_endpoints=272 max_delays_ns=6.993
   SIGNOFF OPEN milonga_rake (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(excerpt; grid, equiv, coverage, crossings, parasitics, mutants, corners, macros, gatesim,
constrained, exceptions, sdc, power, rtl, routing and ir pass as well). Lock, frozen,
rebuilt, levels, faults and record are not applicable in the clone; ``signoff run --only
lock,design`` in the working tree at the head passes lock. ``make signoff`` ended without an
error. ``runs/signoff.csv`` is this run's record.

The worst paths of the sign-off: setup +0.0237 ns at slow in func,
``u_regen.older_valid[0]`` to ``u_regen.u_taken[0].u_finger[3].taken[8]``; hold +0.0014 ns
at fast in both modes, ``u_smp_read.context_taps[437]`` to ``u_smp_read.context_taps[832]``.
Static IR drop 0.18% on VDD and 0.12% on VSS.

The hold of the SRAM inputs on the final database, read in an OpenROAD session of its own
(not a project check): fast Liberty (SRAMs at -55 C), ``constraints/func.sdc``, propagated
clocks, ``6_final.spef`` with its capacitance times 0.88. All 2,208 SRAM data, address and
control inputs keep the flow's hold margin of 0.08 ns; the least is
``u_tap_bank[0]`` ``A_DIN[52]`` at +0.0856 ns, then ``u_tap_bank[1]`` ``A_BM[13]`` at
+0.0868 ns. The shift constraints were not read in that session.

What is left
------------

- The capacitance miss at ``place32890/X`` (an ``sg13g2_buf_1`` on the D pins of four
  ``u_smp_read.context_taps`` registers, a buffer and an OR gate) is 1.6 fF higher than in
  signoff-23. The ECO round's buffering of weak drivers looks at the nets before its route,
  and its round after the last route repairs hold and setup only.
- The margins are thin: setup +0.024 ns, hold +0.001 ns, clk_core skew 0.572 ns against 0.6.
- ``u_smp_buf[0]`` ``B_CLK`` stays 0.27 ns after the median register at slow; its last delay
  buffer is beyond the balance's reach.
