Run route-2: nets across the SRAM column
=======================================

Global routing of run signoff-1 left 8,723 overflowing tiles, and setup fell from
-0.67 ns after the tree to -3.95 ns. This run found where the overflow lies and
which nets cause it, and judged three changes at global routing, each on the
clock-tree database of signoff-1 or on a new placement. Every step ran in scratch
folders with the committed scripts and 7 threads.

Where the overflow lies
-----------------------

The congestion report of signoff-1 holds 4,148 tiles of 7.2 um. Of the 8,723 units
of overflow, 7,132 are vertical over the back-to-back pair of ``u_int_bank[0]`` and
``u_tap_bank[1]`` (y from 515 to 763 um), and 740 more are vertical in the west band
beside it. Every SRAM obstructs Metal1 and Metal3 entirely and most of Metal2 and
Metal4, so at that height only the 478 um of west band east of the pins carry
vertical wires. Counted on the placed cells, 1,369 nets cross the line y = 640 um,
135 of them clock nets, against roughly 1,190 vertical tracks left in the west band
by the adjustments of 0.65 on Metal2 and 0.15 on Metal4. The nets with the most
overflowing tiles run straight over the pair, 34 tiles each.

The worst setup path at global routing shows the cost::

   4    0.312    4.662    3.444    8.356 ^ _184820_/Y (sg13g2_o21ai_1)
   2    0.190    2.416    3.899   12.255 v _184856_/Y (sg13g2_o21ai_1)
                                    -4.288   slack (VIOLATED)

``_184820_`` stands in the sample-buffer channel at y = 1421 um and drives gates in
the tap channel at y = 1085 um, whose output goes to ``select_sample`` registers in
the interference channel at y = 461 um. Both hops cross a macro pair at x = 890 um,
so each wire detours through the west band, several hundred micrometres longer
than placement estimated. The placer had filled all four channels, each 377 um
high, with logic, and logic in two channels on either side of a pair is joined only
around the column.

Changes judged at global routing
--------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - Metal2 / Metal3 / Metal4 / Metal5 adjustment
     - repair at global routing
     - overflow (tiles)
     - worst setup (ns)
     - TNS (ns)
     - worst hold (ns)
   * - signoff-1
     - channels open
     - 0.65 / 0.5 / 0.15 / 0.15
     - no
     - 8,723
     - -3.951
     - -822
     - -1.122
   * - A
     - channels open
     - 0.35 / 0.35 / 0.15 / 0.15
     - no
     - 2,536
     - -4.288
     - -970
     - -0.910
   * - B
     - channels open
     - 0.5 / 0.35 / 0.15 / 0.15
     - no
     - 4,861
     - -4.318
     - -1,053
     - -1.354
   * - C
     - channels open
     - 0.25 / 0.3 / 0.05 / 0.1
     - no
     - 475
     - -4.020
     - -861
     - -0.959
   * - D
     - channels open
     - 0.25 / 0.3 / 0.05 / 0.1
     - yes
     - 475
     - -2.019
     - -136
     - -0.141
   * - E
     - channel blockages
     - 0.25 / 0.3 / 0.05 / 0.1
     - yes
     - 80
     - -1.236
     - -116
     - -0.034

Raising the vertical capacity removes most of the overflow (run C) but not the
detours, which stay in the timing. With the overflow at 475 tiles the incremental
routes after each repair take 16 seconds instead of over 12 minutes (run route-1),
so repair at global routing works again (run D). Its setup repair took 25 minutes
and stayed at -1.91 ns on one product register of ``u_comb1``.

Run E keeps the placer out of the channel interiors. A soft placement blockage
covers each channel except a 60 um strip along each pin edge, for the flip-flops,
tie cells and hold buffers at the macro pins. The clock tree then ended at -0.764 ns
(TNS -47.7 ns) instead of -0.674 ns (TNS -28.8 ns), because the pin registers are
farther from the logic they feed, but global routing left only 80 overflowing
tiles, and repair_design found 50 slew and 22 capacitance violations instead of
155 and 17. After repair at global routing, setup was -1.236 ns (TNS -116 ns) and
hold -0.034 ns, and the stage took 32 minutes::

   Metal2          531490        216911           40.81%             0 /  1 / 16
   Metal4          678088        140393           20.70%             0 /  1 / 64
   Total          2530431        702292           27.75%             0 /  2 / 80

Rebuffer chains
---------------

The worst path of run E after the clock tree passes through about thirty
``rebuffer`` cells in a row, all within 20 um of each other near (490, 1110) um. The
setup repair after the tree adds them one after another to the same net and then
fails on that path. Of the 834 ``rebuffer`` cells in the database, 283 are the only
load of another ``rebuffer`` cell. Removing those 283 alone, with placement
parasitics at the slow corner, gave::

   before   worst slack -1.205 ns   TNS -53.2 ns
   after    worst slack -0.806 ns   TNS -49.6 ns

with no slew or capacitance violation. The step after the tree now removes such
serial cells and runs a second repair that only resizes and swaps. In run
signoff-2 the tree then ended at -0.382 ns (TNS -4.2 ns) and +0.080 ns of hold,
against -0.764 ns (TNS -47.7 ns) in run E::

   [INFO FLW-0921] 283 rebuffer cells driven only by another rebuffer cell
   [INFO RSZ-0026] Removed 336 buffers.
   worst slack max -0.382
   worst slack min 0.080
   tns max -4.21

What was not checked
--------------------

Runs A to E stopped at global routing, so none of their figures is extracted or
routed. The adjustments were not tried with blockages alone, and no detailed route
was run on runs A to D.
