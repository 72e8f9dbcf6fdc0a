Runs
====

Each run that decided something has a record beside this table. Slack is
at SS with ideal clocks after detailed placement, against 1.000 ns and
30 ps of setup uncertainty. Hold, overflow and DRC wait for the clock tree
and routing. All runs are on commit ``08148eb`` or earlier, as each record
says.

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
====  ===========================  ================  ========  ========  =====  ========  =====  ==========

Areas are standard-cell area, partition / top where both are given.
