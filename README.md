# Milonga-RAKE

Milonga-RAKE is the receive demodulator of an 802.11b access-point chip. It takes
two samples per chip from four antennas, combines them with a rake of four
chip-spaced fingers per antenna by maximum ratio, decides each 8-chip CCK codeword
with a fast Walsh transform, regenerates the decided chips through the finger paths,
subtracts that interference and decides the codeword a second time. It is one flat
block in IHP SG13G2 with eight SRAMs, clocked at 143 MHz, with three asynchronous
side clocks and a scan-shift mode.

![placed layout](runs/placed.png)

**Status: not signed off.** The design is placed on its designed floorplan and
meets its clock at placement after a setup repair, but it has no clock tree and is
not routed. See Closed and open below.

## Targets and results

Figures come from commit 60bfa11, run `ci-2` in `runs/`: the CI steps from a
clean clone (bench, mutants, synthesis, placement, checks) and `make place-timing`
on its placed database. Placement timing uses estimated parasitics and ideal
clocks at the slow corner.

| target | specification | result |
|---|---|---|
| throughput, core cycles per codeword | at most 104 | 103.82 (`workload`) |
| latency, core cycles | at most 240 | 222 (`workload`, sign-off's run) |
| bench runs | all pass | 12 of 12 |
| mutants | 26 of 30 and 14 of 20 caught | passed, 5 survivors, listed in the verification plan |
| cells | about 32,000, ceiling 64,000 | 58,350 after synthesis (buffers and ties aside) |
| outline | 1 wide by 2 tall | 1300.32 by 2600.64 um |
| utilization at floorplan | 52% | 52.03% |
| setup at slow corner, clk_core | 6.993 ns met | -3.19 ns at placement, -0.07 ns after setup repair (target at placement -0.35 ns) |
| hold at slow, typical and fast | clean | not run (no clock tree yet) |
| clock insertion and skew | 2.7 ns and 0.6 ns | not run |
| hold cells | at most 8% of cell area | not run |
| static IR drop | at most 3% per rail | not run |
| DRC and LVS | clean | not run |

## Layout

The die is sized by the floorplan hook so that standard cells and macros fill 52%
of the core. The eight SRAMs stand flush against the east edge in one column, in
facing pairs, with the sample buffers at the north, the tap banks in the middle
and the interference banks at the south. The west band holds the datapath, the
ring logic lies along the north edge and the test pins are on the south edge. The
plan and its derivations are in `doc/specification.rst`.

## Using it

| command | what it does |
|---|---|
| `make test` | model self-test and all bench runs (Verilator); the test command of CI |
| `make cases` | writes the bench's cases from the reference model |
| `make check-cases` | checks that the committed cases match their generator |
| `make signoff-ci` | `signoff run` of lock, design, bench and mutants |
| `make synth`, `make floorplan`, `make place` | the flow through placement into `build/flow` |
| `make check-floorplan`, `make check-place` | the project's floorplan, scan and placement checks |
| `make ci-flow` | both checks and `signoff run --early` on the placed database |
| `make place-timing` | placed slow-corner slack before and after a setup repair |
| `make picture` | draws `runs/placed.png` from the placed database |
| `make fourstate` | four-state Icarus simulation of the reset (a listed miss) |

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts, Yosys with `read_slang`, OpenROAD, Verilator, the IHP SG13G2
kit at `$PDK_ROOT`, Python 3 with NumPy and pytest, and GNU make. `.ci/run` installs
the Python packages and runs the same steps as CI.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the design: data formats, datapath arithmetic, slot pattern, latency, resets |
| `doc/interface.rst` | ports, timing budgets, ring fields, conflicts and their outcome |
| `doc/design_review.rst` | review findings with their fix and covering run |
| `doc/verification.rst` | testbench, checks and runs |
| `runs/` | run table and records |

## Closed and open

Closed:
- specification, interface and review table
- bit-exact reference model and case generator
- full RTL at `FINGERS = 4`, passing all twelve bench runs and the mutant bars
- placed slow-corner timing within the placement target after setup repair
- constraints for `func` and `shift`
- flow through placement with the project's floorplan, pin, grid, scan and check scripts

Open:
- size: 58,350 cells against the planned 32,000, because each complex multiplier
  and the symbol contexts are about twice the plan's estimate. `FINGERS` is 4 all
  the same: three fingers cannot serve four antennas in a read step, and five
  exceed both the frame and the latency bound
- after a fall of the largest finger delay, up to 59 symbols (48 measured) exceed
  the latency bound, because a backlog drains by only about 7 cycles a frame
- clock trees, routing, GDS and the full sign-off run, with hold, skew, IR drop,
  DRC and LVS
- two surviving mutants not yet shown to be unobservable
- the four-state simulation (`make fourstate`), which Icarus cannot elaborate since
  the pipelining, listed in `signoff/pending`
- coverage, the scan shift simulation and the hold-cell area script
- RTL freeze and the frozen outline
