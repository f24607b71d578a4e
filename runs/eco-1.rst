Run eco-1: the ECO stage on the routed database of run signoff-4
===============================================================

The ECO stage (``make eco FLOW_THREADS=4``) ran three times on ``5_2_route.odb`` of
run signoff-4, with only the ECO stage stale. None wrote ``5_4_eco.odb``. The third
attempt repaired, rerouted without DRT-1010 and was stopped in the second detailed
pass with about a million violations.

DRT-1010 on the port net
------------------------

The stop in run signoff-4 read::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 229.32) end=(14.4, 229.74), layer Metal3 on net dec_quality[6]

The stored wire of ``dec_quality[6]`` is orthogonal. Its first Metal3 path runs from
the port pin (``( 960 229320 0 )``, an extension of 0) to x = 14.4 um, and the next path
is a Metal3 jog of 0.42 um in the other direction from that end. The router reports
the start of the patch and the end of the jog as one segment. The same shape is found
on ``net337`` (an SRAM pin, Metal2) and on all 124 nets that DRT-1010 named in the
logs of signoff-4, and on 1,539 nets of ``5_2_route.odb`` (1,520 on SRAM pins, 19 on
ports). Commit f2f43c7 routes these nets again in place of every net on an SRAM pin.
In the third attempt::

   [INFO FLW-0962] ECO: 2787 nets to reroute (1263 changed by the repair, 1524 more with a wire that the router misreads)

and no DRT-1010 or DRT-1231 appeared in the 1.3 detailed passes that ran.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - repair parasitics
     - end
   * - 1
     - extraction, estimate from the global routes for changed nets
     - ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (59, 159) usage=65535``
       in the setup repair after ``remove_buffers``
   * - 2
     - extraction, estimate from placement, global router in incremental mode
     - ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``
       in the setup repair
   * - 3
     - extraction, estimate from placement, whole global route after the repair
     - stopped by hand in pass 1 at 824,105 violations

The third attempt's first pass (42 min at 4 threads) ended with::

   [INFO DRT-0199]   Number of violations = 1092185.
   Short            43063 504809 100794      1 139551

A whole global route after the repair gives every net new guides, while the 70,000
nets that keep their wires are not routed along them. The committed stage therefore
keeps the incremental global route of run signoff-4, whose first pass had no
violation at 20%. The parasitics source for the repair stays out of the commits.

Figures
-------

FLW 961 lines of the third attempt (estimated lines are extracted where the repair
left a net alone and estimated from placement elsewhere):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup endpoints
     - hold WNS (ns)
     - slew
     - capacitance
   * - before, extracted
     - -1.948
     - 276
     - -0.007
     - 159
     - 28
   * - electrical repaired
     - -2.373
     - 357
     - -0.007
     - 23
     - 5
   * - func repaired
     - -1.074
     - 46
     - +0.080
     - 23
     - 4
   * - shift hold, before its repair
     - -1.074
     - 46
     - -0.886 (38 endpoints)
     - 23
     - 4
   * - shift hold repaired
     - -1.074
     - 46
     - +0.080
     - 23
     - 4

Repair design inserted 228 buffers in 261 nets with margins of 20% on slew and
capacitance. Without the placement estimate (run signoff-4) the same repair left
106 slew misses, because the nets that it rebuilt kept the extraction of the whole
old net. The shift hold repair inserted 104 hold buffers, none on the D pin of a
synchronizer first stage (commit 3eb28d4), and the func hold repair 9.

Open
----

- No attempt reached the antenna rounds (commit 64fb694), fill, the extraction after
  rerouting or ``5_4_eco.odb``. The antenna count, the hold at ``u_tap_bank[1]``
  ``A_DIN`` and ``scan_out[7]`` and the slew and capacitance misses after rerouting
  were not measured.
- The committed stage repairs as run signoff-4 did (no parasitics source), so its
  electrical repair is the one that left 106 slew misses. Repair on extracted
  parasitics needs a source that works with the incremental global route.
- Six SRAM outputs (``A_DOUT``, ``B_DOUT``, limit 0.064 pF) keep capacitance misses
  that repair design does not buffer.
