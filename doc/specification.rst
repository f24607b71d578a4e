Milonga-RAKE specification
==========================

Milonga-RAKE is the receive demodulator of an outdoor access-point chip. It takes
802.11b samples from four antennas at two samples per chip, combines them with a
rake of ``FINGERS`` chip-spaced fingers per antenna and maximum-ratio combining,
decides each 8-chip CCK codeword with a fast Walsh transform, regenerates the
decided chips through the finger paths, subtracts that interference and decides
the codeword a second time. The second decision goes to the MAC as an 8-bit data
byte and an 8-bit quality byte. The block is flat, in IHP SG13G2, with eight SRAMs,
and its core clock runs at 143 MHz.

``FINGERS`` is 4. It is the only value at which the block combines all four antennas
and meets the frame, which falls short of the requirements' range of 3 to 6
(`Limitations`_).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - period in ``func``
     - period in ``shift``
   * - ``clk_core``
     - datapath, tap banks, interference banks, sample buffer read ports
     - 6.993 ns (143 MHz, 13 times the chip rate)
     - 40 ns
   * - ``clk_smp``
     - sample capture and sample buffer write ports, forwarded with the samples
     - 45.45 ns (22 MHz)
     - 40 ns
   * - ``clk_mac``
     - decision output
     - 25 ns (40 MHz)
     - 40 ns
   * - ``clk_ring``
     - configuration ring
     - 40 ns (25 MHz)
     - 40 ns

In ``func`` the four clocks are unrelated. In ``shift`` the tester drives all four
clock pins from one 25 MHz source, so they are timed together and scan chains may
cross domains through lockup latches.

Each domain has an asynchronous active-low reset pin: ``rst_core_n``, ``rst_smp_n``,
``rst_mac_n`` and ``rst_ring_n``. Each pin reaches a domain through a two-stage
synchronizer on that domain's clock, and release always passes both stages. A reset
is also synchronized into each domain that receives a crossing from it or sends one
to it, where it clears that side of the crossing. ``test_mode`` bypasses every reset
synchronizer, so that scan controls every flip-flop.

A copy whose logic feeds flip-flops or SRAM pins that the same reset does not clear
also asserts through both stages, so that logic clears just after a clock edge of
its domain and never inside an edge's setup and hold window. Its domain must be
clocked for the reset to take effect, which it always is in functional use. The
other copies assert at once, because the logic they clear feeds only state that the
same reset clears. ``clk_mac`` may stop during ``rst_mac_n``.

.. list-table:: Reset copies
   :header-rows: 1

   * - reset pin
     - domain
     - assertion
   * - ``rst_smp_n``
     - ``clk_smp``
     - at once
   * - ``rst_smp_n``
     - ``clk_core``
     - second edge
   * - ``rst_core_n``
     - ``clk_core``
     - second edge
   * - ``rst_core_n``
     - ``clk_mac``
     - at once
   * - ``rst_core_n``
     - ``clk_ring``
     - second edge
   * - ``rst_mac_n``
     - ``clk_mac``
     - at once
   * - ``rst_mac_n``
     - ``clk_core``
     - second edge
   * - ``rst_ring_n``
     - ``clk_ring``
     - second edge
   * - ``rst_ring_n``
     - ``clk_core``
     - second edge

Both ``clk_mac`` copies clear the output FIFO read side at once, so it is empty
before the core clears the write side and its Gray pointer at the core's second
edge. A push that the read side's cleared pointer lets through in between is
dropped with the write side. The sample side also clears at once. Its chip count
reaches the core through a synchronizer, and no symbol that the core starts in the
cycles before it sees the reset can finish.

The sample domain does not see ``rst_core_n``, because its write pointer and sample
pairing must run through a core reset (see `Reset of clk_core alone`_).

A reset ends at the fourth rising edge of its domain's clock after the pin rises.
The synchronizer releases the logic after the second edge, or after the third when
the first edge is missed, so a port can take a transfer from the fourth edge on and
must be given none before it. Assertion through the synchronizer takes effect after
the same edges following the fall. Special cases of each reset are in `Resets`_.

Data formats
------------

Samples
~~~~~~~

A sample is 16 bits: I in bits 7 to 0 and Q in bits 15 to 8, each a two's-complement
integer from -128 to 127. The sample bus interleaves the antennas bit by bit:
``smp_data[4*j+a]`` is bit ``j`` of antenna ``a``'s sample. Each cycle of ``clk_smp``
with ``smp_valid`` high carries one sample of every antenna. The first valid word
after a sample reset is the first sample (phase 0) of chip 0, the next is the second
sample (phase 1) of chip 0, and pairs follow in order. Cycles with ``smp_valid`` low
carry nothing and may come anywhere.

