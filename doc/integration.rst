Milonga-RAKE integration
========================

Milonga-RAKE is placed on the chip as one hard block of 1300.32 by 2600.64 um in IHP
SG13G2. Its signal pins are on Metal2 and Metal3 at the west, north and south edges, and
its supply pins are vertical TopMetal1 straps across the whole core. Inside the block
signals use Metal1 to Metal5. TopMetal2 over the block belongs to the chip, which
connects its power grid there. There is one instance per chip. Port behaviour and
budgets are in the interface description, whose names are used here.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 1300.32 by 2600.64 um, origin at the lower left corner
   * - core
     - (18.72, 18.90) to (1281.60, 2581.74) um
   * - orientation
     - R0, so that the west pins keep the front end's order from north to south
   * - obstructions
     - Metal1 to TopMetal1 over the block
   * - free for the chip
     - TopMetal2

Signal pins
-----------

West pins are 1.00 by 0.30 um on Metal3. North and south pins are 0.30 by 1.00 um on
Metal2. Positions are pin centres in um, in y on the west edge and in x on the others. Pins
are placed with the floorplan and do not move in later stages.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - first
     - last
     - pitch
   * - ``clk_smp``, ``rst_smp_n``, ``smp_valid``
     - west
     - 2572.08
     - 2532.60
     - 19.74
   * - ``smp_data[63]`` to ``smp_data[0]``
     - west
     - 2513.28
     - 1278.90
     - 19.32 to 19.74
   * - ``clk_core``, ``rst_core_n``, ``seed_valid``
     - west
     - 1251.60
     - 1223.04
     - 14.28
   * - ``seed_addr[7]`` to ``seed_addr[0]``
     - west
     - 1208.76
     - 1108.80
     - 14.28
   * - ``seed_data[31]`` to ``seed_data[0]``
     - west
     - 1094.52
     - 651.00
     - 14.28 to 14.70
   * - ``clk_mac``, ``rst_mac_n``, ``dec_valid``
     - west
     - 617.82
     - 553.14
     - 32.34
   * - ``dec_data[7]`` to ``dec_data[0]``
     - west
     - 520.80
     - 294.00
     - 32.34 to 32.76
   * - ``dec_quality[7]`` to ``dec_quality[0]``
     - west
     - 261.66
     - 35.28
     - 32.34
   * - ``clk_ring``, ``rst_ring_n``, ``ring_in``, ``ring_shift``, ``ring_update``,
       ``ring_out``
     - north
     - 58.56
     - 457.44
     - 79.68 to 80.16
   * - ``scan_en``, ``test_mode``
     - south
     - 32.16
     - 58.56
     - 26.40
   * - ``scan_in[7]`` to ``scan_in[0]``
     - south
     - 84.96
     - 271.20
     - 26.40 to 26.88
   * - ``scan_out[7]`` to ``scan_out[0]``
     - south
     - 297.60
     - 483.84
     - 26.40 to 26.88

The LEF abstract carries no antenna values. At the chip, an ``sg13g2_antennanp`` is
placed beside each driver of a block input and beside each gate that a block output
drives, before global routing.

Supply pins
-----------

The block has one supply, ``VDD`` at 1.2 V nominal, and one ground, ``VSS``. The SRAMs'
array supply is tied to ``VDD`` inside. Metal1 rails join the TopMetal1 straps through
via stacks, and Metal5 straps over the SRAMs join their Metal4 supply pins to the same
TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - direction
     - width
     - straps
     - centres (x)
     - extent (y)
   * - ``VDD``
     - TopMetal1
     - vertical
     - 2.2 um
     - 17
     - 70.12 + 75.6 k um
     - 18.7 to 2582.0 um
   * - ``VSS``
     - TopMetal1
     - vertical
     - 2.2 um
     - 17
     - 32.32 + 75.6 k um
     - 18.7 to 2582.0 um

Chip power grid
---------------

The block's static IR drop is judged with its supply fed where the chip's TopMetal2
straps cross its TopMetal1 straps. The chip grid over the block is assumed to be:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layer and direction
     - TopMetal2, horizontal
   * - strap width
     - 10 um
   * - pitch of each net's straps
     - at most 150 um
   * - ``VSS`` straps
     - half a pitch from the ``VDD`` straps
   * - connection
     - a TopVia2 array at every crossing with a TopMetal1 strap of the same net

Sign-off feeds the block with ``VDD`` straps at y = 75 + 150 k um and ``VSS`` straps at
y = 150 + 150 k um. That gives 289 feed points on each net, which
``scripts/power_sources.py`` writes into the ``[power]`` table of the sign-off
configuration. The grid's offset is free, because every strap runs the full core
height.

