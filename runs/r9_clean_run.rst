R9 and R10: counter clear, lost selections and strict flat timing
=================================================================

Three faults of release 1.3 were mended in the RTL and the flow, so both
levels were built again from synthesis. A read right after a counter clear
returned the count from before the clear, a complete selection that had
missed its burst was cleared by the next selection before any burst used
it, and ``make flat`` printed timing misses but passed. R9 was the first
build of the partition with the first RTL fixes and missed our utilization
window. R10 is the clean build of the RTL that was kept.

The fixes
---------

Counter clear (``rtl/ec_ring_node.sv``). A counter write only started the
configuration handshake, and the ring's copy of the counter kept taking
handover rounds that the core had captured before it applied the clear. A
read entering up to about 12 ring cycles after the clear returned the old
count. In the kept RTL a read of a cleared counter returns 0 from the
write's own packet on, until the copy has taken a round captured after the
core's acknowledge. The new ``counter_clear`` run of the testbench stops
at ten errors on the RTL of release 1.3::

    error: 2853.700 ns, core cycle 2409: multiplier 10: hop 1 short_bursts read as 20 by a read 5 ring cycles after its clear (20 before it)

Lost selections (``rtl/ec_framer.sv``). The first beat of a selection
cleared the next mask and its complete flag, so a selection that completed
after its burst had started was cleared by the next one. A first mend
(``f46d999``) held the norm request back until the waiting selection was
swapped in. It kept every selection, but after one late selection every
request waited for the next burst start, so each burst ran on norms two
bursts old from then on, even at long idle gaps. It was replaced before
any layout was signed off by ``017b6c6``: a complete selection is swapped
into the current mask at a burst start or in any cycle without a beat, so
it is always taken before the next selection's first beat. A third mask
that keeps the incoming selection apart was also written; it synthesized
to 85 um2 more per partition and was not used. On the RTL of release 1.3
the new selection runs of the ``late`` case fail with the mended model::

    channel 3: out beat 6144 (burst 4, bin 0) is fd7cff79, expected fd90ff7e

Flat timing (``flow/flat.mk``, ``flow/scripts/flat_timing.tcl``).
``FLAT_STRICT`` is gone, so every miss fails its session and ``make
flat``, and ``flat-fault-period`` requires its 900 ps session to fail on
setup.

R9: the first partition builds
------------------------------

R9 built the partition alone at ``017b6c6`` in two clean clones at 6
threads each, R9a with the leaf clusters of 40 um of release 1.3 and R9b
with the 20 um clusters of R8. Both routed cleanly, and both missed the
utilization window of our target check (``make check-targets-ec_partition
CHECK_STAGE=final``)::

    utilisation  57.50% (27919 cells, 3608.8 of 6276.3 um2), routed window 56-57% FAIL   (40 um)
    utilisation  57.40% (27860 cells, 3602.6 of 6276.3 um2), routed window 56-57% FAIL   (20 um)

The outline is fixed, so the cell area decides. At synthesis the
partition's cells and macros came to 6,184.9 um2 at release 1.3, 6,267.8
um2 with the first counter-clear fix (``1b7194c``) and 6,312.7 um2 at
``017b6c6``. A generic synthesis of the ring node alone grew by only 54
cells with the fix, so most of the growth comes from the delay-driven
mapping of the whole partition moving with a small change. The first fix
also put a clear term on each of the 80 bits of the ring's counter copies.
``5ae4982`` keeps the copies' single load enable and masks the read
instead, with a four-state sequence per counter, which gave 6,265.7 um2 at
synthesis. The R9 databases were not signed off.

==========================  ==============  ==============
R9 partition, routed        R9a, 40 um      R9b, 20 um
==========================  ==============  ==============
utilization (target check)  57.50%          57.40%
cells                       27,919          27,860
flow setup at SS, routed    +14.4 ps        +14.6 ps
flow hold, routed           +3.9 ps         +3.2 ps
SLVT share                  10.5%           10.4%
==========================  ==============  ==============