Chips are numbered from 0 at the packet start, and symbol ``k`` holds chips ``8k`` to
``8k+7``. The receiver sees on antenna ``a``, at chip position ``n`` and sample phase
``p``,

.. math::

   r_a[n] = \sum_g h_a[\delta_g] \, s[n - \delta_g] + \text{noise}

where ``s[m]`` is transmitted chip ``m`` and ``h_a[d]`` the channel at delay ``d``
chips. A finger with delay ``d`` therefore finds chip ``m`` at position ``m + d``.

Taps
~~~~

A tap is 24 bits: I in bits 11 to 0 and Q in bits 23 to 12, each a two's-complement
integer from -2048 to 2047. Taps are scaled by 16 against samples, so a tap of
``h`` stands for a path that adds ``h/16`` to a sample per unit chip.

Chips
~~~~~

A decided chip is one of 1, j, -1 and -j, held as a 2-bit phase code ``p`` (the chip
is ``j^p``). Multiplying a tap ``h = (hi, hq)`` by a chip is a rotation:

.. list-table::
   :header-rows: 1

   * - p
     - rot(h, p)
   * - 0
     - (hi, hq)
   * - 1
     - (-hq, hi)
   * - 2
     - (-hi, -hq)
   * - 3
     - (hq, -hi)

Arithmetic
~~~~~~~~~~

Every sum and product is exact, in a width that cannot overflow. Precision is lost
only where this document says so: ``x >>> n`` is an arithmetic shift right, which
rounds toward minus infinity, and ``sat_w(x)`` limits ``x`` to the range of a
``w``-bit two's-complement number.

Normal operation
----------------

Sample capture
~~~~~~~~~~~~~~

``u_smp_write`` registers ``smp_valid`` and ``smp_data`` at the pins on the rising
edge of ``clk_smp``, pairs the two samples of a chip and writes one word per antenna
into the four sample buffers ``u_smp_buf[0..3]``. A word holds phase 0 in bits 15
to 0 and phase 1 in bits 31 to 16, at address ``n mod 256`` for chip ``n``. The
registers that drive the buffers' write port launch on the falling edge of
``clk_smp``, half a period before the macro's clock edge, so a chip's word is written
at the rising edge one period after its second sample is taken at the pins.

A 9-bit chip count ``w`` (chips written, modulo 512) is sent to the core as a Gray
code through a two-stage synchronizer. The count moves one full ``clk_smp`` period
after the word's write edge, so the core never reads a word whose write is still
in progress.

Symbol start
~~~~~~~~~~~~

``u_smp_read`` keeps the number ``k`` of the next symbol to start (modulo 64, from
the packet start). Symbol ``k`` is ready when the synchronized count has passed its
last finger sample:

.. math::

   (w - 8k) \bmod 512 \ge 8 + \max_f d_f

A distance of 504 or more means that chip ``8k`` lies up to 8 chips beyond the count,
as right after a restart, so the symbol is neither ready nor behind.

The core starts a symbol when it is ready, the previous symbol's pass 1 has read
its last sample, a symbol context is free and the tracker rule of `Tap tracking`_
allows it. At the start it takes the latest configuration received from the ring
(finger delays ``d_0`` to ``d_{F-1}``, sample phase, tracker step and threshold)
into the symbol's context, and the readiness test above uses those delays. A
configuration change therefore applies from a symbol start, never inside a symbol.
Symbols in flight keep their own context to the end, through both passes, the
regeneration and the tracker.

The parity of ``k`` is the parity of the symbol within its packet, taken from the
chip count, so it stays right across a core reset.

Tap snapshot
~~~~~~~~~~~~

The taps sit in two single-port banks ``u_tap_bank[0..1]`` (256 words of 64 bits).
Bank 0 holds antennas 0 and 1, bank 1 antennas 2 and 3. Antenna ``a`` and tap
``t`` (delay ``t`` chips) are at address ``128*half + t`` of bank ``a/2``, in bits 23
to 0 for an even antenna and bits 55 to 32 for an odd one. The other bits are never
written or used.

One half is active. After its tap context is allocated, a starting symbol loads a
snapshot of the taps ``h_a[d_f]`` of its fingers, for every antenna, from the active
half (``F`` reads of each bank), and records which half that was. Both passes, the
regeneration and the tracker of that symbol use the snapshot.

Pass 1
~~~~~~

Pass 1 of symbol ``k`` forms, for every antenna ``a``, finger ``f`` and chip ``c``
(0 to 7), the finger sample at the symbol's sample phase

.. math::

   x_{a,f,c} = r_a[8k + c + d_f]

subtracts the regenerated inter-symbol interference (`Regeneration`_) and
multiplies by the conjugate tap:

.. math::

   x'_{a,f,c} = \mathrm{sat_8}(x_{a,f,c} - (S^{(1)}_{a,f,c} >>> 4))

   P_{a,f,c} = x'_{a,f,c} \cdot \overline{h_a[d_f]}

