Run correlation-1: flow timing against sign-off on the signoff-4a database
==========================================================================

Run signoff-4a closed at -0.927 ns of setup after the repair at global routing, and the
ECO stage of run signoff-4 read -1.948 ns on its own extraction of the same routed
database (``5_4_eco.log``, "ECO before"). The sign-off read -2.568 ns at the slow corner
in func mode. All figures below come from OpenROAD sessions on the databases of run
signoff-4a (``5_1_grt.odb`` and ``6_final.odb``, which hold the same netlist apart from
the fill cells) with ``flow/flow.sdc``, both flow corners loaded and propagated clocks,
as the flow times after the tree.

Cause
-----

The gap has two parts, and neither is in the constraints. Derates (5% early and late on
cells and nets) and the setup uncertainty of clk_core (0.21 ns) come from the same
``constraints/func.sdc`` in the flow and at sign-off, and the clock arrivals agree
within 0.06 ns.

- The sign-off extracts once with the kit's rules, the same file as the flow's
  ``RCX_RULES``, and reads that extraction with every capacitance times 1.12 at its slow
  corner and 0.88 at its fast corner. Its two SPEF files differ only in their
  ``*C_UNIT`` line (``1.12 PF`` and ``0.88 PF``), and resistance is nominal in both. The
  flow's estimates and the ECO extraction were nominal. On the same extraction the
  factor alone costs 0.620 ns of worst slack (-1.948 to -2.568 ns).
- The placement estimate with the platform's wire values puts 16% less capacitance on
  the signal nets than the nominal extraction (674 against 780 pF over 64,066 nets), and
  24% less on nets between 50 and 100 fF. Its worst slack is -0.301 ns on the netlist
  that the extraction times at -1.948 ns. The platform also takes 2 ohm for each cut
  of Via1 to Via4, where the technology LEF, and with it the extraction, gives 20.

The worst path at sign-off runs from ``u_comb1.select_tap[6]`` to ``u_comb1.tap_i[22]``.
Its last gate, ``_188709_`` (sg13g2_nand3_1), drives two loads over a long wire and
takes most of the difference:

.. list-table:: Path ``u_comb1.select_tap[6]`` to ``u_comb1.tap_i[22]``, slow corner, times in ns, loads in fF
   :header-rows: 1

   * - stage
     - placement estimate, platform RC
     - flow extraction, nominal
     - sign-off extraction, maximum RC
     - placement estimate, ``flow/parasitics.tcl``
   * - launch clock at ``select_tap[6]/CLK``
     - 2.159
     - 2.164
     - 2.220
     - 2.310
   * - ``select_tap[6]/Q`` load, delay
     - 73, 0.614
     - 126, 0.794
     - 140, 0.847
     - 93, 0.691
   * - ``fanout7648/X`` load, delay
     - 99, 0.427
     - 111, 0.524
     - 123, 0.557
     - 125, 0.507
   * - ``_187189_/Y`` load, delay
     - 119, 0.463
     - 169, 0.609
     - 187, 0.667
     - 150, 0.570
   * - ``_188709_/Y`` load, slew, delay
     - 163, 2.212, 1.796
     - 252, 3.388, 2.698
     - 282, 3.785, 3.000
     - 211, 2.852, 2.275
   * - data arrival at ``tap_i[22]/D``
     - 8.049
     - 9.749
     - 10.461
     - 9.353
   * - library setup time
     - 0.742
     - 0.876
     - 0.921
     - 0.815
   * - slack
     - +0.025
     - -1.865
     - -2.568
     - -1.198

Fix
---

``flow/parasitics.tcl`` is the flow's ``LAYER_PARASITICS_FILE`` from placement on. It
sets layer and wire values for each flow corner, with the capacitance at 1.12 of the
platform's nominal values at the slow corner and at 0.88 at the fast corner, via
resistance from the LEF, and the placement wire values a further 16% heavier. It also
holds ``extract_corner_parasitics STEM``, which extracts once with ``RCX_RULES``, writes
``STEM.spef``, and reads it at each flow corner with the sign-off's capacitance factor.
The ECO stage loads the file through ``load_design``. The body of ``eco_extract`` in
``flow/eco.tcl`` must become the one call
``extract_corner_parasitics $::env(RESULTS_DIR)/5_4_eco_$label``, which also removes
the SPEF files and the ``.totCap`` file that it leaves.

Results
-------

