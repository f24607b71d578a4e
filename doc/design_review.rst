Design review
=============

The plan was reviewed against the requirements by working concrete cases through it.
Each row gives the failing case, its severity, the change made (or the reason for
none) and the test or run that covers it. Bench runs are named by their ``+test``
argument and described in the verification plan. All twelve pass in ``make test``
(CI at commit 4a56813) and in the sign-off's bench check (``make signoff-ci`` at
commit b5666ab).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Symbol k's first-pass decision was ready at cycle 76 but subtracted from
       symbol k+1 only in its second pass, 155 to 215 cycles later, against the
       required 104.
     - high
     - Pass 1 of symbol k+1 subtracts the inter-symbol terms of symbols k and
       earlier, streamed by the regenerator in step with its reads. Pass 2 keeps
       the stored terms.
     - every bench run compares both passes' effect on the codewords with the
       reference model; ``workload`` measures the latency
   * - Interference stored per chip position gave fingers 0 and 5 of delays 0 and
       5 the same word, so one finger subtracted its own wanted term.
     - high
     - The interference banks are addressed by symbol slot and read step, each word
       holding the two antennas' values for the fingers they read in that step.
     - ``fingers`` (delays 0, 5, 6 and 63)
   * - Symbol k+1 loaded its snapshot before symbol k's tracker write and then
       overwrote it, and a tracker write from an old half overwrote a new seed.
     - high
     - The tracker adds its step by read-modify-write on the bank's current value,
       drops a write whose half is no longer active, and is ordered against
       snapshots by symbol number.
     - ``seed_commit`` with the tracker on, checked against the model
   * - A reset of ``clk_smp`` alone sent the Gray write pointer back to 0 across the
       crossing, and a reset of one FIFO side made the other repeat codewords.
     - high
     - Each reset is synchronized into the domains that share a crossing with it
       and clears that side. The specification gives each reset's effect and
       minimum length.
     - ``reset_smp``, ``reset_core``, ``reset_mac``, ``reset_ring``, ``reset_all``
   * - At six fingers the two passes needed 96 reads of one port in 73 cycles, so
       the latency table was not schedulable.
     - high
     - The specification draws the slot pattern and recomputes the latency.
       ``FINGERS`` is 4, since five fingers give about 245 cycles.
     - ``workload`` prints ``latency_cycles``, held to 240 by the sign-off goal (222
       in ``make signoff-ci`` at commit b5666ab)
   * - The regenerator and tracker used first-pass chips of symbols whose second
       pass had corrected them.
     - medium
     - The regeneration history takes second-pass chips for all but the two newest
       decided symbols, and the tracker updates only when both passes agree.
     - ``fingers`` (pass 2 corrects at least three first-pass decisions)
   * - Lowering the largest finger delay from 40 to 37 left every later symbol 39
       cycles late behind a fixed frame.
     - medium
     - Ready symbols start as soon as the read ports allow, delays change only at a
       symbol start, and the specification bounds the symbols over the latency.
     - ``ring_update`` (largest delay from 40 to 12, symbols over the bound counted,
       49 against the 59 allowed in CI at commit 4a56813)
   * - After a core reset alone the configuration in use depended on the parity of
       the ring's toggle.
     - medium
     - The ring sends one transfer after its own reset and one after a core reset,
       and the core starts no symbol until it has arrived.
     - ``reset_core``, ``reset_ring``
   * - The size check's ceiling of 64,000 cells lets twice the planned size pass.
     - medium
     - No change. The ceiling is the size check's and the planned size is held by
       the cell count at each synthesis and the choice of ``FINGERS``.
     - The run table records the cell count of each synthesis, all at ``FINGERS``
       = 4: 58,350 in run ci-2 and 60,288 in run rtl-1. That is under the ceiling
       but about twice the planned 32,000, which stays open.
   * - Clocking the SRAMs 0.3 ns early used half of the 0.6 ns skew limit.
     - medium
     - The SRAM clock pins are balanced with the registers, and delay cells are
       budgeted at the macro inputs.
     - ``scripts/check_clock_tree.py`` on the final database of run signoff-21n (own
       check ``clock-tree`` of ``make signoff FLOW_ECO=0``, at the sign-off's RC
       corners) counts the SRAM clock pins with the registers: every domain within
       0.6 ns at three corners, ``clk_core`` 0.524 ns at slow with maximum RC and its
       SRAM pins alone 0.143 ns. ``scripts/check_hold_cells.py`` on the same database
       (``hold-cells``), counting every cell that a hold repair inserted: 762 cells,
       0.97% of the standard-cell area against 8%. Hold passes at every corner in both
       modes at that run's sign-off (+0.006 ns); each hold repair first places delay
       cells right before the SRAM inputs that miss hold (``flow/hold_guard.tcl``).
       That run is not signed off (SIGNOFF FAIL, record ``runs/signoff-21.rst``).
   * - The die of 1.12 by 2.24 mm was smaller than the core that 52% needs.
     - low
     - The die is sized from the synthesized area at 52% plus a uniform margin, at
       1 by 2, and kept at 1300.32 by 2600.64 um from the RTL freeze on.
     - ``scripts/check_floorplan.py`` in ``make ci-flow``: 52.03% in run ci-2, and
       the outline as at the floorplan on the final database of run signoff-4a.
       Its frozen-outline item was seen to fail on a wrong outline (run
       floorplan-1).
   * - Nothing marked a packet start, so the odd-symbol rotation and the phase
       reference were undefined, and a second packet was decoded with inverted
       phase bits.
     - high
     - A sample reset is a packet start. It restarts symbol numbering, the history
       and the DQPSK reference, and 180 degrees are removed from odd symbols.
     - ``reset_smp`` (a second packet after the reset)
   * - A finger move applied while the previous symbol's pass 2 was still reading
       changed its delays, and the next symbol's readiness used the old delays.
     - high
     - Delays and sample phase are part of each symbol's context, and readiness
       uses the delays that the symbol will use.
     - ``ring_update``
   * - A core reset alone cleared the write pointer, so every later codeword was
       cut at the wrong chip.
     - high
     - The chip count and pairing run through a core reset, and the core resumes at
       the first symbol boundary at or beyond the chip count.
     - ``reset_core``
   * - Seed writes after a commit were split between the halves until the next
       symbol boundary.
     - high
     - A commit switches halves right after its own write, a snapshot load that it
       interrupts restarts, and tracker updates of older symbols are dropped.
     - ``seed_commit``
   * - The first samples after a sample reset were lost inside the synchronizer,
       so every symbol was cut one chip late.
     - high
     - A reset ends at the fourth clock edge after the pin rises, and the first
       sample may come exactly there.
     - ``reset_smp`` (first sample at the fourth edge)
   * - Second-pass chips replaced first-pass chips in the middle of a
       regeneration, so results depended on clock phase.
     - medium
     - The chips used depend only on symbol numbers: first-pass for the two newest
       decided symbols, second-pass for older ones, waiting for a late one.
     - ``fingers``, ``workload`` and the reference model
