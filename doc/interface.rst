Milonga-RAKE interface
======================

This is what is seen at the block's ports and in its configuration ring. The
behaviour behind it is in the specification, whose names and formats are used
here. ``F`` is ``FINGERS`` (4).

Ports
-----

Pins are on the west edge in the order of the table, from north to south, which is
the front end's order. The sample bus runs from ``smp_data[63]`` at the north to
``smp_data[0]``. Ring pins are on the north edge and test pins on the south edge.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, forwarded with the samples
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - sample reset and packet start, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - the bus carries a sample of every antenna
   * - ``smp_data``
     - in
     - 64
     - ``clk_smp``
     - bit ``4*j+a`` is bit ``j`` of antenna ``a``'s sample
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``seed_valid``
     - in
     - 1
     - ``clk_core``
     - seed write
   * - ``seed_addr``
     - in
     - 8
     - ``clk_core``
     - antenna in bits 7 to 6, tap in bits 5 to 0
   * - ``seed_data``
     - in
     - 32
     - ``clk_core``
     - tap in bits 23 to 0 (I in 11 to 0), commit in bit 31
   * - ``clk_mac``
     - in
     - 1
     -
     - MAC clock
   * - ``rst_mac_n``
     - in
     - 1
     - async
     - MAC-side reset, active low
   * - ``dec_valid``
     - out
     - 1
     - ``clk_mac``
     - high for one cycle per codeword
   * - ``dec_data``
     - out
     - 8
     - ``clk_mac``
     - data bits ``d7`` to ``d0``
   * - ``dec_quality``
     - out
     - 8
     - ``clk_mac``
     - second-pass quality
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - serial data into the ring
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - shift the ring by one bit
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - copy the ring to the shadow register and send it to the core
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - bit 0 of the ring
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan enable, low in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers, low in functional use
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - scan chain outputs, low until scan insertion

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - reference
   * - ``smp_valid``, ``smp_data``
     - input delay from 2 ns to 20 ns
     - rising edge at the ``clk_smp`` pin
   * - ``seed_valid``, ``seed_addr``, ``seed_data``
     - input delay up to 3.1 ns
     - mean clock arrival at the ``clk_core`` registers
   * - ``dec_valid``, ``dec_data``, ``dec_quality``
     - output delay up to 12.5 ns
     - mean clock arrival at the ``clk_mac`` registers
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - 16 ns in and out
     - mean clock arrival at the ``clk_ring`` registers

Every input is driven by ``sg13g2_buf_4`` and every output carries 20 fF.

Sample port
-----------

A sample is taken at each rising edge of ``clk_smp`` with ``smp_valid`` high. The
first valid sample after a sample reset is phase 0 of chip 0. ``smp_valid`` may be
low in any cycle, and the pairing of samples into chips goes on across the gap.
There is no ready signal. The core reads a chip's word no earlier than one
``clk_smp`` period after it is written, and the buffers hold 256 chips, so a word
is overwritten 32 symbols after it was written.

Seed port
---------

A seed write is taken at each rising edge of ``clk_core`` with ``seed_valid`` high,
in every cycle if need be. It writes tap ``seed_addr[5:0]`` of antenna
``seed_addr[7:6]`` in the idle half with ``seed_data[23:0]``. If ``seed_data[31]`` is
set, the idle half becomes active after that write, and the next write goes to the
other half. The port has no ready and no read-back.

Decision port
-------------

Each codeword is presented for exactly one ``clk_mac`` cycle with ``dec_valid`` high.
Outside those cycles ``dec_data`` and ``dec_quality`` hold their last value, which a
MAC or core reset clears to 0. Codewords come in symbol order, at least 57 ``clk_core``
cycles apart, one per 97 cycles while symbols wait and one per 104 in the steady state.

.. list-table:: Decision fields
   :header-rows: 1

   * - bits
     - field
   * - ``dec_data[1:0]``
     - ``d1 d0``, the DQPSK phase change of ``phi1``
   * - ``dec_data[3:2]``
     - ``d3 d2``, ``phi2 = 2*d2 + d3``
   * - ``dec_data[5:4]``
     - ``d5 d4``, ``phi3``
   * - ``dec_data[7:6]``
     - ``d7 d6``, ``phi4``
   * - ``dec_quality[7:0]``
     - second-pass correlation score divided by 16, limited to 0 to 255

Configuration ring
------------------

The ring is ``6F + 13`` bits long (37 at ``F = 4``). It shifts on rising edges of
``clk_ring`` with ``ring_shift`` high: ``ring_in`` enters bit ``6F + 12`` and every bit
moves one place toward bit 0, which is ``ring_out``. To load a word, shift in its bit 0
first, ``6F + 13`` times, then raise ``ring_update`` for one cycle with ``ring_shift``
low. The old contents come out of ``ring_out`` in the same order while the new word
goes in.

