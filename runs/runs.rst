Runs
====

Each run that decided something has a record beside this table. Up to P1
and T1, slack is at SS with ideal clocks after detailed placement. From P2
on it is the sign-off's worst setup and hold over every mode and corner
where the run reached sign-off, and the flow's own figure at SS otherwise.
DRC counts the sign-off's markers, overflow the global router's.

====  ===========================  ================  ========  ========  =====  ========  =====  ==========
run   what                         stage reached     WNS ps    TNS ps    hold   overflow  DRC    area um2
====  ===========================  ================  ========  ========  =====  ========  =====  ==========
S1    synthesis, K = 24            synthesis         .         .         .      .         .      3110.5 / 1378.5
M1    model convergence study      model             .         .         .      .         .      .
B1    function sign-off, K = 24    bench, mutants    .         .         .      .         .      .
S2    synthesis, K = 16            synthesis         .         .         .      .         .      3110.5 / 1013.5
B2    function sign-off, K = 16    bench, mutants    .         .         .      .         .      .
P1    ec_partition placement       detailed place    +15.2     0.0       .      .         .      3357.4
T1    ec_cluster placement         detailed place    +88.3     0.0       .      .         .      1250.3
P2    partition tree, 1st outline  global route      -9.3      -11.9     +3.6   0         .      3531
P3    partition routed, ECO        sign-off          +19.0     0.0       +9.7   0         0      3474.9
T2    top route trial              detailed route    +21.8     0.0       +0.2   0         1      .
T3    top routed                   sign-off          +65.6     0.0       -2.3   0         0      .
T4    top after its ECO            sign-off          +64.7     0.0       +11.8  0         0      1232.4
F1    flat timing, both levels     flat sta          +14.2     0.0       +1.6   .         .      .
F2    flat, all registers timed    flat sta          +14.2     0.0       +1.6   .         .      .
I1    top grid, IR alone           sign-off ir       .         .         .      .         .      .
W1    top with the clock switch    sign-off timing   +43.0     0.0       -4.1   .         .      .
T5    top tree and stream repair   views             +55.7     0.0       +6.5   0         1      .
R1    clean make signoff           sign-off, flat    +16.9     0.0       +6.4   0         0      3469.3 / 1327.6
Rel   release 1.0 on R1            sign-off release  +16.9     0.0       +6.4   .         0      3469.3 / 1327.6
R2    PLL qualifier, flat fails    sign-off, flat    +16.9     0.0       +2.5   0         0      3469.3 / 1309.9
R3t   pin balance on R2's ECO db   flat sta          +17.5     0.0       +2.6   .         .      .
R3    clean make signoff           sign-off, flat    +16.9     0.0       +3.2   0         0      3469.3 / 1309.9
Rel2  release 1.1 on R3            sign-off release  +16.9     0.0       +3.2   .         0      3469.3 / 1309.9
R4    clean make signoff, 1 pass   sign-off, flat    +16.9     0.0       +2.6   0         0      3469.3 / 1311.8
R4b   R4's top built again         views, flat       +17.5     0.0       +3.5   0         .      .
R4c   2nd pin balance on R4b       views, flat       +17.5     0.0       +3.5   0         .      .
R4c2  2nd balance to pins' mean    views, flat       +17.5     0.0       +3.5   0         .      .
Rel3  release 1.2 on R4            sign-off release  +16.9     0.0       +2.6   .         0      3469.3 / 1311.8
R5    clean make signoff, = R4     sign-off, flat    +16.9     0.0       +2.6   0         0      3469.3 / 1311.8
R6    mirroring alone, = R4        sign-off, flat    +16.9     0.0       +2.6   0         0      3469.3 / 1311.8
Rel4  release 1.3 on R6            sign-off release  +16.9     0.0       +2.6   .         0      3469.3 / 1311.8
R7t   20 um leaf clusters, trial   partition tree    +7.5      0.0       +8.2   .         .      .
R7    20 um leaf clusters          partition s-off   +17.8     0.0       +5.4   0         0      3459.8 / .
R8    R7, bench fixed, util miss   sign-off          +17.8     0.0       +5.4   0         0      3459.8 / 1310.8
H1    head on R6's databases       sign-off, flat    +16.9     0.0       +2.6   .         0      3469.3 / 1311.8
P30t  30 um leaf clusters, trial   partition views   +13.1     0.0       +4.4   .         .      .
R9a   fixes 017b6c6, 40 um         partition views   +14.4     0.0       +3.9   .         .      .
R9b   fixes 017b6c6, 20 um         partition views   +14.6     0.0       +3.2   .         .      .
R10   fixes 5ae4982, 20 um         sign-off, flat    +18.2     0.0       +3.3   0         0      3507.5 / 1315.4
R11   make -j2 signoff, = R10      sign-off, flat    +18.2     0.0       +3.3   0         0      3507.5 / 1315.4
====  ===========================  ================  ========  ========  =====  ========  =====  ==========

