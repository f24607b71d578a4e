Closure history up to run signoff-17
====================================

How the block went from the first full sign-off (run signoff-4a) to run signoff-17, as the
README told it at the landing after run signoff-17. Each run named here has its record in
this folder or its row in ``runs.csv``; the figures are those of the run named. Runs
signoff-18 and later are in the README and their own records.

Status at the landing after run signoff-17: not signed off. The RTL is frozen at commit 18f0c08 with the outline given
in the README. The last whole ``make signoff`` to a verdict, run ``signoff-4a`` (commit 7c9b203 in
clean clones, ``make signoff FLOW_ECO=0``, that is without the ECO round on the routed
database; record ``runs/signoff-4.rst``), reached GDS and the full sign-off in both
modes: SIGNOFF FAIL. Routing, DRC, LVS, the clocks and every check of function,
logic, grid, power and IR drop pass; antennas (84 nets), slack (setup -2.568 ns at
slow) and electrical limits (321 slew and 47 capacitance misses at slow) fail, each
with its row in ``signoff/pending``. Routing, DRC, LVS and clocks failed only on their
pending rows, written before the run, which named nothing that still fails; those
rows and the own clock-tree check's row are now removed, so the same results would
read SIGNOFF OPEN. The figures below come from that run unless another run is named.

Run ``signoff-4`` was the same ``make signoff`` with the ECO round. Its ECO stage never
finished: after the router's misreading of its own pin patches (DRT-1010) was traced and
handled (run ``eco-1``), a whole-design reroute of the repaired database made no progress
and was stopped, so no run with the ECO round has reached a verdict. Run ``eco-2`` ran the
committed ECO stage on the ``signoff-4a`` routed database: its repair went from -2.568 to
-1.705 ns (estimated), but its detailed route of the 3,860 nets without wires went over
the whole die at the pace of a first routing and reached 796,332 violations at 80% of
its first pass. The ECO stage now routes every signal net again from its guides
(commit ddcc5af), which has not yet run past its global route.

Since run ``signoff-4a`` (runs ``correlation-1``, ``rtl-1``, ``shift-1`` to ``shift-3``, ``eco-1``,
``floorplan-1``, ``signoff-5``, ``place-1``, ``place-2``, ``signoff-6``, ``place-3``, ``signoff-7``,
``signoff-8``, ``eco-2``, ``signoff-9``, ``signoff-10``, ``rtl-2``, ``signoff-11``, ``timing-2``, ``place-4``,
``signoff-12``, ``route-4``, ``signoff-13``):

- the flow's estimates and the ECO stage's extraction use the sign-off's RC corners
  (capacitance times 1.12 at slow and 0.88 at fast, ``flow/parasitics.tcl``); on the
  ``signoff-4a`` database the ECO extraction now gives the sign-off's -2.568 ns exactly,
  where it gave -1.948 ns;
- electrical repair keeps 20% inside the slew and capacitance limits and buffers wires
  over 500 um after the tree and at global routing;
- RTL after the freeze (commits 926acaf and b5666ab, each with its reason in the
  specification): each finger keeps its own tap selects, the finger multiply is split
  into registered half products at the same latency, and clock gates open while their
  registers are in reset, so that resets work from a random start, which three bench
  runs now test;
- shift constraints (commit 5097a2b): resets held inactive by case analysis, crossing
  receivers' functional D pins without hold from the sending clock, each scan port
  counted from its own last flop's clock; on the ``signoff-4a`` database shift hold goes
  from -1.034 to +0.103 ns at slow and shift recovery and output hold misses are gone;
- the floorplan hook keeps the frozen outline whatever the cell area; two compact SRAM
  columns were tried and lost setup slack, so the present column stays (run
  ``floorplan-1``);
- global placement is timing-driven (commit 6eac596): after the tree, setup at slow
  with maximum RC went from -1.081 to -0.481 ns and the failing endpoints from 869 to
  221 on the same floorplan (run ``place-1``, a 4-thread trial);
