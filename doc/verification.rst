Milonga-RAKE verification
=========================

The top-level testbench ``milonga_rake_tb`` (``tb/milonga_rake_tb.sv``) drives the
block only at its ports and checks every codeword against the streams that the
reference model computes from the same samples, seed and configuration. It was
written from the specification and the interface description, not from the RTL.
Each run reads one case directory under ``tests/cases``, written by
``model/make_cases.py``, and is selected by ``+test=<case>``. The design stands once
as ``dut`` with its default parameters, and the bench uses no DPI, writes no file
and does not reach inside the design.

Testbench
---------

Every clock runs at its functional period with a random phase. ``clk_core`` takes
its period from ``+period_ns``, which the sign-off appends to every run. ``scan_en``,
``test_mode`` and ``scan_in`` are held low, except in the stall run, which stops
``clk_mac`` for a while and raises ``test_mode`` in one block, and in one scenario of
``reset_ring``, which stops ``clk_core`` and raises ``test_mode`` around a ring reset
(see Runs). ``seed_commit`` stops ``clk_core`` and ``clk_mac`` before the samples of
each packet and restarts them at fixed points of a ``clk_smp`` cycle.

At the start all four reset pins fall 1 ns into the run, so that every
asynchronous reset sees an edge, and stay low for 300 ns. Outputs are not judged
before then. The pins are released in a random order, each just after a rising edge
of its own clock. The ring is then loaded with configuration line 0 and updated, and
``seed.hex`` is written with its commit on the last write. Samples start once the
transfer has landed, so the first symbol already runs with the loaded
configuration.

Three runs start from random register values (``+verilator+rand+reset+2`` with
``+verilator+seed`` 36, 32 and 10 on ``reset_smp``, ``reset_core`` and ``reset_all``).
With such a start a reset synchronizer can begin low, and the first fall of its pin
is then no edge to the registers behind it. Assertions in the RTL require the
tracker's ``write`` bits and the transform units' ``busy`` and ``done`` to be clear
when the reset of their unit ends. On the frozen RTL of commit 18f0c08 with only these
assertions added, all three runs failed at the tracker's assertion::

    [470000] %Error: rake_tracker.sv:157: Assertion failed in milonga_rake_tb.dut.u_tracker: 'assert' failed.

The same build passed ``reset_all`` from seed 1 and ``workload``. The clock gates of
commit b5666ab, which open while their registers are in reset, make all three pass.

A further assertion in ``u_regen`` requires the taps that the code stage took for each
antenna and finger to be zero or still the taps of the code stage's slot at the next
edge, so that no slot is loaded again between the code and pair stages. Every bench
run checks it. A copy that compares with the next slot instead stops ``workload`` at
6,253 ns on it. The proof copies of ``u_regen`` (``m24.patch`` and ``m29.patch``)
leave it out, since the slot protocol that it relies on lies outside the copy of
mutant 30, whose context taps are free, and it kept the bounded search of mutants
25 and 98 from ending within its time.
The sign-off puts its own ``+verilator+seed+1`` ahead of the run's plusargs, and the
later seed is the one used, which was checked by running the frozen build with the
sign-off's command line.

Inputs change 1 ns after the rising edge of their clock and are taken at the next
edge. The decision outputs are sampled at the falling edge of ``clk_mac``, and a
codeword counts from the rising edge before it. Every cycle with ``dec_valid`` high is
one codeword.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - rule
   * - every codeword belongs to a candidate stream of the case, and at the end one
       stream is complete with no codeword missing, repeated or extra
     - specification, Verification and Output
   * - ``dec_valid`` is low while ``rst_mac_n`` or ``rst_core_n`` is low (assertion)
     - interface, First access after each reset, and specification, Resets
   * - ``dec_valid`` is low at the first three ``clk_mac`` edges after ``rst_mac_n``
       rises
     - interface, First access after each reset
   * - a codeword that reaches the output FIFO at the first or second ``clk_core``
       edge after ``rst_mac_n`` rises is dropped, and one that reaches it at the
       fourth edge is delivered
     - specification, Clocks, modes and resets and Reset of clk_mac alone
   * - after a ``rst_mac_n`` pulse with ``test_mode`` high and ``clk_mac`` stopped, no
       codeword leaves that was not decided after the reset
     - specification, Clocks, modes and resets and Reset of clk_mac alone
   * - no codeword comes before the first seed commit after a core reset (assertion)
     - specification, Seeding
   * - ``dec_data`` and ``dec_quality`` hold their value while ``dec_valid`` is low,
       apart from the clearing by a reset
     - interface, Decision port
   * - while a word is shifted in, ``ring_out`` gives the old contents bit 0 first,
       and after 37 shifts it shows bit 0 of the new word
     - interface, Configuration ring
   * - the ring holds its reset values after power-up and after each ring reset
     - interface, Configuration ring
   * - latency and throughput within the bounds where they apply
     - specification, Latency and Finger delay changes

Candidate streams
~~~~~~~~~~~~~~~~~

Where the specification leaves open the symbol at which an event takes effect, the
case holds one stream for each possible symbol. The bench keeps the set of
(stream, position) pairs that still match the codewords so far and fails when the
set becomes empty. A restart family allows the full stream to end after any
number of codewords and go on with the restart stream of a symbol no lower than
that number. With the tracker on, the taps at an overrun depend on the number ``p``
of codewords that came before it, as they hold the updates of symbols up to
``p - 3``. The ``long_overrun_tracker`` case therefore holds a restart stream for
each ``p`` from 7 to 12 and each restart symbol from 50 to 88, with the taps holding
the tracker updates up to symbol ``p - 3``, and again with those up to ``p - 2``
where symbol ``p`` took its snapshot and was dropped while its pass 2 waited for the
update of ``p - 2`` (specification, Tap tracking). Each of these streams carries its
``p`` in the case file, and the bench lets it follow only a prefix of exactly ``p``
codewords of the full stream. The bench accepts either tap state for a prefix and
does not check which of the two the symbol timing called for.

After a sample reset or a reset of all domains, the packet B stream
follows a prefix of packet A. After a ``rst_mac_n`` pulse the next codeword may skip up
to eight codewords forward, never back. In the stall run the number of dropped
codewords is known, and the next codeword must be the one right after them.

