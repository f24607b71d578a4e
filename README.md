# Milonga-RAKE

Milonga-RAKE is the receive demodulator of an 802.11b access-point chip. It takes
two samples per chip from four antennas, combines them with a rake of four
chip-spaced fingers per antenna by maximum ratio, decides each 8-chip CCK codeword
with a fast Walsh transform, regenerates the decided chips through the finger paths,
subtracts that interference and decides the codeword a second time. It is one flat
block in IHP SG13G2 with eight SRAMs, clocked at 143 MHz, with three asynchronous
side clocks and a scan-shift mode.

![final layout](runs/layout.png)

The picture is the final GDS of run `signoff-26` (the present RTL, flow of commit 5a1bbf6,
with the ECO round), drawn by `scripts/gds_picture.py` (`make picture-final`).

## Status

**Not signed off; release 1.0 is not marked.** The project's sign-off is the machine's
`signoff` command, and only its SIGNOFF PASS signs the block off.

The layout of the present RTL and flow is run `signoff-26` (record `runs/signoff-26.rst`):
`make signoff` at its default of 12 threads in a clean clone at commit 5a1bbf6, with the
stages up to detailed routing and fill kept from run `signoff-24r`, whose stage keys are the
same, and the ECO stage and everything after it run at 5a1bbf6, with `--record`
(`runs/signoff.csv`).

**`signoff-26` ends SIGNOFF FAIL on one item only**: electrical fails because nothing fails
under its pending row any more (the capacitance miss of `signoff-24`); every electrical item
of the layout passes, and 27 checks pass. The row is removed at the head, and
`signoff run --only parasitics,electrical,slack` on the same layout with the head's empty
`signoff/pending` passes all three. The whole sign-off has not been run again with the row
removed, so SIGNOFF PASS is not yet on record. Lock, frozen, rebuilt, levels, faults and
record are not applicable in the clone (lock passes in the working tree at the head with
`signoff run --only lock,design`). The own checks (four-state, floorplan, clock tree, hold
cells, scan shift) pass.
Setup and hold pass at every corner in both modes (+0.061 ns and +0.001 ns at worst), the
clock skew of clk_core is 0.572 ns at slow against 0.6, and the clock slew, antenna,
routing, LVS and DRC checks pass.

The ECO round now balances the clock sinks before its repairs (`flow/eco_clock_balance.tcl`):
each SRAM clock pin moves up its chain of delay buffers towards the median register of its
clock, and while a clock's sinks spread over 0.5 ns at slow (the round's own terms, with the
constraints' 5% late derate) the late groups of sinks move one tree buffer earlier and the
early ones get one buffer more. After its last route it extracts its own routes and gives
every SRAM input under the flow's hold margin delay cells at the pin, whatever drives it,
gives each net over a slew or capacitance limit a strong buffer at its weak driver, and
tries the cells of any setup path that misses one size larger, then routes those nets
again in the same session.

Run `signoff-25` at 6fe36ab stopped in the ECO round's step after its last route, where the
clock slew step had cleared the flow's `SLEW_MARGIN` (record `runs/signoff-25.rst`; mended in
5a1bbf6).

The run records are in `runs/` (table `runs/runs.csv`, the history up to run `signoff-17`
in `runs/history.rst`).

## Targets and results

Figures from run `signoff-26` (the present RTL, `make signoff` at 5a1bbf6: its ECO round,
own checks and sign-off, `runs/signoff.csv`), unless another run is named.
Line, branch and mutant counts of the present RTL and testbench come from `make signoff-ci`
at commit 3b93ebb; the coverage and mutants checks of `signoff-26` pass on the same RTL
and testbench.

