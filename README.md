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

The picture is drawn from the merged GDS of run T4 (`make picture`): SRAMs in blue, the PLL in orange inside its keep-out (red), placed logic in green over the rows, with the spine between the partition pairs.

The design is **not signed off**. Both levels were routed, filled and
streamed to GDS, and had the full sign-off, in runs P3 and T4 of the first
pass. Since then the core clock comes from a glitch-free switch that runs
the core on the PLL reference until lock (the fix for the gate-level
simulation misses), the top's grid and clock tree were redesigned (runs I1
and T5), flat timing times every register (F2), and the stream ports are
timed against the forwarded clocks at the cluster's pins. The clean
`make signoff` run that rebuilds both levels with all of this (run R1) was
started three times and did not finish in this session. Its first pass
took the partition through its full sign-off, where every check passed but
gate-level simulation from random start states. That led to the PLL
branch's clock gate needing lock, and a CI run then led to the partition's
width being held at its frozen outline (`runs/r1_clean_run.rst`). The table
gives each target with the last figure measured and its run (see
`runs/runs.rst`). RTL freeze was declared at commit `3b1bc9b`; the RTL
changes since then are the clock switch and core reset rework and the ring
node's read fix, each with its reason in its commit message.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.000 ns, 30 ps uncertainty | partition +15.8 ps (sign-off, worst mode); top +64.7 ps before the switch, +43.0 ps with it (timing group only) | R1 first pass, T4, W1 |
| hold at FF | 8 ps uncertainty | partition +4.2 ps; top +11.8 ps before the switch, -4.1 ps in the test modes with it, since repaired in the flow | R1 first pass, T4, W1 |
| flat timing across both levels | closed | setup +14.2 ps at SS, hold +1.6 ps at FF, every register timed; port-register skew 48.3 ps against 30 ps | F2 |
| latency, rx pins to out pins | at most 10 cycles | 8 cycles | bench at `bbca3c7` |
| throughput | 2,048 cycles per burst | 2,048 | bench at `bbca3c7` |
| cells | estimates 24,000 and 10,000 | partition 24,906 at synthesis, 25,552 routed; top 7,757 at synthesis, 8,654 routed | S2, P3 |
| partition utilization | 56% | 56.16% routed (plan's definition) | P3 |
| channels between partitions | at most 8 um | 4.32 um | T4 |
| SLVT share | at most 28% of cells | partition 10.4%, top 0.0% | P3, T4 |
| layers | partition M1-M6, top M1-M7 | held by the target check and sign-off routing | P3, T4 |
| static IR per rail | 0.5% partition, 1.5% top | partition 0.25%; top 0.78% VDD, 0.62% VSS, 0.35% and 0.45% on the PLL pair (IR alone, new grid on T4's netlist) | R1 first pass, I1 |
| DRC and LVS | clean | partition 0 and clean; top 0 and clean before the switch | R1 first pass, T4 |
| PLL keep-out | no cell, no other net, own supply | 0 cells, 0 shapes of other nets, supply only on the PLL and its two bumps | T4 (PLL evidence) |
| PLL clock transition at first load | at most 30 ps | 8.75 ps SS, 6.05 ps TT, 4.88 ps FF | T4 (PLL evidence) |
| clock-pin slew at TT | at most 60 ps | ring clock 23.0 ps | T5 |
| stream slew at SS | at most 320 ps | 256.3 ps | T5 |
| bench, coverage, mutants | sign-off bars | 12 of 12 runs; lines 99.7%, branches 99.4%; 30 of 30 and 19 of 20 mutants | bench at `bbca3c7` |
| die outline | at most 9,875 and 61,113 um2 | partition 87.912 x 112.32 um, cluster 248.184 x 246.24 um | P3, T4 |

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
| `make picture` | the layout pictures in `runs/`, the cluster's from its merged GDS |
| `make handoff` | the hand-off package in `build/handoff/` with its manifest (`HANDOFF_RUN` names the run) |
| `make pll-evidence` | the PLL's keep-out, supply and clock-transition reports in `build/pll_evidence/` |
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

Each open sign-off item stands in `signoff/pending` with its last figure.

- Run R1 (`make signoff` from a clean checkout) is the closing run and did
  not finish. Until it does, the figures above come from the runs named
  beside them, several of them on the previous session's databases.
- Gate-level simulation: the partition failed 22 of 24 runs from a random
  start in R1's first pass, and passed 24 of 24 with the fix on the same
  netlists. The top's own gate-level simulation has not been run with it.
- The top's flat port-register skew (48.3 ps in F2; 40.2 ps at SS in T5's
  own flat check) is above 30 ps. T5 brought the partitions to within
  17 ps of the top, and the rest is the spread of the top's own port
  registers.
- T5's final database had one router marker at the PLL keep-out's corner
  (an M2 spacing to the keep-out's obstruction), on a net that the 70 um
  wire limit buffered there.
- The third review of the clock switch was not held: the lock term on the
  PLL branch's clock gate came after the second review.
- Known weaknesses of the bench: mutant survivor 90
  (`doc/verification.rst`); the top's capture simulation takes about six
  minutes and stays out of CI.
