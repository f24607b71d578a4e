Run place-1: timing-driven placement and an operand stage in the finger units
============================================================================

After the tree, run signoff-5 missed setup at slow on 869 endpoints spread over most of
the datapath (run signoff-5). Its worst paths were long wires between registers and the
logic they feed, such as the combiner's ``tap_q`` register and a finger unit placed away
from it, and placement was wirelength-driven (``GPL_TIMING_DRIVEN = 0`` since the flow
was set up). Two changes were judged after the tree, alone and together:

- timing-driven global placement (``GPL_TIMING_DRIVEN=1`` on the make command line);
- an RTL variant in which each finger unit registers its own sample and tap operands, so
  that the wire from the combiner gets a cycle of its own (one more cycle of latency,
  327 more flip-flops, 53.62% at the floorplan against 52.96%). It was not landed.

Each trial ran placement and the tree at 4 threads from the floorplan of its own RTL,
with the stage scripts of signoff-5 (commit f5d5b3c for the frozen datapath; the variant
on a branch from 328ca99). Setup at maximum
RC is the slow-corner placement estimate of each ``4_cts.odb`` with
``flow/parasitics.tcl``, one path per endpoint, in one OpenROAD session.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (12 threads)
     - timing-driven
     - operand stage
     - operand stage, timing-driven
   * - flow's setup after the tree
     - -0.802 ns
     - -0.108 ns
     - -0.601 ns
     - -0.583 ns
   * - flow's TNS after the tree
     - -50.97 ns
     - -0.42 ns
     - -17.61 ns
     - -4.74 ns
   * - setup at slow, maximum RC
     - -1.081 ns
     - -0.481 ns
     - -0.927 ns
     - -1.056 ns
   * - TNS at slow, maximum RC
     - -197.1 ns
     - -24.9 ns
     - -110.5 ns
     - -36.9 ns
   * - failing endpoints at slow, maximum RC
     - 869
     - 221
     - 665
     - 245
   * - cell area after the tree
     - 1,958,481 um2
     - 1,969,436 um2
     - 1,984,490 um2
     - 1,973,901 um2

Timing-driven placement removed most of the misses. Its worst endpoints at maximum RC
are ``u_comb1.total_q[21]`` (-0.481 ns), half products of the finger units (-0.347 ns)
and ``u_regen.index_enable`` (-0.328 ns). No clock-gate enable fails, where run cts-2
had lost up to 4.8 ns at the enables of cloned gates with timing-driven placement; the
gates are now cloned by region before the tree. The placer reported a timing-driven
area of 8.66% over its target density, a placement figure that adds no cells.

The operand stage helped wirelength-driven placement but not timing-driven placement,
where its slack at maximum RC came out 0.58 ns below that of the frozen datapath, for
reasons not traced. It costs a cycle of latency and breaks the
floorplan check's tolerance, so the RTL stays as it is and the flow takes timing-driven
placement (commit 6eac596).

The trials stopped after the tree. A global route of the combined variant was started
and stopped unfinished once the choice was made. The thread count differs from
signoff-5's, which can change placement by itself; the full run of commit 6eac596 at 12
threads (run signoff-6) gives the figures that count.