I and Q are saturated separately. The product is exact: its I part is
``xi*hi + xq*hq`` and its Q part ``xq*hi - xi*hq``. The finger unit forms it in two
cycles. Each 12-bit tap part is split into a signed upper half ``h'`` (bits 11 to 6)
and an unsigned lower half ``h''`` (bits 5 to 0), so that ``h = 64 h' + h''``. The
first cycle registers the eight 14-bit products of a sample part with a tap half,
and the second cycle adds the four shifted terms of each part, for example
``64 xi*hi' + xi*hi'' + 64 xq*hq' + xq*hq''``. The chip estimate is the
maximum-ratio sum over fingers and antennas:

.. math::

   y_c = \mathrm{sat_{12}}\Big(\big(\sum_{a,f} P_{a,f,c}\big) >>> 8\Big)

Decision
~~~~~~~~

``u_fwht1`` correlates the eight chip estimates with all 64 CCK codewords. With
``phi1 = 0``, the codeword of ``(phi2, phi3, phi4)``, each a phase code 0 to 3, has the
chip phases below, chip 0 first in time:

.. list-table::
   :header-rows: 1

   * - chip
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - phase code
     - phi2+phi3+phi4
     - phi3+phi4
     - phi2+phi4
     - phi4+2
     - phi2+phi3
     - phi3
     - phi2+2
     - 0

All sums are modulo 4. The correlation is

.. math::

   X = \sum_{i=0}^{7} y_i \cdot \overline{c_i}

It needs only additions and rotations. The decision unit visits one ``(phi2, phi3)``
pair a cycle, in increasing order, and forms the rotated four-chip sums of chips 0
to 3 and 4 to 7. Since ``phi4`` and ``q`` rotate the two halves independently, the
best of the pair's 16 candidates follows from the largest rotation of each half,
without a third adder stage. A decision takes 19 cycles. Each codeword gives four
candidates, one for each ``phi1 = q``, with the score ``Re(X * (-j)^q)``: ``XI``,
``XQ``, ``-XI`` and ``-XQ`` for ``q`` from 0 to 3. The candidate index is
``4*(phi2 + 4*phi3 + 16*phi4) + q``. The decision is the candidate with the largest
score, and of equal scores the one with the lowest index.

The decided chips are ``s_i = j^(q + phase_i)``, and the quality of the decision is

.. math::

   Q = \min(255, \max(0, \mathrm{score} >>> 4))

Regeneration
~~~~~~~~~~~~

``u_regen`` keeps the decided chips of the last nine symbols. Each symbol has a
first-pass version (from ``u_fwht1``) and a second-pass version (from ``u_fwht2``).
The chips that a symbol's regeneration uses depend only on symbol numbers. Once
symbol ``k``'s first-pass decision exists, the history is

.. math::

   H_k = \{ s^{(1)}_k, s^{(1)}_{k-1}, s^{(2)}_{k-2}, \dots, s^{(2)}_{k-8} \}

that is, first-pass chips for the two newest decided symbols and second-pass chips
for older ones. Pass 2 of symbol ``k`` and pass 1 of symbol ``k+1`` both use ``H_k``,
so pass 1 of symbol ``k`` uses ``H_{k-1}``. A chip of a symbol that was not decided in the
current run (before the packet start, before a core reset, or skipped at an
overrun) contributes nothing. When a needed second-pass decision is late, the
regeneration waits for it.

The regenerated interference of finger sample ``(a, f, c)`` of symbol ``k`` is a sum
over the finger paths ``g`` of the target symbol's own snapshot:

.. math::

   S_{a,f,c} = \sum_{g \in G} \mathrm{rot}(h_a[d_g], \hat s[8k + c + d_f - d_g])

Pass 1 takes the terms of earlier symbols only, ``G = {g : 8k + c + d_f - d_g < 8k}``,
so only inter-symbol interference is cancelled there. Pass 2 takes every decided
term except the wanted one, ``G = {g : d_g != d_f and 8k + c + d_f - d_g <= 8k + 7}``,
which adds the inter-chip terms of symbol ``k`` itself. Terms of later symbols are not
cancelled, because waiting for their decisions would break the latency bound.

For pass 1, ``S^{(1)}`` is streamed to the combiner in step with its reads. For pass
2, ``S^{(2)} >>> 4`` (I and Q, each in 12 bits) is written to the interference banks
``u_int_bank[0..1]`` once symbol ``k``'s first-pass decision exists, and read back in
step with pass 2's reads. Bank 0 holds antennas 0 and 1 (bits 23 to 0 and 47 to 24),
bank 1 antennas 2 and 3. The word of read step ``t`` of symbol ``k`` is at address
``64*(k mod 2) + t``, and holds the two antennas' values for the finger that each reads
in that step (see `Frame and slot pattern`_).

