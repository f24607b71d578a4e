Run rtl-4: seed arbitration, commits, overrun test, ring update after a core reset, reset assertion
===================================================================================================

Reason
------

Six rules of the specification and the interface description were broken by the RTL
of commit fd08fc8. Each repair below came with a testbench run that fails on that RTL
and passes after it.

.. list-table::
   :header-rows: 1

   * - rule
     - input that broke it
     - cause
   * - a tracker update is dropped when a seed commit came after its symbol's snapshot
     - a commit to half B and a commit back to half A while the update of a symbol is
       waiting: the update is added to the new A taps
     - ``rake_tap_ctrl`` compared the active half with the snapshot's half, so a
       second commit that made that half active again let the update through
   * - every commit in the middle of a snapshot load restarts it
     - two seedings with their commits in consecutive cycles during a load: the
       symbol took fingers from two tap sets
     - the restart compared halves at the next read, and loads only read in cycles
       without a seed write
   * - a seed write holds only its own bank
     - seed writes in every cycle to bank 0 and bank 1 in turn: no snapshot was
       loaded, the core fell behind and skipped at an overrun
     - ``port_free = ~pin_valid`` held both banks
   * - no codeword is corrupted by a long seed flood
     - a seed write every cycle to bank 0 for about 6,500 cycles: codewords that
       match no symbol
     - ``rake_smp_read`` tested the 9-bit lag only when a symbol was allowed to go
       on, where a lag of 504 chips or more reads as a small one
   * - a ring update 8 or more cycles after the previous one is taken
     - an update 3 to 5 ``clk_ring`` cycles after ``rst_core_n`` rises: ignored
     - ``take_update`` needed an idle handshake while the ring's own transfer after
       the core reset was in flight
   * - a reset copy in another domain never changes state that the reset does not
       clear inside a clock edge's window
     - ``rst_smp_n`` falling at the ``clk_core`` edge at which a codeword enters the
       output FIFO: the MAC side repeated entries
     - the cross-domain copies asserted asynchronously and cleared logic that feeds
       the FIFO pointers, the tap banks' SRAM pins and the ring's shadow load

Changes
-------

- ``rake_tap_ctrl``: each symbol slot is marked stale at every commit until its next
  snapshot load has made its last read, and the update of a stale slot is dropped.
  Every commit sets a load in progress back to finger 0. A seed write holds only its
  own bank (a commit write holds both for its cycle), each bank makes its read of a
  finger in its own free cycles, and the next finger waits for both. The tracker's
  read-modify-write works per bank in the same way. The reference model drops an
  update after any commit (commit 3b5363b onward).
- ``rake_smp_read``: the lag of the next symbol to start and of every symbol that has
  not begun pass 2 is tested in every cycle. A symbol found behind stays marked until
  the skip, and the skip waits for a tracker update in progress (``update_busy``).
- ``rake_ring``: an update that meets the transfer that the ring sends by itself at
  the end of a reset, or a held update's transfer, is copied to a held word and sent
  when the acknowledge returns. The shadow register has no reset and changes only
  where a transfer starts.
- ``rake_reset_sync`` takes ``ASYNC_ASSERT``. The ``clk_core`` copies of all four reset
  pins and the ``clk_ring`` copies of ``rst_ring_n`` and ``rst_core_n`` assert through
  both stages. The ``clk_smp`` copy and the ``clk_mac`` copies still assert at once,
  since they clear only logic that feeds state that the same reset clears.
- ``rake_out``: the Gray write pointer sees ``push`` through a 20 ps primitive delay in
  simulation, which synthesis drops, so that a clear inside a ``clk_core`` edge's
  window shows in the testbench.

Runs
----

The sign-off allows at most twelve bench runs, so the new cases are scenarios of the
existing runs. Each was run on the merged testbench of commit e53f62b with the one
repaired RTL file, or the reset parameters, taken back to commit fd08fc8
(``scripts/run_bench.py`` in a scratch copy, a dummy input port added where the new
RTL has one):

.. list-table::
   :header-rows: 1

   * - run
     - RTL of fd08fc8 for
     - result then
     - result at e53f62b
   * - ``seed_commit``
     - ``rake_tap_ctrl``
     - ``codeword 50 is {quality, data} = 5284, expected 5884``
     - pass
   * - ``overrun``
     - ``rake_tap_ctrl``
     - ``codeword 6 is {quality, data} = 6f4e, expected 6ec0`` (a skip in the
       alternating flood)
     - pass
   * - ``overrun``
     - ``rake_smp_read``
     - ``long_overrun: codeword 9 is {quality, data} = 702d, expected 7954``
     - pass
   * - ``ring_update``
     - ``rake_ring``
     - ``codeword 0 is {quality, data} = 4103, expected 2b03``
     - pass
   * - ``reset_smp`` (seed 36)
     - every reset copy asserting at once
     - ``codeword 24 is {quality, data} = 4079, expected 36e9``
     - pass

``make test`` at commit e53f62b: model self-test 14 passed, bench 12 of 12
(``workload`` 103.81 cycles a codeword, 222 cycles of latency), four-state
simulation and mutant proofs pass.

Not tested
----------

- ``seed_commit`` makes its two seedings at three offsets against the snapshot load,
  one packet each, with 196, 197 and 198 free cycles, where the load has read one,
  two and three fingers when the seedings begin. Each packet fails at codeword 50
  with the tap controller of fd08fc8 and passes at the present RTL. The packet at
  198 cycles passes without the load restart at a commit, since its load ends before
  the first commit. Other offsets are not run.
- The tracker-on long floods enter a restart stream only after exactly the number
  of codewords that the stream was computed for. With the streams of taps holding
  the updates up to ``p - 3`` alone, the present RTL fails this at offset 12, and
  with the clock phases of ``make bench`` also at offset 0
  (``long_overrun_tracker: codeword 9 is {quality, data} = 647a, expected 6c96``):
  symbol 9 had its snapshot loaded, its pass 2 waited for the tracker update of
  symbol 7 that the flood held, and it was dropped at the skip with update 7
  completed. The specification now states that wait, and the case also offers the
  streams with the updates up to ``p - 2``, with which every offset passes. The
  bench does not check which of the two tap states the symbol timing called for.
- The ``clk_core`` copy of ``rst_ring_n`` and the ``clk_ring`` copy of ``rst_core_n``
  are tested at the ports with the pin's fall placed against the handshake. In
  ``reset_ring`` a transfer whose request has reached the core's second synchronizer
  stage before the fall is taken, and in ``ring_update`` an update at the first
  ``clk_ring`` edge after ``rst_core_n`` falls meets the transfer in flight and is
  ignored. Each scenario fails with its copy asserting at once (``reset_ring: no
  candidate with its event symbol in 6 .. 8 matches the codewords so far`` and
  ``ring_update: codeword 0 is {quality, data} = 00ef, expected 2b03``). They show
  the two-stage assertion, not the hazard itself, a clear inside an edge's setup
  and hold window, which shows only with delays. Verilator does not evaluate the
  timing checks of the kit's SRAM models.
- No run lands a sample reset on a tracker write of the active tap half. No port
  shows when the tracker writes, and the reset stops the update at whatever bank
  and finger it has reached, so the taps of the next packet have no single expected
  value. The specification says only that a waiting update is dropped at a packet
  start. The repair covers this case by construction only.
- The bank output register takes the SRAM output in every cycle, and a finger whose
  banks are read in different cycles relies on the SRAM holding its output while it
  is written with ``A_REN`` low, as the kit's model does.