Areas are standard-cell area, partition / top where both are given.
R3t is the changed fix stage tried on R2's own ECO database before R3;
its flat figures are in ``runs/r3_clean_run.rst``, with those of a second
version that was not taken. R3's flat figures are in
``runs/r3_worst_paths.rst``, and release 1.1 is recorded in
``runs/release_1_1.rst``. R4 is recorded in ``runs/r4_clean_run.rst``, its
flat figures in ``runs/r4_worst_paths.rst`` and ``runs/r4_port_slack.rst``,
and release 1.2 in ``runs/release_1_2.rst``. R4b built R4's top a second
time from R4's ``11_detail.odb`` at the same commit and thread count, to
see whether it repeats; its figures are flat timing's (``make flat`` on
its views), not sign-off's, and its flat port-register skew missed: 33.6 ps
at SS against 30 ps (``runs/r4_clean_run.rst``). R4c tried a second round
of the fix stage's partition-pin balance on R4b's ECO database; its flat
skew was 31.6 ps at SS, still over, and the change was not taken. R4c2
aimed the second round at the pins' mean instead; its flat skew was
27.9 ps at SS and 27.8 ps at FF, every session passed, and the fix stage
carries that round from then on (not signed off, not released).
R5 (at ``9b281f9``, with the fix stage's second round) and R6 (at
``6cf32ff``, with the tree stage's mirroring in a session of its own) are
clean builds whose databases and views came out equal byte for byte to
R4's; both are recorded in ``runs/r6_clean_run.rst``, R6's flat excerpt
is ``runs/r6_worst_paths.rst``, and release 1.3 is recorded in
``runs/release_1_3.rst``.
R7t is the partition's tree stage with leaf clusters of 20 um, tried on
R6's placed partition, with the flow's figures after the stage (placement
estimates). R7 is the clean build with that tree at ``2c36579``; its
partition sign-off failed the gate-level simulation from one start state,
a fault of the testbench, and its top was built but not signed off (flat
timing on its views passed, port skew 20.8 ps at SS). R8 is the clean
build at ``271afc8`` with the testbench fixed; it passed the sign-off but
missed our utilization target (55.92% against 56 to 57%), and the tree was
reverted. H1 is the sign-off and own checks of the head, ``5065c58``
with the fixed testbench and ``make flat``, on a copy of R6's build folder.
P30t is the partition alone with clusters of 30 um, built from R6's
placement to its views in a scratch clone after the revert, with the
flow's figures; its routed utilization was 56.03% and its worst port
register 25.4 ps off the mean. All five are recorded in
``runs/r8_clean_run.rst``.
R9a and R9b built the partition alone at ``017b6c6`` with leaf clusters
of 40 and 20 um, with the flow's figures after routing; both missed our
utilization window (57.50% and 57.40%). R10 is the build of the kept RTL
with 20 um clusters, signed off at both levels (release 1.4). All three
are recorded in ``runs/r9_clean_run.rst``, R10's flat excerpt is
``runs/r10_worst_paths.rst``, and release 1.4 is recorded in
``runs/release_1_4.rst``.
R11 is ``make -j2 signoff`` from a clean clone at ``2a9aa4e``, after the
own checks were put in order under ``-j`` and the build threads pinned per
level; it rebuilt both levels, passed both sign-offs and the own checks,
and every sign-off figure and flat-timing line equals R10's
(``runs/r11_clean_run.rst``).