TopMetal2 is the thickest metal of the stack (3 um, 0.0145 ohm per square), so it is
where the chip distributes its supply. Two 10 um straps every 150 um take 13% of
TopMetal2 over the block and leave the rest to chip routing. A crossing of a 10 um strap
with a 2.2 um TopMetal1 strap holds one column of five TopVia2 cuts (0.44 ohm). Most of
the block's drop lies in the via stacks from Metal1 to TopMetal1, so the pitch matters
little. With the placed database, the estimated worst drop on ``VDD`` was 0.44% at a
pitch of 75 um, 0.45% at 150 um and 0.52% at 300 um.

The specification's limit of 3% per rail covers the block alone, from the feed points
to the cells. The chip's own drop down to the crossings adds to it and must fit the
chip's share of the supply budget.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - basis
   * - total power, typical corner
     - 395 mW (estimate)
     - clock-tree database with propagated clocks, input activity 0.1 propagated
       through the logic
   * - of which SRAMs
     - 17.6 mW (estimate)
     - as above
   * - supply current
     - 330 mA (estimate)
     - total power at 1.2 V
   * - static drop, ``VDD`` and ``VSS``
     - 0.59% and 0.53% (estimate)
     - the power above, fed as in `Chip power grid`_

The sign-off run on the routed database replaces these figures with its own, from the
workload's activity on the final netlist.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - source
   * - ``clk_core``
     - 143 MHz
     - chip PLL, 13 times the chip rate
   * - ``clk_smp``
     - 22 MHz
     - forwarded by the front end with the sample bus
   * - ``clk_mac``
     - 40 MHz
     - MAC
   * - ``clk_ring``
     - 25 MHz
     - configuration ring master

The four clocks are unrelated in functional use, and every crossing between them is
synchronized inside the block, so the chip need not balance them against each other.
``clk_smp`` and the sample bus arrive together from the front end, and the sample bus
budget counts from the ``clk_smp`` pin. The other port budgets count from the mean
clock arrival at the block's registers, so the chip balances its own registers on
those interfaces to the insertion delay that the timing views give. Inside the block
each tree has at most 2.7 ns of insertion delay and 0.6 ns of skew.

The trees as built, on the final database of run signoff-24 (``make signoff`` at commit
addf674, with the ECO round), measured by ``make clock-tree`` on the flow's extraction read
at the sign-off's RC corners (slow with maximum RC, fast with minimum RC), in ns:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow
     - skew, slow
     - insertion, typical
     - skew, typical
     - insertion, fast
     - skew, fast
   * - ``clk_core``
     - 2.373
     - 0.572
     - 1.572
     - 0.433
     - 1.101
     - 0.328
   * - ``clk_smp``
     - 1.124
     - 0.199
     - 0.727
     - 0.135
     - 0.504
     - 0.104
   * - ``clk_mac``
     - 0.357
     - 0.008
     - 0.225
     - 0.007
     - 0.151
     - 0.007
   * - ``clk_ring``
     - 0.601
     - 0.011
     - 0.378
     - 0.011
     - 0.250
     - 0.012

Insertion is the latest arrival at a register or SRAM clock pin, and skew the spread
between the earliest and the latest. The SRAM clock pins of ``clk_core`` arrive between
1.998 and 2.332 ns at slow, against a median register of 2.025 ns; the latest is the
read clock of ``u_smp_buf[0]``. These figures change with every layout and are replaced by
those of the release run.

Hold repair cells and delay cells take 0.89% of the standard-cell area on the same
database (716 cells: 579 ``sg13g2_dlygate4sd3_1``, 71 ``sg13g2_dlygate4sd2_1``, 20
``sg13g2_dlygate4sd1_1`` and 46 ``sg13g2_buf_1``, among 77,727 standard cells), against a
limit of 8%.
``make hold-cells`` measures the share on the final database and counts every cell that
a hold repair inserted, whatever its final master.

In scan shift the tester drives all four clock ports from one 25 MHz source.

Resets
------

``rst_smp_n``, ``rst_core_n``, ``rst_mac_n`` and ``rst_ring_n`` are active low. Each may
be asserted at any time and released at any time, since the block synchronizes the
release, and where needed the assertion, into every domain that needs it. The chip must
hold each reset low for at least
its minimum length and give its port no transfer before the fourth rising edge after
release, as in the interface description (First access after each reset). No reset
order is required.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - high while shifting, low in functional use
   * - ``test_mode``
     - high for the whole scan test, where it bypasses the reset synchronizers, and
       low in functional use
   * - ``scan_in[7:0]``
     - chain inputs, input delay 2 ns to 10 ns
   * - ``scan_out[7:0]``
     - chain outputs, output delay up to 10 ns

