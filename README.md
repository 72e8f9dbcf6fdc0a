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

The picture is drawn from the merged GDS of run R10 (`make picture`): SRAMs in blue, the PLL in orange inside its keep-out (red), placed logic in green over the rows, with the spine between the partition pairs.

**Release 1.4** is commit `0ec027c`, on the databases of run R10. It
mends three faults of release 1.3: a read right after a counter clear
returned the count from before the clear, a complete selection that had
missed its burst was cleared by the next selection before any burst used
it, and the flat-timing check passed with timing misses. The testbench has
runs for the first two (`counter_clear`, and the selection runs of the
`late` case), which fail on the RTL of release 1.3. Flat timing now fails
on any miss. The minimum of `rst_n` is 120 ns. The partition's clock tree
has leaf clusters of 20 um instead of 40 um, which takes its port
registers within 14.6 ps of the register mean. The RTL, tests and runs
are recorded in `runs/r9_clean_run.rst`.

R10 built both levels in one clone, every stage from synthesis on: the
partition to its views at `a42b844`, whose build inputs are those of
`1077163`, and the rest at `1077163`. The partition was signed
off by `make signoff` (with `--record`), the top by the same command's
sign-off run started by hand, and the own checks by `make own-checks`:

    SIGNOFF PASS ec_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ec_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and with `signoff run --release` at `0ec027c`:

    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`signoff/pending` is empty. The table gives each target with R10's
figure.