Pass 2
~~~~~~

Pass 2 of symbol ``k`` repeats pass 1 on the same samples with the stored
interference:

.. math::

   x''_{a,f,c} = \mathrm{sat_8}(x_{a,f,c} - (S^{(2)}_{a,f,c} >>> 4))

and ``u_fwht2`` decides as in `Decision`_. The second-pass decision is the output.

In ``u_comb2`` the selected sample and interference operands, the tap selects and
the step tags take one more register stage before the subtraction (the travel
stage, parameter ``TRAVEL`` of ``rake_comb``). The interference operands come from
the interference banks (at the south end of the macro column when the stage was
added, in its middle since run floorplan-2) and the samples from the sample buffers at
its north end. Without the stage, the paths from their
selects through the subtraction and saturation to the finger registers missed
setup at the slow corner by 2.3 to 2.7 ns at global routing (runs signoff-7 and
signoff-10): about 4.35 ns in clock-to-output and logic and about 4 ns in buffered
wire, against 6.15 ns. Pass 2 therefore takes one cycle more than pass 1 from its
reads to its decision; its reads and the slot pattern are unchanged. The taps are
picked one cycle later than in pass 1, which is safe for the same reason as there:
a slot is loaded again only after its symbol has been decided.

Output
~~~~~~

The data byte follows the 802.11b 11 Mb/s CCK mapping, with ``d0`` in bit 0 of
``dec_data`` and ``d7`` in bit 7. ``(d2, d3)``, ``(d4, d5)`` and ``(d6, d7)`` give
``phi2``, ``phi3`` and ``phi4`` as ``2*d2 + d3`` and so on. ``(d0, d1)`` gives the
DQPSK phase change of ``phi1``:

.. math::

   \Delta = (q_k - q_{k-1} - 2\,(k \bmod 2)) \bmod 4

where ``q_k`` is symbol ``k``'s second-pass ``phi1`` and ``q_{k-1}`` the previous
symbol's. The term ``2 (k mod 2)`` removes the extra 180 degrees that 802.11b adds to
every odd-numbered symbol of a packet. The first symbol of a run (after a packet
start, a core reset or an overrun) takes ``q_{k-1} = 0``, which is the phase reference
of the seeded taps.

.. list-table::
   :header-rows: 1

   * - Delta
     - d0
     - d1
   * - 0
     - 0
     - 0
   * - 1
     - 0
     - 1
   * - 2
     - 1
     - 1
   * - 3
     - 1
     - 0

``dec_quality`` is the second-pass quality ``Q``. ``u_out`` carries each codeword
across to ``clk_mac`` through a four-entry asynchronous FIFO and presents it with
``dec_valid`` high for exactly one ``clk_mac`` cycle. Codewords leave in symbol order.
If the FIFO is full the second decision waits, which cannot happen at the stated
clock rates.

Tap tracking
~~~~~~~~~~~~

``u_tracker`` correlates each finger's cleaned pass-2 samples with the first-pass
chips of the same symbol:

.. math::

   e_{a,f} = \sum_{c=0}^{7} x''_{a,f,c} \cdot \overline{s^{(1)}_c}

When the two passes of symbol ``k`` decide the same candidate (codeword and ``q``)
and the second-pass quality is greater than the threshold, it updates every
finger tap of every antenna:

.. math::

   h_\text{new} = \mathrm{sat_{12}}\big(h_\text{bank} + ((2 e_{a,f} - h_{a}[d_f]) >>> \mu)\big)

for I and Q separately, where ``h_a[d_f]`` is the symbol's snapshot, ``mu`` its step
size and ``h_bank`` the value in the bank when the update is made. The update is a
read-modify-write of the word in the half that the symbol's snapshot came from,
made in finger order, so two fingers at one delay both count. It is dropped if a
seed commit came after the symbol's snapshot, even when a later commit has made
that half active again.

Updates are ordered against snapshots so that the result depends only on symbol
numbers. Symbol ``k``'s update is made after symbol ``k+2``'s snapshot is loaded and
before symbol ``k+3``'s snapshot starts, so symbol ``k+3`` is the first to use it.
Symbols ``k`` and ``k+2`` correlate into the same one of two correlation sets, chosen
by parity, so pass 2 of symbol ``k+2`` begins only once symbol ``k`` has released its
set, after its update where it makes one. An update still waiting at a packet start,
a core reset or an overrun is dropped, and one being made when an overrun is found is
completed first (see `Gaps and overrun`_). A threshold of 255 turns the tracker
off, since the quality never exceeds 255.

Seeding
~~~~~~~