The event symbol is also bounded by the time of the event, because a symbol cannot
start before its last finger sample has been sent and a delivered codeword was
decided before it left. The chip count seen by the core lags the chips sent by at
most two chips, and the bounds allow three.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - event
     - lowest symbol
     - highest symbol
   * - seed commit
     - codewords delivered before the commit edge
     - first symbol not ready at the commit edge
   * - ring update
     - codewords delivered before the update edge
     - first symbol not ready, under the old delays, 8 ``clk_ring`` cycles after
       the update edge
   * - ring reset
     - codewords delivered before the pin rises
     - first symbol not ready, under the old delays, 16 ``clk_ring`` cycles after
       the release
   * - core reset
     - ``ceil((c - 3) / 8)`` for ``c`` chips sent at the last release
     - ``ceil(c / 8)`` for ``c`` chips sent 1 us after the commit
   * - overrun
     - ``ceil((c - 163) / 8)`` for ``c`` chips sent when the seed writes stop
     - ``ceil(c / 8)`` for ``c`` chips sent 2 us later

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A symbol's latency runs from the write edge of its last finger sample, one
``clk_smp`` period after the edge that took the second sample of that chip, to the
``clk_mac`` edge at which its codeword appears. It is counted in ``clk_core`` cycles.
The ``workload`` run prints the worst latency as ``FIGURE latency_cycles`` and the
mean spacing of the codewords from symbol 8 to the last as
``FIGURE cycles_per_codeword``. The bench fails if either exceeds its limit in the
specification. The latency bound is also held in ``fingers`` and ``gaps``, which keep
fixed delays and have no seed traffic. In ``ring_update`` the symbols over the bound
are counted against the limit of Finger delay changes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 32 26 15 15

   * - run
     - drives
     - checks
     - specification
     - review finding
   * - ``workload``
     - 200 symbols at the full sample rate, tracker on
     - codewords, both figures
     - Latency, Normal operation
     - pass-1 subtraction within 104 cycles, F = 6 schedule
   * - ``fingers``
     - 60 noisy symbols, delays 0, 5, 6 and 63, phase 1, tracker off
     - codewords, including symbols that pass 2 corrects, latency
     - Regeneration, Pass 2
     - interference per chip position, first-pass chips in the history
   * - ``gaps``
     - 60 symbols with random ``smp_valid`` gaps and random data in them
     - codewords, latency
     - Gaps and overrun
     -
   * - ``seed_commit``
     - three packets, each from power-on. Before the samples, ``clk_core`` and
       ``clk_mac`` stop and restart 10 ns and 3 ns after a ``clk_smp`` edge. During
       traffic with the tracker on, 2000 ``clk_core`` cycles with a seed write to a
       random tap in about one cycle of four, then 400 cycles with one in every cycle
       to bank 0, all without commit, then 196, 197 or 198 free cycles and two
       seedings with no free cycle between them, each of the 16 finger taps antenna
       by antenna with a commit on its last write: those of ``seed_b.hex`` inverted,
       then as they are
     - in each packet, codewords and the switch symbol within its bounds
     - Seeding, Tap tracking, Seed traffic
     - tracker write over a new seed, commit rule
   * - ``ring_update``
     - 18 short packets, each after a power-on reset: configuration line 1 shifted
       in without an update, a ``rst_core_n`` pulse of 120 ns falling and rising 1 ns
       or 39 ns after a ``clk_ring`` edge, and an update at the 0th to 8th ``clk_ring``
       edge after the rise (0: while the pin is low). One more short packet with
       line 1 shifted in and updated, one more bit shifted in, ``rst_core_n``
       falling 1 ns after that shift and an update at the next ``clk_ring`` edge,
       which meets the transfer of line 1 and must be ignored. Then, after one more
       power-on reset, line 1 shifted in, an update in mid-symbol, then a shift with
       an update and an update in flight, both to be ignored
     - the first three codewords of each short packet with line 1 from symbol 0,
       then codewords, ``ring_out`` read-back of line 0, symbols over the latency
       bound
     - Configuration ring, Finger delay changes
     - fixed frame after a delay change, delays in the symbol context
   * - ``reset_smp,verilator+rand+reset+2,verilator+seed+36``
     - ``rst_smp_n`` pulses of 136.4 ns with valid samples while low, the first 10 ps
       before the ``clk_core`` edge at which a codeword enters the output FIFO (held
       full by a stopped ``clk_mac``, which then restarts), seven more on short partial
       packets at different points of the chip count crossing, then packet B from the
       fourth edge
     - prefix of packet A, then all of packet B
     - Reset of clk_smp alone, Resets
     - sample reset across the Gray pointer, packet start, first access
   * - ``reset_core,verilator+rand+reset+2,verilator+seed+32``
     - a ``rst_core_n`` pulse of 120 ns in mid-traffic with seed writes while low,
       six more during the ring transfer that follows, then ``seed.hex`` from the
       fourth edge
     - prefix, then one restart stream within its bounds, no codeword before the
       commit
     - Reset of clk_core alone, Resets
     - core reset and the ring toggle, chip count through a core reset
   * - ``reset_mac``
     - eight ``rst_mac_n`` pulses of 75 ns, each one ``clk_mac`` cycle earlier against
       the expected FIFO transfer
     - codewords in order with forward skips only, ``dec_valid`` low in reset and for
       three edges after
     - Reset of clk_mac alone
     - repeated codewords after a FIFO side reset
   * - ``reset_mac,stall``
     - the ``reset_mac`` case in blocks of 11 symbols, each sent with ``clk_mac``
       stopped until the FIFO is full and a decision waits. The first block
       restarts ``clk_mac`` at 1.9 ns to time that decision. The next two release a
       ``rst_mac_n`` pulse so that the waiting codeword meets the second and the
       fourth ``clk_core`` edge after the pin rises. The last resets with
       ``test_mode`` high and ``clk_mac`` stopped throughout.
     - exact number of codewords dropped by each reset, no codeword from a stale
       FIFO pointer
     - Reset of clk_mac alone, Output
     -
   * - ``reset_ring``
     - four scenarios, each from power-on. First, in mid-traffic, the ring reset
       values shifted in and an update, and a ``rst_ring_n`` pulse of 12 frames
       that falls just after the ``clk_ring`` edge of the update. Second, the same
       with the pulse falling 1 ns after the second ``clk_core`` edge that follows
       the update. Third, before any sample and with the request toggle high and
       acknowledged, a pulse of 120 ns with ``test_mode`` high and ``clk_core``
       stopped from before the fall until the third ``clk_ring`` edge after the
       rise. Fourth, an update, then a pulse of 4 us once that transfer has landed,
       then eight pulses of 120 ns, 0 to 7 cycles after an update, with shifts and
       an update while low, each followed by a reload from the fourth edge
     - at least 11 codewords during the 12-frame pulse and the switch to the reset
       values no earlier than its release, in the second scenario the switch at the
       first symbol start after the update's transfer, the first three codewords of
       the third scenario with the reset values from symbol 0, then codewords, switch
       to the ring reset values within its bounds, reset values on ``ring_out``
     - Reset of clk_ring alone
     - configuration after a reset
   * - ``reset_all,verilator+rand+reset+2,verilator+seed+10``
     - all four resets together in mid-traffic with every port busy, released in a
       random order, then setup and packet B
     - prefix of packet A, then all of packet B, reset values on ``ring_out``
     - Resets together
     - resets of each domain
   * - ``overrun``
     - seven scenarios, each from power-on with its own case. First, during traffic
       with the tracker off, 2500 to 3500 ``clk_core`` cycles with a seed write in
       every cycle to bank 0 and bank 1 in turn, which must skip no symbol, then seed
       writes to bank 0 in every cycle for 2200 cycles. Then the ``long_overrun``
       case with floods of 6500, 6400 and 6700 cycles that start 0, 40 and 80
       cycles after the eighth codeword, and the ``long_overrun_tracker`` case
       (tracker on at threshold 0) with 6500 cycles at 0, 6700 at 80 and 6500 at 12
     - in each scenario a prefix, then one restart stream within its bounds, with
       the tracker on the stream of the prefix's length
     - Gaps and overrun, Tap tracking
     -

