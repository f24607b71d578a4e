# Milonga-RAKE

Milonga-RAKE is the receive demodulator of an 802.11b access-point chip. It takes
two samples per chip from four antennas, combines them with a rake of four
chip-spaced fingers per antenna by maximum ratio, decides each 8-chip CCK codeword
with a fast Walsh transform, regenerates the decided chips through the finger paths,
subtracts that interference and decides the codeword a second time. It is one flat
block in IHP SG13G2 with eight SRAMs, clocked at 143 MHz, with three asynchronous
side clocks and a scan-shift mode.

![final layout](runs/layout.png)

The picture is the final GDS of run `signoff-19` (commit 8f2d7c2), drawn by
`scripts/gds_picture.py` (`make picture-final`).

## Status

**Not signed off; release 1.0 is not marked.** The project's sign-off is the machine's
`signoff` command, and only its SIGNOFF PASS signs the block off.

The latest `make signoff` to a verdict is run `signoff-19` (commit 8f2d7c2, the first with
the ECO round on the routed database, record `runs/signoff-19.rst`): **SIGNOFF FAIL**.
23 checks pass, among them LVS, static IR drop, equivalence, gate-level simulation,
the bench, coverage, mutants, crossings, constraints and power, and the project's own
checks all pass. DRC and the clocks fail, and routing, antennas, slack and electrical
limits are open, each with its row in `signoff/pending`:

- DRC and routing: 68,861 minimum-area errors on Metal2 to Metal4 (and 8 Metal2 spacing),
  because the ECO stage extracted its database before writing it and the extraction
  drops the router's patch shapes; the router itself ended with no violation;
- setup -3.637 ns at slow (40 endpoints), 24 slew and 11 capacitance misses: the ECO's
  repair_design sized its new buffers without wires (`sg13g2_buf_1` on up to 0.49 pF),
  and its reroute of every net moved long nets;
- clock slew 170.7 ps against 150 ps at typical at five clock pins, from the same
  whole-design reroute; one antenna net.