The acquisition block writes taps over the seed port on ``clk_core``. ``seed_addr[7:6]``
is the antenna, ``seed_addr[5:0]`` the tap, ``seed_data[23:0]`` the tap value and
``seed_data[31]`` the commit bit. ``seed_data[30:24]`` are ignored. A seed write goes
into the idle half. A write with the commit bit set makes the idle half active
once its tap is written, so the write after it goes into the other half.

Seed writes win the tap bank port. A snapshot load or a tracker access that meets a
seed write on the same bank waits for a free cycle of that bank, while the other
bank's access goes ahead. Each bank makes the load's read, or the tracker's read and
write, of a finger in its own free cycles, and the next finger waits for both banks.
A commit write holds the accesses of both banks for its cycle. The core starts no
symbol after a core reset until the first commit has made a seeded half active.

Frame and slot pattern
~~~~~~~~~~~~~~~~~~~~~~

A frame is the 104 ``clk_core`` cycles of one symbol at the chip rate. Each sample
buffer's read port serves one read a cycle. A pass reads ``8F`` samples from each
buffer in ``8F`` read steps. In step ``t`` (0 to ``8F-1``) antenna ``a`` reads chip
``c = t div F`` for finger

.. math::

   f(a, t) = (t - a) \bmod F

so the four antennas serve four different finger units in every step, and each
finger unit multiplies one sample a cycle. The finger units' products for chip
``c`` add into that chip's accumulator.

The read ports, the regeneration unit and the interference banks are shared by
fixed priorities:

.. list-table::
   :header-rows: 1

   * - resource
     - first
     - second
   * - sample buffer read ports
     - pass 1
     - pass 2
   * - regeneration unit
     - pass 1 stream
     - interference bank writes
   * - interference banks
     - regeneration writes
     - pass 2 reads
   * - tap banks
     - seed writes
     - snapshot loads, then tracker accesses

Pass 2 of a symbol starts after its interference is written and reads only in
cycles that pass 1 leaves free. Pass 1 of symbol ``k+1`` starts as soon as symbol
``k+1`` is ready, its snapshot is loaded and ``H_k`` exists, so a first-pass decision
is regenerated and subtracted from the next symbol within a frame. ``H_k`` is formed
only once the pass-2 reads of older symbols have reached their last chip, since the
interference bank writes that it releases would otherwise hold those reads back.

Pass 1, the interference bank writes and pass 2 each take ``8F`` cycles, and no two
of them can overlap, because they share the read ports, the regeneration unit and
the interference banks in pairs. When symbols wait, they therefore run back to back
at one every ``24F`` cycles plus the pipeline, which is 97 cycles at ``F = 4``, and a
backlog drains by about 7 cycles a frame. Five fingers would need 120 cycles a
symbol, more than the frame.

In the steady state at ``F = 4``, with symbol ``k`` ready at cycle 0 of frame A, the
read ports are used as follows (cycle numbers are approximate, from the pipeline
depths of `Latency`_):

.. list-table::
   :header-rows: 1

   * - cycles
     - sample read ports
     - regeneration unit
     - interference banks
   * - A 18 to 49
     - pass 1 of ``k``
     - pass 1 stream of ``k``
     - pass 2 of ``k-1`` waits
   * - A 50 to 64
     - pass 2 of ``k-1``
     - idle
     - pass 2 reads of ``k-1``
   * - A 76 to 110
     - pass 2 of ``k-1``, then idle
     - bank writes for ``k``
     - regeneration writes for ``k``
   * - B 18 to 49
     - pass 1 of ``k+1``
     - pass 1 stream of ``k+1``
     - pass 2 of ``k`` waits
   * - B 50 to 81
     - pass 2 of ``k``
     - idle
     - pass 2 reads of ``k``