The output FIFO's Gray pointer sees ``push`` through a net delay of 20 ps, which
synthesis drops. A clear that reaches ``push`` inside that window of a ``clk_core``
edge then leaves the binary and Gray pointers apart, as unequal paths can in
silicon, and the MAC side repeats an old entry. The first sample reset of
``reset_smp`` falls in that window, where only a copy of ``rst_smp_n`` that asserts
at once could clear ``codeword_valid``.

The overrun run holds bank 0 long enough for the core to fall more than 160 chips
behind, about 185 chips, but short of the 225 chips after which the samples of the
symbol waiting for its snapshot would be overwritten. The core skips inside the
flood, as soon as the waiting symbol is more than 160 chips behind, and the symbol
that it restarts with waits for the rest of the flood. The long floods
hold bank 0 long enough for a waiting symbol to fall more than 504 chips behind,
where the modulo-512 distance reads small, so the lag must be tested while it
waits. The core then skips several times within one flood. With the tracker on, offset 12
finds a symbol waiting for pass 2 behind an update that the flood holds part way
through its fingers, and the skip must wait for that update to end. At the other
offsets the symbol that falls behind waits for its snapshot load.

The scattered writes of ``seed_commit`` go to the idle half and meet the tracker's
read-modify-write of the active half in both its read and its write cycle, which
must then wait without changing any codeword. The tracker update that the bank 0
writes hold back, and the symbol start after it, run in the free cycles, so the
snapshot load of that symbol is under way when the seedings begin. The first
commit makes the other half active and the second makes the old one active again.
The load must restart at both, and the updates of the two symbols before it, whose
snapshots came before the commits, must be dropped. The three packets place the
seedings at three points of the load. After 196 free cycles the load has read its
first finger when the seedings begin, and after 197 two. After 198 it has read
three and completes in the free bank cycles of the first seeding, so that symbol
keeps the old taps, which the candidates allow, and the first commit meets a
tracker update in progress, which must be dropped. The point of the load that a
number of free cycles reaches depends on the phases of the three clocks, so each
packet restarts ``clk_core`` and ``clk_mac`` at the same points of a ``clk_smp``
cycle. A probe copy of the RTL showed the same load state at the seedings in every
packet and with other simulator seeds. ``+gap=N`` makes one packet with N free
cycles.

In the first scenario of ``reset_ring`` the core's copy of ``rst_ring_n`` asserts at
the ``clk_core`` edge at which the request of the update reaches the second stage of
its synchronizer. The core therefore never takes that transfer, and it must keep
line 0 at its full rate until the transfer that follows the release. In the second
scenario the pin falls two ``clk_core`` cycles later, so the core's copy clears the
handshake only after the edge at which the core takes the transfer, and the reset
values apply from the next symbol start. A copy that asserts at once drops that
transfer and keeps line 0 in use through the 12 frames, which the scenario fails.
The third scenario starts with the request toggle high and acknowledged. With
``test_mode`` high the pin clears the core side of the handshake at once. Only a
stopped ``clk_core`` can show this, because a running core side sees the request
toggle fall during the reset and takes the transfer of the reset values that
follows in any case.

The ``ring_update`` packet with the extra shifted bit does the same for the
``clk_ring`` copy of ``rst_core_n``. That copy clears the ring's handshake only after
the second ``clk_ring`` edge from the fall, so the update at the first edge meets
the transfer of line 1 and is ignored. A copy that asserts at once would let it
through, and the core would take the shifted word after the reset.

The samples of the stall run stop between blocks, so the chip count stands still
while ``clk_mac`` is stopped and the core cannot overrun. With the FIFO full, four
codewords sit in the FIFO, the next one waits at its input and the decision after
that waits to start. A reset empties the FIFO at once and takes the codeword at
its input at the first ``clk_core`` edge. The waiting decision then reaches the FIFO
after the time measured in the first block (21 cycles), so the release is placed
in whole ``clk_core`` cycles from that edge.

Surviving mutants
-----------------

The sign-off draws 30 mutants over all modules and 20 more in control logic, and
requires the runs to catch 26 and 14 of them. For the RTL of commit c05b92d the runs
catch 27 of the 30 and 18 of the 20 (``signoff run signoff/milonga_rake.toml --only
mutants`` at commit a67aa1c, 154 s). One more mutant of the draw over all modules
(number 24) is proved equivalent by the sign-off itself and is not counted. The five
survivors are listed below with the number that the sign-off gives them. None of
them can change an output, and all five are proved equivalent. The proof files keep
the numbers of the draw for which they were written: ``f24.sby`` covers numbers 25
and 98, ``f25.sby`` number 26, ``f29.sby`` number 30 and ``f93.sby`` number 95.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - number
     - mutant
     - result
   * - 25
     - ``u_regen`` shift term ``~recent_valid[0] | recent_has_second[0]`` stuck at 1
     - proved equivalent (``f24.sby``, see `Mutants 25 and 98`_). No output
       differed in 420 runs of the mutant.
   * - 26
     - ``u_tracker.u_accumulate[3].operand_i`` never reset
     - proved equivalent (``f25.sby``). The proof was written for the frozen RTL
       and passes unchanged on the RTL of commit b5666ab.
   * - 30
     - ``u_regen.index_slot`` never reset
     - proved equivalent (``f29.sby``), as for number 26.
   * - 95
     - ``u_smp_read.first_owned`` never reset
     - proved equivalent (``f93.sby``).
   * - 98
     - ``u_regen.recent_has_second`` set without ``second_valid``
     - proved equivalent in the same proof as number 25, of which it is a weaker
       form. No output differed in 420 runs of the mutant.

The same five mutants, then numbered 24, 25, 29, 93 and 96, survived the sign-off's
mutant check at commit c62096d, before commits 926acaf and b5666ab, and neither
commit touches the logic that they change. The clock gates of commit b5666ab open
while their registers are in reset, so a gated register that has lost its reset
(numbers 26 and 30) is now loaded during the reset from signals that are reset
themselves. That hides those mutants further, and their proofs read the present
``rake_clock_gate``.

Why no output can differ
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - number
     - reason
   * - 26
     - the register feeds only ``sum_i[3]``, which only the eight correlation
       registers of finger 3 take, and each of them is clocked only when its
       ``write`` bit is set. ``write`` is reset and is loaded at the same
       ``turn_clock`` edge as the operand, so no correlation register takes the
       operand before it has been loaded after the reset. With ``scan_en`` high the
       correlation registers are clocked regardless of ``write`` and do take it,
       which the sign-off sets aside because ``scan_en`` is low in functional mode.
   * - 30
     - until the first ``pipe_clock`` edge after a reset, ``index_enable`` and
       ``index_valid`` are low, so the slot selects of the lookup stay zero. The
       unreset value then passes through ``code_slot``, ``pair_slot`` and
       ``sum_slot`` only in stages whose valid bit is low. It does reach the
       ``written_slot`` output of ``u_regen``, but only while ``written_valid`` is
       low, and ``u_smp_read`` uses ``written_slot`` only together with
       ``written_valid``. The bank address takes ``sum_parity`` only while
       ``bank_write_now`` is high.
   * - 95
     - the flag is used only in ``first_decided = first_done & first_owned``.
       ``u_fwht1`` has the same reset (``stream_reset_n``), so after a reset it is
       neither busy nor done until ``first_start``, and that start sets the flag in
       the mutant as in the RTL. A flag left set by the reset is therefore never
       read.
   * - 25 and 98
     - see `Mutants 25 and 98`_.

