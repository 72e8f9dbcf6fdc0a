R3: clean build with the partition pins balanced after routing
==============================================================

R3 is the build that closes the two flat-timing misses of run R2
(``runs/r2_clean_run.rst``): the port registers of ``u_part0`` 32.8 ps
after the flat mean at SS, and a clock buffer that the top's fix stage left
without a load. It was started as ``make -j2 signoff THREADS=12
SIGNOFF_THREADS=3`` in a fresh clone with an empty ``build/`` at
``4264398``. One miss stopped it on the way; it was fixed at its cause in
the top's fix stage, and make took the top up again from that stage. No RTL
changed after R2.

Fix stage before R3
-------------------

Beside the clean build, the changed fix stage was tried on R2's own
databases (its ECO database, in a copy of R2's build folder; run R3t of
the runs table), with flat timing of the result in every mode at SS and
FF:

- The partitions' ``core_clk`` pins, which routing had moved 13.2 ps apart
  (204.5 to 217.7 ps at SS), came within 2.9 ps (216.4 to 219.3 ps) after
  ``u_part1``'s sink buffer went from BUFx12f to BUFx8 and ``u_part2``'s
  got a BUFx4f after it.
- The load-less buffer ``clkbuf_branch_leaf_1`` was removed, and every
  driver was annotated.
- Flat timing passed in all six sessions: port-register skew 29.7 ps at SS
  and 26.1 ps at FF, setup +17.5 ps at SS, hold +2.6 ps at FF, 0 untimed
  registers.