.. list-table:: Ring fields
   :header-rows: 1

   * - bits (``F = 4``)
     - field
     - reset value
     - function
   * - ``6f+5`` to ``6f`` (5 to 0, 11 to 6, 17 to 12, 23 to 18)
     - ``delay[f]``
     - ``f``
     - delay of finger ``f`` in chips, 0 to 63
   * - ``6F`` (24)
     - ``phase``
     - 0
     - sample phase of the fingers, 0 or 1
   * - ``6F+4`` to ``6F+1`` (28 to 25)
     - ``step``
     - 4
     - tracker step size ``mu``, 0 to 15
   * - ``6F+12`` to ``6F+5`` (36 to 29)
     - ``threshold``
     - 255
     - tracker threshold on the second-pass quality, 255 turns tracking off

An update is ignored while the transfer of the previous update is in flight. A
transfer is in flight from the ``ring_update`` edge until its acknowledge has passed
the ring's synchronizer, at most 7 ``clk_ring`` cycles, so updates 8 or more cycles
apart are always taken. An update that meets the transfer that the ring sends by
itself at the end of a reset is held and sent when that transfer ends, and so is
one that meets a held update's transfer. Shifting is not affected by a transfer in
flight.

Conflicts and their outcome
---------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - seed write and snapshot load or tracker access on one tap bank in one cycle
     - the seed write is made, the other access waits for the next free cycle of
       that bank, and an access to the other bank goes ahead unless the write
       commits
   * - seed write in every cycle
     - snapshot loads of the written bank wait, so symbols wait and may be skipped at
       an overrun, and no codeword is corrupted
   * - seed commit while symbols are in flight
     - symbols whose snapshot is complete keep their half and their tracker updates
       are dropped, a snapshot load in progress restarts from the new half, and
       every later symbol uses the new half
   * - two seed writes to one tap before a commit
     - the later one is kept
   * - ring update in the middle of a symbol
     - the symbols in flight keep their configuration, and the new one applies from
       the next symbol start after the transfer arrives
   * - ring update while an earlier update's transfer is in flight
     - ignored
   * - ring update while the transfer at the end of a reset is in flight
     - held, and sent when that transfer ends
   * - ``ring_shift`` and ``ring_update`` high together
     - the ring shifts and the update is ignored
   * - ``ring_update`` while ``rst_core_n`` is low
     - kept, and sent with the transfer at the reset's end. Up to the second
       ``clk_ring`` edge after the pin falls (the third when the first is missed)
       the ring's handshake is not yet cleared, so an update there that meets an
       earlier update's transfer in flight is ignored.
   * - finger-delay change that lowers the largest delay from ``D_old`` to ``D_new``
     - up to ``ceil((13 D - 16) / 6) + 1`` symbols exceed the latency bound while the
       backlog drains, for a fall of ``D`` chips, and no codeword is lost or repeated
   * - finger-delay change that raises the largest delay
     - the next symbol waits for its new last sample
   * - two fingers at one delay
     - both are combined, and each excludes the other's term from the pass-2
       interference, as both are the wanted path
   * - gaps in ``smp_valid``
     - delay the symbols, with no other effect
   * - core more than 160 chips behind a symbol that has not begun pass 2, or behind
       the next symbol to start (overrun)
     - the core skips to the first symbol boundary at or beyond the chip count and
       restarts its history and DQPSK reference, and the skipped symbols give no
       codeword
   * - decision while the output FIFO is full
     - the decision waits, which cannot happen at the stated clock rates

First access after each reset
-----------------------------

A reset ends at the fourth rising edge of its domain's clock after its pin rises.
A transfer at that edge is taken, and one before it must not be given.

.. list-table::
   :header-rows: 1

   * - reset
     - first access at the fourth edge
     - minimum length
   * - ``rst_smp_n``
     - the sample at that edge is phase 0 of chip 0 of a new packet
     - 136.4 ns
   * - ``rst_core_n``
     - the seed write at that edge is written into half 1, which is idle after the
       reset
     - 120 ns
   * - ``rst_mac_n``
     - ``dec_valid`` can rise at that edge with the first codeword decided after the
       core saw the reset end
     - 75 ns
   * - ``rst_ring_n``
     - ``ring_shift`` at that edge is taken. ``ring_update`` there can meet the
       transfer that the reset's end starts and be ignored, which loses nothing,
       because the ring still holds its reset values
     - 120 ns

While a reset is low its port ignores its inputs (``smp_valid``, ``seed_valid``,
``ring_shift``, ``ring_update``) and ``dec_valid`` is low. ``smp_valid`` is ignored
and ``dec_valid`` falls as soon as the pin falls. The seed and ring ports ignore
their inputs from the second rising edge after the pin falls, or the third when the
first edge is missed, because their resets assert through the synchronizer.
