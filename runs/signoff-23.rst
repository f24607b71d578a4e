Run signoff-23: the layout of the present RTL with the tree stage's buffers for stray clock pins and the ECO round's further antenna rounds
=========================================================================================================================================

``make signoff`` at its default of 12 threads in a clean clone at commit 618eb8e (RTL as
17badac), build folder under ``/var/cache``. Synthesis, floorplan and placement come from a
run of the same commands at 17badac in another clone (run ``signoff-23a``, stopped in its
global routing stage), whose stage keys for those three stages equal 618eb8e's; the tree
stage and everything after it ran at 618eb8e. Figures at slow with maximum RC from the stage
logs unless named otherwise.

The clock pin of 17badac
------------------------

``make signoff`` at 17badac ends SIGNOFF FAIL on the clock slew at
``u_regen.older_valid[1]$_DFFE_PN0P_/CLK`` (222.81 ps at typical against 150) and on one
antenna net (``net25506`` on Metal2 at ``sram_hold_1435631/A``, ratio 319.05 against 200).
In run signoff-23a, ``flow/clock_slew.tcl`` on a copy of its tree stage (``4_cts.odb``,
wires estimated from placement, typical corner) reads::

   8110 register clock pins, worst 380.8 ps
    380.8 ps u_regen.older_valid[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1) net clknet_4_1_0_clk_core_regs fanout 8 span 294x680 um; driver clkbuf_4_1_0_clk_core_regs sg13g2_buf_16, 683 um from the pin
    235.6 ps u_tap_ctrl.pin_data[10]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1) net clknet_4_0_0_clk_core_regs fanout 7 span 209x496 um; driver clkbuf_4_0_0_clk_core_regs sg13g2_buf_16, 376 um from the pin
     82.6 ps u_tap_ctrl.pin_addr[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1) net clknet_4_1_0_clk_core_regs ...

``clknet_4_1_0_clk_core_regs`` is a branch net of the tree: it drives five leaf buffers, a
balancing load (``clkload50``) and two registers, one of them ``older_valid[1]`` at
(201.1, 1806.8), 683 um from the branch buffer at (193.0, 1134.0) and 18 um from the leaf
buffer ``clkbuf_leaf_19_clk_core_regs``. The placement put the register there
(``3_place.odb``, same location), and the tree builder hung it on the branch.

Tree stage
----------

``flow/clock_stray_sinks.tcl`` (commit 618eb8e) gave the two pins over 0.2 ns of estimated
slew at slow a buffer each::

   [INFO FLW-0912] clock pin u_regen.older_valid[1]$_DFFE_PN0P_/CLK: 0.494 ns estimated at slow on clknet_4_1_0_clk_core_regs; buffer clkstray_034763 at (209.5, 1808.7)
   [INFO FLW-0912] clock pin u_tap_ctrl.pin_data[10]$_DFF_PN0_/CLK: 0.296 ns estimated at slow on clknet_4_0_0_clk_core_regs; buffer clkstray_134764 at (190.8, 791.9)
   [INFO FLW-0912] clock pins over 0.20 ns of estimated slew: 2, each given a buffer

On a copy of signoff-23a's tree stage (single slow corner, platform wire values) the same
script picked the same two pins (0.406 and 0.250 ns) and left them at 45 and 37 ps at the
buffers' outputs.

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-23 (618eb8e, 12 threads)
     - signoff-22 second start (1b1ebf8, 6 threads)
   * - tree stage, after its repairs
     - -0.062 ns, TNS -0.14 ns, hold +0.052 ns (4 min 39 s)
     - -0.062 ns, TNS -0.14 ns
   * - first global routes
     - -0.563 ns, TNS -35.10 ns, 205 endpoints
     - -0.581 ns, TNS -33.37 ns, 202 endpoints
   * - end of the global routing stage
     - -0.375 ns, TNS -2.32 ns, 29 endpoints, hold +0.080 ns (18 min 14 s)
     - -0.261 ns, TNS -1.87 ns, hold +0.076 ns
   * - detailed routing
     - 0 violations after 10 passes (47,248 after the first), 1 h 28 min
     - not recorded