| target | specification | result | source |
|---|---|---|---|
| throughput, core cycles per codeword | at most 104 | 103.82 | sign-off bench run `workload`, `signoff-26` |
| latency, core cycles | at most 240 | 223 | sign-off bench, `signoff-26` |
| bench runs | all pass | 12 of 12, three of them from random starts | sign-off bench, `signoff-26` |
| coverage | 90% of lines and branches | 99.9% of lines (1,066 of 1,067) and 99.7% of branches (362 of 363), where the uncovered point is the assertion's arm for slot 3, which a valid code stage never has | `make signoff-ci` at 3b93ebb; sign-off coverage passes in `signoff-26` |
| mutants | at least 85% of 30 and 70% of 20 caught | 27 of 30 (90%) and 18 of 20 (90%), the same five survivors, each proved equivalent (`make mutant-proofs`) | `make signoff-ci` at 3b93ebb; sign-off mutants passes in `signoff-26` |
| four-state simulation | no control output unknown after reset | passed | own check `fourstate`, `signoff-26` and `make test` |
| cells | at most 96,000 at the size check, 64,000 planned there (the architecture's estimate: about 32,000) | 61,800 logic cells, buffers and ties aside; 8,094 registers | sign-off size check, `signoff-26` |
| outline | 1 wide by 2 tall, fixed at RTL freeze | 1300.32 by 2600.64 um, 3,381,664 um2; 54.39% filled at the floorplan (run `signoff-22`) | frozen at 18f0c08; sign-off goals, `signoff-26` |
| setup, slow corner | met | met: +0.061 ns at worst, in func at slow (`u_comb2.u_finger[2].u_unit.product_q[3]` to `u_comb2.total_q[11]`); `signoff-24r`: +0.024 ns | sign-off slack, `signoff-26` |
| hold, slow and fast corners | clean | clean at all three corners in both modes: +0.001 ns at worst, at fast, register to register (`u_smp_read.context_taps[437]` to `[832]`); `signoff-23`: -0.003 ns at `u_tap_bank[1]` `A_DIN[53]` | sign-off slack, `signoff-26` |
| slew, capacitance, fanout | within the library's limits | met at every corner in both modes; `signoff-24r` had one capacitance miss, `place32890/X` 310.8 fF against 300, which now drives only a new `sg13g2_buf_8` | every electrical item of sign-off electrical, `signoff-26` (the check itself fails there on the pending row, removed at the head); `signoff run --only parasitics,electrical,slack` on the same layout with the head's rows passes |
| clock insertion, per domain | at most 2.7 ns | clk_core 2.373, 1.572, 1.101 ns at slow (maximum RC), typical, fast (minimum RC); every domain passes | own check `clock-tree`, `signoff-26` |
| clock skew, per domain | at most 0.6 ns | clk_core 0.572, 0.433, 0.328 ns at slow, typical, fast (`signoff-23`: 0.653 ns at slow); clk_smp 0.199 ns at slow; every domain passes | own check `clock-tree`, `signoff-26` |
| clock slew at sign-off | at most 150 ps | every clocks item passes; 113.2 ps worst at typical on the ECO round's extraction | sign-off clocks, `signoff-26`; `flow/clock_slew.tcl` in the ECO round of `signoff-26` |
| hold cells | at most 8% of cell area | 0.89% (716 hold repair and delay cells) | own check `hold-cells` (`make hold-cells`), `signoff-26` |
| static IR drop | at most 3% per rail | 0.18% VDD, 0.12% VSS at 74.06 mW (workload activity, typical corner) | sign-off ir and power, `signoff-26` |
| LVS | clean | clean (SRAMs as black boxes) | sign-off lvs, `signoff-26` |
| DRC | clean | clean (SRAMs as black boxes; density not checked) | sign-off drc, `signoff-26` |
| antennas | none | none, after the ECO round's antenna rounds (85, 6, 2, then 0 nets after its full route; none after its last route) | sign-off antenna, `signoff-26` |
| scan | every chain shifts | 8 chains of 1,011 and 1,012 flops shift their patterns out | own check `scan-shift`, `signoff-26` |

## Closed and open

Closed:
- specification, interface, integration notes and review table; bit-exact reference
  model and case generator
- RTL at `FINGERS = 4`, frozen at 18f0c08 with the changes listed under RTL freeze, each
  with its reason; all twelve bench runs, full line and branch coverage, the mutant bars,
  and every surviving mutant proved equivalent (`doc/verification.rst`)
- the repairs of run `rtl-4`, each with a bench scenario that fails on the RTL before it
  (`runs/rtl-4.rst`): a seed write holds only its own tap bank; every seed commit restarts
  a snapshot load and drops the tracker update of every symbol whose snapshot came
  before it; the overrun lag is tested in every cycle, so a long seed flood skips instead
  of decoding overwritten samples; a ring update that meets the ring's own transfer after
  a reset is held and sent after it; the cross-domain reset copies that feed state their
  reset does not clear assert on their clock
- further bench coverage of those repairs: `seed_commit` seeds at three offsets against
  the snapshot load, each failing with the former tap controller; the tracker-on long
  floods tie each restart stream to its prefix (the specification now states that pass 2
  of a symbol waits for the tracker update of the symbol two before it, which a skip
  completes); a ring reset and a core reset each fall against the ring handshake, and
  each scenario fails with its reset copy asserting at once
- the interface's first access after each reset: the seed and ring ports ignore their
  inputs from the second edge after the pin falls, as the specification's assertion
  through the synchronizer gives
- the specification's closest codeword spacing (57 `clk_core` cycles), the first symbol
  after all four resets, a ring update during a core reset, the ring clock across a core
  reset, and the decision outputs across a reset
- the clock-tree check reads the extraction at the sign-off's RC corners, and the
  hold-cell check counts every cell that a hold repair inserted, whatever its master
- the floorplan check holds the cells under the placer's target density at the frozen
  outline and reports the utilization against the 52% of the sizing (53.62% in
  `signoff-21`, 54.30% with the present RTL in the CI run of 83af6bd)
- the four-state simulation in `make test`; CI (`.ci/run`) on a clean clone with an empty
  HOME
- constraints for `func` and `shift`, crossings, inserted scan ports and lockup latches
- the flow from synthesis to GDS with the project's floorplan, pin, grid, scan, clock
  gate, repair and ECO scripts, each stage run again only when its inputs' content changes
- the floorplan: macro column with the tap banks at the south end, pins where they were
  frozen, global routes without overflow (runs `floorplan-2`, `signoff-17`, `signoff-21`)
- hold repairs off the near-critical setup paths and delay cells before the SRAM inputs
  (run `hold-1`)
- the ECO round on the routed database (run `signoff-24`): its route of every net ended
  with no violation after 13 passes, its antenna rounds left no antenna, and the
  database was written before the extraction, so routing, antenna, LVS and DRC pass
- registers that the tree builder hangs straight on a branch net get a buffer beside them
  at the tree stage (`flow/clock_stray_sinks.tcl`; two in run `signoff-23`, whose routed
  database then reads 116.5 ps of clock slew at worst at typical before the ECO round); the
  ECO round repeats its antenna repair while a net breaks a rule, up to five rounds, and
  times the clock slew at typical on its routed database (`flow/clock_slew.tcl`, 113.2 ps
  in `signoff-24`); the clocks and antenna checks pass in `signoff-24r`
- the clock skew of clk_core: the ECO round's clock sink balance
  (`flow/eco_clock_balance.tcl`) gives 0.572 ns at slow in `signoff-24`, against 0.653 ns in
  `signoff-23`
- setup and hold: the ECO round's repair after its last route (SRAM input hold at the pin,
  resizes on failing setup paths) took the routed -0.249 ns of setup and -0.006 ns of hold
  at `u_tap_bank[1]` `A_DIN[53]` to a slack check that passes at every corner in both modes
  (+0.061 ns and +0.001 ns in `signoff-26`)
