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

The picture is drawn from the merged GDS of run R6 (`make picture`): SRAMs in blue, the PLL in orange inside its keep-out (red), placed logic in green over the rows, with the spine between the partition pairs.

**Release 1.3** is commit `6cf32ff`. Both levels are signed off on the
databases of run R6, one `make -j2 signoff THREADS=12 SIGNOFF_THREADS=3`
from a clean checkout with an empty `build/`, which ran from synthesis to
the last own check without a stop:

    SIGNOFF PASS ec_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ec_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and again with `signoff run --release` at `6cf32ff`:

    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`signoff/pending` is empty. Release 1.3 has the RTL and constraints of
releases 1.1 and 1.2. Its flow takes the tree stage's mirroring into a
session of its own, since in the stage's own session it chose differently
from run to run, and its fix stage balances the partition clock pins a
second time where the first round leaves them apart. R6's databases of
both levels, from synthesis to `16_final.odb`, and its views are equal
byte for byte to those of run R4 (release 1.2) and of run R5 (a clean
build at `9b281f9`), so every figure below is the same in all three; the
SPEF and GDS differ only in their date fields. The table gives each target with
R6's figure; the records are `runs/r6_clean_run.rst` and
`runs/release_1_3.rst`, and `runs/release_1_2.rst`, `runs/release_1_1.rst`
and `runs/release_1_0.rst` keep the earlier releases. RTL freeze was
declared at commit `3b1bc9b`; the RTL changes since then are the clock
switch and core reset rework, the PLL gate's qualifier and the ring node's
read fix, each with its reason in its commit message.

