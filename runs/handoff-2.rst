Run handoff-2: hand-off views of the signoff-19 database
========================================================

``make handoff-views`` (two threads, about 6 minutes) at commit 53f9169 in the project's
checkout, from the final database of run signoff-19 (commit 8f2d7c2, ``make signoff``
with the ECO round: ``6_final.odb``, ``6_final.spef``, ``6_final.gds``), then
``make handoff-check``. That run ended SIGNOFF FAIL (record ``runs/signoff-19.rst``), so
these views show what integration would receive and must not go to the chip. ``make
handoff`` was not run, since the ECO stage's inputs have changed since signoff-19 and it
would rebuild the flow from that stage.

Views (``build/handoff/MANIFEST`` of the run)::

   milonga_rake.gds           -       6_final.gds with the SRAMs merged
   milonga_rake.lef           -       6_final.odb (write_abstract_lef)
   milonga_rake.v             -       6_final.odb (write_verilog without fill and tap cells)
   milonga_rake_slow.spef     slow    6_final.spef (nominal extraction) with *C_UNIT 1.12 PF
   milonga_rake_fast.spef     fast    6_final.spef (nominal extraction) with *C_UNIT 0.88 PF
   milonga_rake_func.sdc      all     constraints/func.sdc with the registers of each clock's mean arrival on 6_final.odb at slow typ and fast
   milonga_rake_shift.sdc     all     constraints/shift.sdc with the registers of each clock's mean arrival on 6_final.odb at slow typ and fast
   milonga_rake_slow.lib      slow    6_final.odb with milonga_rake_slow.spef and milonga_rake_func.sdc without set_driving_cell; cells slow_1p08V_125C and SRAMs slow_1p08V_125C
   milonga_rake_typ.lib       typ     6_final.odb with 6_final.spef and milonga_rake_func.sdc without set_driving_cell; cells typ_1p20V_25C and SRAMs typ_1p20V_25C
   milonga_rake_fast.lib      fast    6_final.odb with milonga_rake_fast.spef and milonga_rake_func.sdc without set_driving_cell; cells fast_1p32V_m40C and SRAMs fast_1p32V_m55C; estimate (see its first comment)

Both SDC files read back to the same constraints as the project's mode files, and the
standalone test found no path, variable or ``source`` of this machine in them. The fast
Liberty opens with its estimate comment (SRAMs at -55 C against the cells' -40 C).

``make handoff-check``, one corner a session::

   handoff-check slow: 132 signal bits have arcs, 4 are clocks, 17 are listed exceptions
   handoff-check slow: PASS
   handoff-check typ: 132 signal bits have arcs, 4 are clocks, 17 are listed exceptions
   handoff-check typ: PASS
   handoff-check fast: 132 signal bits have arcs, 4 are clocks, 17 are listed exceptions
   handoff-check fast: PASS

Not checked, as the check itself says: arc values against the sign-off, the LEF's
geometry against the GDS, the netlist, SPEF and SDC views, antenna data, and supply
voltages beyond their presence.
