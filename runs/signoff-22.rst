Run signoff-22: a layout with the slot's taps registered at the code stage of u_regen
====================================================================================

The RTL with the code stage of ``u_regen`` registering the selected taps of each
antenna and finger, in place of the slot select, laid out from synthesis in a clean clone
with an empty build folder, with the flow as committed (6 threads,
``make route FLOW_THREADS=6``). The first start, at commit f2a4bff, was stopped at the
start of detailed routing because its assertion did not elaborate in Icarus. The second
start, at commit 1b1ebf8 (the same logic, the assertion rewritten), gives the RTL of the
present head and was in detailed routing when this record was written. Run signoff-21,
with the RTL of e53f62b and the same flow, is the reference. Figures at slow, maximum RC,
from the stage logs.

.. list-table::
   :header-rows: 1

   * - stage
     - second start (1b1ebf8)
     - first start (f2a4bff)
     - signoff-21
   * - utilization at the floorplan
     - 54.31% (1,044,739 um2 of cells)
     - 54.39% (1,047,319 um2)
     - 53.62% (1,022,173 um2)
   * - tree stage, after its repairs
     - -0.062 ns, TNS -0.14 ns
     - -0.161 ns, TNS -0.95 ns
     - -0.907 ns, TNS -11.36 ns
   * - first global routes
     - -0.581 ns, TNS -33.37 ns, 202 endpoints
     - -0.647 ns, TNS -24.46 ns, 133 endpoints
     - -1.713 ns, TNS -51.89 ns, 223 endpoints
   * - after the wire-length repair
     - -0.261 ns, TNS -1.74 ns, 23 endpoints
     - -0.188 ns, TNS -1.42 ns, 26 endpoints
     - -1.327 ns, TNS -17.45 ns, 55 endpoints
   * - end of the global routing stage (after the antenna repair)
     - -0.261 ns, TNS -1.87 ns, hold +0.076 ns, no overflow
     - -0.218 ns, TNS -1.85 ns, hold +0.079 ns, no overflow
     - -1.333 ns, TNS -17.90 ns, hold -0.044 ns, no overflow

The two starts differ from synthesis on (127,612 against 128,106 cells with ABC's
buffers), although the assertion is the only change between them.

The 384 tap registers take the long wires from the context registers of ``u_smp_read``,
so the pair stage holds only the rotation and the four-operand adder. The setup classes
of ``5_1_grt.odb``, routed globally again (``scripts/analysis/grt_classes.tcl``, 2
threads), hold no path of the pair stage. First start::

   FIGURES setup -0.173 ns, TNS -0.67 ns, 8 endpoints failing, hold 0.006 ns
   CLASS   -0.173     5 u_comb1.clean_interference_q$_DFF_PN0_ -> u_comb1.finger_q$_DFF_PN0_
   CLASS   -0.163     1 u_fwht1.step$_DFF_PN0_ -> u_fwht1.part_q$_DFF_PN0_
   CLASS   -0.157     1 u_tap_ctrl.update_finger$_DFFE_PN0P_ -> u_tracker.tap_held$_DFF_PN0_
   CLASS   -0.003     1 u_comb1.tap_i$_DFF_PN0_ -> u_comb1.u_finger.u_unit.i_by_i_high$_DFF_PN0_

Second start, the worst ten of 12 classes::

   FIGURES setup -0.262 ns, TNS -2.27 ns, 32 endpoints failing, hold 0.064 ns
   CLASS   -0.262     3 u_comb2.u_finger.u_unit.product_q$_DFF_PN0_ -> u_comb2.total_q$_DFF_PN0_
   CLASS   -0.205     2 u_smp_read.first_read_slot$_DFF_PN0_ -> u_smp_buf.u_sram.u_macro
   CLASS   -0.161     7 u_smp_buf.u_sram.u_macro -> u_smp_read.sample_word$_DFF_PN0_
   CLASS   -0.130     1 u_fwht1.step$_DFF_PN0_ -> u_fwht1.part_i$_DFF_PN0_
   CLASS   -0.090     2 u_comb1.u_finger.u_unit.product_q$_DFF_PN0_ -> u_comb1.total_q$_DFF_PN0_
   CLASS   -0.089     1 u_comb2.tap_q$_DFF_PN0_ -> u_comb2.u_finger.u_unit.q_by_q_high$_DFF_PN0_
   CLASS   -0.082     1 u_tap_ctrl.update_finger$_DFFE_PN0P_ -> u_tracker.tap_held$_DFF_PN0_
   CLASS   -0.068     7 u_smp_read.context_delays$_DFFE_PN0P_ -> u_regen.index_enable$_DFF_PN0_
   CLASS   -0.046     5 u_tap_ctrl.snapshot_taps$_DFF_PN0_ -> u_tap_bank.u_sram.u_macro
   CLASS   -0.036     1 u_comb2.clean_interference_q$_DFF_PN0_ -> u_comb2.finger_q$_DFF_PN0_

The misses left are spread over several units and under 0.3 ns each, where signoff-21's
ECO round went from -2.156 ns before its repairs to -1.721 ns after its route. Detailed
routing, the ECO round and the sign-off of the second start are not recorded here.
