P2: ec_partition clock tree and global route, first outline
==========================================================

``make -f flow/level.mk LEVEL=ec_partition route`` (8 threads) on the
outline of P1, commit ``74c719f`` less the growth change. The run was
stopped at the start of detailed routing, because the utilisation after
repair showed that the outline was too large. From
``build/ec_partition/reports/stages.rpt``::

    tree built     setup   -59.5 ps  tns   -1055.8 ps  hold   -99.6 ps  cells 26215  utilisation 47.49%
    setup repair   setup    10.1 ps  tns       0.0 ps  hold   -97.5 ps  cells 26216  utilisation 47.50%
    hold repair    setup    10.1 ps  tns       0.0 ps  hold    10.0 ps  cells 27290  utilisation 49.03%
    placed again   setup     9.8 ps  tns       0.0 ps  hold     5.4 ps  cells 27290  utilisation 49.03%
    global route   setup   -23.9 ps  tns    -491.3 ps  hold    -6.9 ps  cells 27290  utilisation 49.03%
    repaired       setup    -9.3 ps  tns     -11.9 ps  hold     3.6 ps  cells 27481  utilisation 49.30%

The global router found no overflow, and no layer was above 40% of its
capacity (M2 37.9%, M3 40.1%, M4 10.0%, M5 8.8%, M6 1.8%).

The tree took the SRAMs' clock pins off the builder and hung each on the
nearest leaf of the register tree, 4.5 to 28.6 um from its driver. Insertion
at the flops is about 306 ps and at the clock gates about 121 ps, so a
gating check has about 185 ps less than a cycle. The hold repair added
1,074 cells (HB delay cells among them), after which setup stayed met.

The finding is the growth. The plan sized the free area from the
synthesized cell area times 1.3, but the measured growth to global route is
only 1.135 (3,531 um2 against 3,110.5 um2). The cause was not split into
scan, tree and repair shares. At 49.3% the partition
would miss its 56% target by a wide margin. The floorplan growth factor is
therefore set to the measured figure, 1.14, and the outline derived again.
The stop also showed two flow errors that are fixed: the router takes its
layers only from set_routing_layers, and a warning that the kit's FF and SS
libraries disagree on an arc (STA-1111) had been read as a constraint that
matches nothing.

Not run: detailed routing, fill and sign-off on this outline.
