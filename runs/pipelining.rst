Runs timing-1 to timing-5: pipelining for 143 MHz
==================================================

Run ci-1 placed the design with a worst slack of -13.27 ns, and a setup repair left
-5.84 ns. Each run below synthesized and placed the RTL in a work folder of its own
with the project's flow settings, and then repaired setup on the placed database
(``repair_timing -setup -max_passes 50`` after ``estimate_parasitics -placement``,
without legalization). The RTL of timing-4 is that of commit 0042db9.

Cause
-----

The worst paths started at read-step and slot registers (``u_smp_read.sample_slot``,
``u_regen.code_slot``) whose fan-out of several hundred loads the resizer split into
six levels of ``sg13g2_buf_1``. They then passed a wide multiplexer and, in the same
cycle, a subtract-and-saturate chain (combiners) or the F-term rotate-and-add
(regenerator).

Fix
---

- combiners: a new register stage holds, per finger, the selected sample, its
  interference and a one-hot tap select, so the next cycle does only the subtract
  and saturate
- regenerator: each of the 16 terms has its own registered one-hot slot select, and
  the stream and the bank-write job compute their own offsets
- tracker: the rotated operand, its negate flag and the one-hot selects are
  registered ahead of the accumulate, and the step is split into select and
  subtract cycles

The combiner latency grew by one cycle, and the workload latency from 219 to 221.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS before repair (ns)
     - TNS before (ns)
     - WNS after repair (ns)
     - TNS after (ns)
   * - ci-1
     - none
     - -13.27
     - -15,339
     - -5.84 (with legalization)
     - -11,576
   * - timing-1
     - combiner and regenerator selects
     - -5.41
     - -11,453
     - -3.00
     - -1,637
   * - timing-4
     - all three units
     - -3.43
     - -2,647
     - -0.03
     - -0.07
   * - timing-5
     - multiplier split into nibble partials, regenerator swap folded into the select
     - -3.73
     - -13,328
     - not run
     - not run

Timing-5 was worse and added 432 flip-flops, so it was reverted. After timing-4 the
worst paths are ``u_comb2.select_tap`` to ``u_comb2.tap_i`` (-0.03 ns), where one
register that synthesis merged across both combiners drives long wires, and
``u_regen.code`` to ``pair_q`` (-0.02 ns). Recovery on the reset tree has 1.13 ns of
slack after repair.

Flip-flops grew from 6,624 to 7,164 and synthesized cells without buffers from
58,166 to 58,367. A trial of the same paths without placement (wire-load estimate,
``repair_design`` only) swung between -15 and -3 ns with its options and left the
reset net unbuffered, so every change was judged on a placed run.
