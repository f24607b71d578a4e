Run handoff-1: hand-off views of the signoff-4a database
========================================================

The views were written by ``make handoff-views`` (commit e75da61, two threads, 20 min)
from a copy of the final database of run ``signoff-4a`` (commit 7c9b203, ``FLOW_ECO=0``:
``6_final.odb``, ``6_final.spef``, ``6_final.gds``). That database holds the RTL from
before the combiner and reset changes of run ``rtl-1`` (commits 926acaf and b5666ab), so
these views serve only to develop the targets and must not go to the chip. ``make handoff`` was not run, since it would rebuild the flow.

Views
-----

.. list-table:: ``build/handoff``, run handoff-1
   :header-rows: 1

   * - file
     - corner
     - bytes
     - written from
   * - ``milonga_rake.gds``
     - 
     - 94,561,430
     - a copy of ``6_final.gds``
   * - ``milonga_rake.lef``
     - 
     - 25,189
     - ``write_abstract_lef``
   * - ``milonga_rake.v``
     - 
     - 9,041,212
     - ``write_verilog`` without fill and tap cells
   * - ``milonga_rake_slow.spef``
     - slow
     - 86,947,013
     - ``6_final.spef`` with ``*C_UNIT 1.12 PF`` (maximum RC)
   * - ``milonga_rake_fast.spef``
     - fast
     - 86,947,013
     - ``6_final.spef`` with ``*C_UNIT 0.88 PF`` (minimum RC)
   * - ``milonga_rake_func.sdc``
     - all
     - 5,717
     - ``constraints/func.sdc`` with the helper's registers written in
   * - ``milonga_rake_shift.sdc``
     - all
     - 5,061
     - ``constraints/shift.sdc`` with the helper's registers written in
   * - ``milonga_rake_slow.lib``
     - slow
     - 87,993
     - slow SPEF, func constraints without ``set_driving_cell``
   * - ``milonga_rake_typ.lib``
     - typ
     - 87,993
     - nominal ``6_final.spef``, as above
   * - ``milonga_rake_fast.lib``
     - fast
     - 88,206
     - fast SPEF, as above, marked as an estimate

The target also writes ``MANIFEST`` with each file, its corner and what it rests on,
headed by the database's name and SHA-1 (``1712e6a64436``).

Changes from the earlier views
------------------------------

The earlier target read one nominal SPEF at all three corners, so its slow view was
too fast and its fast view too slow. The corner files now repeat the sign-off's own
extraction of this database: ``milonga_rake_slow.spef`` and ``milonga_rake_fast.spef``
differ from the sign-off's ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` of run
``signoff-4a`` only in their ``*DATE`` line. The factors are read from
``flow/parasitics.tcl``. Each Liberty session then reproduces the sign-off's func slack
(``report_checks`` in ``logs/timing_CORNER.log``):

.. list-table:: Worst func slack in ns, Liberty sessions of run handoff-1 against the sign-off of run signoff-4a
   :header-rows: 1

   * - corner
     - setup, session
     - setup, sign-off
     - hold, session
     - hold, sign-off
   * - slow
     - -2.568
     - -2.568
     - +0.118
     - +0.103
   * - typ
     - +1.220
     - +1.219
     - +0.033
     - +0.026
   * - fast
     - +3.069
     - +3.032
     - -0.029
     - -0.035

The sessions read the func constraints without their input driving cells, which the
sign-off keeps. Whether that accounts for the differences of up to 37 ps was not traced.

.. list-table:: Liberty values in ns before (earlier target) and after (run handoff-1)
   :header-rows: 1

   * - arc
     - slow before
     - slow after
     - typ
     - fast before
     - fast after
   * - ``clk_core`` late insertion delay, rise
     - 2.071
     - 2.136
     - 1.407
     - 1.026
     - 0.990
   * - ``dec_data[0]`` clock to output, rise, 23.4 fF
     - 1.788
     - 1.887
     - 1.161
     - 0.785
     - 0.743
   * - ``smp_data[0]`` setup, rise
     - -0.072
     - -0.044
     - -0.095
     - -0.106
     - -0.118
   * - ``smp_data[0]`` hold, rise
     - 0.151
     - 0.124
     - 0.139
     - 0.134
     - 0.146