- slew and capacitance: the same step buffers the weak drivers of nets over a limit on its
  extraction; `place32890/X` (310.8 fF against 300 in `signoff-24r`) drives only a new
  `sg13g2_buf_8` in `signoff-26`, whose electrical items all pass
- the sign-off of the present RTL and flow (run `signoff-26`, `make signoff` to its end):
  27 checks pass and electrical fails only on its pending row, now stale, which the head
  removes; the own checks (four-state, floorplan, clock tree, hold cells, scan shift) pass
- the regeneration's pair stage off the long wires from the context registers (commit
  e1dc7ad), with an assertion that the slot's taps hold between the code and pair stages,
  seen to fail on a wrong slot; global routing of its layout at -0.261 ns (run `signoff-22`)
- hand-off view targets (`make handoff`, `make handoff-check`), seen to fail on faulty
  views (run `handoff-1`); views of run `signoff-19`'s final database passed
  `make handoff-check` at all three corners (run `handoff-2`); no views were written from
  run `signoff-21`
- the limitations on the finger count and on latency after a delay fall, stated with
  their reasons (Limitations below)

Open:
- SIGNOFF PASS is not on record: the whole sign-off of `signoff-26`'s layout has not been run
  again with the electrical row removed (only parasitics, electrical and slack were, and
  pass)
- margins of `signoff-26`: setup +0.061 ns, hold +0.001 ns at fast (register to register in
  `u_smp_read`), clk_core skew 0.572 ns against 0.6; the clock sink balance aims at 0.5 ns in
  the ECO round's terms, read 0.461 ns on its estimate and 0.600 ns after the route; the
  round after the last route repairs SRAM input hold, slew, capacitance and setup, not the
  hold of register paths