Proofs
~~~~~~

The proof copies are patches to the RTL in ``tests/mutants/``, beside their
SymbiYosys scripts. ``make mutant-proofs`` (part of ``make test``) runs
``scripts/run_mutant_proofs.py``, which applies each patch to copies of the modules
that its script reads, runs every task and expects each proof to pass and each
negative task to fail. A patch that no longer applies to the RTL fails the run.

Each proof copy holds the mutant register as the sign-off makes it, with no reset,
and beside it the register as the RTL has it, together with the logic that it
feeds up to the registers or ports that must agree. SymbiYosys proves by
k-induction (``smtbmc yices``, ``multiclock on``) that they agree in every step,
with the reset asserted in the first step and every other input free. The clock
gate cell is modelled as in the PDK, a latch that is open while the clock is low,
followed by an AND gate (``tests/mutants/slgcp_model.sv``).

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 24

   * - number
     - asserted in every step
     - assumed
     - result
   * - 26
     - each correlation register of finger 3 equals its reference. Two lemmas
       close the induction. ``write[3]`` is zero until the first ``turn_clock``
       edge after the reset, and the two operands are equal after it.
     - ``scan_en`` low
     - proved, 8 steps
   * - 30
     - the slot selects and ``bank_address`` equal their references,
       ``sum_parity`` does while ``sum_valid`` is high and ``written_slot`` does
       while ``written_valid`` is high. Lemmas tie each stage's slot to its valid
       bit and keep valid slots below 3.
     - ``stream_slot`` is never 3, since ``u_smp_read`` counts it from 0 to 2
     - proved with ``scan_en`` free and with it low, 12 steps
   * - 95
     - ``first_decided`` equals ``first_done`` and the reference flag. The lemma
       that closes the induction is that the transform unit is neither busy nor
       done while the two flags differ.
     - ``first_done`` and ``first_busy`` are those of a ``rake_fwht`` started by
       ``first_start`` on the same reset
     - proved with ``scan_en`` free, 8 steps
   * - 25 and 98
     - the shift of mutant 25 equals the RTL's, and the flag of mutant 98 is set
       wherever the RTL's is, with the lemmas of `Mutants 25 and 98`_
     - ``scan_en`` low, releases as ``rake_tracker`` makes them
     - proved, 6 steps

Each proof also fails where it should, and the cover statements show that each
mutant register does differ from its reference after a reset.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - number
     - negative task, which must fail
     - cover statements, which must be reached
   * - 26
     - ``free_scan``, ``scan_en`` left free, fails at step 3. ``write_unreset``,
       ``write`` of finger 3 without reset, fails in the base case at step 0.
     - operand differs before the first load (step 1). A correlation register is
       written with a nonzero operand (step 3).
   * - 30
     - ``enable_unreset``, ``index_enable`` without reset, fails in the base case
       at step 0
     - slot register differs after a reset (step 1). ``written_slot`` differs at
       the port of ``u_regen`` (step 7).
   * - 95
     - ``decision_unreset``, the transform unit of the proof without reset, fails
       in the base case at step 0
     - flag differs after a reset (step 1). Flag set by a decision and kept
       through a reset that clears the reference (step 6).

Mutants 25 and 98
~~~~~~~~~~~~~~~~~

The history line of ``u_regen`` shifts in symbol ``k`` once its first decision is
in (``history_shift``). The term ``~recent_valid[0] | recent_has_second[0]`` holds
that shift until the second decision of ``k-2`` is in, since ``k-2`` then moves to
the second-pass part of the line. Mutant 25 drops the term, and mutant 98 sets
``recent_has_second`` without waiting for ``second_valid``, so that the term can
only be true earlier. ``recent_has_second`` feeds nothing but the term, so both
mutants are equivalent if the term is true in every cycle in which the other terms
of ``history_shift`` are.

The other terms hold the shift until pass 2 of ``k-1`` has read chip 7
(``second_waiting``), and the pass-2 reads before chip 7 take at least 28 cycles.
The second decision of ``k-2`` takes 19 cycles from ``second_start`` to
``second_valid`` in ``u_fwht2``. Pass 2 of ``k-1`` can only begin while ``u_comb2``
is idle. That means the decision of ``k-2`` has already started, unless the last
pass-2 read of ``k-2`` is still in the two registers between the sample buffer and
``u_comb2`` (``tag_second`` and ``sample_second``). With the output FIFO full, the
decision of ``k-2`` would then wait for ``codeword_valid`` to clear, and the shift
of ``k`` could come before it.

The proof shows that this cannot happen. ``k-1`` is shifted only once pass 2 of ``k-2`` has
reached chip 7, so at most four reads of ``k-2`` are left at that shift. Nothing
else reads the sample buffer until the first pass-1 read of ``k`` (four cycles
after the shift at the earliest) or the first bank write of ``k-1`` (five cycles
after it), so the last read of ``k-2`` is made by the third cycle after the shift,
and its samples have left ``u_comb2`` by the thirteenth. ``k-1`` has its 32 bank
writes only 36 cycles after the shift, so when its pass 2 begins, ``u_comb2`` is
idle only because the decision of ``k-2`` has started. Pass 2 of ``k-1`` then makes at
most one read per cycle, so its step count stays below the step count of
``u_fwht2``, which reaches its last value of 18 when the decision is in. Pass 2 of
``k-1`` is then at chip 4 at most, and ``second_waiting`` still holds the shift.

The proof runs on a model of the core's stream control
(``tests/mutants/stream_control.sv``), which connects ``u_smp_read``,
``u_tap_ctrl``, both combiners and transform units and ``u_regen`` as the top level
does. Every other input is free. The model assumes only that the tracker releases a
slot whose second decision is in, outside a flush, as ``rake_tracker`` does, and that
``scan_en`` is low. ``tests/mutants/clock_toggle.v`` drives the core clock to change
in every solver step, and the sample count, the symbol numbers, the configured
delay and the seed port registers are cut to free values (``cutpoint``). The patch
``m24.patch`` adds the two assertions to ``u_regen``. The first is that the shift of
mutant 25 equals the RTL's. The second is that the flag of mutant 98 is set wherever
the RTL's is, and it gives the shift of mutant 98 from that of mutant 25, because
its term can then only be true where the RTL's is.