The typical values did not move, since that corner keeps the nominal extraction.

The earlier target also shipped the flow's constraints (``scan_en`` and ``test_mode``
left free) and wrote its views from them. Now each sign-off mode gets its own file, and
the Liberty views rest on the func constraints. The sign-off's helper
(``at_mean_arrival``) picks each clock's register nearest the mean arrival at runtime.
The standalone file replaces it by a table of the registers that it chose with slow,
typ and fast loaded together, and sets the clocks propagated as the helper did. Each
mode is read once from the project's file and once from the standalone file, and
``write_sdc`` of the two sessions must agree (498 lines in func, 554 in shift, no
difference). The registers were:

.. list-table::
   :header-rows: 1

   * - clock
     - register (both modes)
   * - ``clk_core``
     - ``u_comb2.u_finger[2].u_unit.q_by_q[19]``
   * - ``clk_mac``
     - ``u_out.u_write_gray_sync.first_stage[2]``
   * - ``clk_ring``
     - ``u_ring.chain[16]``
   * - ``clk_smp``
     - ``u_smp_write.pin_data[42]`` (shift only, func times the sample bus at its pin)

A grep in the target then stops on any word that begins with ``/``, ``./`` or ``../``,
any ``env`` variable or capitalized shell variable, and any ``source``, ``read_sdc``,
``include``, ``open`` or ``exec`` command. The earlier Liberty views also gave ``VDD``
and ``VSS`` as plain input pins. They are now ``pg_pin`` groups at the corner's voltage,
with a ``voltage_map``. The fast Liberty's second line reads::

   /* Estimate: the standard cells are timed at fast_1p32V_m40C and the SRAMs at fast_1p32V_m55C, the nearest SRAM view of the kit, so the SRAM arcs of this corner do not stand at the temperature of the cells. */

Integrator's check
------------------

``make handoff-check`` reads the kit's technology and cell LEFs and the block's LEF,
then one corner's Liberty, generates a top of 24 ports around one ``milonga_rake`` from
the LEF's pins, and links it, one OpenROAD session for each corner. On the views of this
run it passed at all three corners. The slow session, shortened where bits repeat::

   handoff-check slow: read sg13g2_tech.lef
   handoff-check slow: read sg13g2_stdcell.lef
   handoff-check slow: read milonga_rake.lef
   handoff-check slow: read milonga_rake_slow.lib, cell milonga_rake_slow/milonga_rake
   handoff-check slow: 155 of 155 LEF pins match the Liberty in name and direction (2 of them supplies), and 7 of 7 buses in width
   handoff-check slow: linked milonga_rake_top, a top of 24 ports around one milonga_rake
   handoff-check slow: clk_core is a clock pin and clocks 79 arcs
   handoff-check slow: clk_smp is a clock pin and clocks 132 arcs
   handoff-check slow: clk_mac is a clock pin and clocks 19 arcs
   handoff-check slow: clk_ring is a clock pin and clocks 9 arcs
   handoff-check slow: scan_en has no arc: static test pin, held low by case analysis in functional mode
   handoff-check slow: scan_out[0] has no arc: scan chain output, read only while shifting, so the functional constraints give it no output delay
   handoff-check slow: seed_data[24] has no arc: unread, since the seed format ignores bits 30 to 24
   handoff-check slow: test_mode has no arc: static test pin, held low by case analysis in functional mode
   handoff-check slow: 8 bits of dec_data output: Reg Clk to Q clk_mac
   handoff-check slow: 1 bit of rst_core_n input: setup clk_core, setup clk_mac, setup clk_ring
   handoff-check slow: 7 bits of scan_in input: setup clk_core
   handoff-check slow: 1 bit of scan_in input: setup clk_smp
   handoff-check slow: 64 bits of smp_data input: hold clk_smp, setup clk_smp
   handoff-check slow: 132 signal bits have arcs, 4 are clocks, 17 are listed exceptions
   handoff-check slow: PASS