- the SRAM clock pins of clk_core still spread over 0.335 ns at slow: the read clock of
  `u_smp_buf[0]` (2.332 ns, against a median register of 2.025 ns) is left where it is,
  since its last delay buffer lies beyond the balance's reach of 200 um
- the clock slew repair round of the ECO (`eco_clock_slew_round`) has not run with a
  detailed route: no clock net reached its 140 ps in `signoff-23`, `signoff-24` or `signoff-26`
- repeated code: the lock-and-legalize and wire-destroy loops of `eco_timing_after_route`
  and `eco_clock_slew_round` in `flow/eco.tcl`, and the slew helper of
  `flow/clock_slew.tcl` and `flow/clock_stray_sinks.tcl`; left, since both files are
  hashed inputs of the stages that `signoff-24` ran
- the ECO stage routes every signal net again (1 h 28 min at 12 threads in `signoff-24`),
  and each antenna round and the round after the last route route again (10 to 13 minutes
  each in `signoff-24`); an incremental route on the stored wires did not work
  (run `signoff-20`)
- release 1.0: waits for a SIGNOFF PASS
- the ECO stage's estimates do not foresee the routed result (+0.123 ns of setup by its
  estimate, -0.249 ns after its full route in `signoff-24`; +0.153 and -3.637 ns in
  `signoff-19`); a run with the ECO round is judged only after its route
- run time: run `signoff-23` took 2 h 16 min from synthesis to the end of detailed routing
  at 12 threads (1 h 28 min of it in the router); the ECO round of `signoff-24` took 2 h 17
  min, that of `signoff-26` 2 h 25 min; the sign-off of `signoff-26` took 56 min (its DRC
  check ended last, at 3,308 s), after the own checks
- the two limitations below, against the requirements' range of finger counts and their
  latency bound after a fall of the largest finger delay
- size: 61,800 logic cells against the planned 32,000, because each complex
  multiplier and the symbol contexts are about twice the plan's estimate
- repeated helper functions (the finger numbering in `rake_regen` and `rake_smp_read`)
  and near-identical SRAM wrappers
- tests of the rtl-4 repairs (`runs/rtl-4.rst`): `seed_commit` seeds at three offsets
  against the snapshot load, and no others; the tracker-on long floods tie each restart
  stream to its prefix, with either of the two tap states that a skip can leave, and
  do not check which of them the symbol timing called for; the ring and core reset
  copies are tested for their two-stage assertion, not for a clear inside an edge's
  window, which the zero-delay bench cannot show; no run lands a sample reset on a
  tracker write of the active tap half

## Limitations

Two departures from the requirements are designed in. Both come from the read-port
pattern, and the specification's Limitations section gives their derivation.

- `FINGERS` is 4, the only value at which the block combines all four antennas and
  meets one codeword per 104 cycles. The requirements accept 3 to 6 fingers per
  antenna with a throughput independent of the count. At three, antennas 0 and 3
  share a finger unit in every read step, so one antenna is never combined. At five
  and six, pass 1, the interference writes and pass 2 take 8 cycles a finger each and
  cannot overlap, so a waiting symbol needs at least 120 or 144 cycles against the
  frame of 104 (and about 245 cycles of latency at five). The RTL elaborates at 3, 5
  and 6, but the bench, the reference model and every synthesis in the run table are
  at 4. At 4 the `workload` run measures 103.81 cycles a codeword (`make bench` at
  b2b8d7c; 103.82 in the sign-off's bench).
- After the largest finger delay falls by D chips, up to ceil((13 D - 16) / 6) + 1
  symbols exceed the latency bound of 240 cycles, 59 for a fall from 40 to 12 chips,
  because the first symbol under the new delays starts up to 13 cycles late a chip
  and the backlog drains by only about 7 cycles a frame. The `ring_update` run makes
  that fall and counts 49 symbols over the bound against the 59 allowed (`make bench`
  at b2b8d7c). No codeword is lost or repeated.

## RTL freeze and outline

The RTL is frozen at commit 18f0c08. From then on an RTL change needs a reason
from a report, a review finding or a failing test. These changes have been made since:
the combiners' tap selects and finger multiplies for the setup miss of run
`signoff-4a`, and clock gates that open during reset for the failing random-start
reset test (commits 926acaf and b5666ab, run `rtl-1`), a travel stage on the
second combiner's operands for its setup miss at global routing (commit 56746be, run
`rtl-2`), and the repairs of run `rtl-4` (merged at commit e53f62b), each with a
bench run that failed before it: per-bank seed arbitration, a snapshot load restarted
and a waiting tracker update dropped at every seed commit, the overrun lag tested in
every cycle, a ring update that meets the ring's own transfer held and sent after it,
and the cross-domain reset copies that feed uncleared state asserting on their clock,
and the selected taps registered at the code stage of `u_regen` for the setup miss of
run `signoff-21` (commit e1dc7ad, run `signoff-22`). The outline below was fixed at the
freeze.