- the antenna repair at global routing leaves overflow to the detailed router like the
  stage's other routes (``repair_antennas -allow_congestion``). Without it the repair on
  congested global routes stopped run ``signoff-5`` with EST-0005 and kept run ``signoff-6``
  rerouting for over an hour after its diodes; on a congested copy of earlier routes it
  then finished in 1.5 minutes and the estimate found its routes, and inside the whole
  global routing stage of run ``signoff-7`` it went from 257 violations to none in five
  rounds, and the estimate after it found the routes;
- after global placement, the cells of each net that straddles an SRAM pair move west of
  the pair (``flow/straddle_move.tcl``, commit dc39200): on the first global routes setup
  at slow with maximum RC went from -5.458 to -2.109 ns (TNS -280.4 to -227.9 ns) and the
  overflowing tiles from 666 to 396 (run ``place-3``, a 4-thread trial judged at global
  routing). No routed layout has it yet;
- the tree stage estimates the wires again after its last legalization before its
  summary (commit e4baa31); without it a trial's summary read -0.569 ns where the
  written database gave -4.558 ns;
- after the second setup repair at global routing the design is routed again as a
  whole (commit bd25274), since the incremental route there stopped run ``signoff-9`` with
  GRT-0229 (record ``runs/signoff-9.rst``);
- the ECO stage routes every signal net again from its guides (commit ddcc5af, record
  ``runs/eco-2.rst``);
- RTL (commit 56746be, run ``rtl-2``): the second combiner registers its sample and
  interference operands, tap selects and step tags once more before the subtraction,
  since those operands come from memories at opposite ends of the macro column; pass 2
  takes one cycle more (latency 223 cycles in the sign-off's bench), and the mutant
  proofs' model lists the new stage (commit 2eddacd);
- the global routing stage places its wire-length buffers before its second timing
  repair and reports the slack after each step (FLW-0991, commit 6b2d3d7);
- kept flow results are dated after every input (commits 4d8f179 and 56e31dd): in a
  clone made less than half a minute before ``make``, make ran synthesis again over a
  kept build cache.

Run ``signoff-5`` stopped at global routing on EST-0005, without a verdict (record
``runs/signoff-5.rst``). Run ``signoff-6`` (record ``runs/signoff-6.rst``), a whole ``make
signoff`` in a clean clone at 12 threads, started at 6eac596 and carried on at 5f98ee2,
reproduced ``place-1`` after the tree and ran the global routing stage: its first route
left 460 overflowing tiles, and its repairs took setup from -2.238 ns (TNS -177.1 ns,
448 endpoints) to -2.062 ns (TNS -68.8 ns, 107 endpoints) by the global-route estimate,
in about 2 h 40 min. Its antenna repair then rerouted for 1 h 32 min without an end and
was stopped, so the stage wrote no database, and the run reached neither detailed
routing nor a verdict.

Run ``place-2`` traced the step from the tree's estimate (-0.481 ns at slow with maximum
RC) to the first global routes (-5.458 ns) to 339 nets that straddle a macro pair: the
SRAM pairs block both vertical layers over most of the core width, so such a net is
routed round the pair, up to about 2 mm for 300 um, and such nets carry the two worst
classes of paths. East corridors beside the column, open channels, placement without
the routability mode and a second placement of the straddling cells were no better. Run
``place-3`` then tried channel fences chosen from the data flow (fewer straddling nets,
but a crowded west band: 31% more routed wire and TNS -617.9 ns), the compact column of
run ``floorplan-1`` again (almost no overflow, but as many straddling nets and -8.833 ns),
and moving the straddling cells west of their pair after global placement, which was
taken.

Run ``signoff-7`` (record ``runs/signoff-7.rst``), a whole ``make signoff`` in the clone of
``signoff-6`` at the files of e4baa31 (without the straddle move), completed the global
routing stage for the first time since ``signoff-4a``, in 2 h 43 min: the same repairs as
``signoff-6`` to -2.062 ns, then 1,351 wire-length buffers and the antenna repair, which
ended with no violation; the stage ended at -2.318 ns (TNS -60.48 ns) and hold -0.146 ns
by the flow's estimate. It was stopped in detailed routing with the working session, so
it has no verdict. Its global routing database and the placement and tree databases of
the straddle-move trial carry over in the build cache.

