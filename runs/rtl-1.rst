Run rtl-1: combiner stages and random-start resets after the freeze
=====================================================================

The sign-off of run signoff-4a missed setup at slow by 2.568 ns on 724 endpoints,
all in the combiners::

    u_comb1.select_tap[6] -> u_comb1.tap_i[22]
    u_comb1.tap_i, u_comb1.finger_i -> finger partial products (i_by_i, i_by_q)

The frozen RTL (commit 18f0c08 as held at ee25c2e) and the changed RTL (commit
b5666ab) were each synthesized with ``make synth`` in a copy of their own, and the
netlists were timed in OpenSTA and OpenROAD with the slow Liberty of the cells and
SRAMs, an ideal ``clk_core`` of 6.993 ns and no wires. Each stage is given as the
period minus its worst slack, which includes clock-to-output and setup. The figures
after buffer removal come from ``remove_buffers`` on ``1_synth.odb``, which the flow
also does at the floorplan, and are the ones to compare.

Cause
-----

Only 24 ``select_tap`` registers were left in the frozen netlist, twelve per
combiner. The selects of the four fingers are equal in groups of four, since
``tap_hot`` depends only on the slot and the read step, and synthesis merged them,
so each register drove 96 AND gates of four finger units. The merge is within each
combiner, not across the two. The 8 by 12 signed multiply was the deepest stage,
with 6.024 ns without buffers and 8.532 ns with ABC's buffers.

Fix
---

- ``rake_comb``: the tap selects sit in a process of their own with a keep
  attribute, which Yosys applies to the flip-flops (a keep on the variable does not
  stop the merge). The netlist holds 96 ``u_comb1.select_tap`` and
  ``u_comb2.select_tap`` flip-flops, 48 per combiner, each with 24 loads.
- ``rake_finger``: the tap is split into a signed upper and an unsigned lower half
  of six bits, the first stage registers eight 14-bit products and the second adds
  the four shifted terms of each part. The latency stays at two cycles.
- ``rake_clock_gate``: the gate is enabled while its registers are in reset (see
  below), which adds one OR gate per clock gate.

Results
-------

.. list-table:: Worst stage at slow without wires, ns
   :header-rows: 1

   * - stage
     - frozen, ABC buffers
     - changed, ABC buffers
     - frozen, buffers removed
     - changed, buffers removed
   * - tap select (``select_tap`` to ``tap_i``)
     - 2.091
     - 1.827
     - 3.099
     - 1.422
   * - finger multiply (``tap_i``, ``finger_i`` to half products)
     - 8.532
     - 7.428
     - 6.024
     - 5.152
   * - product sum (half products to ``product_i``)
     - 7.040
     - 7.168
     - 4.315
     - 4.159

.. list-table:: Synthesis
   :header-rows: 1

   * - figure
     - frozen
     - changed
   * - cells without buffers and ties
     - 58,363
     - 60,288
   * - flip-flops
     - 7,164
     - 7,492
   * - area of the synthesized netlist with ABC buffers and SRAMs (um2)
     - 2,198,855
     - 2,193,344

The worst combiner stage is now the multiply at 5.152 ns, which is 0.65 ns over
the 4.5 ns sought. Its path starts at ``u_comb2.finger_i[8]``, whose 24 loads take
0.813 ns before any repair, and then runs through a chain of about ten XOR gates.
With ABC's buffers the sum over fingers (``product_i`` to ``total_i``, 8.358 ns) is
the worst combiner path of the changed netlist.

Resets from a random start
--------------------------

Release assertions were added to the tracker (``write``) and to the transform units
(``busy``, ``done``). On the frozen RTL with only these assertions, the runs
``reset_all`` seed 10, ``reset_core`` seed 32 and ``reset_smp`` seed 36 with
``+verilator+rand+reset+2`` failed::

    FAIL test=reset_all,verilator+rand+reset+2,verilator+seed+10  [470000] %Error: rake_tracker.sv:157: Assertion failed in milonga_rake_tb.dut.u_tracker: 'assert' failed.

With the clock gates enabled during reset all twelve runs of ``design.json`` pass.
``make signoff-ci`` at commit b5666ab passed design, bench (latency 222 cycles,
103.82 cycles a codeword), coverage (989 of 989 lines, 338 of 338 branches) and
mutants (survivors 24, 25 and 29 of the first draw and 93 and 96 of the control
draw, the same as before). ``make test`` and ``make check-cases`` pass.

Not checked
-----------

No floorplan, placement or layout was made of the changed RTL, so the setup
figures with wires are not known. The reset now reaches the enable pins of all 73
clock gates. Without buffering, the slow corner gave the enable of a tracker gate a
required time of 3.41 ns after the clock edge, so this path must be watched once
the reset tree is built. ``u_fwht1`` and ``u_fwht2`` also have stages above the
period with ABC's buffers (``u_fwht2.part_q[27]``, 9.068 ns, frozen netlist), which
this run did not change. Only ``FINGERS = 4`` was synthesized.
