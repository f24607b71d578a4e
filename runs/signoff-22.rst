Run signoff-22: a layout with the slot's taps registered at the code stage of u_regen
====================================================================================

The RTL of commit f2a4bff (the code stage of ``u_regen`` registers the selected taps of
each antenna and finger, in place of the slot select) laid out from synthesis in a clean
clone with an empty build folder, with the flow as committed (6 threads,
``make route FLOW_THREADS=6``). Run signoff-21, with the RTL of e53f62b and the same flow,
is the reference. Figures at slow, maximum RC, from the stage logs.

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-22
     - signoff-21
   * - utilization at the floorplan
     - 54.39% (1,047,319 um2 of cells)
     - 53.62% (1,022,173 um2)
   * - tree stage, after its repairs
     - -0.161 ns, TNS -0.95 ns
     - -0.907 ns, TNS -11.36 ns
   * - first global routes
     - -0.647 ns, TNS -24.46 ns, 133 endpoints
     - -1.713 ns, TNS -51.89 ns, 223 endpoints
   * - after the wire-length repair
     - -0.188 ns, TNS -1.42 ns, 26 endpoints
     - -1.327 ns, TNS -17.45 ns, 55 endpoints
   * - end of the global routing stage (after the antenna repair)
     - -0.218 ns, TNS -1.85 ns, hold +0.079 ns, no overflow
     - -1.333 ns, TNS -17.90 ns, hold -0.044 ns, no overflow

The 384 tap registers take the long wires from the context registers of ``u_smp_read``,
so the pair stage holds only the rotation and the four-operand adder. The setup classes
of ``5_1_grt.odb``, routed globally again (``scripts/analysis/grt_classes.tcl``, 2
threads), hold no path of ``u_regen``::

   FIGURES setup -0.173 ns, TNS -0.67 ns, 8 endpoints failing, hold 0.006 ns
   CLASS   -0.173     5 u_comb1.clean_interference_q$_DFF_PN0_ -> u_comb1.finger_q$_DFF_PN0_
   CLASS   -0.163     1 u_fwht1.step$_DFF_PN0_ -> u_fwht1.part_q$_DFF_PN0_
   CLASS   -0.157     1 u_tap_ctrl.update_finger$_DFFE_PN0P_ -> u_tracker.tap_held$_DFF_PN0_
   CLASS   -0.003     1 u_comb1.tap_i$_DFF_PN0_ -> u_comb1.u_finger.u_unit.i_by_i_high$_DFF_PN0_
