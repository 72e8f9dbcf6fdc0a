# Crocodileclip-EC

Crocodileclip-EC is the frequency-domain echo-canceller cluster of a
full-duplex DOCSIS node PHY. It removes the downstream echo from the
upstream receive bins of four 96 MHz OFDMA channels, one bin per cycle per
channel at 1.0 GHz. It is built in ASAP7 as four mirrored copies of one
hardened partition (`ec_partition`, one channel each, with four 256x64
coefficient SRAMs and one 128x64 statistics SRAM) on a shared spine
(`ec_cluster`) that holds the block selector, the stream stations, the root
of the register ring and the PLL.

![Placed cluster](runs/ec_cluster.png)

The design is **not signed off**. The flow currently ends at detailed
placement of both levels; clock trees, routing, GDS and the full sign-off
run come next. The table gives the targets and what has been measured so
far, each with its run (see `runs/runs.rst`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.000 ns, 30 ps uncertainty | placed, ideal clocks: partition +15.2 ps, top +88.3 ps, TNS 0 | P1, T1 |
| hold at FF | 8 ps uncertainty | not measured (no clock tree yet) | |
| latency, rx pins to out pins | at most 10 cycles | 8 cycles | B2 |
| throughput | 2,048 cycles per burst | 2,048 | B2 |
| cells, partition | estimate 24,000 (limit key 48,000) | 24,906 at synthesis | S2 |
| cells, top | estimate 10,000 (limit key 20,000) | 7,757 at synthesis, K = 16 | S2 |
| partition utilization | 56% routed | 46.9% placed (window 45 to 53% for 56 to 57% routed) | P1 |
| channels between partitions | at most 8 um | 4.32 um (north-south gap on each side) | T1 |
| SLVT share | at most 28% of cells | partition 10.5%, top 0% (placed) | P1, T1 |
| layers | partition M1-M6, top M1-M7 | held by the target check | P1, T1 |
| static IR per rail | 0.5% partition, 1.5% top, PLL rail included | not measured yet | |
| PLL keep-out | no cell, row or core grid in 10 um | no instance or row inside, core straps cut back (placed) | T1 |
| PLL clock transition at first load | at most 30 ps | about 11.5 ps at SS, an estimate from placement without extraction | T1 |
| bench, coverage, mutants | sign-off bars | 12 of 12 runs pass; coverage and mutants pass (48 of 50 caught) | B2 |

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
platform, OpenROAD, Yosys with `read_slang`, Verilator, KLayout (for the
pictures) and Python 3.11 with NumPy. No other package is fetched.

## Test command

CI runs `.ci/run`, which runs this command from a clean checkout:

    make ci

On a clean checkout it takes about 10 minutes on this machine (9 min 52 s
in the last run). It writes the
vectors, runs `signoff` on the function checks (lock,
design, bench, coverage, mutants), takes both levels through detailed
placement, runs the placement gate, the floorplan and scan target check,
the four-state reset simulation and the partition's scan shift simulation
(each also shown failing on a bad input), and runs `signoff --early` on
both placed levels.

## Building

| target | result |
|---|---|
| `make vectors` | testbench vectors from the model, in `build/vectors` |
| `make place-ec_partition`, `make place-ec_cluster` | placed databases in `build/<level>/` |
| `make abstract-ec_partition` | the partition's LEF and timing views for the top |
| `make picture` | the layout pictures in `runs/` |
| `make check-targets`, `make gate-ec_partition` | our own placement checks |
| `make cts`, `route`, `views`, `signoff` | not written yet; they stop with a message |

`build/` is a scratch folder; every result is rebuilt from the committed
files, and a stage reruns when the content of its inputs changes.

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

- RTL freeze is not declared yet.
- Clock trees, routing, fill, GDS, the partition's final views, the full
  sign-off at both levels and flat timing across the levels are not done.
- Our own scan shift simulation covers the partition's three chains and
  the four-state reset simulation covers `rst_n`; the top's 14 chains, the
  other resets in four-state simulation, and the SLVT, keep-out, PLL
  supply, PLL transition, skew and insertion delay scripts on routed
  databases are not written yet.
- The top's flow check reports 22 endpoints without a constraint (the
  forwarded clock outputs and partition pins seen through the timing view)
  and 8 slew violations before the tree; `signoff --early` passes
  `constrained` on the same database.