R10: the kept RTL, with leaf clusters of 20 um
----------------------------------------------

R10 built the partition from synthesis at ``a42b844`` (the RTL of
``5ae4982`` with the 20 um tree) in R9b's clone at 6 threads, where every
stage ran again since the RTL had changed, beside the
same build with 40 um clusters. Both routed within the window at the
flow's hold repair (56.68% and 56.74%). The 20 um build was kept, since it
was the first to finish and the tree was chosen for the skew margin; the
40 um build was stopped in its last routing stage. The clone then moved
to ``1077163``, which commits that tree and whose build inputs are the
same, so no stage ran again, and ``make -j2 signoff THREADS=12
SIGNOFF_THREADS=3 SIGNOFF_ARGS=--record`` built the top and signed off the
partition::

    SIGNOFF PASS ec_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks had taken both of make's job slots once the top's views
were done, so the top's sign-off would only have started after them. The
make was stopped there, and the top's sign-off (``signoff run
signoff/ec_cluster.toml -j 4 --record``) and ``make own-checks`` were
started by hand in the same clone, on the same databases::

    SIGNOFF PASS ec_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``make own-checks`` passed in 67.5 minutes: the target checks with their faults, the scan shift and capture simulations at both levels, the four-state reset simulations, flat timing and the port-slack sessions. Flat timing, now strict, passed in every
session::

    func     SS, setup 18.5 ps, hold 29.2 ps, untimed registers 0, port skew 20.7 ps on ring_clk PASS, 0 misses, PASS
    func     FF, setup 276.5 ps, hold 7.2 ps, untimed registers 0, port skew 22.1 ps on core_clk PASS, 0 misses, PASS
    shift    SS, setup 81.2 ps, hold 29.2 ps, untimed registers 0, port skew 20.7 ps on ring_clk PASS, 0 misses, PASS
    shift    FF, setup 296.4 ps, hold 7.2 ps, untimed registers 0, port skew 22.2 ps on test_clk PASS, 0 misses, PASS

and ``flat-fault-period`` failed its 900 ps session on setup, as it must
(worst setup -81.5 ps at 900 ps against +18.5 ps at 1000 ps, 870 endpoints over).
The worst path of each kind is in ``runs/r10_worst_paths.rst``. The release runs at ``0ec027c``, the commit that adds
the partition's record figures, are in ``runs/release_1_4.rst``.

=====================================  ===================  ===================
figure                                 R6 (release 1.3)     R10
=====================================  ===================  ===================
partition setup, SS, func              +16.9 ps             +18.2 ps
partition hold, FF                     +6.4 ps              +4.5 ps
partition port skew, SS (sign-off)     26.8 ps              14.6 ps
partition clock skew, SS (sign-off)    50.2 ps              46.8 ps
partition utilization (target check)   56.07%               56.68%
partition cells, synthesis / routed    24,634 / 25,448      25,369 / 25,705
top setup, SS, func / shift            +90.0 / +75.1 ps     +64.9 / +95.3 ps
top hold, FF                           +2.6 ps              +3.3 ps
flat setup, SS                         +17.5 ps             +18.5 ps
flat hold, FF                          +2.6 ps              +7.2 ps
flat port-register skew, SS / FF       29.4 / 26.0 ps       20.7 / 22.2 ps
=====================================  ===================  ===================

The flat hold at FF is now inside a partition (7.2 ps), and the top's own
worst flat hold is 9.2 ps. At the top's fix stage the first round of the
partition pin balance left the four clock pins from 214.8 to 228.2 ps at
SS, so the second round ran for the first time in a signed-off build: it
brought three pins to 221.7 to 223.8 ps, and ``u_part3``'s pin stayed at
229.7 ps, since its sink buffer was already a BUFx12f.

Not done: the build with 40 um clusters at ``5ae4982`` was stopped before
its views, so the two trees were not compared at sign-off on this RTL, and
no second build of R10 was made to show that it repeats.