Run ``signoff-8``, ``make signoff FLOW_THREADS=12`` at commit 7a28705 (with the straddle move)
from the trial's placement and tree, was started for the last hour of the working session
and stopped with it in the setup repair at global routing: its first route left 49
overflowing tiles (against 460 in ``signoff-7``) and 6.802 m of wire; by the flow's estimate
over both corners the repair started at -3.474 ns (TNS -264.3 ns, 464 endpoints, against
-2.238 ns in ``signoff-7``) and stood at -1.308 ns (TNS -192.7 ns) after 422 iterations,
where ``signoff-7``'s whole repair ended at -1.722 ns. No database of that stage was written.

Run ``signoff-9`` (record ``runs/signoff-9.rst``), the same ``make signoff`` at ec517c8, ran the
global routing stage with the straddle move from its start and stopped after 1 h 56 min with
GRT-0229 (an edge usage of 65535) in the incremental route after the second setup repair,
which had reached -1.658 ns (TNS -109.8 ns, 186 endpoints). Run ``signoff-10`` (record
``runs/signoff-10.rst``) at bd25274, which routes the design again as a whole at that point,
repeated ``signoff-9`` exactly up to there and completed the stage in 3 h 30 min on a shared
machine: the antenna repair ended with no violation, hold at +0.013 ns, but setup at
-2.438 ns (TNS -74.30 ns) after the whole route, 1,209 wire-length buffers and the
antenna repair, 0.12 ns worse than ``signoff-7`` despite 49 overflowing tiles at the first
route against 460. Its database is in the build cache under the content hashes of
bd25274, so ``make signoff`` at the landing commit starts at detailed routing. Signoff-7's
detailed routing was carried on beside it (61,929 violations after the first pass, 10,059
after the sixth) and stopped with the session. Run ``eco-2`` (record ``runs/eco-2.rst``) showed
why the ECO stage never finished (above).

In the round before, the second combiner got a travel stage on its operands (run
``rtl-2``, commit 56746be), 20 um pin strips took the tree stage to -0.353 ns (run
``place-4``), and run ``timing-2`` showed that every failing stage fits the cycle by 2 ns or
more without wires. Runs ``signoff-12`` and ``signoff-13`` took that placement into global
routing and stopped with a segmentation fault in OpenROAD when removing rebuffer chains.
Their record first read the hold repair's last figure (-0.339 ns) as the setup repair's;
it is corrected (``runs/signoff-12.rst``). Run ``route-4`` showed on ``signoff-10``'s tree that
the stage ends 1.07 ns better with the wire-length buffers ahead of the second repair.

In the latest round the global routing stage runs its repairs in the flow's hook, reports
the slack after each step and no longer removes rebuffer chains (commit d03060c). Run
``signoff-14`` (record ``runs/signoff-14.rst``), a whole ``make signoff`` from an empty build
folder, completed that stage in 2 h 02 min without a crash, but ended it at -4.875 ns
(hold -1.149 ns): the timing repair's -1.965 ns became -3.454 ns once its cells were
legalized and routed, the wire-length buffers cost 0.73 ns, and the second repair's gain
was lost in its whole route. The placer had packed the west band to a target density of
0.84 beside the four blocked SRAM channels, and legalization moved cells by up to 138 um.
Run ``place-5`` opened the west 200 um of each channel to the placer: the same step then
ends at -1.275 ns against -4.423 ns (TNS -60.74 against -249.65 ns). The wire-length
repair now buffers at 1,300 um (0.22 ns instead of 0.73 ns on the same database).
Run ``signoff-15`` (record ``runs/signoff-15.rst``), ``make signoff`` at 166d25c with both
changes, ended the global routing stage at -1.688 ns (hold -0.048 ns, one antenna
violation left on the global routes) in 1 h 00 min, against -4.875 ns in 2 h 02 min for
``signoff-14``: the first timing repair reached -0.524 ns and -0.973 ns once legalized and
routed, and the second repair's whole route (-1.307 ns) and the antenna repair still
lose slack. Its detailed routing was stopped with the working session. A pair stage in
the finger units' product sum (run ``rtl-3``, commit 8316d97, latency 225 cycles) took the
same step from -4.423 to -2.843 ns on the old floorplan, but stood 1.5 to 1.9 ns worse
than ``signoff-15`` at every step on the new one, so it was reverted (146b124) and the RTL
stays that of 56746be. The stages of ``signoff-15`` up to global routing are recorded in
the build cache under the landing commit's inputs, so ``make signoff`` there starts at
detailed routing.

