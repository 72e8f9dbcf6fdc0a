W1: top with the clock switch, routed as a trial
================================================

The first version of the clock switch and the new stream constraints were
run through the top's flow to GDS on the previous session's partition views
and tree scripts, at 4 threads, in a scratch checkout of the change. Two
sign-off groups were run on it: ``--only crossings`` and ``--only timing``.
The database was not kept, and nothing else was judged.

The tree stage first missed hold by 344 ps at the reference stations. The
forwarded ports were driven from a net near the tree's root, because the
search for their leaf started at the port's own synthesis buffer, and with
both corners loaded the flow read the forwarded clocks' latency at the fast
corner. The port search now starts above all buffers (later replaced by the
balanced taps of T5), and the flow's stages time the stream pins from the
core clock's arrival at the port drivers, while sign-off and the flat
sessions use the generated clocks. After that the tree stage ended at
+11.3 ps setup and +4.4 ps hold, and global route at +30.1 ps and +3.2 ps.

The crossing check listed seven new crossings with no entry. The core
registers behind the switch form one domain on ``core_clk`` and
``pll_ref_clk``. Two ring signals met in the stop synchronizer's first
stage, so the ring's stop is now one register (``pll_stop``). After the new
entries the check passed 14 of 14 items.

The timing group, before those fixes, gave::

    FAIL  slack        hold/shift/FF -0.004082 ns, rx2_data[0] to g_channel[2].u_rx_station.out_data[0]; 9 of 3198 endpoints
    OPEN  electrical   slew/func/SS: 18 pins over; worst g_channel[1].u_out_station.out_data[22] 0.4305 ns (at most 0.32)
    FAIL  clocks       pending/*: nothing fails under the pending row ec_cluster:clocks
    FAIL  sdc          uncertainty/func: core_clk_south: no [[timing.clock]] gives uncertainty_ns
    PASS  constrained  26 of 26 items
    PASS  exceptions   3 of 3 items

The test modes time the stream ports from the mean arrival, which the flow
no longer repaired, so the flow's hold repair now also covers that
reference. The forwarded clocks got their own clock entries. The stream
slew was left to the tree and routing work of T5, and the ring-clock slew
already passed here.