.. list-table:: Whole design, slow corner unless named
   :header-rows: 1

   * - method
     - worst setup slack, ns
     - slew misses
     - capacitance misses
   * - placement estimate, platform RC
     - -0.301
     - 8
     - 2
   * - ECO extraction, nominal (as in run signoff-4)
     - -1.948
     - 159
     - 28
   * - placement estimate, ``flow/parasitics.tcl``
     - -1.449
     - 451
     - 69
   * - ECO extraction, ``extract_corner_parasitics``
     - -2.568
     - 321
     - 52
   * - sign-off, run signoff-4a
     - -2.568
     - 321
     - 47

The new ECO extraction reproduces the sign-off on ``6_final.odb``: the path above reads
-2.5684 ns in both, stage for stage (``_188709_/Y`` 281.5 fF, 3.7854 ns slew, 2.9996 ns),
and TNS is -313.59 ns in both. Its violators hold every one of the 351 pins that the
sign-off lists at slow. It also lists five capacitance misses that the sign-off does not
(``fanout11638/X`` and four more fanout buffers, 0.36 pF against 0.30 pF). The flow reads
the SRAMs' Liberty from the PDK and the sign-off from the platform, and these buffers
may drive SRAM pins, but the cause was not traced.

The new placement estimate is pessimistic in total but still 1.37 ns short of the
sign-off on this path, and it flags only 167 of those 351 pins, because it sees neither
detours round the SRAM column nor the routed layers. The wire-length limit of the
electrical repair covers those nets.

Electrical repair
-----------------

The sign-off of run signoff-4a lists 321 slew and 47 capacitance misses at slow (worst
4.722 ns at ``_145007_/A`` against 2.507 ns, 415 fF at ``fanout11615/X`` against 300 fF)
and one slew miss at fast (``u_smp_buf[2]`` ``A_ADDR[2]``, 0.442 ns against 0.38 ns).
They lie on 143 nets, classified from the sign-off's reports by driver and loads:

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - median span, um
     - drivers
   * - gate output to one or two loads
     - 109
     - 652
     - o21ai_1 (29), nand3_1 (26), nand4_1 (13), nand2b_1 (10)
   * - SRAM read data (64 fF limit)
     - 15
     - 360
     - 256x64 (9), 256x32 (4), 256x48 (2)
   * - repair buffers (``fanout*``)
     - 9
     - 790
     - buf_4 (5), buf_1 (4), one of them on ten clock-gate enables
   * - scan data into the next flop (``SCD``)
     - 8
     - 740
     - sdfrbpq_1 (5), buf_1 (3)
   * - flop output
     - 2
     - 767
     - sdfrbpq_1

No reset tree and no scan enable net is among them. The cause is one: weak drivers over
long wires whose load the placement estimate missed (the last stage of the worst path
above is one of them). The fix is a wire-length limit for the repair after the tree and
at global routing, with 20% of slew and capacitance margin at every repair. Timed on a
copy of the signoff-4a ``4_cts.odb`` (after the tree and its timing repair) with ``flow/parasitics.tcl`` and the placement
estimate, both corners:

.. list-table::
   :header-rows: 1

   * - repair
     - slew misses
     - capacitance misses
     - buffers added
     - cell area, um2
     - worst setup, ns
     - TNS, ns
   * - none
     - 723
     - 75
     -
     - 1,873,545
     - -1.407
     - -1083.7
   * - ``repair_design -max_wire_length 1000``, margins 20%
     - 0
     - 0
     - 738
     - 1,888,886
     - -1.455
     - -853.4
   * - ``repair_design -max_wire_length 500``, margins 20%
     - 0
     - 0
     - 2,221
     - 1,919,747
     - -1.408
     - -475.4

With the 500 um limit, 11 of the 142 nets that failed at sign-off and exist in
``4_cts.odb`` still span more than 500 um between their pins (longest 786 um). With
1,000 um the net of ``_193049_/Y`` keeps its 1,668 um span.

Not checked
-----------

The global-route estimate was not timed again with the new layer values: a global route
of this design at one thread was not run. The
-0.927 ns of run signoff-4a at global routing is therefore not placed in the table, and
the layer values rest on the sign-off's factor alone. No full flow run has used
``flow/parasitics.tcl`` or the wire-length repair yet, so no extracted figure exists
for them. The repair at global routing in ``flow/post_global_route.tcl`` was not run on
any database, and the margins at placement (``3_4_place_resized``) were not run apart.
The ECO stage does not call the new proc until ``flow/eco.tcl`` is changed.
