B1 and B2: function sign-off and surviving mutants
==================================================

``signoff run signoff/ec_cluster.toml --only lock,design,bench,coverage,mutants``
passed lock, design, bench (twelve runs), coverage and mutants at K = 24
(B1), with three survivors::

    survivor 8: rtl/ec_clock_gate.sv:13: u_part3.u_coef_store.g_bank[1].u_hold_gate.enable_latched stuck at 1
    survivor 29: rtl/ec_selector.sv:187: bit 1 of '~slot_block[slot]' stuck at 0, in the logic of u_selector.slot_take
    survivor 90: rtl/ec_block_stats.sv:314: u_part3.u_block_stats.norm_read_p2 stuck at 1

Survivor 29 decides ties between equal norms in the selector's sorter. A
wrong tie order only changes the selected set in the last two slots, and no
case had exact ties there. The workload case now copies blocks bin for bin
so that their norms tie at ranks 14 to 16. A copy of the RTL with that bit
stuck in slot 14 or 15 fails the workload run (first error ``channel 0: out
beat 6416 (burst 4, bin 272) is ffb1047d, expected ffec030a``), and the clean
RTL passes.

Survivors 8 and 90 are listed in the verification document's known
weaknesses with their reasons: 90 changes only ``norm_data`` while
``norm_valid`` is low, which no port of the cluster shows, and 8 needs a
write held at an idle gap of 4 on block 127 after it has adapted, about 18
bursts on one channel.

B2, after K became 16 and the cases were extended: bench 17 of 17 items,
coverage pass, mutants 48 of 50 caught, survivors 8 and 90. Figures:
``bench_latency_cycles=8 bench_burst_cycles=2048``.
