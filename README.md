# Milonga-RAKE

Milonga-RAKE is the receive demodulator of an 802.11b access-point chip. It takes
two samples per chip from four antennas, combines them with a rake of four
chip-spaced fingers per antenna by maximum ratio, decides each 8-chip CCK codeword
with a fast Walsh transform, regenerates the decided chips through the finger paths,
subtracts that interference and decides the codeword a second time. It is one flat
block in IHP SG13G2 with eight SRAMs, clocked at 143 MHz, with three asynchronous
side clocks and a scan-shift mode.

![final layout](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit 18f0c08 with the outline
below. The last whole `make signoff`, run `signoff-2` (clean clones, commits
15c4d33 and eb71fa5), reached GDS and a full sign-off verdict in both modes:
SIGNOFF FAIL, with detailed routing stopped after two passes (22,970 violations)
and timing not closed (setup -4.40 ns, hold -0.42 ns). Every miss stands in
`signoff/pending` with its figure. The figures below come from that run unless
another run is named.

The flow has changed since (runs `route-3`, `signoff-3` and `cts-2` in `runs/`):

- the first global route has forty rounds of congestion repair and ends without
  overflow (0 tiles, against 48 in `signoff-2`);
- detailed routing stops after 14 passes; on the global routes of `signoff-3` it
  ended with 4 violations (2 h 46 min at 12 threads);
- antenna repair after detailed routing, up to three rounds;
- clock-tree cells are moved off the wrong side of macro pairs, no tree buffer drives
  more than 8 loads, and (from commit 668bcc7) clock gates are cloned by region;
- an ECO stage on the routed database repairs slew, capacitance, setup and hold (in
  both modes) before fill;
- chains of rebuffer cells are removed after the repairs at global routing and in the
  ECO stage (from commit ddd6474).

Run `signoff-3` is the third whole `make signoff`, of commit ec2f6fe in a clean clone
at 12 threads, with the ECO stage of commit ddd6474. At this commit it had finished
detailed routing (4 violations) and was in its second antenna round (16 nets left after the first); its record is `runs/signoff-3.rst`.

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| throughput, core cycles per codeword | at most 104 | 103.82 | `workload`, CI at 98c77c5 |
| latency, core cycles | at most 240 | 222 | sign-off's bench run, CI at 98c77c5 |
| bench runs | all pass | 12 of 12 | CI at 98c77c5 |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | CI at 98c77c5 |
| mutants | 26 of 30 and 14 of 20 caught | passed | CI at 98c77c5 |
| four-state simulation | no control output unknown after reset | passed | `make fourstate`, CI at 98c77c5 |
| cells | ceiling 64,000 (planned about 32,000) | 58,350 after synthesis, buffers and ties aside | run ci-2; the frozen RTL gives 0.3% less cell area (968,155 um2, CI at 98c77c5) |
| outline | 1 wide by 2 tall, fixed at RTL freeze | 1300.32 by 2600.64 um, 3,381,664 um2 | frozen at 18f0c08 |
| utilization at floorplan | 52% | 51.95% | CI at 98c77c5 |
| setup, slow corner | met | -4.40 ns, 907 of 14,933 endpoints | `signoff-2` sign-off |
| hold, slow and fast corners | clean | -0.42 ns at fast (func), -1.42 ns (shift) | `signoff-2` sign-off |
| clock insertion, per domain | at most 2.7 ns | clk_core 2.385, 1.669, 1.276 ns at slow, typical, fast after the tree and its repair (3.03, 2.16, 1.69 ns in `signoff-3`); other domains lower | run `cts-2` (commit 668bcc7), `check_clock_tree.py` on `4_cts.odb`, placement parasitics |
| clock skew, per domain | at most 0.6 ns | clk_core 0.465, 0.382, 0.341 ns (0.87, 0.65, 0.59 ns in `signoff-3`); other domains lower | run `cts-2`, as above |
| hold cells | at most 8% of cell area | 1.81% | `signoff-2`, `make hold-cells` on the final database |
| static IR drop | at most 3% per rail | 0.14% VDD, 0.17% VSS at 67.98 mW (workload activity, typical corner) | `signoff-2` sign-off |
| DRC, LVS, antennas | clean | 6,818 DRC markers, 2,019 LVS shorts, 402 antenna nets | `signoff-2` sign-off |
| clock tree on the routed database | 2.7 ns, 0.6 ns | clk_core 4.63 ns insertion, 2.59 ns skew at slow | `signoff-2`, `make clock-tree` |

## RTL freeze and outline

The RTL is frozen at commit 18f0c08. From then on an RTL change needs a reason
from a report, a review finding or a failing test.

| item | value |
|---|---|
| die, width by height | 1300.32 by 2600.64 um |
| die area | 3,381,664 um2 |
| core, width by height | 1262.88 by 2562.84 um, from (18.72, 18.90) to (1281.60, 2581.74) |
| core area | 3,236,559 um2 |

## Layout

The die is sized by the floorplan hook so that standard cells and macros fill 52%
of the core. The eight SRAMs stand flush against the east edge in one column, in
facing pairs, with the sample buffers at the north, the tap banks in the middle
and the interference banks at the south. The west band holds the datapath, the
ring logic lies along the north edge and the test pins are on the south edge. The
plan and its derivations are in `doc/specification.rst`, and what a chip needs to
place the block is in `doc/integration.rst`.

## Using it

| command | what it does |
|---|---|
| `make test` | model self-test, all bench runs (Verilator) and the four-state simulation (Icarus); the test command of CI |
| `make cases`, `make check-cases` | writes the bench's cases from the reference model, and checks the committed ones |
| `make signoff-ci` | `signoff run` of lock, design, bench, mutants and coverage |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow into `build/flow`, each stage rerun only when its inputs' content changes; `eco` is the ECO round on the routed database (`flow/eco.tcl`) |
| `make ci-flow` | the flow through placement, the floorplan and placement checks and `signoff run --early` |
| `make signoff` | the flow to GDS, the project's own checks (`make own-checks`), then every sign-off check in both modes |
| `make check-final`, `clock-tree`, `hold-cells`, `scan-shift`, `fourstate` | the project's own checks, one by one |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in `build/handoff` |
| `make picture` | draws `runs/placed.png` from the placed database |

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, the IHP SG13G2 kit at `$PDK_ROOT`, Python 3 with NumPy and pytest, and
GNU make. `.ci/run` installs what is missing and runs the same steps as CI.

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
| `runs/` | run table and records |

## Closed and open

Closed:
- specification, interface, integration notes and review table
- bit-exact reference model and case generator
- full RTL at `FINGERS = 4`, frozen, passing all twelve bench runs, coverage and the mutant bars
- the four-state simulation, back in `make test`
- constraints for `func` and `shift`; crossings, inserted scan ports and lockup latches listed for sign-off
- flow through placement with the project's floorplan, pin, grid, scan and check scripts
- clock tree settings that met 2.7 ns insertion and 0.6 ns skew in every domain at three corners before the post-tree repair (run `cts-1`; after it, clk_core misses at slow, see Open)
- own scripts: scan shift simulation through all eight chains, clock insertion and skew, hold-cell share, final floorplan check, each seen to fail on a bad input
- hand-off view targets and IR-drop sources at the chip grid's crossings
- clock-tree cells off the wrong side of macro pairs and no tree buffer over the
  fanout limit of 8 (run `route-3` H)
- an ECO stage on the routed database in the flow (`make eco`), tried up to its
  reroute on the `signoff-2` database
- clock gates cloned by region before the tree, and tree buffers copied to the far
  side of a macro pair (commit 668bcc7): every domain meets 2.7 ns insertion and
  0.6 ns skew at all three corners after the tree and its repair on placement
  parasitics (clk_core 2.385 and 0.465 ns at slow; run `cts-2`)
- chains of rebuffer cells left by the repair at global routing are removed and
  repaired without buffering (commit ddd6474; setup -1.169 to -1.101 ns, TNS -65.84 to
  -23.00 ns at global routing, run `cts-2`)

Open:
- routing: the last whole run (`signoff-2`) stopped detailed routing after two passes
  and left 22,970 violations, which fail routing, DRC and LVS. Uncapped, the router
  stalls at 241 Metal4 shorts over the macros (run `route-3` G), on nets that global
  routing took across macro rows as overflow (48 tiles); the flow now stops after 14
  passes, and its first global route ends without overflow (run `route-3` I4), which
  has not yet reached detailed routing
- antennas: 402 nets in `signoff-2`; repair after detailed routing and in the ECO
  stage is now in the flow, not yet through a whole run
- timing: setup -4.40 ns and hold -0.42 ns (func), shift hold -1.42 ns, recovery
  -0.93 ns in `signoff-2`. At global routing with repair the current flow has -1.153 ns
  setup and meets hold, with no overflow (run `route-3` I5; -1.143 ns and -0.512 ns
  with 48 overflowing tiles in `signoff-2`). The ECO stage was tried
  on the `signoff-2` database up to its reroute only (setup -3.69 to -3.06 ns, func
  hold -0.50 to -0.16 ns, shift hold -1.40 to -0.16 ns, estimated); its reroute,
  antenna rounds and fill have not yet run
- the clk_core tree on a routed database: the cloned gates of commit 668bcc7 meet the
  limits after the tree on placement parasitics, but no run of them has been routed
  yet; the sign-off's equivalence check has not yet seen a netlist with cloned gates;
  the enables of cloned gates missed setup by up to 4.8 ns after the tree when placement
  was made timing-driven (run `cts-2`, clone clk2), which bounds how far cloning can go
- the worst setup paths at global routing run from shared operand registers of
  `u_comb1` to the multipliers of the far finger, about 1.3 ns in two stages of wire
  (run `cts-2`)
- size: 58,350 cells against the planned 32,000, because each complex multiplier
  and the symbol contexts are about twice the plan's estimate
- after a fall of the largest finger delay, up to 59 symbols (48 measured) exceed
  the latency bound, because a backlog drains by only about 7 cycles a frame
- a bench start from random register values can leave reset synchronizers low
  (doc/verification.rst, Not covered)
- repeated helper functions (the finger numbering in `rake_regen` and `rake_smp_read`)
  and near-identical SRAM wrappers, left as they are since the RTL is frozen