In the latest round, run ``signoff-16`` (record ``runs/signoff-16.rst``) ran detailed routing
on ``signoff-15``'s global routes and was stopped in its eleventh pass after 2 h 46 min,
with 1,380 violations after the tenth: nearly all of them lie in one area of the west
band beside ``u_tap_bank[1]``, mostly on Metal2, where the first global routes already
overflow, and the late passes ran on about one thread. Run ``route-5`` showed that
vertical capacity binds there: signals on TopMetal1 as well (which the requirements do
not allow) removed the overflow, and keeping more of Metal2 and Metal4 free left 4,899
overflowing tiles. Run ``hold-1`` (record ``runs/hold-1.rst``) found the cause of the slack
lost at global routing: the hold repairs' delay cells sit on the worst setup paths (54
of 261 failing endpoints, up to 3.0 ns of delay cells on a path into the tap memories'
write data), because OpenROAD's hold repair judges a driver by the best setup slack
among its failing loads. Every hold repair now leaves the nets of setup paths under
1 ns of slack untouched, and the global routing stage repairs hold, routed
incrementally, in place of its second timing repair, whose gain its routes always lost:
from the same repaired database the stage then ends at -0.781 ns against -1.733 ns
(commit efec32c). The ECO stage no longer removes rebuffer chains and keeps the routed
wires when its repair changes nothing (commits 1fcd617 and 7e8a435). Delay cells right
before the SRAM inputs that miss hold, as the architecture plans, come first in each
hold repair (commit f1dc7b5, trial J of ``hold-1``: the stage ends at -0.599 ns, hold
+0.021 ns). Run ``floorplan-2`` moved the tap banks to the south end of the macro column,
with the interference banks in the middle and every pin where it was frozen (commit
5df7f2c): on the same settings the first global routes have no overflow and 13% less
wire. Run ``signoff-17`` (record ``runs/signoff-17.rst``), ``make route`` at 5df7f2c, ended the
global routing stage at -0.133 ns (TNS -0.83 ns, hold -0.015 ns, no antenna violation,
no overflow) in 9 minutes, against -1.688 ns in 52 minutes for ``signoff-15``; its
detailed routing converged in 56 minutes to 11 Metal2 spacing violations. Without the
ECO round (``make finish FLOW_ECO=0``), a partial sign-off (slack, electrical, antenna,
routing, clocks) of its final database reads setup -0.980 ns at slow in func at 21
endpoints, hold met everywhere (+0.006 ns), the shift mode met, clocks passing, 15 slew
and 3 capacitance misses, 70 antenna nets and the router's 11 violations: SIGNOFF FAIL on
routing, the rest open. The worst setup path runs through weak cells on long routed
nets, which the ECO stage's repairs on extracted parasitics address; the ECO stage,
DRC, LVS and IR drop were not run on it. Its stages up to detailed routing are recorded
in the build cache under the landing commit's inputs, so ``make signoff`` there starts at
the ECO stage. Run ``eco-3`` ran that stage's repairs on a copy of the routed database and
stopped before its detailed route: its extraction gave the sign-off's figures exactly,
and its repairs reached -0.047 ns at 4 endpoints by their estimate, with hold met
(record ``runs/eco-3.rst``).