A second version balanced the pins on their arrival plus 0.15 times their
slew, since a slower edge at a partition pin also delays the registers
behind it (the partition's view gives a scalar insertion). On the same
database it gave 29.2 ps at SS but 28.9 ps at FF, where ``u_part0`` and
``u_part3`` came out 10 to 14 ps after ``u_part1`` and ``u_part2``; it was
not taken, and the first version stands.

Partition
---------

The partition's databases came out byte for byte equal to R2's (and so to
R1's) up to ``16_final.odb``, and so did its Liberty views, LEF and
netlist (compared with ``cmp``); its SPEF differs in the date line only.
Its sign-off passed in the clean build::

    SIGNOFF PASS ec_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are R1's: setup +16.9 ps (func, SS), hold +6.4 ps (FF), 24,634
cells at synthesis, 25,448 placed, 26.6 mW at TT, IR drop 0.28% VDD and
0.22% VSS, port
skew 26.8 ps, clock-pin slew 33.7 ps at TT, 0 DRC markers.

The top's tree stage did not come out equal to R2's from the same inputs
and thread count (hold after its repair 5.2 ps against R2's 5.1 ps, and
after the ECO's global-route repair 12,196 cells against 12,195), so R3's
top is a database of its own from that stage on.

Miss on the way
---------------

==========  ==========================================  ==========================================  ==========
stage       miss                                        cause and fix                               commit
==========  ==========================================  ==========================================  ==========
top         ``slack``: hold -1.9 ps at FF in shift and  the fix stage checks hold at SS alone, and  ``eb2ec58``
sign-off    capture, ``ref3_data[16]`` into             its moves shift the arrivals that the
            ``g_channel[3].u_ref_station``              ECO's hold repair saw at FF (the same
            ``.out_data[16]``, a register that was      path had +2.5 ps in R2); after its first
            not moved                                   routing the stage now reads the saved
                                                        level at FF, one session a mode, and gives
                                                        each endpoint within 5 ps there a delay
                                                        cell, synchronizer stages aside
==========  ==========================================  ==========================================  ==========

The first top sign-off (``-j 3`` in the clean build) was stopped after its
``slack`` check had failed; ``equiv``, ``lvs``, ``routing``,
``crossings``, ``parasitics``, ``electrical`` and ``corners`` had passed by
then. The flat run of func on that first database (SS and FF) had passed,
with a port-register skew of 28.5 ps at SS and 24.5 ps at FF.

Top fix stage
-------------

From ``build/ec_cluster/reports/fix.rpt`` of the second pass, at SS on the
extracted level::

    port registers of core_clk at SS: 426, mean 416.5 ps, 385.8 to 426.5 ps, tolerance 15.0 ps
    47 port registers more than 15.0 ps before the mean, moved
    partition pins core_clk at SS: 203.8 to 211.4 ps, tolerance 2.0 ps
    u_part2/core_clk   203.8 ps, sink buffer BUFx8 -> BUFx6f, then BUFx6f, 211.5 ps predicted (goal 211.4 ps)
    u_part3/core_clk   209.1 ps, sink buffer BUFx12f -> BUFx6f, 212.5 ps predicted (goal 211.4 ps)
    1 tree buffers left without a load, removed: clkbuf_branch_leaf_1 (clknet_branch_leaf_1)
    router markers after routing with seed 1: 0
    after: mean 420.7 ps, 402.5 to 433.8 ps, worst 18.2 ps off the mean
    u_part0/core_clk   211.4 ->   209.9 ps
    u_part1/core_clk   210.1 ->   210.0 ps
    u_part2/core_clk   203.8 ->   212.8 ps
    u_part3/core_clk   209.1 ->   212.5 ps
    1 moved registers within 10.0 ps of a hold miss at SS, extracted
    4 endpoints within 5.0 ps of a hold miss at FF in func, shift, capture, extracted
    u_core_reset.second_stage/D                  hold 3.2 ps FF, a synchronizer stage, left as it is
    g_channel[3].u_ref_station.out_data[1]/D     hold -2.0 ps SS, -3.0 ps FF, HB2xp67, extracted after: 35.8 ps SS, over 5 ps FF
    g_channel[3].u_ref_station.out_data[16]/D    hold 47.1 ps SS, -0.1 ps FF, HB1xp67, extracted after: 65.9 ps SS, over 5 ps FF
    g_channel[3].u_ref_station.out_data[19]/D    hold 53.3 ps SS, 3.6 ps FF, HB1xp67, extracted after: 80.0 ps SS, over 5 ps FF
    3 delay cells added; router markers after routing again with seed 1: 0

(Cell names shortened; the report gives the full register names.) The
stage's FF sessions time the level through OpenROAD's extraction. Run by
hand on the first pass's final database (shift, FF), such a session read
+0.3 ps on ``out_data[16]`` where sign-off read -1.9 ps, 2.2 ps more, which
the 5 ps margin covers.

Top sign-off
------------

make took the top up again from its fix stage at ``eb2ec58`` (``make
views-ec_cluster THREADS=12``; the partition's views and every top stage
before the fix were unchanged). The top's sign-off then ran as the
Makefile runs it, ``signoff run signoff/ec_cluster.toml`` (at ``-j 8``)::

    SIGNOFF PASS ec_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Worst slack by mode from its ``report.json``, in ps (the partition's are
R1's and are in ``runs/r1_clean_run.rst``):

=================  ==========  ==========  ==========  ==========
top, mode          setup SS    setup FF    hold SS     hold FF
=================  ==========  ==========  ==========  ==========
func               +79.1       +300.8      +25.8       +3.2
shift              +68.6       +299.2      +24.0       +3.2
capture            +68.6       +299.2      +24.0       +3.2
=================  ==========  ==========  ==========  ==========

The worst hold at FF in every mode is the core reset synchronizer's
first stage into its second. Other figures of the top: 7,818 cells at
synthesis, 9,125 placed, cell area 1,309.9 um2, 112.2 mW at TT, IR drop
0.78% VDD, 0.62% VSS, 0.35% VDD_PLL and 0.45% VSS_PLL, 0 DRC markers, LVS
clean, clock-pin slew 35.9 ps at TT, port skew 24.1 ps at SS, worst signal
slew 254.9 ps at SS, gate-level simulation 24 of 24. The ``record`` check
passed against ``runs/signoff.csv``, which R2's top wrote.

Own checks and flat timing
--------------------------

Our own checks ran on R3's final databases, in the clean build's clone at
``eb2ec58``, as ``make own-checks`` lists them (the partition's parts
while the top's fix stage ran, the top's after it): the target checks of
both levels and their bad inputs, the scan shift and capture simulations
of both levels and their bad inputs, the four-state simulations and their
bad inputs, and flat timing with its bad inputs (``make flat
FLAT_RUN_NAME=R3``, then ``make flat-fault``). Every one passed, and each
bad input failed as it should. From the target checks: partition
utilisation 56.07%, SLVT share 10.0% in the partition and 0.0% at the top
(2 of 9,125 cells), channels 4.32 um, keep-out with 0 cells, 0 rows, 0 core
supply shapes and 0 shapes of other nets, and the PLL supply on 0 other
pins with 0 misplaced feed points.

Flat timing, all six sessions passed (``runs/r3_worst_paths.rst``)::

    func     SS, setup 17.5 ps, hold 24.6 ps, untimed registers 0, port skew 28.5 ps on core_clk PASS, PLL 14.0 ps, PASS
    func     FF, setup 300.8 ps, hold 3.2 ps, untimed registers 0, port skew 24.5 ps on core_clk PASS, PLL 9.2 ps, PASS
    shift    SS, setup 20.4 ps, hold 24.6 ps, untimed registers 0, port skew 28.5 ps on test_clk PASS, PLL 14.0 ps, PASS
    shift    FF, setup 299.2 ps, hold 3.2 ps, untimed registers 0, port skew 24.5 ps on test_clk PASS, PLL 9.2 ps, PASS
    capture  SS, setup 20.4 ps, hold 22.2 ps, untimed registers 0, port skew 28.5 ps on test_clk PASS, PLL 14.0 ps, PASS
    capture  FF, setup 299.2 ps, hold 2.0 ps, untimed registers 0, port skew 24.5 ps on test_clk PASS, PLL 9.2 ps, PASS

(TNS, recovery and removal left out of these lines; every TNS is 0.) By
group at func SS, the port registers' mean arrivals were 421.8 ps (top),
420.9, 419.0, 423.2 and 423.7 ps (``u_part0`` to ``u_part3``), against
415.4 to 429.0 ps for the partitions in R2. The worst register, 28.5 ps after the mean, is in
``u_part3``; in the partition alone its port registers reach 26.8 ps after
its own mean, so most of the skew is the partition's. At FF the partitions
come 7.4 ps apart (249.7 to 257.1 ps), since the fix stage balances at SS
only.