Clock slew of the routed database before the ECO round (``5_2_route.odb``, ``flow/clock_slew.tcl``
at 42a4496 with ``SLEW_EXTRACT=1``, the kit's extraction rules, typical corner, 1 thread)::

   8110 register clock pins, worst 116.5 ps
    116.5 ps u_tap_ctrl.pin_addr[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1) net clknet_4_1_0_clk_core_regs fanout 8 span 294x680 um; driver clkbuf_4_1_0_clk_core_regs sg13g2_buf_16 (slew 93.4 ps), 100 um from the pin
     67.1 ps u_smp_read.tag_chip[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1) net clknet_4_12_0_clk_core_regs fanout 7 span 237x265 um; driver clkbuf_4_12_0_clk_core_regs sg13g2_buf_16 (slew 66.1 ps), 223 um from the pin
   CLOCK SLEW worst 116.5 ps, 0 pins over 150.0 ps, 0 nets

The copy of ``flow/clock_slew.tcl`` at 618eb8e, which this run's ECO round runs, read the
extraction without a SPEF file, so the timer saw pin loads only (43.2 ps worst on the same
database), and stopped on the wire length of its listing; commit 42a4496 fixed both. Its
ECO round therefore warns that the typical-corner timing did not run and repairs no clock net.
The script stops with ``CLOCK SLEW FAIL`` and exit 1 on a database that does not exist.

ECO round
---------

The repairs before the route (``5_4_eco.log``)::

   [INFO FLW-0961] ECO before: setup worst -0.265 ns, 9 endpoints; hold worst -0.023 ns, 12 endpoints; slew 9, capacitance 0
   [INFO FLW-0970] ECO SRAM clocks: 4 delay buffers taken out
   [INFO FLW-0968] ECO: 30 pins, 0 not found; 15 nets miss a slew or capacitance limit within the margin; 0 of them have a driver of four times the drive strength or more; 15 get a strong buffer at their driver
   [INFO FLW-0972] ECO: 27 cells on the worst setup paths made one size larger
   [INFO FLW-0961] ECO shift hold repaired, estimated: setup worst 0.123 ns, 0 endpoints; hold worst 0.081 ns, 0 endpoints; slew 6, capacitance 0
   [INFO FLW-0962] ECO: 292 nets changed by the repair get new guides; 74 nets break an antenna rule on the routed wires; 77267 signal nets lose their wires and are routed again

The route of every signal net ended with no violation after 13 passes (46,927 after the
first; 5,693 s at 12 threads), and the antenna rounds then ran until none was left, their
routes taking 1,460, 795 and 604 s::

   [INFO FLW-0965] ECO antenna round 1: 70 nets break an antenna rule
   [INFO FLW-0965] ECO antenna round 2: 9 nets break an antenna rule
   [INFO FLW-0965] ECO antenna round 3: 1 nets break an antenna rule
   [INFO FLW-0965] ECO antenna round 4: 0 nets break an antenna rule
   [WARNING FLW-0966] ECO clock slew (clock round 1): the typical-corner timing did not run; no clock net is repaired
   [INFO FLW-0961] ECO after, shift-mode hold: setup worst -0.553 ns, 1 endpoints; hold worst -0.003 ns, 1 endpoints; slew 0, capacitance 1

The former stage stopped after two rounds, where this run still had one net. The result in a session of its own with the func constraints
(``5_5_eco_report.log``)::

   [INFO FLW-0971] ECO result, func: setup worst -0.553 ns, 1 endpoints; hold worst -0.003 ns, 1 endpoints; slew 0, capacitance 1
   [INFO FLW-0972] ECO result: 0 nets break an antenna rule

The setup endpoint is ``u_regen.u_taken[0].u_finger[3].taken[8]`` (one of the tap registers
at the code stage), the hold endpoint ``u_tap_bank[1].u_sram.u_macro/A_DIN[53]``.

Clock slew of the ECO round's database (``5_4_eco.odb``, ``flow/clock_slew.tcl`` at 42a4496
as above)::

   8110 register clock pins, worst 113.4 ps
    113.4 ps u_tap_ctrl.pin_addr[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1) net clknet_4_1_0_clk_core_regs fanout 8 span 294x680 um; driver clkbuf_4_1_0_clk_core_regs sg13g2_buf_16 (slew 90.9 ps), 100 um from the pin
     67.1 ps u_smp_read.tag_chip[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1) net clknet_4_12_0_clk_core_regs fanout 7 span 237x265 um; driver clkbuf_4_12_0_clk_core_regs sg13g2_buf_16 (slew 66.1 ps), 223 um from the pin
   CLOCK SLEW worst 113.4 ps, 0 pins over 150.0 ps, 0 nets