The model adds two counters that only observe, the cycles since the last shift and
since the last pass-1 start, each held at 63 and reset by a flush. The lemmas are
asserted in every step after the reset and are proved together with the two
assertions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - lemmas
   * - symbol order
     - each stage is held by the slot that the pointers of ``u_smp_read`` and
       ``u_regen`` give it. A snapshot load is for a started slot. Only the newest
       symbol of the line can wait for its bank writes.
   * - pass 1
     - each read, tag and combiner stage of ``u_comb1`` holds the step that the
       pass-1 counter gives it, so the first decision comes at least 45 cycles
       after the pass-1 start, and no pass 1 is on its way at a shift
   * - transform units
     - ``step`` is at most 17 while busy and 18 with ``done``, and a unit owned by
       a slot is busy
   * - history line
     - a valid line entry belongs to the slot before the next shift (newest) or the
       one before that (oldest). A newest entry without its second decision is
       shifted, written or in pass 2. An oldest entry without it is in pass 2,
       with its reads, its samples, the pending decision or ``u_fwht2`` owned by it.
   * - pass 2
     - the items from the read counter to the accumulator of ``u_comb2`` are in read
       order. A pending decision or a last sample on its way excludes any other
       pass-2 read and ``second_owned``. While ``u_fwht2`` is owned and a pass 2
       reads, its step count is below the unit's.
   * - bank writes
     - the write items from the job counter to the sum stage are in order, belong
       to the newest slot, and item ``n`` is in stage ``d`` (1 for the counter to 5
       for the sum stage) no sooner than ``n + d`` cycles after the shift. A written
       slot is at least 37 cycles past its shift.
   * - last reads of the oldest symbol
     - while the newest symbol waits for its bank writes, a pass 2 still reading is
       that of the oldest symbol at chip 7 with ``second_sub`` no less than the
       cycles since the shift, pass 1 begins no sooner than two cycles after the
       shift, and a pass-2 sample is in stage ``d`` of ``u_comb2`` (1 for
       ``tag_second``) only until cycle ``3 + d`` after it
   * - oldest decision
     - with the oldest entry open and the newest symbol in pass 2, ``u_fwht2`` is
       owned by the oldest slot and pass 2 is that of the newest. With the oldest
       entry open, ``second_waiting`` or ``second_valid`` is high.

``f24.sby`` proves by k-induction (``smtbmc yices``, ``multiclock on``) in 6 solver
steps, three cycles of the core clock. Two negative tasks must fail. The task
``line_unreset`` leaves ``recent_valid`` without reset, so that the line can hold an
entry after the reset. The task ``hold_removed`` drops the pass-2 term of
``second_waiting`` in the copy of ``u_smp_read``, so that the shift of ``k`` waits
only for the bank writes of ``k-1``, and checks the two assertions of the patch
without the lemmas by bounded model checking from the reset, on the plain run below.
The flag cover
reaches a cycle in which the flag of mutant 98 is set and the RTL's is not, with a
plain run (one configuration and one seed commit after the reset, no overrun, an
output FIFO that never fills, every decided slot released at once). The full cover
adds, on the same run, a cycle with the oldest entry open, in which the term of
mutant 25 is false, and a shift with the oldest entry in place.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - task
     - time
     - result
   * - ``prove``
     - 4 s
     - passed
   * - ``line_unreset``, must fail
     - 3 s
     - fails in the base case at step 1, on the lemmas that tie a valid entry to its
       slot and stage
   * - ``hold_removed``, must fail
     - 150 s
     - fails at step 505 (cycle 252) on the shift of mutant 25, which comes while
       the RTL's is held for the second decision of ``k-2``
   * - ``flag_cover``
     - 75 s
     - flag of mutant 98 ahead of the RTL's at step 161, after the first shift
   * - ``cover``, alone with ``--task f24.sby:cover --timeout 1800``
     - 806 s
     - flag of mutant 98 ahead at step 161, oldest entry open at step 353, shift
       with the oldest entry in place at step 545

All but the full cover are part of ``make mutant-proofs``, which took 292 s for its
15 tasks on two cores. The full cover was run alone on one core with the same
files. Both runs were made on the RTL of commit b5666ab. ``make test`` at commit
89cca53 passed in 370 s (model tests 13 passed, bench 12 passed with 103.82 cycles
per codeword and a latency of 221 cycles, four-state simulation passed, mutant
proofs 15 of 15 tasks as wanted). The sign-off's mutant check, gate-level simulation
and the bench runs of the mutant copies were not run again for this proof.

Commit 56746be adds a travel stage to ``u_comb2`` (specification, Pass 2). The model
then lists the travel stage among the pass-2 items, and every later stage of
``u_comb2`` may hold a sample of the oldest symbol one cycle longer after the shift
(the accumulator until cycle 12). With these lemmas (commit 2eddacd) ``make
mutant-proofs`` gave all 15 tasks as wanted on that RTL, in about 10 minutes on a
machine shared with flow runs; with the lemmas of the RTL before, ``prove`` of
``f24.sby`` ended undecided (UNKNOWN), which the script counts as a failure. The
full cover was not run again.

The induction was also run by hand on a copy in which the hold of
``second_waiting`` ends at chip 2 instead of chip 7, with an earlier form of the
lemmas. It then fails on the shift of mutant 25 and on the last lemma. That copy is
not kept.

Before the lemmas were written, ABC PDR was run on the same model for up to 30 min
per run. It proved the flag of mutant 98 and the release assertions of both
transform units but did not decide the shift of mutant 25, and k-induction without
lemmas failed from states that no reset reaches (every slot free, both places of the
history line valid).

A probe copy of the RTL prints a line in each cycle in which the term alone holds a
shift back, in which a pass 2 begins with a sample of the previous pass still
before ``u_comb2``, and in which ``u_comb2`` takes a chip estimate while a decision
waits. It also prints the smallest number of cycles between the second decision of
``k-2`` and the first cycle in which the other terms allow the shift of ``k``. None
of the three lines was printed in any run. The smallest distance was 10 cycles in
``reset_mac,stall``, whose FIFO is full, and 64 cycles in every other run that
passed.

Runs
~~~~

Mutants 25 and 98 were each applied by hand to a copy of the RTL under ``build/``,
in the form that the sign-off gives it, and the bench was built with the flags of
``scripts/run_bench.py``. The runs of ``design.json`` were made from the start of
all zeros (``+verilator+rand+reset+0``), from the start that the sign-off's mutant
runs use (``+verilator+rand+reset+1`` with ``+verilator+seed+1``) and from
``+verilator+rand+reset+2`` with ``+verilator+seed+N``. The probe copy was run with
N from 1 to 40. The mutant copies were run with the 33 of those seeds from which
the RTL passes.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - build
     - runs
     - passed
     - remarks
   * - probe copy of the RTL for mutants 25 and 98
     - 504
     - 420
     - no probe line. The 84 failures are every run from seeds 2, 18, 21, 25, 26,
       30 and 39, each at time 0 (see below).
   * - mutant 25
     - 420
     - 420
     -
   * - mutant 98
     - 420
     - 420
     -

The sign-off's checks and ``make test`` were run again at commit 6999db7, with the
proof of number 95 in place:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - result
   * - ``mutants-2``, ``signoff run signoff/milonga_rake.toml --only
       bench,mutants,coverage``
     - bench 12 of 12 runs pass (workload 103.82 cycles per codeword, latency 222
       cycles), coverage 989 of 989 lines and 338 of 338 branches, mutants 27 of
       30 and 18 of 20 with survivors 25, 26, 30, 95 and 98 (SIGNOFF PARTIAL)
   * - ``make test``
     - model tests 13 passed, bench 12 passed (latency 221 cycles in this run),
       four-state simulation passed, mutant proofs 11 of 11 tasks as wanted
       (before the proof of 25 and 98, which brought them to 15 of 15)

The sign-off still counts numbers 26, 30 and 95 as survivors, because its own
analysis does not finish on this design within its time. The copies of mutants 26,
30 and 95 were not simulated again on the present RTL, and gate-level simulation
and the rest of the sign-off were not run for this work.

From seeds 2, 18, 21, 25, 26, 30 and 39 every run fails at time 0 on the release
assertion of ``u_fwht1`` or ``u_tracker``, for example::

    [0] %Error: rake_fwht.sv:93: Assertion failed in milonga_rake_tb.dut.u_fwht1: 'assert' failed.

