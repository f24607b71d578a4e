Run signoff-20: three tries of an incremental route in the ECO stage, stopped
=============================================================================

``make signoff`` in a clone of the project at each commit named below (12 threads), with a
copy of the build cache of runs signoff-17 to signoff-19 up to the detailed routing stage
(stages recorded under the same inputs), so each try began at the ECO stage. The changes
under test, from the diagnosis of run signoff-19:

- the ECO stage writes its database before the extraction for its last figures;
- each buffer that the ECO's repair_design adds becomes an ``sg13g2_buf_8``
  (``FLW-0973``: 19 buffers in every try);
- every net flagged over 80% of a slew or capacitance limit whose driver has one or two
  times the drive strength gets an ``sg13g2_buf_8`` at its driver, split by repair_design
  or not (``FLW-0968``: 17 nets, where signoff-19 buffered 10);
- only the nets that the repair changed lose their wires, and the route is incremental,
  so that the other nets, clock leaves included, keep the wires of the detailed routing
  stage.

The repairs ended as in signoff-19 by the stage's estimate (setup +0.153 ns, hold
+0.082 ns in both modes).

.. list-table::
   :header-rows: 1

   * - try
     - commit
     - nets without wires
     - outcome
   * - a
     - 3022a85
     - 199 (the changed nets)
     - the router stopped three times on DRT-1010 (``Unsupported non-orthogonal wire``)
       on wires that it read back at SRAM pins, 44, 41 and 40 nets an attempt (125 in
       all, among them ``buffer_write_data`` of ``u_smp_write`` and the ``clk_smp``
       leaves of the sample buffers); stopped
   * - b
     - 5af39ce
     - 2,699 (and every net on an SRAM pin)
     - DRT-1010 on one port net an attempt (``scan_out[1]``, then ``dec_data[2]``);
       stopped
   * - c
     - d966bee
     - 2,824 (and every net on a port)
     - no DRT-1010, but 988,679 violations after the router's first pass (5 min 31 s);
       stopped, since the whole-design route of signoff-19 had 45,512 there

So on this database the router cannot take the stored wires back, as in runs eco-1 and
eco-2 (796,332 violations after 80% of the first pass). On a copy of signoff-17's routed
database with no cell changed, an antenna repair and a route read the wires back with
1,090 violations after the first pass (``scripts/analysis/eco_antenna_round.tcl``, run
signoff-18's record); what differs here was not traced (moved and resized cells, about
300 new instances, 2,800 nets without wires).

Outcome (commit 24b1cdb): the ECO stage routes every signal net again from its guides, as
in signoff-19, and keeps the other three changes. The clock slew miss of signoff-19 (clock
leaves routed again) therefore stays open, and the stage's route takes about 1 h 07 min.
No try reached GDS; the run has no verdict.
