# Crocodileclip-EC

Crocodileclip-EC is the frequency-domain echo-canceller cluster of a
full-duplex DOCSIS node PHY. It removes the downstream echo from the
upstream receive bins of four 96 MHz OFDMA channels, one bin per cycle per
channel at 1.0 GHz. It is built in ASAP7 as four mirrored copies of one
hardened partition (`ec_partition`, one channel each, with four 256x64
coefficient SRAMs and one 128x64 statistics SRAM) on a shared spine
(`ec_cluster`) that holds the block selector, the stream stations, the root
of the register ring and the PLL.

![Routed cluster](runs/ec_cluster.png)

The design is **not signed off**. Both levels are routed, filled and
streamed to GDS, and the full sign-off has run at both. The partition
gives SIGNOFF OPEN: every check passes but gate-level simulation, which is
listed in `signoff/pending`. The top gave SIGNOFF FAIL in its last run
(T4) on stream-net slew and ring-clock slew, with its IR drop and
gate-level simulation open. All of these now stand in `signoff/pending`,
which that run predates. The table gives the targets and what has been measured, each with its run (see
`runs/runs.rst`). RTL freeze is declared at commit `3b1bc9b`, the last one
to change `rtl/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.000 ns, 30 ps uncertainty | partition +19.0 ps, top +64.7 ps (sign-off, worst mode and corner) | P3, T4 |
| hold at FF | 8 ps uncertainty | partition +9.7 ps, top +11.8 ps | P3, T4 |
| flat timing across both levels | closed | setup +14.2 ps at SS, hold +1.6 ps at FF, every mode; port-register skew 48.3 ps against 30 ps | F1 |
| latency, rx pins to out pins | at most 10 cycles | 8 cycles | B2 |
| throughput | 2,048 cycles per burst | 2,048 | B2 |
| cells | estimates 24,000 and 10,000 | partition 24,906 at synthesis, 25,552 routed; top 7,757 at synthesis, 8,654 routed; 99,020 logic cells in all by the sign-off's count | S2, P3 |
| partition utilization | 56% | 56.16% routed (plan's definition) | P3 |
| channels between partitions | at most 8 um | 4.32 um | T4 |
| SLVT share | at most 28% of cells | partition 10.4%, top 0.0% | P3, T4 |
| layers | partition M1-M6, top M1-M7 | held by the target check and sign-off routing | P3, T4 |
| static IR per rail | 0.5% partition, 1.5% top | partition 0.316%; top 3.93% on VDD and 3.62% on VSS, over its share (bumps every 30 um per rail) | P3, T4 |
| DRC and LVS | clean | partition 0 and clean; top 0 and clean | P3, T4 |
| PLL keep-out | no cell, no other net, own supply | 0 cells, 0 shapes of other nets, supply only on the PLL and its two bumps | T4 |
| PLL clock transition at first load | at most 30 ps | 8.7 ps at SS | F1 |
| bench, coverage, mutants | sign-off bars | 12 of 12 runs; lines 99.7%, branches 99.65%; 29 of 30 and 19 of 20 mutants | T4 |
| die outline | near-square | partition 87.912 x 112.32 um, cluster 248.184 x 246.24 um | P3, T4 |

## Size and SELECT_LARGEST

The first synthesis with `SELECT_LARGEST` = 24 gave 24,906 cells per
partition and 10,723 at the top, 110,347 in all. The sorter of the selector
is the part that the parameter scales, so it was set to 16, the lowest
accepted value, which brings the cluster nearest its estimate of 106,000:
7,757 cells at the top and 107,381 in all, 1.3% above. The partition is
3.8% above its estimate. Nothing was padded or cut.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3.11 with NumPy. No other package is fetched.

## Test command

CI runs `.ci/run`, which runs this command from a clean checkout:

    make ci

On a clean checkout it takes about 10 minutes on this machine (10 min 4 s
in the last run). It writes the vectors, runs `signoff` on the function
checks (lock, design, bench, coverage, mutants), takes both levels through
detailed placement (the top on the placed partition's abstract), runs the
placement gate, the floorplan, scan and keep-out target checks, the
four-state reset simulations and the partition's scan shift simulation,
each also on its bad input, and runs `signoff --early` on both placed
levels.

## Building

| target | result |
|---|---|
| `make` | both levels to GDS, with the hand-off views in `build/<level>/views/`: GDS, LEF, Liberty and SPEF per corner, netlist and SDC |
| `make signoff` | `make`, then the full sign-off of the partition and the top, then our own checks on the final databases |
| `make <stage>-<level>` | one level up to a stage: `synth`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `views` |
| `make own-checks` | target checks, scan shift and capture simulations and four-state simulations on the final databases |
| `make flat` | flat timing of the whole cluster in OpenSTA from both levels' views, every mode at SS and FF (about 30 minutes) |
| `make bumps` | the bump feed points for the top's IR analysis, from its power grid |
| `make picture` | the layout pictures in `runs/` |
| `make vectors` | testbench vectors from the model, in `build/vectors` |

`build/` is a scratch folder; every result is rebuilt from the committed
files, and a stage reruns when the content of its inputs changes. A full
build takes about 1.5 hours at 8 threads, most of it in detailed routing.

## Documents

- `doc/specification.rst`: function, arithmetic, cycle timing, registers, clocks and resets
- `doc/interface.rst`: ports of the cluster and of a partition
- `doc/plan.rst`: floorplan, clocking, power, port budgets and their derivation
- `doc/integration.rst`: what the cluster needs from the chip around it
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/verification.rst`: the testbench, its runs and its known weaknesses
- `model/README.rst`: the reference model and the test cases
- `runs/runs.rst`: the table of runs and their records

## Open items

Each sign-off miss stands in `signoff/pending` with its figure and cause.

- Gate-level simulation fails at both levels from a random power-up state:
  core-domain reset synchronizers whose asynchronous reset is already low
  at time zero see no edge while the PLL holds the core clock, so in
  simulation they keep their power-up values. Silicon resets by level. The
  cause was found by reading the RTL, not confirmed in a waveform.
- The top's static IR drop is above its 1.5% share; the next step is an M8
  and M9 mesh over the partitions (run T3).
- 13 stream pins at the top exceed the 320 ps slew limit at SS (worst
  443.5 ps), and 11 ring-clock pins exceed the 60 ps clock slew limit at TT
  (97.5 ps) (run T4).
- Flat timing: the core-domain port registers of the south partitions are
  clocked about 56 ps after those of the north ones, 48.3 ps off the mean
  against 30 ps; in the shift mode OpenSTA leaves the 7,344 registers behind
  clock gates untimed (run F1).
- `make signoff` has not been run from a clean checkout. The final
  databases were built stage by stage. After edits that cannot change a
  stage's output (the code of a check, or a branch that only the other
  level takes), the build's content hashes were brought up to date by hand
  instead of rerunning the stage; the partition views written after the
  last such step were compared byte for byte with the ones the top was
  built on, and were equal.
- Not run on the final databases: the scan capture simulations (run on the
  placed ones) and the flat run's bad inputs (run on earlier views).
- Known weaknesses of the bench: mutant survivors 8 and 90
  (`doc/verification.rst`); the top's capture simulation takes about six
  minutes and stays out of CI.