Closed and open at the landing after run signoff-17
---------------------------------------------------

Closed:

- specification, interface, integration notes and review table
- bit-exact reference model and case generator
- full RTL at ``FINGERS = 4``, frozen, passing all twelve bench runs, coverage and the mutant bars
- the four-state simulation, back in ``make test``
- constraints for ``func`` and ``shift``; crossings, inserted scan ports and lockup latches listed for sign-off
- flow through placement with the project's floorplan, pin, grid, scan and check scripts
- clock tree settings that met 2.7 ns insertion and 0.6 ns skew in every domain at three corners before the post-tree repair (run ``cts-1``)
- own scripts: scan shift simulation through all eight chains, clock insertion and skew, hold-cell share, final floorplan check, each seen to fail on a bad input
- hand-off view targets and IR-drop sources at the chip grid's crossings
- clock-tree cells off the wrong side of macro pairs and no tree buffer over the
  fanout limit of 8 (run ``route-3`` H)
- an ECO stage on the routed database in the flow (``make eco``); ``make signoff
  FLOW_ECO=0`` leaves it out
- clock gates cloned by region before the tree, and tree buffers copied to the far
  side of a macro pair (commit 668bcc7): on the routed database of run ``signoff-4a``
  every domain meets 2.7 ns insertion and 0.6 ns skew at all three corners (clk_core
  2.290 and 0.450 ns at slow), and the sign-off's clocks, equiv, rtl and gatesim
  checks pass on the netlist with cloned gates
- chains of rebuffer cells left by the repair at global routing are removed and
  repaired without buffering (commit ddd6474)
- routing on the floorplan and RTL of run ``signoff-4a``: the global routes end without
  overflow and detailed routing reaches no violation in 14 passes; routing, DRC and LVS
  pass at sign-off (run ``signoff-4a``). The present floorplan does not route so (Open)
- a whole ``make signoff`` from clean clones to GDS and a sign-off verdict in both
  modes with the current clock tree and routing (run ``signoff-4a``, without the ECO
  round): the project's own checks (four-state, floorplan, clock tree, hold cells,
  scan shift) all pass on its final database, hold cells 0.49%, static IR drop 0.17%
- the worst paths of each mode and corner as an excerpt (``runs/signoff-4a-paths.txt``,
  written by ``scripts/worst_paths.py``)
- timing correlation: the flow's estimates and ECO extraction take the sign-off's RC
  corners, and the ECO extraction reproduces the sign-off's slow slack of ``signoff-4a``
  to the picosecond (run ``correlation-1``)
- resets from a random start: clock gates open while their registers are in reset,
  and three bench runs start from random values (run ``rtl-1``)
- shift constraints for what the tester does; on the ``signoff-4a`` database shift
  hold, recovery and scan output hold pass (run ``shift-3``)
- hand-off views from one database: SPEF at maximum and minimum RC, Liberty at each
  corner timed with its own SPEF in a session of its own, standalone SDC of both modes,
  and ``make handoff-check``, which loads them under a generated top and was seen to fail
  on four faulty Liberty copies (run ``handoff-1``, on the earlier RTL's database)
- every surviving mutant of the present draw (24, 25, 29, 93 and 96) is proved
  equivalent in ``make mutant-proofs``, each proof with a task that must fail
  (``doc/verification.rst``); 24 and 96 on a model of the core's stream control
- CI installs Icarus Verilog through apt and stops plainly when a tool of the machine
  is missing or moved; a clean clone passed ``.ci/run`` with an empty HOME
- the limitations on the finger count and on latency after a delay fall are stated
  with their reasons (Limitations above)
- timing-driven placement for the setup misses spread over the datapath (run ``place-1``)
- the antenna repair at global routing on congested routes: a whole global routing
  stage with it ended with no antenna violation on the global routes (run ``signoff-7``)
- nets that straddle an SRAM pair: their cells move west of the pair after global
  placement, -2.109 against -5.458 ns on the first global routes (run ``place-3``)
- the second combiner's select-to-finger class: a travel stage in the RTL (run
  ``rtl-2``), -0.54 ns after the tree where it stood at -2.3 to -2.7 ns at global routing