| item | value |
|---|---|
| die, width by height | 1300.32 by 2600.64 um |
| die area | 3,381,664 um2 |
| core, width by height | 1262.88 by 2562.84 um, from (18.72, 18.90) to (1281.60, 2581.74) |
| core area | 3,236,559 um2 |

## Layout

The die is sized by the floorplan hook so that standard cells and macros fill 52%
of the core. The eight SRAMs stand flush against the east edge in one column, in
facing pairs, with the sample buffers at the north, the interference banks in the
middle and the tap banks at the south (run `floorplan-2`). The west band holds the
datapath, the ring logic lies along the north edge and the test pins are on the south
edge. The plan and its derivations are in `doc/specification.rst`, and what a chip
needs to place the block is in `doc/integration.rst`.

## Using it

| command | what it does |
|---|---|
| `make test` | model self-test, all bench runs (Verilator) and the four-state simulation (Icarus); the test command of CI |
| `make cases`, `make check-cases` | writes the bench's cases from the reference model, and checks the committed ones |
| `make signoff-ci` | `signoff run` of lock, design, bench, mutants and coverage |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow into `build/flow`, each stage rerun only when its inputs' content changes; `eco` is the ECO round on the routed database (`flow/eco.tcl`) |
| `make ci-flow` | the flow through placement, the floorplan and placement checks and `signoff run --early` |
| `make signoff` | the flow to GDS, the project's own checks (`make own-checks`), then every sign-off check in both modes; `FLOW_ECO=0` leaves the ECO round out |
| `make check-final`, `clock-tree`, `hold-cells`, `scan-shift`, `fourstate` | the project's own checks, one by one |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at maximum and minimum RC and standalone SDC of both modes in `build/handoff` |
| `make handoff-check` | loads the views under a generated top at each corner and checks pins, widths, arcs and clock pins |
| `make picture` | draws `runs/placed.png` from the placed database |
| `make picture-final` | draws `runs/layout.png` from the final GDS |
| `scripts/analysis/*.tcl` | OpenROAD scripts that the run records cite (steps of the global routing stage, setup classes, bin density), run by hand through the flow's `run` target |

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts, Yosys with `read_slang`, OpenROAD, Verilator, SymbiYosys
(`sby`), Icarus Verilog 13 or later, the IHP SG13G2 kit at `$PDK_ROOT`, Python 3
with NumPy and pytest, GNU make and rsync. `.ci/run` runs the same steps as CI. It
installs make, rsync and Icarus Verilog with apt-get and NumPy and pytest with pip.
Everything else must be on the machine before it starts, because the machine's apt
sources (Debian trixie) have no package for `sby` and the flow needs the machine's
own Yosys, Verilator and OpenROAD. `.ci/run` stops with the tool's name when `sby`,
`yosys`, `verilator`, `openroad` or `signoff` is missing from PATH, and stops when the
apt install moves any of them. Debian's Icarus Verilog is 12.0, which runs the
four-state simulation into its 600 s time-out, so `.ci/run` also stops unless the
Icarus Verilog first on PATH is 13 or later (the machine's own in `/usr/local/bin`,
ahead of Debian's in `/usr/bin`).

The block is flat, so there is no hierarchy for a flat-timing script to join: the
sign-off's own timing of the whole layout is the only timing run.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the design: data formats, datapath arithmetic, slot pattern, latency, resets, floorplan, RTL freeze |
| `doc/interface.rst` | ports, timing budgets, ring fields, conflicts and their outcome |
| `doc/integration.rst` | outline, pins, supply pins and the chip's TopMetal2 grid, clocks, resets, scan, views |
| `doc/design_review.rst` | review findings with their fix and covering run |
| `doc/verification.rst` | testbench, checks, coverage, scan shift and the checks on the final database |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`), run records, and the closure history up to run `signoff-17` (`history.rst`) |