These assertions check ``busy``, ``done`` and ``write`` at each rising edge of the
unit's reset. From these starts Verilator sees such an edge at time 0, before any
reset pin has fallen, and the registers still hold their random start. The
failure therefore says nothing about the reset, but the assertions do not yet
distinguish the two cases, so such starts cannot be used for the bench. The three
random-start runs of ``design.json`` use seeds 36, 32 and 10, which are not among
them.

Earlier draws
~~~~~~~~~~~~~

In the first draw, six mutants passed the runs of that time. The stall run and the
long ring reset were added for three of them. The other three, now numbers 25, 95
and 98, were argued to be equivalent without a proof. Numbers 12 and 102 passed the
runs after the repairs of the ring and reset crossings in commit c05b92d, and the
first two scenarios of ``reset_ring`` were added for them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - caught by
   * - ``u_core_mac_reset.first_stage`` stuck at 1
     - ``reset_mac,stall``. The core side of the FIFO leaves the reset one
       ``clk_core`` edge early and keeps the codeword that meets the second edge.
   * - ``u_out.u_write_gray_sync.first_stage`` never reset
     - ``reset_mac,stall``, in its ``test_mode`` block. In functional mode the
       release of ``rst_mac_n`` takes two ``clk_mac`` edges, and the first of them
       reloads the stage, so at most a codeword leaves one ``clk_mac`` cycle
       earlier, which the specification allows.
   * - ``u_ring.u_request_sync.data_sync`` never reset (now number 102)
     - ``reset_ring``, first scenario. The mutant register still follows the first
       stage, so it clears one ``clk_core`` edge after the reset asserts. The core
       then loads the update that the RTL loses and switches to the reset values
       during the reset instead of after its release.
   * - ``u_core_ring_reset`` ignores ``rst_ring_n`` in ``test_mode`` (number 12)
     - ``reset_ring``, second scenario. With ``clk_core`` stopped the core side
       keeps its toggles through the reset, takes the transfer of the reset values
       for one already acknowledged and decodes on with line 0.

Numbers 12 and 102 were each applied by hand to a copy of the RTL under ``build/``,
number 102 in the sign-off's form (``data_sync`` clocked without a reset), and
``reset_ring`` was run with ``scripts/run_bench.py`` and then from 11 more starts
(``+verilator+seed`` 1 and 3 to 12, ``+verilator+rand+reset`` 0, 1 or 2).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - build
     - result of ``reset_ring``
   * - mutant 12
     - fails at the first codeword of the second scenario in every start:
       ``codeword 0 is {quality, data} = 7494, expected 5794 (candidate with event
       symbol 0, codeword 0)``
   * - mutant 102
     - fails 16 ``clk_ring`` cycles after the release in the first scenario in
       every start: ``no candidate with its event symbol in 18 .. 21 matches the
       codewords so far``
   * - RTL of commit c05b92d
     - passes in every start, with 12 codewords during the 12-frame reset

``make test`` at commit a67aa1c passed (model tests 14 passed, bench 12 of 12 runs
with 103.81 cycles per codeword and a latency of 222 cycles, four-state simulation
passed, mutant proofs 15 of 15 tasks as wanted).

The pipelining of commit 0042db9 added numbers 26 and 30, which were proved as
above. On the frozen RTL the mutant copies of 26 and 30 and their probe copies each
passed 504 runs (12 runs from 42 starts), and the probe copies, which print a line
where a correlation register, a lookup select, ``written_slot`` while
``written_valid`` is high or the bank address while ``bank_write_now`` is high
would take a value that differs from the RTL's, printed none. Those probe copies
started every reset synchronizer released, because before commit b5666ab a
synchronizer that began low left the registers behind a closed clock gate at their
random start.

Coverage
--------

The sign-off's coverage check builds the bench with line and branch coverage and
makes every run of ``design.json``. Their union is judged against 90% of the
lines and 90% of the branches of the RTL, with each module counted once. The check
is run as ``signoff run signoff/milonga_rake.toml --only coverage``, and its list of
what was missed is ``coverage/uncovered.txt`` in the report folder.

.. list-table:: Coverage
   :header-rows: 1

   * - RTL and runs
     - lines
     - branches
   * - commit 7c02e04, runs before the scattered seed writes of ``seed_commit``
     - 974 of 974 (100%)
     - 333 of 336 (99.1%)
   * - commit 7c02e04, runs with the scattered seed writes
     - 974 of 974 (100%)
     - 335 of 336 (99.7%)
   * - commit b5666ab, runs with the three random starts
     - 989 of 989 (100%)
     - 338 of 338 (100%)

The two branches added are a tracker read and a tracker write that wait for a seed
write (``rake_tap_ctrl``). Before, no run made them, and copies of the RTL in which
either access goes ahead of the seed write passed every run. Both copies now fail
``seed_commit`` at codeword 27. The earlier runs reached the restart of a snapshot
load at a commit only through where the commit happened to fall, and a copy of the
RTL without the restart passed every run. The present ``seed_commit`` meets a load
in progress at both commits of its two seedings.

There are no exclusions, because every branch that no run reaches can be reached.
At commit 7c02e04 the one branch missed was the limit of ``dec_quality`` at 255
(``rake_fwht``). At commit b5666ab every branch is reached. Which of the runs with a
random start or a new seed reaches that limit was not looked up. Nothing in the
cases saturates otherwise. The model, run on every case, never limits a cleaned
sample to 8 bits, a chip estimate to 12 bits or a tracked tap to 12 bits. The 8
points that the check leaves out as constant functions lie in the saturation
functions of ``rake_comb`` and ``rake_tap_ctrl`` and in the reset value function of
``rake_ring``, so the figures do not show that these limits are never reached. A
case with a channel strong enough to clip is needed to test them against the model.

Running the bench
-----------------

``make bench`` runs ``scripts/run_bench.py``, which builds the bench with Verilator in
``build/bench`` from the RTL, bench and run list in ``design.json``, the PDK's models
of the SRAMs and the standard cells, and then makes every run with ``+period_ns``
appended. It prints one line per run, then ``N passed, M failed``, and exits non-zero
when a run fails or the bench cannot be built or run. Plusargs given on its command
line replace the run list, for example ``scripts/run_bench.py +test=gaps``. Logs are
in ``build/bench/run.<run>.log``. Adding ``+trace`` to a run prints each symbol's
latency.

Four-state simulation
---------------------

``make fourstate`` runs ``scripts/run_fourstate.sh``, which simulates the RTL in
Icarus with the PDK's SRAM and cell models from a reset of all four domains. The
bench holds the sample and seed data and ``ring_in`` at X, releases the resets after
300 ns, runs 400 core cycles idle and then 64 samples with unknown data, and checks
``dec_valid``, ``ring_out`` and ``scan_out`` on every falling core edge. It prints
``FOURSTATE PASS`` only when none of them was ever X or Z, and the script exits
non-zero otherwise. It is part of ``make test``.

The check was run once on a copy of the RTL in which ``dec_valid`` loses its reset
value (``scripts/run_fourstate.sh build/fourstate_bad``). It failed as it should::

    FOURSTATE FAIL in reset: dec_valid=x ring_out=0 scan_out=00000000 at 300000