The tap bank port pattern over two frames is the snapshot load of each symbol (``F``
reads of each bank near cycle 10), the tracker's read-modify-write of symbol ``k-2``
(``2F`` cycles of each bank, once symbol ``k``'s snapshot is loaded), and seed writes
whenever they come.

Latency
~~~~~~~

The latency runs from the write edge of the last sample that a symbol's fingers use
(chip ``8k + 7 + max d_f``) to its codeword at ``dec_valid``. The table gives the
steady state at ``F = 4`` with fixed finger delays and no seed traffic, the workload
of the bound. The testbench measures the figure.

.. list-table::
   :header-rows: 1

   * - step
     - ``clk_core`` cycles
   * - chip count moves and passes the synchronizer
     - 10
   * - symbol start and snapshot load
     - 8
   * - pass 1 (``8F`` reads and the pipeline)
     - 39
   * - first transform and decision
     - 19
   * - regeneration into the banks
     - 35
   * - pass 2, held back while pass 1 of the next symbol reads, with the travel
       stage
     - 72
   * - second transform and decision
     - 19
   * - FIFO, a missed synchronizer edge and the output register
     - 16
   * - total, against 240
     - 218

At ``F = 5`` the same pattern gives about 245 cycles, over the bound. The table is
an estimate from the pipeline depths. The testbench's ``workload`` run measures the
latency itself: 222 cycles at 103.81 cycles a codeword on the RTL of commit 56746be
(``make bench``), one more than on the RTL of commit b5666ab, from the travel stage of
`Pass 2`_. The sign-off's bench run of the same RTL reads 223 cycles and 103.82.
The split of the finger multiply into half products kept its two cycles, so the
pass rows are those of the frozen RTL.

Configuration ring
~~~~~~~~~~~~~~~~~~

``u_ring`` holds a shift register of ``6F + 13`` bits on ``clk_ring``. In each cycle with
``ring_shift`` high, ``ring_in`` enters at the top bit, every bit moves down by one, and
``ring_out`` shows bit 0, so a word is shifted in bit 0 first and the old contents come
out in the same order. In a cycle with ``ring_update`` high and ``ring_shift`` low, the
register is copied to the shadow register and sent to the core. The field map is in
the interface description.

A transfer is a toggle handshake with held data. The ring flips its request toggle,
the core sees it through a synchronizer, copies the shadow register and flips its
acknowledge toggle back. The shadow register holds still until the acknowledge
returns. An update that comes while the transfer of an earlier update is in flight
is ignored. The core applies a received configuration at the next symbol start.

The ring sends one transfer when its own reset ends and one when it sees a core
reset end, so the core always holds the ring's configuration before its first
symbol. The core starts no symbol after its reset until that transfer has arrived,
so ``clk_ring`` must run whenever a core reset can end. The ring master cannot see
these two transfers, so an update that meets one of them is copied to a held word
and sent as soon as the acknowledge returns, and an update that meets a held
update's transfer is held in the same way.

The shadow register has no reset and changes only where a transfer starts, so that
no reset changes it while the core may be copying it. In the cycle that starts the
transfer at the end of a ring reset it takes the reset values from the shift
register.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it clears
     - what the other domains see
     - configuration the core then holds
     - minimum length
   * - ``rst_smp_n``
     - sample pairing, chip count, the sample-side registers
     - the core drops every symbol in flight, clears the history, the DQPSK
       reference and its copy of the chip count. Codewords already in the output
       FIFO are delivered.
     - unchanged
     - 3 periods of ``clk_smp`` (136.4 ns)
   * - ``rst_core_n``
     - every core register: symbols in flight, contexts, history, tracker,
       active half (half 0), configuration (ring reset values), output FIFO write
       side
     - the MAC side empties the FIFO. The ring clears its handshake and sends one
       transfer when the reset ends. The sample side is not reset.
     - the ring's configuration, from the transfer
     - 3 periods of ``clk_ring`` (120 ns)
   * - ``rst_mac_n``
     - output FIFO read side and output register
     - the core empties the FIFO write side. Codewords decided while the core sees
       the reset are dropped.
     - unchanged
     - 3 periods of ``clk_mac`` (75 ns)
   * - ``rst_ring_n``
     - shift register (reset values), handshake
     - the core clears its handshake side. The ring sends its reset values when
       its reset ends.
     - ring reset values from the next symbol start after the transfer
     - 3 periods of ``clk_ring`` (120 ns)

Each length is three periods of the slowest clock that the reset must clear, which
covers both synchronizer stages and a missed edge.

Every clock gate is enabled while the reset of the registers behind it is asserted.
The gated registers are then cleared by clock edges as well as by the asynchronous
reset. This matters in simulation from a random start, where a reset synchronizer
can begin low and its output never falls. Without it the registers behind a closed
gate would keep their start values, among them the tracker's ``write`` bits, which
open the correlation gates.

Reset of clk_smp alone
~~~~~~~~~~~~~~~~~~~~~~

A sample reset is a packet start. The next valid sample is the first sample of chip
0, and symbol numbering, the odd-symbol rotation, the history and the DQPSK
reference all restart. The core finishes no symbol of the old packet after it sees
the reset, so no regenerated interference or phase reference crosses packets.

Reset of clk_core alone
~~~~~~~~~~~~~~~~~~~~~~~

The chip count and sample pairing run through a core reset. When the core is out
of reset, has the ring's configuration and a committed seed, it starts at the first
symbol boundary at or beyond the synchronized chip count, ``k = ceil(w / 8)``, with an
empty history and a DQPSK reference of 0. The symbol's parity still comes from the
chip count.

Reset of clk_mac alone
~~~~~~~~~~~~~~~~~~~~~~

Both sides of the output FIFO empty, so no codeword is repeated. The core goes on
deciding symbols. Codewords that it decides while it sees the reset are dropped, and
the first one decided after that is delivered.

Reset of clk_ring alone
~~~~~~~~~~~~~~~~~~~~~~~

The ring returns to its reset values and sends them. The core's symbols in flight
keep their contexts, and the reset values apply from the next symbol start after
the transfer arrives.

Resets together
~~~~~~~~~~~~~~~

All four resets together, each at least its own minimum length, return the block to
its power-on state. After the last one ends the core waits for the ring's transfer
and a seed commit, then starts at ``k = ceil(w / 8)`` as after a core reset, which is
symbol 0 when the samples start after the commit.

Special cases
-------------

Finger delay changes
~~~~~~~~~~~~~~~~~~~~

A new set of delays applies from the first symbol that starts after the transfer
arrives. When the largest delay rises, that symbol becomes ready later. When it falls
by ``D`` chips, the symbols that the lower delay makes ready run back to back, and the
first of them starts up to ``13 D`` cycles later than its new last sample allows. The
backlog drains by at least 6 cycles a frame (`Frame and slot pattern`_), and the
steady latency leaves at least 16 cycles below the bound, so at most

.. math::

   \lceil (13 D - 16) / 6 \rceil + 1

symbols exceed 240 cycles before the backlog drains. A fall from 40 to 12 chips
allows 59. The block was sized for fixed fingers, so a large fall of the largest
delay costs many late codewords. None is lost or repeated.

Gaps and overrun
~~~~~~~~~~~~~~~~

Gaps in ``smp_valid`` delay the chip count and nothing else. The core tests, in every
cycle, the next symbol to start and every symbol that has not yet begun pass 2. If
the chip count is more than 160 chips ahead of chip ``8k`` of such a symbol ``k``,
samples of the symbols still to come may be overwritten before they are read. The
core then skips forward as after a core reset: it moves to ``k = ceil(w / 8)``, and
clears the history and the DQPSK reference. Skipped symbols give no codeword. The
test runs while a symbol waits, and not only when it may go on, because the distance
is taken modulo 512, where a lag of 504 chips or more reads as a small one. A symbol
found behind stays marked until the skip. If a tracker update is being made, the
skip waits until its last finger is written, and no symbol starts or begins a pass
meanwhile.

Seed traffic
~~~~~~~~~~~~

A seed write in every cycle to one bank stops that bank's snapshot loads and tracker
accesses for as long as it lasts, so symbols wait and the latency bound does not
apply. Writes that alternate between the banks leave each bank free every other
cycle, so symbols wait only a few cycles. Every commit in the middle of a snapshot
load restarts the load at finger 0 from the new active half, also when two commits
follow each other without a free cycle. Symbols whose snapshot was complete before
the commit keep the old half, and their tracker updates are dropped when they come.

Limitations
-----------

The block departs from the requirements in two ways. Both follow from the read-port
pattern of `Frame and slot pattern`_, and neither is removed without a new pattern.

Finger count
~~~~~~~~~~~~

The requirements accept 3 to 6 fingers per antenna, with the throughput of one
codeword per 104 ``clk_core`` cycles independent of the count. The block meets that
only at ``FINGERS = 4``. The RTL elaborates at the other three values as well, but
the testbench, the reference model and every synthesis of the run table are at 4,
and no other value is verified.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``FINGERS``
     - outcome
   * - 3
     - In read step ``t`` antenna ``a`` feeds finger unit ``(t - a) mod F``, so at
       ``F = 3`` antennas 0 and 3 share a unit in every step. A unit multiplies one
       sample a cycle, so four antennas need four units (``antenna_of`` in
       ``rake_comb`` never selects antenna 3, and ``finger_of`` in
       ``rake_smp_read`` and ``rake_regen`` maps it onto antenna 0's unit).
   * - 4
     - 97 cycles a symbol when symbols wait. The ``workload`` run measures 103.81
       cycles a codeword and 222 cycles of latency (``make bench`` at commit
       56746be).
   * - 5
     - Pass 1, the interference bank writes and pass 2 take ``8F`` cycles each and
       cannot overlap, so a waiting symbol needs at least 120 cycles, more than the
       frame. The latency estimate of `Latency`_ is about 245 cycles.
   * - 6
     - At least 144 cycles a symbol, for the same reason.

Latency after a delay fall
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the largest finger delay falls by ``D`` chips, up to
``ceil((13 D - 16) / 6) + 1`` symbols exceed the 240-cycle latency bound, as
derived in `Finger delay changes`_. The first symbol under the new delays starts up
to 13 cycles late for every chip of the fall, and waiting symbols run one every 97
cycles, so the backlog drains by only about 7 cycles a frame. The ``ring_update``
run lowers the largest delay from 40 to 12 chips and counts 49 symbols over the
bound against the 59 allowed (``make test`` in CI at commit 4a56813). No codeword is
lost or repeated.

Verification
------------

The reference model in ``model/`` computes the codewords from the samples, seed and
configuration by the rules above, bit for bit. Events whose cycle the rules leave
open (the symbol at which a commit, a configuration or a restart takes effect) are
given to the testbench as one expected stream per possible symbol, and the
testbench accepts exactly one of them.

Floorplan
---------

The die is exactly twice as tall as it is wide, with a uniform margin to the core,
and is sized so that standard cells and macros fill 52% of the core at the
floorplan. With the cell area of synthesis (scan flip-flops and tie cells counted,
970,744 um2 in run ci-2) and the SRAMs' 713,127 um2, the core needs 3,238,214 um2,
which the floorplan hook rounds to whole rows and sites. That gives a die of
1300.32 by 2600.64 um with a core margin of 18.7 um, at 52.03%.
From the RTL freeze on, the hook keeps that outline whatever the cell area, and the
utilization follows the RTL (53.62% at commit e53f62b, whose cells fill 41.6% of the
core outside the macros and their 5 um halos, under the placer's target density of
65%). A column
packed against the north edge with channels of 120 or 200 um shortened the wires
but lost setup slack (run floorplan-1), so the column still fills the core height.

The SRAMs stand flush against the east core edge in one column, because none is
narrower than 596 um. Their pins all lie on one long edge, so they are paired with
pin edges facing across a logic channel, and each pair's back edges abut across a
10 um halo. From north to south the column holds the four sample buffers, the two
interference banks and the two tap banks. The sample, seed and decision pins are on
the west edge in the front end's order, beside the four northern, the two middle and
the two southern SRAMs, where they were frozen; the ring pins are on the north edge and
the test pins on the south edge. With the tap banks in the middle of the column, the
west band was narrowest (497 um, beside the 784 um wide tap banks) where the traffic
between the south and the north of the block passes: the first global routes overflowed
there and detailed routing did not converge (runs signoff-16 and route-5). With the tap
banks at the south end the first global routes of the same tree settings have no
overflow and 13% less wire (run floorplan-2).

The column fills the core height, so each channel is 377 um high. The west 200 um of
each channel is open to placement, and east of it only a 20 um strip along each pin
edge, for the flip-flops, tie cells and hold buffers at the macro pins. With 60 um
strips the placer put part of the first combiner's multiplies there, far from the
rest of the datapath (run place-4). The rest of each channel is a soft placement
blockage, which keeps the global placer's logic near the west band and still admits
the buffers of later repairs. The macros block both vertical routing layers, so logic
placed in two channels on either side of a macro pair is joined by wires that detour
through the west band, which run route-2 measured. With every channel interior
blocked, the placer had to pack the west band to a density of 0.84, and legalization
after the repairs at global routing moved cells by up to 138 um (run signoff-14). The
open 200 um take it to 0.72 (run place-5).

The grid has Metal1 rails and vertical TopMetal1 straps, which are the block's
supply pins, and Metal5 straps over the SRAMs that cross their Metal4 supply pins.
TopMetal2 is left to the chip grid, and signals use Metal1 to Metal5.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 18f0c08, together with the outline below. From then on
every RTL change needs a reason from a report, a review finding or a failing test,
and the outline stays as it is.

The changes since the freeze are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - change
     - reason
   * - 926acaf
     - Every finger keeps its own 12 one-hot tap selects (a keep attribute stops
       synthesis from merging the equal selects of the four fingers into 12
       registers with 96 loads each). The finger multiply registers eight half
       products, with the same latency.
     - The sign-off of run signoff-4a missed setup at slow by 2.568 ns on 724
       endpoints, all in the combiners, from ``u_comb1.select_tap`` to
       ``u_comb1.tap_i`` and from the tap and finger registers to the finger
       multiplies' partial products.
   * - b5666ab
     - Clock gates are enabled during the reset of their registers. Release
       assertions check the tracker's ``write`` bits and the transform units'
       ``busy`` and ``done``.
     - The resets must be tested from a random start. That test failed, because
       the tracker's ``write`` bits of finger 3 kept random values after the reset
       with seeds 10, 32 and 36.
   * - 56746be
     - ``u_comb2`` registers its sample and interference operands, tap selects
       and step tags once more before the subtraction (`Pass 2`_), one cycle of
       pass-2 latency.
     - At the end of the global routing stage the second combiner's selects to
       its finger registers missed setup at slow by 2.318 ns (run signoff-7,
       from the interference selects) and 2.654 ns (run signoff-10, from the
       sample selects), 1.4 ns below the next class, with about 4 ns of the path
       in buffered wire between memories at opposite ends of the macro column.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, width by height
     - 1300.32 by 2600.64 um (0, 0 to 1300.32, 2600.64)
   * - die area
     - 3,381,664 um2
   * - core, width by height
     - 1262.88 by 2562.84 um (18.72, 18.90 to 1281.60, 2581.74)
   * - core area
     - 3,236,559 um2

