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
threads each, one with the leaf clusters of 40 um of release 1.3 and one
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

=========================  ==============  ==============
R9 partition, routed       40 um clusters  20 um clusters
=========================  ==============  ==============
utilization (target check) 57.50%          57.40%
cells                      27,919          27,860
flow setup at SS, routed   +14.4 ps        +14.6 ps
flow hold, routed          +3.9 ps         +3.2 ps
SLVT share                 10.5%           10.4%
=========================  ==============  ==============
