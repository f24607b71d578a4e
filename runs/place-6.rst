Run place-6: one site of cell padding in placement
==================================================

The detailed routing stage of run signoff-21 left its violations (Metal2 shorts and
spacing) in rows of abutting ``sg13g2_a221oi_1`` tap selects beside the context
registers of ``u_smp_read``, at the east edge of the most congested region, where no site
was free. This run laid out the same RTL (commit 706d639, as e53f62b) in a clean clone
with ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``
in ``flow/config.mk`` and the same padding set for the legalizations of the global routing
stage (uncommitted, 6 threads). Figures at slow, maximum RC.

.. list-table::
   :header-rows: 1

   * - stage
     - place-6
     - signoff-21
   * - tree stage, after its repairs
     - -0.642 ns, TNS -36.64 ns
     - -0.907 ns, TNS -11.36 ns
   * - first global routes
     - -0.839 ns, TNS -65.75 ns, 323 endpoints
     - -1.713 ns, TNS -51.89 ns, 223 endpoints
   * - end of the global routing stage
     - -0.997 ns, TNS -115.84 ns
     - -1.333 ns, TNS -17.90 ns
   * - detailed routing, violations after passes 0 to 9
     - 46,352, 25,798, 25,126, 3,276, 1,233, 799, 387, 195, 183, 152
     - 48,870, 29,639, 28,433, 3,449, 1,276, 704, 441, 318, 242, 190

The padding spread the logic: total negative slack at the end of global routing was six
times that of signoff-21, and the detailed route converged no faster. The run was stopped
in its 11th pass (119 violations at 40% of it), and the padding was not adopted.