Each scan port's budget counts from the mean arrival, at its registers, of the clock
of the flop behind the port, at the 40 ns shift period. Most chains begin and end on
``clk_core``, but a chain can begin or end in another domain, and then the tester must
strobe it against that domain's insertion delay (in the final database of run
``signoff-21n``, ``scan_in[0]`` enters on ``clk_smp`` and ``scan_out[7]`` leaves from
``clk_mac``; chains of 969 and 970 flops). The eight chains are balanced and stitched by
placement, and a chain that
crosses domains does so through an ``sg13g2_dllrq_1`` lockup latch. The flow writes the
chain list (``scan_chains.txt`` among its reports) with the flops of each chain in shift
order, which the chip's pattern generator needs. The resets must be held inactive
(high) while shifting, and the shift constraints assume this.

Only shifting is constrained. The functional inputs of the flops that receive a clock
domain crossing have no hold check in shift, because the scan flops ignore them while
``scan_en`` is high. A capture cycle with the four clocks in phase is not timed by these
constraints.

Views
-----

``make handoff`` builds the final database where its inputs changed and writes these
views into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``milonga_rake.gds``
     - layout with the SRAMs merged, a copy of the flow's ``6_final.gds``
   * - ``milonga_rake.lef``
     - abstract with outline, pins and obstructions
   * - ``milonga_rake_slow.lib``
     - timing view at 1.08 V and 125 C, timed with ``milonga_rake_slow.spef``
   * - ``milonga_rake_typ.lib``
     - timing view at 1.20 V and 25 C, timed with the nominal extraction, which is not
       shipped
   * - ``milonga_rake_fast.lib``
     - timing view at 1.32 V and -40 C, timed with ``milonga_rake_fast.spef``; an
       estimate, because the SRAMs' fastest view is at -55 C, and the file says so
   * - ``milonga_rake.v``
     - netlist without fill and tap cells
   * - ``milonga_rake_slow.spef``
     - parasitics at maximum RC (capacitance times 1.12), as the sign-off reads the slow
       corner
   * - ``milonga_rake_fast.spef``
     - parasitics at minimum RC (capacitance times 0.88), as the sign-off reads the fast
       corner
   * - ``milonga_rake_func.sdc``
     - functional constraints, standalone, with each clock's reference register written in
   * - ``milonga_rake_shift.sdc``
     - shift constraints, standalone
   * - ``MANIFEST``
     - each file with its corner and what it rests on

Each timing view is written in an OpenROAD session of its own with only its corner's
Liberty and SPEF loaded, because with several corners in one session the fast view takes
the slow corner's clock-to-output delays. The views contain the clock trees' insertion
delay and no source latency. They are written from the functional constraints without
the input driving cells, because ``write_timing_model`` would otherwise add the clock
port's driver into every arc. ``VDD`` and ``VSS`` are supply pins.

The Liberty views hold the functional mode only. ``scan_en`` and ``test_mode`` are
held low there, so they and ``scan_out`` have no arcs, and the arcs of ``scan_in``
follow the functional bound. Scan shift must be timed flat, with the netlist, the SPEF
and ``milonga_rake_shift.sdc``. Each SDC reads back to the same constraints as the
project's own mode file, and the target fails if a path of the build machine, an
environment variable or a ``source`` is left in either.

``make handoff-check`` loads the views as a chip would: a generated top that
instantiates the block, the kit's LEFs with the block's LEF, and the block's Liberty,
one corner a session. Every LEF pin must match the Liberty in name, direction and
width, every signal pin must have an arc or a listed reason, and each clock port must
be a clock pin. It does not compare arc values with the sign-off, the LEF with the
GDS, or the netlist's ports with the LEF, and it loads neither SPEF nor SDC. The LEF
carries no antenna data. Views written from the final database of run signoff-19, which is
not signed off, passed it at all three corners (132 signal bits with arcs, 4 clocks, 17
listed exceptions; run handoff-2).

``make handoff-views`` writes the views from the database that stands without running
the flow. ``make handoff-views HANDOFF_STAGE=4_cts HANDOFF_GDS= HANDOFF_SPEF=`` gives an
early set from the clock-tree database, without GDS and SPEF, whose timing views use
the platform's placement estimates of the parasitics, without the RC corners.
