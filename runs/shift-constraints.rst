Runs shift-1 to shift-3: shift-mode constraints on the signoff-4a database
==========================================================================

Run ``signoff-4a`` missed hold, recovery and one output hold in ``shift``, and all three
came from the shift constraints and not from the layout. The three runs here are the sign-off's timing checks on its final database (commit
7c9b203, ``6_final.odb``) in a clone. Each ran ``signoff run signoff/milonga_rake.toml
--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` on one
core, with only ``constraints/shift.sdc`` changed. Run ``shift-1`` reads the shift
constraints of run ``signoff-4a`` and gives the same figures.

Hold into the crossings
-----------------------

The 50 hold misses at the slow corner all end on the functional ``D`` input of a flop
that receives a clock-domain crossing: 13 synchronizer first stages and the 37 bits of
``u_ring.config_word``, which loads the shadow word from ``clk_ring``::

   Startpoint: u_out.read_gray[2]$_DFFE_PN0N_ (rising edge-triggered flip-flop clocked by clk_mac)
   Endpoint: u_out.u_read_gray_sync.first_stage[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
      0.5099 ^ u_out.read_gray[2]$_DFFE_PN0N_/CLK (sg13g2_sdfrbpq_1)
      0.9169 v u_out.u_read_gray_sync.first_stage[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
      2.1770 ^ u_out.u_read_gray_sync.first_stage[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     -1.0336   slack (VIOLATED)

Every such flop is an ``sg13g2_sdfrbpq_1`` with the scan mux inside the cell, and
``scan_en`` holds its ``SCE`` high in shift, so ``D`` is never captured there. The
PDK's Liberty gives ``D`` its ``setup_rising`` and ``hold_rising`` arcs without a
``when`` condition on ``SCE`` (in every ``sg13g2_sdf*`` cell), so case analysis on
``scan_en`` cannot remove them. The four clocks share the tester's source in shift and
have no exceptions between them, and the ``clk_core`` tree is 1.7 ns later than the
``clk_mac`` tree, so a short crossing fails by that skew.

The shift constraints now drop hold on the paths from the sending domain into these
``D`` pins, named by crossing. Hold from the same domain, every ``SCD`` input, every
chain link and every lockup latch keep their checks, and setup keeps the 40 ns bound.
The sign-off pointed at the first form of the exception (run ``shift-2``), which took
hold off the ``D`` pins from every clock::

   note: not proved here, and so in need of the project's proof or assertion: the multicycle
   paths, or false paths inside one clock, at constraints/shift.sdc:99

Run ``shift-3`` has it limited to the other domain (``-from`` the sending clock). The
7,168 hold checks at ``SCD`` pins and lockup latches are the same in all three runs,
with the worst at ``u_ring.config_word[34]`` ``SCD`` (+0.313 ns at slow) and
``scan_lockup_7_3`` (+0.349 ns).

Recovery from the resets
------------------------

The resets were bounded by the func period (``set_max_delay 6.993``) in the 40 ns mode,
and ``rst_smp_n`` missed recovery by 0.152 ns at 24 sample-buffer flops. The tester
holds every reset high while shifting, and ``test_mode`` routes the reset pins
straight to the flops, so the shift constraints now hold the four reset ports at 1 by
case analysis in place of the bound. The func constraints leave the resets free, so
no reset keeps one value in every mode. The 7,164 recovery checks of shift are gone,
which is most of the drop in timed endpoints below.

Scan output budget
------------------

Chain 7 ends on ``u_mac_core_reset.second_stage`` (``clk_mac``), while ``scan_out[7]``
was counted from the mean arrival of ``clk_core``, which is 1.7 ns later. The
constraints now find the flop behind each scan port through the netlist and count the
port from the mean arrival of that flop's clock. Chain 0 begins on ``clk_smp``
(``u_smp_write.buffer_data[127]``), so ``scan_in[0]`` now counts from ``clk_smp``.
The other 14 ports stay on ``clk_core``. A port with no flop behind it (chains not yet
stitched) gets no delay, which the early sign-off accepts for unstitched chains.

Results
-------

Worst slack in ``shift`` in ns, from the sign-off's ``sta.tsv`` of each run, with the
number of endpoints that miss in parentheses.

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - shift-1
     - shift-3
     - worst endpoint in shift-3
   * - hold
     - slow
     - -1.0336 (50)
     - +0.1030
     - ``u_tap_bank[1]`` ``A_DIN[11]``
   * - hold
     - typical
     - -0.6829 (50)
     - +0.0260
     - ``u_tap_bank[1]`` ``A_DIN[18]``
   * - hold
     - fast
     - -0.5104 (52)
     - -0.0353 (2)
     - ``u_tap_bank[1]`` ``A_DIN[18]``
   * - recovery
     - slow
     - -0.1521 (24)
     - not timed
     -
   * - output hold
     - slow
     - -0.1713 (1)
     - +0.7281
     - ``dec_data[6]`` (``scan_out[7]`` +1.3103)
   * - output hold
     - fast
     - -0.1424 (1)
     - +0.2540
     - ``dec_data[6]`` (``scan_out[7]`` +0.4976)
   * - setup
     - slow
     - +6.4670
     - +7.2664
     - ``scan_in[0]`` into ``u_smp_write.buffer_data[127]``

Hold is timed at 15,144 endpoints in shift-1 and at 15,127 in shift-3. The 17
synchronizer first stages have no hold check left, while the 53 other receiving flops
keep hold from their own domain (worst ``u_ring.config_word[26]``, +0.675 ns at slow).
The sign-off's figures:

.. code-block:: text

   shift-1: timed_endpoints=44674 exceptions=20 excepted_endpoints=14556 hold_slack_ns=-1.0336
   shift-3: timed_endpoints=37509 exceptions=20 excepted_endpoints=296 hold_slack_ns=-0.035276

ECO stage
---------

The ECO stage emulates shift hold on the func constraints, after unsetting their hold
exceptions between clocks and at ``scan_out``. To time hold as these constraints do,
it must set the same hold exceptions from each sending clock into the crossing
receivers again, and give each ``scan_out`` port a minimum output delay of 0 from the
mean arrival of its own flop's clock in place of the ``clk_core`` arrival of
``flow/flow.sdc``. Without the first it puts hold buffers on the crossings, and
without the second it adds delay on ``scan_out[7]`` for a 0.17 ns miss that the
tester never sees.

Each run took about 23 minutes on one core. A shift session took about 4 minutes
against 2 for a func session, mostly for the fanin and fanout search behind the scan
ports.

What was not checked
--------------------

The two remaining hold misses at the fast corner (``u_tap_bank[1]`` ``A_DIN[18]`` and
``A_DIN[11]``, -0.035 ns) are the func misses of the same paths, and the ECO stage must
repair them. Only the sign-off's timing checks ran, and no layout, crossing or
structure check. A capture cycle in test mode is not a sign-off mode, so the ``D``
paths that these constraints free are not timed with the clocks in phase anywhere.
The ECO stage's shift-hold step has not been changed to match and was not run.
The early sign-off that CI runs (``--early`` on ``3_place.odb`` of the same run, whose
chains are already stitched) passes sdc, constrained and exceptions with these
constraints. A database with unstitched chains was not tried. The clocks check failed in all three runs
only on a pending row of the clone's older commit, which the current pending list no
longer holds. ``flow/flow.sdc`` needs no change, because the flow times the crossings with the func
hold exceptions between clocks and keeps ``scan_out`` free of hold, so neither the
reference clock of a scan port nor the new exception reaches its repairs.
