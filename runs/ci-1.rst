Run ci-1: first placement of the full design
=============================================

The flow of commit 0ce4d8f was run from a clean clone through detailed placement,
with the CI steps around it (bench, mutants, floorplan and placement checks, early
sign-off). It decided ``FINGERS`` and showed that the RTL is far too deep for its
clock.

Size and FINGERS
----------------

Synthesis gave 119,380 cells, of which the floorplan step removed 61,242 ABC
buffers, so 58,138 cells remain with 1,704 tie cells besides. The standard-cell
area at the floorplan is 933,884 um2 against about 0.6 mm2 in the plan, with the
SRAMs adding 713,127 um2. A flattened Yosys count of the units gives each complex
multiplier about 2,100 cells against the plan's 1,000, and the three symbol contexts
and two tracker correlation sets about 1,900 flip-flops.

``FINGERS`` stays at 4. Three fingers cannot serve the four antennas read in each
step of the slot pattern, and five need 120 cycles a symbol in a 104-cycle frame
(measured at 119.5 cycles per codeword in the RTL with ``FINGERS = 5``). The cell
count is therefore not the deciding figure.

Floorplan
---------

::

   [INFO FLW-0903] cells 933884 um2, macros 713127 um2, core 3178332 um2 for 3167330, utilization 51.82%
   [INFO FLW-0904] die 0.000 0.000 1300.320 2600.640, core 26.400 26.460 1273.920 2574.180
   FLOORPLAN CHECK PASS
   check_place: placement legal, supplies connected, grid connected

The early sign-off passed ``constrained``, ``exceptions`` and ``sdc`` on the placed
database. Global placement ended with 15.86% of its tiles overflowed, which it
reports as an estimate; routing was not tried.

Timing
------

Slow corner, estimated parasitics, before any timing repair:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - worst slack (ns)
     - endpoints
   * - ``u_comb2.finger_i``
     - -13.27
     - 34
   * - ``u_regen.pair_q``
     - -11.10
     - 93
   * - ``u_comb1.finger_i``
     - -10.14
     - 40
   * - ``u_comb1.tap_i``
     - -8.73
     - 28
   * - ``u_tracker.error_difference_i``
     - -8.44
     - 27

A setup repair of the placed database with legalization (``make place-timing``)
brought the worst slack from -13.00 to -5.84 ns (TNS -14,453 to -11,576 ns). What
remained was led by the reset's fan-out to the regenerator's registers (-1.55 ns of
recovery through nine levels of buffers) and by the datapath groups above, so
repair alone cannot reach the target.

The layout picture ``runs/placed.png`` is drawn from this database by ``make picture``
(``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``).

The worst path runs from the read-step register ``u_smp_read.sample_slot`` through
six levels of ``sg13g2_buf_1`` fan-out buffers (the kit's fan-out limit of 8 makes
the resizer build such trees), a sample multiplexer, three more buffer levels and a
20-cell subtract-and-saturate chain into the finger operand register: 17.5 ns. The
regenerator's tap and chip selection has the same form. The cause is in the RTL:
high-fan-out selects drive wide multiplexers directly, and selection, subtraction
and saturation share one cycle. The fix is to replicate the selects per consumer
and to register between selection and arithmetic.

Not checked in this run: clock trees, routing, hold after the tree, IR drop, DRC
and LVS.