No clock net is over the ECO round's 140 ps, so the head's copy of the script, run by the
ECO round, would list none and repair nothing: the ECO round at the head gives this
database.

Sign-off
--------

The own checks of ``make signoff`` (``scripts/run_own_checks.py``): fourstate, check-final,
hold-cells and scan-shift pass; clock-tree fails at slow::

   domain     flops latches srams tree cells insertion earliest    skew  sram min  sram max sram skew  result
   clk_core    7717       2     8       1922     2.394    1.741   0.653     2.070     2.394     0.324  FAIL
     clk_core  latest 2.394 ns at u_smp_buf[2].u_sram.u_macro/B_CLK, earliest 1.741 ns at u_comb1.u_chip[2].estimate_i[3]$_DFF_PN0_/CLK
   FAIL clk_core skew 0.653 ns exceeds 0.600 ns

At typical and fast clk_core reads 1.544 / 0.435 ns and 1.072 / 0.324 ns (insertion / skew)
and passes; clk_smp, clk_mac and clk_ring pass at every corner. The latest pin is an SRAM
clock pin that the ECO round did not advance (it took delay buffers out of ``u_smp_buf[1]``
and ``u_smp_buf[3]`` only). Run signoff-24 (``runs/signoff-24.rst``) traces the cause.

The sign-off of ``make signoff`` was stopped with the session that ran it, after lvs: drc,
levels, goals, faults and record did not end, and the run has no full verdict. It had
passed design, bench, placement, size, structure, antenna, grid, coverage, crossings,
equiv, macros, mutants, parasitics, corners, gatesim, constrained, clocks, exceptions, sdc,
power, rtl, routing, ir and lvs, with slack and electrical open under the pending rows of
618eb8e (the same items) and lock, frozen and rebuilt not applicable in the clone. Two runs of
``signoff run --only`` on the run's final database in its clone, each with its own
``--out``, gave::

   PASS  antenna      1 of 1 items passed, 130 s
   PASS  clocks       28 of 28 items passed, 437 s
   SIGNOFF PARTIAL milonga_rake (not signed off): 2 passed; ...

   OPEN  electrical   17 of 19 items passed, 208 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place32890/X 309.2 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place32890/X 309.2 fF (at most 300)
   OPEN  slack        33 of 36 items passed, 209 s
         fail setup/func/slow_1p08V_125C: -0.55319 ns (at least 0), u_regen.older_valid[3]$_DFFE_PN0P_/Q to u_regen.u_taken[0].u_finger[3].taken[8]$_DFF_PN0_/D; 1 of 16977 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.003107 ns (at least 0), u_tracker.delta_q[51]$_DFF_PN0_/Q to u_tap_bank[1].u_sram.u_macro/A_DIN[53]; 1 of 16935 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.00308 ns (at least 0), u_tracker.delta_q[51]$_DFF_PN0_/Q to u_tap_bank[1].u_sram.u_macro/A_DIN[53]; 1 of 16947 endpoints miss
   figures: period_ns=6.993 setup_slack_ns=-0.55319 hold_slack_ns=-0.003107
   SIGNOFF PARTIAL milonga_rake (not signed off): 0 passed; open: slack, electrical; ...

The clocks check's figures: clock slew 113.4 ps (``clock_slew_ps``, equal to
``flow/clock_slew.tcl``'s reading of ``5_4_eco.odb``), clk_core arrival 2.009 ns at slow,
clock skew 0.618 ns, port skew 0.151 ns. The pending rows for slack and electrical now give
these figures.