- pin strips of 20 um in the macro channels: the tree stage ends at -0.353 ns, TNS
  -3.87 ns (run ``place-4``)
- the global routing stage's wire-length buffers ahead of its second repair: 1.07 ns
  better at the end of the stage on the same tree (run ``route-4``)
- the global routing stage runs its repairs in the flow's hook with the slack after each
  step, and no longer crashes: rebuffer chains are not removed there (run ``signoff-14``)
- the macro column with the tap banks at the south end and the pins where they were
  frozen: no overflow at the first global routes (runs ``floorplan-2``, ``signoff-17``), and
  the global routing stage ends at -0.133 ns in 9 minutes (run ``signoff-17``)
- delay cells right before the SRAM inputs that miss hold (run ``hold-1``, trial J)
- the hold repairs' delay cells off the worst setup paths: every hold repair leaves the
  nets of setup paths under 1 ns of slack untouched, and the global routing stage repairs
  hold in place of its second timing repair (run ``hold-1``: -0.781 ns at the end of the
  stage against -1.733 ns on the same repaired database)
- the ECO stage no longer removes rebuffer chains, the step that crashed at global
  routing, and keeps the routed wires when its repair changes nothing
- room for the repairs: the west 200 um of each SRAM channel is open to the placer, which
  lowers its target density from 0.84 to 0.72; the global routing stage ends at -1.688 ns
  against -4.875 ns, in half the time (runs ``place-5`` and ``signoff-15``)
- wire-length buffers at 1,300 um, above the length under which the resizer says that
  buffering adds delay (0.22 ns against 0.73 ns on the same database, run ``signoff-14``)

Open:

- sign-off: run ``signoff-4a`` ended SIGNOFF FAIL; without the four stale pending rows
  it would read SIGNOFF OPEN, with antenna, slack and electrical open as below. No
  run with the ECO round has yet reached a verdict. Runs ``signoff-7`` (-2.318 ns),
  ``signoff-10`` (-2.438 ns) and ``route-4`` (-1.372 ns) completed global routing with no
  antenna on the global routes, on netlists before the travel stage, and runs
  ``signoff-14`` (-4.875 ns) and ``signoff-15`` (-1.688 ns) on the present one; none has a
  detailed routing that ended (``signoff-16`` stopped in its eleventh pass)
- sign-off of the new column order: run ``signoff-17`` reached GDS without the ECO round,
  and its partial sign-off reads setup -0.980 ns at slow in func (21 endpoints, weak
  cells on long routed nets), 15 slew and 3 capacitance misses, 70 antenna nets and 11
  Metal2 spacing violations left by the detailed router; hold, the shift mode and the
  clocks pass. The ECO stage, which should repair these on extracted parasitics and
  route again, has not run on it, and DRC, LVS and IR drop were not run. The flow's
  global-route estimate (-0.133 ns at the end of that stage) read 0.85 ns better than
  the sign-off; which nets differ was not read
- detailed routing: on the former column order it did not converge (run ``signoff-16``,
  about 1,100 violations beside ``u_tap_bank[1]`` after eleven passes); on the new one it
  ends at 11 violations after 14 passes in 56 minutes (run ``signoff-17``)
- setup classes: the second combiner's select-to-finger class (-2.318 ns at the end of
  ``signoff-7``'s global routing stage, -2.654 ns at ``signoff-10``'s) now has a travel
  stage (run ``rtl-2``) and stood at -0.537 ns after the tree of run ``signoff-11``. The same
  netlist change moved the first combiner's multiplies partly into the SRAM channels,
  and that run ended the tree stage at -2.846 ns (against -0.701 ns for the placement of
  ``signoff-8`` to ``signoff-10``), with the first combiner's tap and finger registers to its
  half products at -3.0 ns (record ``runs/signoff-11.rst``). Placement repeats exactly at
  4 and 12 threads, so the difference comes from the netlist; stronger timing-driven
  net weights gave a byte-identical placement. Without wires every failing stage fits
  the cycle by 2 ns or more, and 445 of 448 failing paths at ``signoff-10``'s global
  routes have the capture clock earlier than the launch clock (median -0.32 ns), so
  the misses are in placement spread, wires and the tree's spread, not in logic depth
  (run ``timing-2``). A per-register useful-skew trial after the tree took 330 failing
  endpoints to 185 for 500 clock buffers but left the worst ones; not in the flow.
  The datapath's placement in the 480 um west band and the tree's spread inside the
  combiners are the open causes