Icarus elaborates a variable index into only one level of a packed array inside a
procedure, so the AND-OR selects of ``rake_comb``, ``rake_regen`` and
``rake_tracker`` build their terms in generate loops.

Not covered
-----------

The subtraction of a first-pass decision from the next symbol within 104 cycles is
not visible at the ports, so only its effect on the codewords is checked. Tap bank
contents are checked only through the codewords that depend on them. Scan shift is
simulated separately, and ``scan_out`` is not checked here because after scan
insertion it carries the chains. Port timing budgets are left to the timing checks.

Random starts are covered by three seeds only, and the release assertions watch
the tracker's ``write`` bits and the transform units' ``busy`` and ``done``. Other
registers behind clock gates are checked only through the codewords. From seven
of 40 further seeds the release assertions fire at time 0, before any reset (see
`Surviving mutants`_), so those starts cannot be used until the assertions skip
that edge. Mutants 25 and 98 of the sign-off's draw are proved equivalent on a
model of the core's stream control, not on the whole design (see `Surviving
mutants`_).

Scan shift simulation
---------------------

``scripts/scan_shift.py`` shifts a pattern through all eight scan chains of a
database from the flow. It writes a gate-level netlist from the database with
OpenROAD, without the cells that have no signal pins, and simulates it in Icarus
with the PDK's cell and SRAM models and the bench ``tests/scan/scan_shift_tb.sv``.
The chain list that the flow writes when it stitches the chains
(``scan_chains.txt`` among the flow reports) gives the flops and lockup latches of
each chain in order.

The bench holds the design in shift mode as the tester does:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pins
     - value
   * - ``scan_en``, ``test_mode``
     - 1, so every flop takes ``SCD``, every clock gate is open and every reset
       bypasses its synchronizer
   * - ``rst_smp_n``, ``rst_core_n``, ``rst_mac_n``, ``rst_ring_n``
     - 1
   * - functional inputs
     - 0
   * - ``clk_smp``, ``clk_core``, ``clk_ring``, ``clk_mac``
     - one 40 ns source, delayed by 0, 0.9, 1.8 and 2.7 ns at the pins
   * - ``scan_in``
     - next pattern bit, 5 ns after the rising edge of ``clk_smp``
   * - ``scan_out``
     - strobed 10 ns before the next rising edge

The clocks run in phase as in the shift constraints, but their pins are spread
over the 2.7 ns insertion limit of the clock trees. A capture from ``clk_smp`` into
``clk_core``, from ``clk_core`` into ``clk_ring`` or from ``clk_core`` into ``clk_mac``
is then late, and only its lockup latch keeps the bit from passing two flops in
one cycle. With the clocks exactly in phase a missing lockup latch cannot be seen
in this simulation. The cell models have no delay, so an edge that passes a clock
buffer or gate arrives in the same time step as the edge before it, and the
simulator is free to update a flop's output first. A flop behind a clock tree
could then take the bit that its neighbour has just captured. The script
therefore simulates a copy of the cell models, made in its build folder, in which
every flop and latch output has 100 ps of delay.

Each chain gets its own pseudo-random pattern as long as the longest chain plus
32 bits (928 bits). The flops are not reset and start unknown, so nothing but the
pattern can match at ``scan_out``. A chain passes when its whole pattern appears
at ``scan_out`` after exactly the expected number of cycles and at no other delay.
That number is the chain's flop count from the chain list, and the lockup latches
add no cycle. A chain that starts with falling-edge flops (chain 0, from
``clk_smp``) takes its first bit at the falling edge of the cycle in which the bit
is applied, so it expects one cycle less. The chain list must parse line by
line, its lengths must match the flops that it lists, and every instance in it
must be in the database.

``make scan-shift`` runs the script on the final database ``6_final.odb``.
``--odb`` selects another database, ``--chains`` another chain list and
``--timeout`` the limit for each tool (900 s). The script prints one line per
chain and then ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``. It exits non-zero
when a chain fails, when a file is missing, when a tool fails or runs out of
time, and when the chain list or the simulation prints a line that it does not
expect. Logs and the netlist are in ``build/scan_shift/<database>``.

``--break CHAIN`` cuts one link in the netlist copy before the simulation. A flop
in the middle of the chain is skipped, because the flop after it is connected to
its scan data, so the chain loses one flop. ``--break CHAIN:POSITION`` skips the
element at that position of the chain list instead, which can be a lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - database
     - result
     - remarks
   * - ``3_place.odb``
     - pass
     - 7,164 flops and 4 lockup latches, 1,840 cycles, 130 to 180 s
   * - ``3_place.odb``, ``--break 3``
     - fail
     - chain 3 only, as intended
   * - ``3_place.odb``, ``--break 0:223``
     - fail
     - ``scan_lockup_0_0`` skipped, chain 0 one cycle short
   * - ``3_place.odb``, ``--break 0:223``, clocks in phase
     - pass
     - the same netlist with every pin delay at 0, run once by hand

The failing line of ``--break 3``::

   chain 3: 896 flops, 0 lockup latches, pattern out after 895 cycles, expected after 896, 470 of 928 bits wrong there: FAIL

The simulation has no timing. Setup and hold of the shift paths are left to the
timing checks in the ``shift`` mode, and capture cycles are not simulated.
``4_cts.odb`` and ``6_final.odb`` had not been built when this was run.

Checks on the final database
----------------------------

Three scripts hold the finished layout to the targets that the sign-off command
does not measure. They read the final database ``6_final.odb``, with the
``6_final.sdc`` and ``6_final.spef`` that the flow writes beside it. Each prints
its figures and then a PASS or FAIL line, and exits non-zero on a miss and on any
input that it cannot read, such as a missing database, constraint file, corner
library or parasitics file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - target
   * - ``scripts/check_clock_tree.py``
     - insertion delay at most 2.7 ns and skew at most 0.6 ns in each of
       ``clk_core``, ``clk_smp``, ``clk_mac`` and ``clk_ring``, at the slow,
       typical and fast corners
   * - ``scripts/check_hold_cells.py``
     - hold buffers and delay cells at most 8% of the standard-cell area
   * - ``scripts/check_floorplan.py``
     - the placement checks of CI, and the die and core of the floorplan

Clock trees
~~~~~~~~~~~

The sinks of a domain are the clock pins of its flip-flops, the enables of its
lockup latches and the clock pins of its SRAMs, as OpenSTA finds them from the
clocks. Clock gates pass the clock on and are not sinks. The latency of a sink is
the arrival of its active edge, which is the edge of the setup check in its
Liberty cell, less the arrival of the same clock edge at the clock port. A
falling-edge flop behind an inverter is therefore measured from the falling edge.
Insertion delay is the latest latency in the domain, and skew is the latest less
the earliest, with the SRAM pins counted together with the registers. The SRAM
pins are also reported alone. Clocks are propagated, and the derates of the
constraints are removed so that the figures describe the tree itself.

Each corner is timed in its own OpenROAD session with these Liberty files:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - standard cells
     - SRAMs
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``<macro>_slow_1p08V_125C``
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``<macro>_typ_1p20V_25C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``<macro>_fast_1p32V_m55C``

The PDK characterizes the SRAMs for the fast corner at -55 C only, so that file
stands in for -40 C. The macros are found in the database by master name. With
``--spef`` the parasitics come from that nominal extraction, read at each corner as
the sign-off reads its own: slow with maximum RC (every capacitance times 1.12),
fast with minimum RC (times 0.88) and typical as extracted. The script writes each
corner's copy with its ``*C_UNIT`` line changed, and fails when the file has no
``*C_UNIT 1 PF`` line to change. Without ``--spef`` the parasitics are estimated
from placement with the platform's layer resistance and capacitance.

A domain fails when it has no sinks, when any of its sinks is reached with no
buffer between the clock port and the pin (no tree has been built there), or when
a figure exceeds its limit. A sink that two clocks reach, or that has no arrival on
its active edge, fails the corner. The latency of every sink is written to
``clock_sinks_<corner>.txt`` in the work folder (``--work``), with each corner's
log. ``--insertion`` and ``--skew`` set other limits and ``--corners`` other
corners.

Hold cells
~~~~~~~~~~

The hold cells are every cell that a hold repair inserted, whatever its final
master, and every ``sg13g2_dlygate*`` cell under any name. OpenROAD's hold repair
names its cells ``hold`` followed by a number, and the delay cells before the SRAM
inputs (``flow/hold_guard.tcl``) are named ``sram_hold_`` followed by a number. The
setup repairs may size one of the latter down to a plain buffer, and it still counts.
The standard-cell area counts every instance except the macros and the cells of
LEF class CORE SPACER, CORE WELLTAP and ENDCAP, which are the filler and decap
cells (the kit has no tap cells). Antenna diodes are counted. ``--limit`` sets
another limit in percent.

Floorplan
~~~~~~~~~

``scripts/check_floorplan.py`` is run with the final database in place of the
placed one. On top of the checks of CI it compares the die and core with the
floorplan database and reports how much of the core the cells now fill, filler
cells not counted. Utilization at the floorplan is reported against the 52% to
which the outline was sized at the RTL freeze, and the check fails when the cells
fill more of the core outside the macros and their halos than the global placer's
target density (``PLACE_DENSITY``), as in the specification's Floorplan section.

Results
~~~~~~~

The final database of run signoff-21n (commit e53f62b, ``make signoff FLOW_ECO=0``,
without the ECO round; its sign-off ended SIGNOFF FAIL, record ``runs/signoff-21.rst``)
was checked by ``make signoff`` with its extracted parasitics (``6_final.spef``), the
clock trees at the sign-off's RC corners:

.. list-table:: Final database of run signoff-21n
   :header-rows: 1

   * - check
     - result
   * - ``check_clock_tree.py``
     - PASS at every corner (215 s); figures below
   * - ``check_hold_cells.py``
     - PASS (60 s): 762 hold repair and delay cells, 11,987.7 um2, 0.97% of the
       standard-cell area, 35 of them delay cells before SRAM inputs sized down to
       ``sg13g2_buf_1``
   * - ``check_floorplan.py``
     - FAIL (92 s) in that run on the former utilization band (53.62% against
       52 +- 1.5%); the check of commit b3369d8, run by hand on the same databases,
       passes: 41.61% of the free core against the placer's 65%, eight chains of 969
       and 970 flops, every scan flop in a chain
   * - ``scan_shift.py``
     - PASS (393 s): all eight chains shift their pattern out after 969 or 970 cycles
   * - four-state simulation
     - PASS (2 s)

.. list-table:: Clock trees of the final database of run signoff-21n, insertion delay and skew in ns
   :header-rows: 1

   * - domain
     - slow, maximum RC
     - typical
     - fast, minimum RC
     - SRAM pins alone, skew at slow
   * - ``clk_core``
     - 2.349, 0.524
     - 1.501, 0.351
     - 1.034, 0.250
     - 0.143
   * - ``clk_smp``
     - 1.427, 0.419
     - 0.941, 0.306
     - 0.658, 0.232
     - 0.058
   * - ``clk_mac``
     - 0.389, 0.018
     - 0.244, 0.015
     - 0.163, 0.014
     -
   * - ``clk_ring``
     - 0.610, 0.013
     - 0.383, 0.010
     - 0.252, 0.009
     -

The final database of run signoff-19 (commit 8f2d7c2, with the ECO round) passed the
same checks when the clock-tree check still read the nominal extraction at every corner
and the hold-cell check counted only cells named ``holdN`` and delay cells:
``clk_core`` 2.297 and 0.578 ns at slow, 1.22% of hold and delay cells. Neither figure
was measured again with the present scripts, because that database was not kept.

The final database of run signoff-4a (commit 7c9b203, ``make signoff FLOW_ECO=0``, the RTL
as frozen) passed the same checks: ``clk_core`` 2.290 and 0.450 ns at slow, 355 hold
buffers (0.49%), chains of 895 and 896 flops.

In run signoff-2, before the clock gates were cloned by region, ``clk_core`` had
4.634 ns of insertion and 2.594 ns of skew at slow on its routed database, behind
the clock gate ``u_smp_read.u_word_gate`` whose output wire ran round a macro pair.

The sign-off's equivalence check first saw a netlist with cloned clock gates on the
clock-tree database of run cts-2 (``signoff run --only equiv,structure,crossings``,
all three passed), then on the final netlist of run signoff-4a, and on those of runs
signoff-19 and signoff-21n (equiv, rtl and gatesim pass in each).

Each check was also run once on an input that must fail:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - input
     - failing lines
   * - ``check_clock_tree.py`` on ``3_place.odb``, which has no tree, slow corner
     - ``FAIL clk_core has no built tree at 6837 sinks, with no buffer between
       the port and the pin (for example scan_lockup_7_3/GATE_N)``,
       ``FAIL clk_core insertion delay 33.537 ns exceeds 2.700 ns``,
       ``CLOCK TREE FAIL (slow)``
   * - ``check_clock_tree.py`` on ``4_cts.odb``, fast corner, ``--skew 0.5``
     - ``FAIL clk_core skew 0.534 ns exceeds 0.500 ns``, ``CLOCK TREE FAIL (fast)``
   * - ``check_clock_tree.py`` with ``--spef`` naming a file whose header has
       ``*C_UNIT 1 FF``
     - ``FAIL parasitics /tmp/bad.spef: no single '*C_UNIT 1 PF' line in its header``,
       ``CLOCK TREE FAIL``
   * - ``check_floorplan.py`` on the placed database of commit a00a373 with a copy of
       ``flow/config.mk`` whose ``PLACE_DENSITY`` is 0.40
     - ``FAIL utilization at floorplan: 53.62% of the frozen core ... cells fill
       41.61% of the core outside the macros and their halos, wanted at most the
       placer's target density 40%``, ``FLOORPLAN CHECK FAIL (1 failed)``
   * - ``check_hold_cells.py`` on ``4_cts.odb``, ``--limit 0.5``
     - ``FAIL hold and delay cells take 1.70%, over 0.50%``, ``HOLD CELLS FAIL``
   * - ``check_floorplan.py`` on a copy of ``4_cts.odb`` whose die is 3.78 um
       wider and 7.56 um taller
     - ``FAIL outline as at floorplan: die 1304.10 x 2608.20 um, core 1262.88 x
       2562.84 um, now 57.76% filled without filler cells``,
       ``FLOORPLAN CHECK FAIL (4 failed)``
