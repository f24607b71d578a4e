Run eco-4: trials of the ECO stage's repairs on signoff-17's routed database
=============================================================================

Trials of ``flow/eco.tcl`` in a separate clone and build folder, each on a copy of run
signoff-17's ``5_2_route.odb`` and ``5_1_grt.sdc``, stopped before the detailed route
(``ECO_STOP_BEFORE_ROUTE=1``), 12 threads (T4: 3 threads beside a 12-thread run). Each
starts from the extraction that equals signoff-17's sign-off (run eco-3): setup -0.980 ns at
21 endpoints, hold +0.006 ns, 15 slew and 3 capacitance misses. The figures after a repair
are the stage's estimate: a net that a repair splits keeps its extracted wire on the driver's
side and has none on the new side (EST-0027), so the slew counts after a repair mean little.

.. list-table::
   :header-rows: 1

   * - trial
     - change (commit where it landed)
     - setup after the repairs, estimated
     - hold, both modes
     - nets with new guides
   * - eco-3
     - none (3a7f156)
     - -0.047 ns, 4 endpoints
     - +0.080 ns
     - 273
   * - T2
     - a strong buffer at the driver of each net still over 80% of a slew or capacitance
       limit after repair_design (08c6e5f)
     - -0.047 ns, 4 endpoints
     - +0.080 ns
     - 278
   * - T4
     - as T2, and the SRAM clocks lose the tree's last delay buffer while their read paths
       are short of 0.15 ns
     - -0.042 ns, 1 endpoint
     - +0.082 ns
     - 228
   * - T5
     - as T4, setup repair aimed at +0.15 ns
     - -0.042 ns, 1 endpoint; the next endpoints at +0.153 ns (T4: +0.070)
     - +0.082 ns
     - 269
   * - T7
     - as T5, and the cells of the worst remaining paths one size larger where their
       endpoint gains (d168623)
     - +0.153 ns, no endpoint under zero
     - +0.082 ns
     - 275

FLW lines of trial T7's log::

   [INFO FLW-0961] ECO repair_design, estimated: setup worst -0.809 ns, 22 endpoints; hold worst 0.006 ns, 0 endpoints; slew 14, capacitance 3
   [INFO FLW-0970] ECO SRAM clock round 1: delaybuf_27_clk_core taken out (u_smp_buf[2].u_sram.u_macro/B_CLK read 0.105 ns)
   [INFO FLW-0970] ECO SRAM clock round 1: delaybuf_57_clk_core taken out (u_tap_bank[0].u_sram.u_macro/A_CLK read -0.047 ns)
   [INFO FLW-0970] ECO SRAM clock round 2: delaybuf_63_clk_core taken out (u_tap_bank[1].u_sram.u_macro/A_CLK read 0.018 ns)
   [INFO FLW-0970] ECO SRAM clocks: 3 delay buffers taken out
   [INFO FLW-0971] ECO SRAM inputs: 5 under 0.25 ns of setup slack, 0 delay cells made smaller
   [INFO FLW-0968] ECO: 31 pins, 0 not found; 17 nets miss a slew or capacitance limit within the margin; 7 of them drive only buffers that repair_design added; 10 get a strong buffer at their driver
   [INFO FLW-0972] ECO: 6 cells on the worst setup paths made one size larger
   [INFO FLW-0961] ECO setup repaired, estimated: setup worst 0.153 ns, 0 endpoints; hold worst 0.006 ns, 0 endpoints; slew 12, capacitance 3
   [INFO FLW-0994] SRAM input hold: 12 delay cells, 12 pins repaired, 0 still under the margin
   [INFO FLW-0961] ECO func repaired, estimated: setup worst 0.153 ns, 0 endpoints; hold worst 0.058 ns, 0 endpoints; slew 12, capacitance 3
   [INFO FLW-0961] ECO shift hold repaired, estimated: setup worst 0.153 ns, 0 endpoints; hold worst 0.082 ns, 0 endpoints; slew 12, capacitance 3
   [INFO FLW-0962] ECO: 275 nets changed by the repair get new guides; 75 nets break an antenna rule on the routed wires; 75810 signal nets lose their wires and are routed again

Diagnosis
---------

- Slew and capacitance (T2). Of the 17 nets over 80% of a limit after repair_design, 7 drive
  only the buffers that repair_design had just added: their count is the timer's stale
  view of the former net's wire. The other 10 are single-strength gates and flops on long
  nets (signoff-17's misses: ``u_comb2.tap_q[43]`` 3.071 ns against 2.507, the clock-gate
  enable of ``u_smp_read.u_slot[1].u_finger[1]``, ``u_tap_ctrl.snapshot_taps[55]`` 307 fF),
  and each gets an ``sg13g2_buf_8`` at its driver.
- SRAM clocks (analysis script ``scripts/analysis/sram_clock.tcl`` on the same database).
  The tree reaches each SRAM through a chain of up to eight ``sg13g2_buf_16`` delay buffers
  of about 0.1 ns each (``delaybuf_45`` to ``delaybuf_52`` before ``u_int_bank[0]``). With
  the stage's derates, ``u_tap_bank[0]`` is clocked at 2.492 ns and the registers that take
  its read data at 1.842 ns, and its 5.546 ns clock-to-output at slow leaves its read path
  to ``u_tap_ctrl.snapshot_taps[47]`` at -0.047 ns; the same late clock makes its write data
  need hold delay cells. Read-path slack by SRAM: ``u_tap_bank[0]`` -0.047,
  ``u_tap_bank[1]`` +0.010, ``u_smp_buf[2]`` +0.105, the others +0.217 to +0.282 ns.
  Taking out the last delay buffer of the three short SRAMs' clocks took their read paths
  off the worst list (T4), and the SRAM-input hold repair then needed 12 delay cells instead
  of 23.
- The last endpoint (T4, T5): ``u_tracker.tap_held[26]`` at -0.042 ns, from
  ``u_tap_ctrl.update_finger[0]`` through an ``sg13g2_inv_1`` driving 98 fF (0.667 ns) and a
  ``sg13g2_buf_8`` driving 318 fF, which repair_timing left as they were. Six cells one size
  larger (T7) lift it above +0.153 ns. A resize keeps the nets, so the extracted wires still
  stand for these paths.
- The SRAM-input trade (``eco_trade_sram_input_delay``) found 5 SRAM inputs under 0.25 ns
  of setup slack and nothing to make smaller: each has one ``sg13g2_buf_1`` from the earlier
  hold repair in front of it (``u_tap_bank[0]`` ``A_DIN[0]``: setup +0.199 ns, hold
  +0.285 ns).

Not run in these trials: the detailed route, the antenna rounds and the extraction after
them, which decide the sign-off's figures; run signoff-18 (``make signoff`` at d168623)
runs them.
