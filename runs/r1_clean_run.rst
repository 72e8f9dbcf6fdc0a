R1: make signoff from a clean checkout
======================================

``make -j2 signoff THREADS=12 SIGNOFF_THREADS=6`` in a fresh clone with an
empty ``build/``. The run was started three times in this session, and
none reached the top's sign-off before the session ended.

First pass, commit ``2de94bc``
------------------------------

The partition was rebuilt from synthesis and its full sign-off gave
SIGNOFF FAIL with 27 checks passing and only gate-level simulation failing::

    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  crossings    9 of 9 items passed
    FAIL  gatesim      2 of 24 items passed
            fail synth/test=workload: fails from seed1: core clock paused 3.000 ns before the reference took over
            fail synth/test=pll_lock: fails from seed1: power-up, before lock: core_clk_south period 5.500 ns, high 5.000 ns
    SIGNOFF FAIL ec_partition (not signed off): 27 passed; failed: gatesim

=========================  ===========  ===========  ===========
figure                     SS           TT           FF
=========================  ===========  ===========  ===========
setup slack, func          +15.8 ps     +211.5 ps    +271.2 ps
hold slack, func           +30.4 ps     +19.3 ps     +4.2 ps
setup slack, shift/capt.   +443.2 ps    +584.7 ps    +653.9 ps
=========================  ===========  ===========  ===========

Other figures: IR 0.25% (1.75 mV), power 26.6 mW, port skew 32.7 ps
(the limit is 5% of the period), clock-pin slew 44.4 ps, DRC 0, router
violations 0, 22,729 logic cells.

The gate-level runs fail from random start states. The top's RTL is
simulated with the partition's netlist. The clock switch's PLL-branch flops
are cleared only by an edge of the PLL reset pin, which is high from time
zero, so they kept a random enable. When the PLL started after ``rst_n``,
both gates passed pulses for a moment. The review of the switch had
predicted this (finding 10). The fix (``684f05a``) makes the PLL branch's
clock gate also need lock, which is low for 32 reference cycles after each
PLL reset, so the branch's flops have taken the reference's request first.
The RTL bench and the four-state simulations pass with it, and no review
round covered it. Gate-level simulation of the partition alone was then
repeated with the fix (``signoff run`` on a copy of the partition's
configuration with ``--only gatesim``, on this pass's synthesized netlist
and final database, which the later passes did not change in function)::

    PASS  gatesim      24 of 24 items passed, 573 s

The top's own gate-level simulation has not been run with the fix.

Second pass, commit ``684f05a``
-------------------------------

The whole partition was rebuilt, because its synthesis hashes every file in
``rtl/``. A CI run of the same commit failed the top's PLL supply target.
The partition's width is derived from its synthesized area, and with the
growth factor of 1.14 it came out at 87.534 um instead of the 87.912 um
fixed at RTL freeze. That moved the top's PLL axis off the committed bump
feed points. The run was stopped.

Third pass, commit ``05cab4d``
------------------------------

The partition's width is now held at 87.912 um. The run was still in the
partition's routing when the session ended, so it gave no verdict. CI
passed on this commit in a clean clone (``.ci/run``, rc 0).
