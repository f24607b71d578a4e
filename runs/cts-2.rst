Run cts-2: clock gates cloned by region
=======================================

The clock tree of run signoff-3 (commit ec2f6fe) is the tree of run route-3 H, to the
picosecond: ``scripts/check_clock_tree.py`` on its ``4_cts.odb`` (after the tree and
its repair, placement parasitics) gives clk_core 3.027 ns insertion and 0.865 ns skew
at the slow corner, 2.162 and 0.649 ns at typical, 1.687 and 0.594 ns at fast, with
12 threads where H had 7. Of its 6,837 clk_core sinks at the slow corner, the fastest
is at 2.163 ns, the median at 2.460 ns and 67 over 2.7 ns.

Where the insertion comes from
------------------------------

Read from the signoff-3 ``4_cts.odb`` by a scratch OpenROAD script that walks each
clock gate's tree:

- three clock gates drive registers spread over most of the core, with trees of
  seven and six levels below a gate that hangs on a leaf of the clk_core tree:

  .. list-table::
     :header-rows: 1

     * - gate
       - registers
       - levels below the gate
       - spread of its registers, um
     * - ``u_comb1.u_unit_gate``
       - 908
       - 7
       - 59 to 1,212 by 87 to 2,079
     * - ``u_comb2.u_unit_gate``
       - 916
       - 7
       - 19 to 1,230 by 151 to 1,988
     * - ``u_regen.u_pipe_gate``
       - 553
       - 6
       - 111 to 1,175 by 193 to 2,143

- the tree builder balances the other branches against them with delay buffers:
  the register tree's root sits behind at least five ``delaybuf`` cells, and each
  SRAM clock pin behind a chain of 8 to 14 (for ``u_smp_buf[3]/B_CLK``, 14 cells
  between (561, 1924) and (806, 1515) um, crossing the west end of the pair
  ``u_smp_buf[1]``/``u_smp_buf[2]`` four times);
- the 67 latest sinks hang on three leaf buffers at the east end of the channels on
  either side of that pair, driven by the level-4 buffer
  ``clkbuf_4_15_0_clk_core_regs`` at (561, 2022) um, 600 to 1,100 um away.

Run cts-1 had already seen the first cause (a chip gate of ``u_comb2`` reached through
13 delay buffers), and had settled on tree settings instead.

What was tried
--------------

Each on the placed database of signoff-3; figures are clk_core at the slow corner on
placement parasitics, from ``check_clock_tree.py``.

.. list-table::
   :header-rows: 1

   * - change
     - insertion, skew (ns)
     - taken
   * - none (signoff-3)
     - 3.027, 0.865
     -
   * - after the tree, every tree buffer with loads across a macro pair more than
       200 um of wire away gets a copy for them, driven by its own driver (55 copies;
       the whole clock-tree stage in clone clk1, 3 threads)
     - 3.307, 1.354
     - no: copies at the tops of gated trees and at the roots load the gates and
       roots with long wires; the median sink moved from 2.46 to 2.68 ns
   * - as above, only for buffers driven by another tree buffer and groups over
       1,500 um (6 copies), applied to signoff-3's ``4_cts.odb``
     - 3.016, 0.853 (typical and fast pass)
     - as part of the next row
   * - the same over 800 um (19 copies)
     - 2.945, 0.958
     - no
   * - before the tree, each clock gate cloned by region: its loads halved along the
       longer side until a group has at most 64 within 400 um, then parted by side of
       any macro pair between them; the gate moves to its first group and a copy with
       the same inputs drives each other group (215 copies, of 62 of the 73 gates;
       the three above get 37, 32 and 28); whole clock-tree stage
     - 2.607, 0.688
     - yes
   * - the cloned gates, and the copies over 1,500 um of the third row (7 copies)
     - 2.384, 0.465 (all domains pass at all corners)
     - yes

The last two rows are commit 668bcc7 (``flow/clock_gate_clone.tcl`` before the tree,
the copies in ``flow/clock_sides.tcl``, their shared geometry in
``flow/clock_geometry.tcl``). Its whole clock-tree stage, repair included, ran in
clone clk1 with 3 threads from the placement of signoff-3 (whose stage hashes match):

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - signoff-3 (ec2f6fe)
     - cts-2 (668bcc7)
   * - clk_core insertion, skew at slow
     - 3.027, 0.865 ns
     - 2.385, 0.465 ns
   * - clk_core at typical
     - 2.162, 0.649 ns
     - 1.669, 0.382 ns
   * - clk_core at fast
     - 1.687, 0.594 ns
     - 1.276, 0.341 ns
   * - clk_smp at slow
     - 1.657, 0.484 ns
     - 1.640, 0.451 ns
   * - worst setup slack, TNS (both corners)
     - -0.382 ns, -3.79 ns
     - -0.448 ns, -4.48 ns
   * - worst hold slack
     - 0.080 ns
     - 0.080 ns
   * - hold buffers inserted
     - 757
     - 262
   * - standard-cell area
     - 1,861,525 um2
     - 1,873,545 um2

The equivalence check of the sign-off proves clock gates as enables, so a register
behind a cloned gate keeps the same enable; that has not yet been run on a netlist
with the clones.

Global routing
--------------

Global routing with its repair then ran in clk1 (3 threads, stopped when detailed
routing began; stage hashes recorded by hand, the inputs being those of commit
668bcc7)::

   Total          2530431        705570           27.88%             0 /  0 /  0
   worst slack max -1.169
   worst slack min 0.077
   tns max -65.84

against -1.153 ns, +0.081 ns and -76.88 ns for signoff-3. A scratch OpenROAD session
on that ``5_1_grt.odb`` (slow corner, global-routing parasitics) showed the worst
path, ``u_comb2.u_finger[3].u_unit.product_i[1]`` to ``u_comb2.total_i[1]``, running
through 42 ``sg13g2_buf_1`` rebuffer cells in a row (5.6 ns of its 7.3 ns of data
delay), left by the repair at global routing: 162 of its rebuffer cells were the
only load of another (171 in signoff-3). Commit ddd6474 removes such chains after
that repair (``flow/post_global_route.tcl``, ``flow/serial_buffers.tcl``) and repairs
again without buffering. The hook, run by itself on the same database (clk1, 3
threads), removed 162 cells and gave::

   worst slack max -1.101
   worst slack min 0.080
   tns max -23.00

The worst path is then ``u_comb1.finger_i[23]`` to
``u_comb1.u_finger[2].u_unit.i_by_q[19]`` (-1.100 ns): 1.31 ns of it lie in the two
stages that drive the wire from the register to the far finger's multiplier
(``wire7955`` 0.374 ns, then ``_113243_`` 0.935 ns behind 0.495 pF), and the capture clock arrives
0.363 ns before the launch clock (2.255 against 1.892 ns).

Timing-driven placement (clone clk2)
------------------------------------

``GPL_TIMING_DRIVEN = 1`` on the make command line, with the flow of ddd6474, from
the floorplan of signoff-3 (3 threads). Global placement reported
``Timing-driven: worst slack -3.1e-09``; the clock gates were cloned into 181 copies.
The repair after the tree began at -11.77 ns and ended at -4.820 ns (TNS -132.41 ns),
its worst endpoints the enable pins (``GATE``) of cloned gates such as
``u_regen.u_pipe_gate.u_cell_clone_1``: a gate near its registers takes its clock
early, and its enable then has less of the cycle. The clone was stopped in global
routing, and placement stays wirelength-driven. The same check on the gates'
enables bounds the cloning in any flow: in cts-2 the enables met timing after the
tree, which this record has not traced further.