| target | limit | measured (R10) |
|---|---|---|
| core clock, setup at SS | 1.000 ns, 30 ps uncertainty | partition +18.2 ps, top +64.9 ps (func); shift and capture +326.2 and +95.3 ps |
| hold at FF | 8 ps uncertainty | partition +4.5 ps, top +3.3 ps (shift and capture, from `rx2_data[22]` to its station register; func +9.2 ps) |
| flat timing across both levels | closed, every register timed | setup +18.5 ps at SS (func), +81.2 ps (shift/capture), hold +7.2 ps at FF, 0 untimed in every mode and corner; every miss fails its session |
| port-register skew | 30 ps (flat), 5% of the period (level) | flat 20.7 ps SS, 22.2 ps FF; partition 14.6 ps, top 21.8 ps |
| latency, rx pins to out pins | at most 10 cycles | 8 cycles |
| throughput | 2,048 cycles per burst | 2,048 |
| cells | estimates 24,000 and 10,000 | partition 25,369 at synthesis, 25,705 routed; top 7,818 at synthesis, 9,162 routed |
| partition utilization | 56% | 56.68% routed (plan's definition) |
| channels between partitions | at most 8 um | 4.32 um |
| SLVT share | at most 28% of cells | partition 11.5%, top 0.0% (4 of 9,162) |
| layers | partition M1-M6, top M1-M7 | held (sign-off routing, target check) |
| static IR per rail | 0.5% partition, 1.5% top | partition 0.22% VDD, 0.22% VSS; top 0.78% VDD, 0.66% VSS, 0.35% VDD_PLL, 0.45% VSS_PLL |
| power at TT | none | partition 26.6 mW, cluster 112.2 mW |
| DRC and LVS | clean | 0 markers and clean at both levels |
| PLL keep-out | no cell, no other net, own supply | 0 cells, 0 rows, 0 shapes of other nets, supply only on the PLL and its own straps and feed points (target check) |
| PLL clock transition at first load | at most 30 ps | 18.6 ps SS, 13.3 ps FF (flat timing's check; `make pll-evidence` was not run on R10) |
| clock-pin slew at TT | at most 60 ps | partition 30.3 ps, top 29.8 ps |
| signal slew at SS | at most 320 ps | partition 261.9 ps, top 256.6 ps |
| gate-level simulation | every run from four starts | 24 of 24 at the partition, 24 of 24 at the top |
| bench, coverage, mutants | sign-off bars | pass at both levels |
| die outline | at most 9,875 and 61,113 um2 | partition 87.912 x 112.32 um, cluster 248.184 x 246.24 um |

Releases 1.0 to 1.3 are recorded in `runs/release_1_0.rst` to
`runs/release_1_3.rst`. RTL freeze was declared at commit `3b1bc9b`; the
RTL changes since then are the clock switch and core reset rework, the PLL
gate's qualifier, the ring node's read fix, the counter-clear fix and the
selection swap, each with its reason in its commit message.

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

On a clean checkout it takes 10 to 19 minutes (10 min 30 s
in a clean clone at `5c4e847`, release 1.1, 10 min 17 s at `742f0c0`, the commit that records release 1.2, 10 min 32 s at `dcfa8a2`, the commit that records release 1.3, 13 min 7 s at `5065c58` on a machine shared with other runs, 18 min 45 s at `1077163`, beside a partition sign-off and the top's routing, where it passed, and 17 min 16 s at `15b18d2`, alone on a later machine). It writes the vectors, runs `signoff` on the function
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
files, and a stage reruns when the content of its inputs changes. Each
level builds at a pinned thread count, 6 for the partition and 12 for the
top, those of run R10: builds at the same count have repeated (R4 to R6
byte for byte, R11 in every sign-off figure), and a parallel placer or
router need not choose the same at another count, which was not tried.
`THREADS=<n>` sets both levels to n and builds databases that were not
signed off. Under `make -j2 signoff` the own
checks run one after another in one of make's two job slots (make prints
that it resets its job server for them), and the top's sign-off takes the
other slot once the partition's is done. The bad inputs of the own checks
print FAIL lines of their own; a line `bad input <check>: ...` opens each
and `bad input <check>: failed as it must` closes it, and `own checks PASS`
ends the whole. A full
build took about 80 minutes at 12 threads in run R1 (partition 32, top 45), most of it in detailed routing; a whole `make -j2 signoff THREADS=12 SIGNOFF_THREADS=3`, sign-off and own checks included, took 1 h 56 min in R5 and 2 h 20 min in R6, which had the release runs beside it for its last hour. A plain `make -j2 signoff` from a clean clone, at the pinned thread counts, took 2 h 34 min in R11 and exited 0.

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

- The fix stage's second pin-balance round ran for the first time in a
  signed-off build (R10): the first round left the four partition clock
  pins from 214.8 to 228.2 ps at SS, and the second brought three of them
  to 221.7 to 223.8 ps, while `u_part3`'s stayed at 229.7 ps because its
  sink buffer was already the largest. The flat port-register skew came
  to 20.7 ps at SS and 22.2 ps at FF. A balance over both corners was not
  built.
- The partition's worst hold at FF is +4.5 ps at its own sign-off and
  +7.2 ps in flat timing; the block keeps 10 ps of hold margin in its
  flow, and sign-off reads less.
- R10's databases were not kept, so whether R11 (`make -j2 signoff` from a
  clean clone at `2a9aa4e`, at R10's thread counts) repeats them byte for
  byte was not checked; every sign-off figure and flat-timing line of R11
  equals R10's (`runs/r11_clean_run.rst`). The build with 40 um clusters
  on the same RTL was stopped before its views (`runs/r9_clean_run.rst`).
- The tree stage's mirroring runs in a session of its own, where it chose
  the same in 16 of 16 sessions and the builds R5 and R6 repeated R4; why
  it chose differently inside the stage's own session was not found, and
  other OpenROAD steps may hold choices of the same kind that these runs
  did not meet (`runs/r6_clean_run.rst`).
- Review finding F5 (low, found on R2): the PLL branch's qualifier is
  cleared by the PLL reset pin, which carries `rst_n` unsynchronized. It is
  accepted with a crossing entry and its reason; a synchronized clear was
  not built.
- The partition's RTL, simulated at the top from random start states,
  failed at the first core edge in an earlier bench, since its reset
  synchronizers got no reset edge at time zero in Verilator. Sign-off
  simulates the partition from its netlist there. The testbench drops both
  resets 1 ps into each run, which gives that edge, but the partition's RTL
  at the top was not simulated again.
- Known weaknesses of the bench (`doc/verification.rst`): mutant survivor
  90; the `counter_clear` run's overrun case rests on one phase at a
  multiplier of 1, and the bound for the first counts after a clear is not
  measured; the branches that read `long_bursts` and `late_selections`
  while their copies wait after a clear are not reached; the top's capture
  simulation takes about six minutes and stays out of CI.
- `make pll-evidence` and `make handoff` were not run on R10, and the
  committed port-slack table is still R4's (`runs/r4_port_slack.rst`;
  `make port-slack` ran on R10 among the own checks, into `build/`).
