Run signoff-25: the ECO round with weak-driver buffering after the last route, stopped by an unset variable
==========================================================================================================

``make signoff`` at its default of 12 threads in a clean clone at commit 6fe36ab, build folder
under ``/var/cache``, with every stage up to detailed routing and fill kept from run
``signoff-24r`` by their stage keys (``flow/stage_state.py``). The ECO stage ran again, since
``flow/eco.tcl`` had changed: its round after the last route now also gives each net that
misses a slew or capacitance limit on the routed extraction a strong buffer at its weak driver
(``eco_buffer_weak_drivers``), before that round's setup upsizing.

The ECO stage repeated run ``signoff-24`` up to that round, figure for figure (``5_4_eco.log``):
the same repairs before the route, the route of every signal net to no violation after 13
passes (47,155 after the first; 5,571 s, against 5,306 s in ``signoff-24``, with the CI dry run
on three other cores), antenna rounds of 85, 6, 2 and 0 nets, and::

   [INFO FLW-0966] ECO clock slew (clock round 1): worst 113.2 ps at typical, 0 clock nets over 140 ps
   [INFO FLW-0961] ECO routed, shift-mode hold: setup worst -0.249 ns, 1 endpoints; hold worst -0.006 ns, 1 endpoints; slew 0, capacitance 1
   [INFO FLW-0975] ECO after the route: 5 SRAM inputs under 0.080 ns of hold slack; setup worst -0.249 ns; 0 slew and 1 capacitance misses
   [INFO FLW-0994] SRAM input hold: 5 delay cells, 5 pins repaired, 0 still under the margin
   Error: eco.tcl, 821 can't read "::env(SLEW_MARGIN)": no such variable

The stage stopped there after 2 h 19 min, and ``make signoff`` with it; no database of the
round was written. Cause: the clock slew step (``eco_clock_slew``) cleared its settings for
``flow/clock_slew.tcl`` with ``array unset ::env SLEW_*``, which also removed the flow's own
``SLEW_MARGIN``, and ``eco_buffer_weak_drivers`` reads that margin. Before 6fe36ab nothing after
the clock slew step read it. Commit 5a1bbf6 unsets only the step's own six variables.

The weak-driver buffering itself was tried in a scratch OpenROAD session (not a project check)
on the final database of ``signoff-24`` with its slow-corner SPEF from the sign-off and the
func constraints: it found 3 pins on 2 nets within the margin, among them ``place32890/X``
(0.311 pF against 0.30; the worst setup path through it has +3.137 ns), and put an
``sg13g2_buf_8`` at each driver. The driver then drives only the new buffer's input; that
session's timer kept the stale extracted load of the driver pin (0.31 pF still reported), so
the load that counts is the one extracted after the nets are routed again.