- release 1.0 waits for a SIGNOFF PASS; the hand-off views and integration figures
  still come from ``signoff-4a``, and the targets table mixes ``signoff-17``'s partial
  sign-off with ``signoff-4a``'s full one, each row naming its run
- antennas: 70 nets on the detailed routes of ``signoff-17`` (worst ratio 394.70 against
  200; 84 in ``signoff-4a``), though none was left on its global routes; the ECO stage's
  two antenna rounds have not yet run
- timing: setup -0.980 ns at slow in func (21 endpoints, worst from
  ``u_comb1.finger_tap[47]`` to ``u_comb1.tap_q[46]``) in ``signoff-17``'s partial sign-off,
  without the ECO round; hold, recovery and the shift mode pass there at every corner
- ECO stage: it has never finished on a routed database. In runs ``eco-1`` and ``eco-2``
  its repairs worked (to -1.074 and -1.705 ns setup, hold met, estimated), but its
  detailed route on the routed database went over the whole die and ran into hundreds
  of thousands of violations. It now routes every signal net again from its guides
  (commit ddcc5af), which costs a whole detailed routing (about three hours at 12
  threads) and has run only to the end of its global route; where its repair changes
  no net and no routed net breaks an antenna rule it keeps the routed wires. Its electrical repair on
  extracted parasitics gives new nets no wire parasitics (EST-0027) and left 165 slew
  misses on the estimate in ``eco-2``. Its shift-hold emulation takes the crossing
  receivers of the shift constraints, each from its sending clock
- electrical: 15 slew misses (worst 3.071 ns against 2.507) and 3 capacitance misses
  (worst 307.4 fF against 300) at slow in ``signoff-17``'s partial sign-off, without the
  ECO round (321 and 47 in ``signoff-4a``)
- the enables of cloned gates missed setup by up to 4.8 ns after the tree when placement
  was first made timing-driven (run ``cts-2``, clone clk2); with the gates cloned by region
  no enable failed after the tree (run ``place-1``), but no routed layout shows it yet
- a whole run took 5 h 16 min from synthesis to the verdict at 12 threads (run
  ``signoff-4a``; detailed routing 2 h 54 min). Synthesis to the tree now takes about 16
  minutes and the global routing stage 9 minutes (run ``signoff-17``), and the ECO round routes the whole design again (about three hours),
  so one ``make signoff`` with the ECO round takes about six hours from the tree (two
  detailed routings, fill, GDS and the sign-off) and spans two working sessions; each
  stage's database carries over in the build cache
- the two limitations above, against the requirements' range of finger counts and
  their latency bound after a fall of the largest finger delay
- size: 58,350 cells against the planned 32,000, because each complex multiplier
  and the symbol contexts are about twice the plan's estimate
- the finger multiply after the split still takes 5.152 ns at slow after
  synthesis without wires (run ``rtl-1``), against about 4.5 ns sought. A pair stage in the finger units' product sum
  (run ``rtl-3``) helped on the old floorplan but not on the present one, and was reverted
- the floorplan's 52% holds at the freeze (51.95%); at the frozen outline the RTL of
  b5666ab fills more of the core, and the floorplan check now holds the figure within
  1.5 points of 52%
- repeated helper functions (the finger numbering in ``rake_regen`` and ``rake_smp_read``)
  and near-identical SRAM wrappers, left as they are since the RTL is frozen