The fast session also prints the estimate note that it finds in the file. A listed
exception that has an arc fails as well, so the list cannot outlive its reason.

Outside the target, the netlist, the slow Liberty views of the cells and SRAMs,
``milonga_rake_slow.spef`` and each standalone SDC were read into OpenSTA's own ``sta``
(no OpenROAD, no database). It read both modes without a warning, its ``write_sdc``
equals that of the OpenROAD sessions in both, and its worst func setup is the
sign-off's -2.568 ns at ``u_comb1.tap_i[22]``.

Failure tests
-------------

A copy of the views in ``build/handoff_bad`` had one fault in each Liberty: the
``ring_update`` pin removed at slow, the one arc of ``ring_out`` removed at typ, and
``clock : false`` on ``clk_mac`` at fast. ``make handoff-check
HANDOFF_CHECK_VIEWS=build/handoff_bad`` failed at every corner::

   handoff-check slow: MISMATCH ring_update (input) is in the LEF and not in the Liberty
   handoff-check slow: FAIL with 1 mismatches
   handoff-check typ: MISMATCH ring_out (output) has no timing arc and is not listed
   handoff-check typ: FAIL with 1 mismatches
   handoff-check fast: MISMATCH clock clk_mac is not a clock pin in the Liberty
   handoff-check fast: FAIL with 1 mismatches

A second copy whose slow Liberty declares ``smp_data`` as 63 bits (``bit_to : 1``,
without the ``smp_data[0]`` group) failed on the width::

   handoff-check slow: MISMATCH smp_data[0] (input) is in the LEF and not in the Liberty
   handoff-check slow: MISMATCH smp_data is [63:0] in the LEF and [63:1] in the Liberty
   handoff-check slow: FAIL with 2 mismatches

With only the ``smp_data[0]`` group removed and the bus type left at 64 bits, OpenSTA
still creates the bit from the type, so that fault shows only as a bit without an arc.

The views of the earlier target failed it with 12 mismatches at each corner: the two
supplies as plain inputs and eight ``scan_out`` bits with arcs from the flow's
constraints. ``make handoff-sdc-check HANDOFF_SDC_CHECK=constraints/func.sdc`` failed on
``30:source /opt/signoff/sdc.tcl``, and a test file with ``$::env(HOME)``,
``${PDK_ROOT}`` and ``if {1} { source x.tcl }`` failed on each line. In the first whole
run the grep also stopped on ``foreach {source receivers}`` of the shift constraints, so
a brace no longer counts as the start of a command.

Early set
---------

``make handoff-views HANDOFF_STAGE=4_cts HANDOFF_GDS= HANDOFF_SPEF=`` on a copy of the
clock-tree database of run ``signoff-4a``, written to another folder, took 5 min 22 s.
It wrote the LEF, netlist, both SDC files and the three Liberty views on placement
estimates, without GDS and SPEF, and both modes read back unchanged. The helper chose
other registers there (``u_fwht1.part_q[3]`` for ``clk_core``,
``u_out.dec_quality[7]`` for ``clk_mac``, ``u_ring.chain[35]`` for ``clk_ring``).
``make handoff-check`` passed on it at all three corners.

Open and not checked
--------------------

- There is no shift-mode Liberty. In the func views ``scan_out`` has no arc, and
  ``scan_in`` has a setup arc from the func bound of 6.993 ns, not the tester's 40 ns
  budget. The chip can time shift only flat, with the netlist, the SPEF and
  ``milonga_rake_shift.sdc``.
- The standalone constraints fix one register per clock for all corners. The sign-off
  picks it again at each corner, so its port budgets can differ from these by the spread
  between the candidate registers, which was not measured.
- The fast views stay an estimate as long as the kit has no SRAM view at -40 C.
- The check compares no arc value with the sign-off, and does not compare the LEF's
  geometry with the GDS or the netlist's ports with the LEF. It loads neither the SPEF
  nor the SDC, which were read together only once by hand, at slow (above). The LEF has
  no antenna data.
- The placement estimates of the early set are the platform's, not those of
  ``flow/parasitics.tcl``, so its slow and fast views carry no RC corner.