| target | limit | measured (R6) |
|---|---|---|
| core clock, setup at SS | 1.000 ns, 30 ps uncertainty | partition +16.9 ps, top +90.0 ps (func); shift and capture +441.1 and +75.1 ps |
| hold at FF | 8 ps uncertainty | partition +6.4 ps, top +2.6 ps (every mode, the core reset synchronizer's two stages) |
| flat timing across both levels | closed, every register timed | setup +17.5 ps at SS, hold +2.6 ps at FF, 0 untimed in every mode and corner |
| port-register skew | 30 ps (flat), 5% of the period (level) | flat 29.4 ps SS, 26.0 ps FF; partition 26.8 ps, top 22.2 ps |
| latency, rx pins to out pins | at most 10 cycles | 8 cycles |
| throughput | 2,048 cycles per burst | 2,048 |
| cells | estimates 24,000 and 10,000 | partition 24,634 at synthesis, 25,448 routed; top 7,818 at synthesis, 9,155 routed |
| partition utilization | 56% | 56.07% routed (plan's definition) |
| channels between partitions | at most 8 um | 4.32 um |
| SLVT share | at most 28% of cells | partition 10.0%, top 0.0% (2 of 9,155) |
| layers | partition M1-M6, top M1-M7 | held (sign-off routing, target check) |
| static IR per rail | 0.5% partition, 1.5% top | partition 0.28% VDD, 0.22% VSS; top 0.78% VDD, 0.62% VSS, 0.35% VDD_PLL, 0.45% VSS_PLL |
| power at TT | none | partition 26.6 mW, cluster 112.2 mW |
| DRC and LVS | clean | 0 markers and clean at both levels |
| PLL keep-out | no cell, no other net, own supply | 0 cells, 0 rows, 0 shapes of other nets, supply only on the PLL and its own straps and bumps |
| PLL clock transition at first load | at most 30 ps | 13.9 ps SS, 10.5 ps TT, 9.2 ps FF (`make pll-evidence`, `runs/pll_evidence.rst`) |
| clock-pin slew at TT | at most 60 ps | partition 33.7 ps, top 31.9 ps |
| signal slew at SS | at most 320 ps | partition 302.7 ps, top 247.9 ps |
| gate-level simulation | every run from four starts | 24 of 24 at each level |
| bench, coverage, mutants | sign-off bars | pass at both levels |
| die outline | at most 9,875 and 61,113 um2 | partition 87.912 x 112.32 um, cluster 248.184 x 246.24 um |

The commits after the release leave its databases as they are. The
testbench now starts both resets high and drops them 1 ps into each run
(`271afc8`), because with the resets low from time zero Verilator applied
no asynchronous clear, and a partition netlist of run R7 failed its
gate-level simulation from one start state for that reason. `make flat`
passes its run name to the excerpt script quoted (`112507b`); from
`dcfa8a2` to `aaa09b7` its default name broke the excerpt step, so a clean
`make signoff` at those commits ended with an error after the flat summary.
A partition tree with leaf clusters of 20 um instead of 40 um (runs R7
and R8) brought the flat port-register skew from 29.4 to 20.8 ps, but the
routed partition's utilization fell to 55.92%, under the 56% target, and
`5065c58` reverts it. The head builds R6's databases; its sign-off and own
checks on a copy of R6's build folder (run H1) gave:

    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and every own check passed (`runs/r8_clean_run.rst`).

The partition's databases have come out byte for byte the same in every
clean build since R1. The top's came out the same in R4, R5 and R6; a
rebuild of R4's top before the mirroring change (R4b) differed from its
tree stage on, which the change takes out (`runs/r6_clean_run.rst`).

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

On a clean checkout it takes about 10 minutes on this machine (10 min 30 s
in a clean clone at `5c4e847`, release 1.1, 10 min 17 s at `742f0c0`, the commit that records release 1.2, 10 min 32 s at `dcfa8a2`, the commit that records release 1.3, and 13 min 7 s at `5065c58` on a machine shared with other runs, where it passed). It writes the vectors, runs `signoff` on the function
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
| `make flat` | flat timing of the whole cluster in OpenSTA from both levels' views, every mode at SS and FF (about 30 minutes); its excerpt goes to `build/flat/worst_paths.rst`, or to a record named by `FLAT_EXCERPT` and `FLAT_RUN_NAME` |
| `make port-slack` | flat slack through each partition instance's port groups beside the budgets, from both levels' views (`PORT_SLACK_OUT` names the table; the committed one is `runs/r4_port_slack.rst`) |
| `make bumps` | the bump feed points for the top's IR analysis, from its power grid |
| `make picture` | the layout pictures in `runs/`, the cluster's from its merged GDS |
| `make handoff` | the hand-off package in `build/handoff/` with its manifest (`HANDOFF_RUN` names the run) |
| `make pll-evidence` | the PLL's keep-out, supply and clock-transition reports in `build/pll_evidence/` |
| `make vectors` | testbench vectors from the model, in `build/vectors` |

`build/` is a scratch folder; every result is rebuilt from the committed
files, and a stage reruns when the content of its inputs changes. A full
build took about 80 minutes at 12 threads in run R1 (partition 32, top 45), most of it in detailed routing; a whole `make -j2 signoff THREADS=12 SIGNOFF_THREADS=3`, sign-off and own checks included, took 1 h 56 min in R5 and 2 h 20 min in R6, which had the release runs beside it for its last hour.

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

- Thin margins in the release (R6, as R4). The flat port-register skew is
  29.4 ps at SS against 30 ps (R3: 28.5 ps); most of it is the partition's
  own: its port registers sit up to 26.8 ps after its mean, and the mean
  that the skew counts from is over every register of the clock, most of
  them inside the partitions, so the top's balance of the partition pins
  cannot take that share out. The top's fix stage balances the four
  partition clock pins at SS only, and at FF their port registers come
  out 8.9 ps apart (26.0 ps flat). A partition tree with leaf clusters of
  20 um brings its port registers within 17.3 ps of its mean and the flat
  skew to 20.8 ps (runs R7 and R8), but its routed utilization is 55.92%,
  under the 56% target, since it needs fewer hold buffers; it was not
  taken. A balance over both corners was not built. The top's worst hold
  at FF is +2.6 ps, and so is the flat one, between the two stages of the
  core reset synchronizer, which the fix stage leaves without a delay cell.
- The fix stage's second pin-balance round is signed off only where it
  does nothing. In R5 and R6 the first round left the pins within 2.0 ps,
  so the second changed nothing. Where the first round misses, it has
  been tried on one database only: on R4b's (a rebuild of R4's top before
  the mirroring change, which differed from its tree stage on and missed
  the flat skew at 33.6 ps), the round brought the pins within 1.2 ps and
  the flat skew to 27.9 ps at SS, every flat session passing (R4c2,
  `runs/r4_clean_run.rst`); that database was not signed off.
- The tree stage's mirroring now runs in a session of its own, where it
  chose the same in 16 of 16 sessions and the builds R5 and R6 repeated
  R4; why it chose differently inside the stage's own session was not
  found, and other OpenROAD steps may hold choices of the same kind that
  these runs did not meet (`runs/r6_clean_run.rst`).
- Review finding F5 (low, found on R2): the PLL branch's qualifier is
  cleared by the PLL reset pin, which carries `rst_n` unsynchronized. It is
  accepted with a crossing entry and its reason; a synchronized clear was
  not built.
- The partition's RTL, simulated at the top from random start states,
  failed at the first core edge, since its reset synchronizers got no reset
  edge at time zero in Verilator. Sign-off simulates the partition from its
  netlist there. The testbench now drops both resets 1 ps into each run,
  which gives that edge, but the partition's RTL at the top was not
  simulated again.
- Known weaknesses of the bench: mutant survivor 90
  (`doc/verification.rst`); the top's capture simulation takes about six
  minutes and stays out of CI.