The fixes for the first two are committed (commit 24b1cdb): the ECO stage writes its
database before extracting it, makes the buffers that its repair_design adds
`sg13g2_buf_8`, and puts a strong buffer at every flagged net's single- or double-strength
driver. They have not been through a whole `make signoff` to a verdict. Run `signoff-20`
tried to keep the wires of every net that the ECO repair does not change, which would also
keep the clock leaves as routed; the router could not take the stored wires back (DRT-1010
at SRAM and port pins, then 988,679 violations after its first pass), so the stage still
routes every net again and the clock slew miss has no fix yet (keeping only the clock
nets' wires stopped the router on stored clock wires at SRAM clock pins, run `eco-5`). The run records are in
`runs/` (table `runs/runs.csv`, the history up to run `signoff-17` in `runs/history.rst`).

## Targets and results

Figures from run `signoff-19` (commit 8f2d7c2, `make signoff` with the ECO round: own
checks and the full sign-off on its final database, `runs/signoff.csv`), unless another
run is named.

| target | specification | result | source |
|---|---|---|---|
| throughput, core cycles per codeword | at most 104 | 103.82 | sign-off bench run `workload`, `signoff-19` |
| latency, core cycles | at most 240 | 223 | sign-off bench, `signoff-19` |
| bench runs | all pass | 12 of 12, three of them from random starts | sign-off bench, `signoff-19` |
| coverage | 90% of lines and branches | 100% of lines (1,011), 100% of branches (342) | sign-off coverage, `signoff-19` |
| mutants | at least 85% of 30 and 70% of 20 caught | 27 of 30 (90%) and 18 of 20 (90%) | sign-off mutants, `signoff-19` |
| four-state simulation | no control output unknown after reset | passed | own check `fourstate`, `signoff-19` |
| cells | at most 96,000 at the size check, 64,000 planned there (the architecture's estimate: about 32,000) | 60,484 logic cells, buffers and ties aside; 7,708 registers | sign-off size check, `signoff-19` |
| outline | 1 wide by 2 tall, fixed at RTL freeze | 1300.32 by 2600.64 um, 3,381,664 um2 | frozen at 18f0c08; sign-off goals, `signoff-19` |
| setup, slow corner | met | **-3.637 ns**, 40 of 16,150 endpoints, in func; -0.980 ns without the ECO round (`signoff-17`) | sign-off slack, `signoff-19` |
| hold, slow and fast corners | clean | met in both modes at every corner, worst +0.042 ns | sign-off slack, `signoff-19` |
| slew, capacitance, fanout | within the library's limits | **24 slew and 11 capacitance misses** at slow; fanout met | sign-off electrical, `signoff-19` |
| clock insertion, per domain | at most 2.7 ns | clk_core 2.297, 1.592, 1.177 ns at slow, typical, fast; every domain passes | own check `clock-tree`, `signoff-19` |
| clock skew, per domain | at most 0.6 ns | clk_core 0.578, 0.470, 0.403 ns; every domain passes | own check `clock-tree`, `signoff-19` |
| clock slew at sign-off | at most 150 ps | **170.7 ps** at typical at five clock pins of `u_smp_read`; 97.5 ps without the ECO round (`signoff-17`) | sign-off clocks, `signoff-19` |
| hold cells | at most 8% of cell area | 1.22% (450 hold buffers and 464 other delay cells) | own check `hold-cells` (`make hold-cells`), `signoff-19` |
| static IR drop | at most 3% per rail | 0.115% VDD, 0.108% VSS at 69.39 mW (workload activity, typical corner) | sign-off ir and power, `signoff-19` |
| LVS | clean | clean (SRAMs as black boxes) | sign-off lvs, `signoff-19` |
| DRC | clean | **68,861 errors**: minimum area on Metal2 to Metal4 and 8 Metal2 spacing | sign-off drc, `signoff-19` |
| antennas | none | **1 net** (ratio 656 against 200) | sign-off antenna, `signoff-19` |
| scan | every chain shifts | 8 chains of 963 and 964 flops shift their patterns out | own check `scan-shift`, `signoff-19` |

## Closed and open

Closed:
- specification, interface, integration notes and review table; bit-exact reference
  model and case generator
- RTL at `FINGERS = 4`, frozen at 18f0c08 with three changes since, each with its reason
  (see RTL freeze below); all twelve bench runs, full line and branch coverage, the
  mutant bars, and every surviving mutant proved equivalent (`doc/verification.rst`)
- the four-state simulation in `make test`; CI (`.ci/run`) on a clean clone with an empty
  HOME
- constraints for `func` and `shift`, crossings, inserted scan ports and lockup latches
- the flow from synthesis to GDS with the project's floorplan, pin, grid, scan, clock
  gate, repair and ECO scripts, each stage run again only when its inputs' content changes
- the floorplan: macro column with the tap banks at the south end, pins where they were
  frozen, global routes without overflow (runs `floorplan-2`, `signoff-17`)
- hold repairs off the near-critical setup paths and delay cells before the SRAM inputs
  (run `hold-1`)
- an ECO stage that reaches GDS (run `signoff-19`): its detailed route ended clean, its
  antenna rounds took 80 nets to 1, and taking delay buffers out of three SRAM clocks
  brought clk_core's skew from 0.597 to 0.578 ns at slow
- LVS, static IR drop, equivalence, gate-level simulation and 19 more sign-off checks
  pass on the final database of run `signoff-19`; the own checks (four-state, floorplan,
  clock tree, hold cells, scan shift) pass on it
- hand-off view targets (`make handoff`, `make handoff-check`), seen to fail on faulty
  views (run `handoff-1`); views of run `signoff-19`'s final database pass
  `make handoff-check` at all three corners (run `handoff-2`), though that database is
  not signed off
- the limitations on the finger count and on latency after a delay fall, stated with
  their reasons (Limitations below)

Open:
- sign-off (run `signoff-19`, SIGNOFF FAIL): DRC, routing, setup, slew and capacitance,
  clock slew and one antenna net, with the causes above; the committed fixes (commit
  24b1cdb) have not been through a whole run to a verdict, and the clock slew miss has none
- the ECO stage routes every signal net again (about 1 h 07 min); an incremental route on
  the stored wires did not work (run `signoff-20`)
- release 1.0: waits for a SIGNOFF PASS; the hand-off views (run `handoff-2`),
  `doc/integration.rst` and `doc/verification.rst` give the figures of run `signoff-19`,
  which is not signed off
- the ECO stage's estimates do not foresee the routed result (+0.153 ns by its estimate,
  -3.637 ns after the route in `signoff-19`); a run with the ECO round is judged only
  after its route
- run time: a `make signoff` that starts at the ECO stage took 2 h 07 min to its verdict
  (`signoff-19`: ECO stage 1 h 30 min with a route of every net, sign-off 28 min); from
  synthesis add about 1 h 25 min (run `signoff-17`), so each stage's database is carried over in the build
  cache
- the two limitations below, against the requirements' range of finger counts and their
  latency bound after a fall of the largest finger delay
- size: 60,484 logic cells against the planned 32,000, because each complex multiplier
  and the symbol contexts are about twice the plan's estimate
- repeated helper functions (the finger numbering in `rake_regen` and `rake_smp_read`)
  and near-identical SRAM wrappers, left as they are since the RTL is frozen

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
  at 4. At 4 the `workload` run measures 103.82 cycles a codeword (`make test` in CI
  at 4a56813).
- After the largest finger delay falls by D chips, up to ceil((13 D - 16) / 6) + 1
  symbols exceed the latency bound of 240 cycles, 59 for a fall from 40 to 12 chips,
  because the first symbol under the new delays starts up to 13 cycles late a chip
  and the backlog drains by only about 7 cycles a frame. The `ring_update` run makes
  that fall and counts 49 symbols over the bound against the 59 allowed (`make test`
  in CI at 4a56813). No codeword is lost or repeated.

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
and the cross-domain reset copies that feed uncleared state asserting on their clock.
The outline below was fixed at the freeze.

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
